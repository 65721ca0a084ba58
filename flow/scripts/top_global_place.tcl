set input_stage pdn
source flow/scripts/top_open.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# buffer_ports skips inputs under case analysis, so the test controls are freed while their ports are buffered
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Not routability driven: the congestion that it sees lies over the tiles, where
# no cell can stand, so its inflation only spun for 2,000 iterations.
global_placement -timing_driven -density $place_density

# link buffers
# A link to a tile behind its band's first tile crosses that tile on M6, so
# the buffer on its port stands in the channel east of the first tile at the
# height of its pin, and the west margin keeps only the first tiles' buffers.
set block [ord::get_db_block]
set moved 0
foreach bterm [$block getBTerms] {
  if {![regexp {^trk_(word|valid)\[(\d+)\]$} [$bterm getName] -> kind bit]} continue
  set sector [expr {$kind eq "word" ? $bit / 96 : $bit / 2}]
  foreach sectors $band_sectors {
    if {$sector in $sectors} {
      set first_sector [lindex $sectors 0]
    }
  }
  if {$sector == $first_sector} continue
  set buffers [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]
  if {[llength $buffers] != 1 || ![string match BUF* [[[lindex $buffers 0] getMaster] getName]]} {
    utl::error FLW 71 "[$bterm getName] drives [lmap inst $buffers {$inst getName}], not a single buffer"
  }
  set buffer [lindex $buffers 0]
  set first_tile [[$block findInst "g_sector\\\[$first_sector\\\].u_tile"] getBBox]
  set pin_y [[[lindex [$bterm getBPins] 0] getBBox] yMin]
  set box [$buffer getBBox]
  set y [expr {min(max($pin_y, [$first_tile yMin]), [$first_tile yMax] - [$box getDY])}]
  $buffer setLocation [channel_x [list [$first_tile xMin] [$first_tile yMin] [$first_tile xMax] [$first_tile yMax]] [$box getDX] east] $y
  incr moved
}
utl::info FLW 72 "$moved link port buffers moved to the channels east of their bands' first tiles"
move_into_channels

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/global.odb
