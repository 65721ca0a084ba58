set input_stage register_tree
set corners {SS FF}
set ::clock_tree_built 1
source flow/scripts/top_open.tcl
source flow/scripts/top_reports.tcl

# tiles' clock tree
# The tiles get a tree of their own from the clock port, drawn from the
# floorplan (see the tiles' clock tree script), whose root is then delayed
# until the tiles' registers, with the insertion delay of the tile Liberty,
# share the mean arrival of the top's registers.
source flow/scripts/tile_clock_tree.tcl
set block [ord::get_db_block]
set clock_port_net [[$block findBTerm clk] getNet]
set tile_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne "NULL"} {
      utl::error FLW 79 "[$inst getName]/clk is still connected after the register tree"
    }
    lappend tile_clock_pins $iterm
  }
}
set register_roots [$clock_port_net getITerms]
set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMin] + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set tile_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clk_tile_root]
$tile_root setLocation $root_x $root_y
$tile_root setPlacementStatus PLACED
set tile_clock_net [odb::dbNet_create $block clk_tiles]
$tile_clock_net setSigType CLOCK
[$tile_root findITerm A] connect $clock_port_net
[$tile_root findITerm Y] connect $tile_clock_net
tile_tree::build $tile_clock_net $root_x $tile_clock_pins
estimate_parasitics -placement
read_constraints $sdc_file
tile_tree::detour $tile_clock_pins
tile_tree::equalize $tile_clock_pins

# Delay cells go ahead of whichever root is early, one at a time, until the
# tiles' registers lie within the tolerance of the top's mean at SS.
set inserted 0
while {1} {
  set offsets [lmap entry [tile_register_offsets SS] {lindex $entry 0}]
  set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  utl::info FLW 73 [format "tiles' registers %+.1f ps from the top's mean at SS after %d delay cells" $offset $inserted]
  if {abs($offset) <= $clock_balance_tolerance} break
  if {$inserted >= $max_clock_delay_cells} {
    utl::error FLW 74 "the clock trees are still [format %.1f $offset] ps apart after $inserted delay cells"
  }
  if {$offset < 0} {
    set loads [list [$tile_root findITerm A]]
  } else {
    set loads $register_roots
  }
  set net [[lindex $loads 0] getNet]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $clock_delay_cell -net [$net getName] \
    -load_pins [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
    -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] \
    -buffer_name clk_delay_$inserted -net_name clk_delay_$inserted
  incr inserted
  estimate_parasitics -placement
  derate_register_tree
}

move_into_channels
detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement

# port budgets count from the mean arrival of the built tree
read_constraints $sdc_file
tile_clock_report cts_tree

# repair at both corners
# buffer removal is skipped, as at placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -max_wire_length $repeater_distance
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
repair_hold

move_into_channels
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies 1
estimate_parasitics -placement
tile_clock_report cts
stage_report cts

write_db $build_dir/cts.odb
