# the ECO's database, or the routed one where TOP_FINAL_INPUT names it
set input_stage [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "eco"}]
set corners {SS FF}
set ::clock_tree_built 1
source flow/scripts/top_open.tcl
source flow/scripts/top_reports.tcl

global_connect
check_supplies 1
check_placement -verbose

estimate_parasitics -global_routing
read_constraints $sdc_file
check_constraints
stage_report final
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $decap_cells $filler_cells $tap_cell] $build_dir/final.v

# parasitics of the top's own wires for flat timing, from the routed layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
