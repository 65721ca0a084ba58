set input_stage global_route
set corners {SS FF}
set ::clock_tree_built 1
source flow/scripts/top_open.tcl
source flow/scripts/top_reports.tcl

estimate_parasitics -global_routing
read_constraints $sdc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# ASAP7 gives no antenna rules, so there is no antenna repair
set antenna_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    lappend antenna_layers [$layer getName]
  }
}
if {[llength $antenna_layers]} {
  utl::error FLW 80 "the technology gives antenna rules on $antenna_layers, which this stage does not repair"
}

# Decap and filler cells fill the rows before the router, so that its wires keep
# their spacing to the decap metal.
filler_placement -prefix FILLER_ [concat $decap_cells $filler_cells]
global_connect

detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1
set violations [drt::detailed_route_num_drvs]
utl::info FLW 81 "detailed route: $violations violations"

global_connect
check_placement -verbose
check_supplies 1

write_db $build_dir/route.odb
