set input_stage placed
set corners {SS FF}
set ::clock_tree_built 1
source flow/scripts/top_open.tcl

# clock trees
# Built with the tiles, the tree put the clock gates on the tiles' branch and
# padded every register to 673 ps. The top's registers therefore get their
# tree first, with the tiles' clock pins taken off, and the tiles get theirs
# in the next session, since a second tree in one session stops the tree
# builder in its characterization (CTS-0065).
set block [ord::get_db_block]
set clock_port_net [[$block findBTerm clk] getNet]
set tile_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set iterm [$inst findITerm clk]
    lappend tile_clock_pins $iterm
    $iterm disconnect
  }
}
read_constraints $sdc_file
estimate_parasitics -placement
repair_clock_inverters
# with two corners loaded the tree builder finds no layout for its dummy loads (CTS-0118)
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable -repair_clock_nets \
  -dont_use_dummy_load

move_into_channels
detailed_placement -max_displacement $legalize_displacement
write_db $build_dir/register_tree.odb
