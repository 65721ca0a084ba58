# the ECO's database, or the routed one where TOP_FINAL_INPUT names it
set input_stage [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "eco"}]
set corners {SS FF}
set ::clock_tree_built 1
source flow/scripts/top_open.tcl
source flow/scripts/top_reports.tcl

global_connect
check_supplies 1
check_placement -verbose

# The database, the DEF and the netlist are written before the extraction,
# which drops the router's patches from the wires in memory: written after it,
# r21's first final database read about 50,000 markers in sign-off's routing
# check (45,765 minimum area, 4,193 corner spacing) where its ECO's router
# counted 668.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $decap_cells $filler_cells $tap_cell] $build_dir/final.v

# Parasitics of the top's own wires, from the routed layout, for the stage's
# report and for flat timing. The ECO's database keeps no global route to
# estimate from (EST-0005 on r18's ECO, record r19), and on the routed one the
# estimate read the registers' mean 69 ps later than the extraction (record r18).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}
read_constraints $sdc_file
check_constraints
stage_report final
