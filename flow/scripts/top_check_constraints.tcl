set input_stage $::env(CHECK_STAGE)
set corners {SS FF}
set ::clock_tree_built 1
source flow/scripts/top_open.tcl

estimate_parasitics -placement
read_constraints $sdc_file
check_constraints
