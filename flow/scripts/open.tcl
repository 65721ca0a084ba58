source flow/$::env(DESIGN)/settings.tcl
source flow/scripts/procedures.tcl

read_db $build_dir/$input_stage.odb

# a stage that times several corners names them before sourcing this file
if {![info exists corners]} {
  set corners [list $liberty_corner]
}
read_libraries $corners {AO INVBUF OA SEQ SIMPLE}

# After the tree, port budgets count from the mean clock arrival, so a stage
# reads the constraints itself once its parasitics are in place.
if {![info exists ::clock_tree_built]} {
  read_constraints $sdc_file
}

source flow/scripts/checks.tcl
source $platform_dir/setRC.tcl
if {[info exists clock_wire_layer]} {
  set_wire_rc -clock -layer $clock_wire_layer
}
set_dont_use $dont_use_cells
