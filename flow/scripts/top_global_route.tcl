set input_stage cts
set corners {SS FF}
set ::clock_tree_built 1
source flow/scripts/top_open.tcl
source flow/scripts/top_reports.tcl

# the router takes clock nets and critical nets from the timer, so the constraints come first
estimate_parasitics -placement
read_constraints $sdc_file

# global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_global_routing_layer_adjustment $corridor_layers $corridor_adjustment
utl::teeStringBegin
global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/global_route_congestion.rpt \
  -critical_nets_percentage $critical_nets_percentage -allow_congestion -verbose
set router_log [utl::teeStringEnd]

# overflow by layer from the router's final report
set lines [split $router_log \n]
set first [lsearch -regexp $lines {Final congestion report:}]
if {$first < 0} {
  utl::error FLW 48 "the router printed no final congestion report"
}
set table {}
set overflow ""
foreach line [lrange $lines [expr {$first + 1}] end] {
  lappend table $line
  if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow]} break
}
set file [open $reports/global_route_overflow.txt w]
puts $file [join $table \n]
close $file
if {$overflow eq ""} {
  utl::error FLW 49 "no total overflow in the router's report"
}
utl::info FLW 50 "global route: overflow $overflow"

estimate_parasitics -global_routing
tile_clock_report global_route
stage_report global_route

# Detailed routing starts only from a global route without overflow, so a
# congested one is kept under another name for inspection and the stage fails.
if {$overflow > 0} {
  write_db $build_dir/global_route_congested.odb
  utl::error FLW 51 "global route left $overflow overflow, see $reports/global_route_congestion.rpt"
}

# repair with global-route parasitics at both corners; the router follows
# every new net from here on, since one that it does not know stops the
# legalizer below (a segfault in GlobalRouter::addDirtyNet when the
# incremental route started only after the hold repair)
global_route -start_incremental
repair_design -max_wire_length $repeater_distance -slew_margin $global_route_slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
# With global-route parasitics every hold buffer reroutes its nets and the
# router then checks the usage of every edge of the die's grid (a stack taken
# 40 minutes into the repair stood in FastRouteCore::check2DEdgesUsage below
# RepairHold::makeHoldDelay, still on its first pass of 676 endpoints), so
# hold is repaired with placement parasitics; the routed top's ECO stage
# repairs hold again with extracted parasitics.
estimate_parasitics -placement
repair_hold
move_into_channels
detailed_placement -max_displacement $legalize_displacement
global_route -end_incremental -congestion_report_file $reports/global_route_repaired_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing
tile_clock_report global_route_repaired
stage_report global_route_repaired

write_db $build_dir/global_route.odb
