# Extracted parasitics of the routed top, for the ECO round. This session writes
# no database: extraction drops the router's patches from the wires in memory,
# and an ECO that routes in the same session then reads the design with every
# patch missing (a first pass of 1.7 million markers, record r11).
set input_stage route
set corners {SS}
set ::clock_tree_built 1
source flow/scripts/top_open.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
