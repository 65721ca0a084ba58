set input_stage stitch
source flow/scripts/top_open.tcl
source flow/scripts/top_reports.tcl

# link repeaters
# Repair strung up to eleven buffers on a link word, moved back and forth
# between channels, and the sector 9 word read 564 ps from its port to its
# tile. Each word from its port buffer to a tile behind its band's first tile
# therefore gets one repeater in each channel on its way, and one in the hole
# beside the keep-out where a row lies at its height, all in a straight line
# at the height of its tile pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    set keepout_rows [list [expr {[$box yMin] - round($keepout_halo * $dbu)}] [expr {[$box yMax] + round($keepout_halo * $dbu)}]]
  }
}
set gaps {}
foreach sectors $band_sectors {
  set edges {}
  foreach sector $sectors {
    set box [[$block findInst "g_sector\\\[$sector\\\].u_tile"] getBBox]
    lappend edges [list [$box xMin] [$box xMax]]
  }
  for {set i 1} {$i < [llength $edges]} {incr i} {
    dict lappend gaps [lindex $sectors 0] [list [lindex $edges [expr {$i - 1}] 1] [lindex $edges $i 0]]
  }
}
set tile_link_pins {}
foreach cell [get_cells -filter "ref_name == $tile_master" *] {
  regexp {g_sector\[(\d+)\]} [get_full_name $cell] -> sector
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    dict set tile_link_pins $sector [get_property $pin lib_pin_name] $pin
  }
}
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  utl::error FLW 78 "[[$iterm getNet] getName] has no driver"
}
proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set removed {}
set plans {}
set unloaded 0
foreach bterm [$block getBTerms] {
  if {![regexp {^trk_(word|valid)\[(\d+)\]$} [$bterm getName] -> kind bit]} continue
  set width [expr {$kind eq "word" ? 96 : 2}]
  set sector [expr {$bit / $width}]
  foreach sectors $band_sectors {
    if {$sector in $sectors} {
      set first_sector [lindex $sectors 0]
    }
  }
  if {$sector == $first_sector} continue
  set tile [$block findInst "g_sector\\\[$sector\\\].u_tile"]
  set pin_name "trk_$kind\[[expr {$bit % $width}]\]"
  set tile_pin [$tile findITerm $pin_name]
  # The valid bits also reach the top's word counters, so the tile pin is
  # taken off the buffers that repair put on the way and joins the port
  # buffer's output, and the buffers that then drive nothing are removed.
  set net [$bterm getNet]
  if {$kind eq "valid"} {
    set port_buffers [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[llength $port_buffers] != 1} {
      utl::error FLW 114 "[$bterm getName] drives [llength $port_buffers] cells, not its port buffer alone"
    }
    set port_buffer [lindex $port_buffers 0]
    set port_net [[$port_buffer findITerm Y] getNet]
    set old_net [$tile_pin getNet]
    if {$old_net ne $port_net} {
      $tile_pin disconnect
      $tile_pin connect $port_net
      while {![llength [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
        set driver [driver_of_net $old_net]
        if {$driver eq "" || $driver eq $port_buffer || ![string match BUF* [[$driver getMaster] getName]]} break
        set next_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net $next_net
        incr unloaded
      }
    }
    lappend plans [list $port_buffer $tile $tile_pin [dict get $tile_link_pins $sector $pin_name] $first_sector]
    continue
  }
  # the chain of buffers from the port to the tile pin
  set chain {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      utl::error FLW 75 "[$net getName] on the link of [$bterm getName] has [llength $loads] loads"
    }
    set load [lindex $loads 0]
    if {$load eq $tile_pin} break
    set buffer [$load getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      utl::error FLW 76 "[$bterm getName] reaches [$buffer getName] before its tile"
    }
    lappend chain $buffer
    set net [[$buffer findITerm Y] getNet]
  }
  lappend removed {*}[lrange $chain 1 end]
  lappend plans [list [lindex $chain 0] $tile $tile_pin [dict get $tile_link_pins $sector $pin_name] $first_sector]
}
# remove_buffers strips every buffer when its list is empty
if {[llength $removed]} {
  remove_buffers {*}[lmap inst $removed {$inst getName}]
}
set inserted 0
foreach plan $plans {
  lassign $plan port_buffer tile tile_pin load first_sector
  set start [[$port_buffer getBBox] xMax]
  set stop [[$tile getBBox] xMin]
  set pin_box [$tile_pin getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set sites {}
  foreach gap [dict get $gaps $first_sector] {
    lassign $gap x1 x2
    if {$x1 < $start || $x2 > $stop} continue
    if {$x2 - $x1 > 2 * round($tile_channel * $dbu) && $y > [lindex $keepout_rows 0] && $y < [lindex $keepout_rows 1]} continue
    lappend sites [expr {($x1 + $x2) / 2}]
  }
  set load_iterm $tile_pin
  foreach x [lsort -integer -decreasing $sites] {
    insert_buffer -buffer_cell $link_repeater -load_pins [list $load] -buffer_name link_repeater -net_name link \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set repeater [driver_of $load_iterm]
    set load_iterm [$repeater findITerm A]
    set load [get_pins [$repeater getName]/A]
    incr inserted
  }
}
utl::info FLW 77 "link words: [llength $removed] buffers removed, $inserted repeaters placed in the channels"
utl::info FLW 115 "valid bits: $unloaded buffers left without loads removed"

# scan_en and test_mode are constant in either mode, so the timer sees no slew
# on them: free them while their trees to the tiles and the flops are buffered
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -max_wire_length $repeater_distance
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The global placer leaves a few cells over a tile, further than the default
# displacement from the nearest row, so the first legalization may move cells
# across half a tile into the channel beside it.
move_into_channels
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_tns
# Buffer removal is skipped: it took repeaters off link nets and left 280 ps
# wires into the tiles, which the later passes could not mend.
repair_timing -setup -repair_tns 100 -skip_buffer_removal

move_into_channels
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies 1
estimate_parasitics -placement
check_constraints

report_worst_slack -max
report_tns
group_report place setup
cell_report place
report_checks -path_delay max -group_path_count 10 -format end > $reports/place_endpoints.txt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 > $reports/place_worst_path.txt
report_checks -path_delay max -to [tile_inputs trk_window] -fields {fanout cap slew} -digits 1 \
  > $reports/place_window.txt
report_checks -path_delay max -to [concat [tile_inputs trk_word*] [tile_inputs trk_valid*]] -fields {fanout cap slew} -digits 1 \
  > $reports/place_link.txt

write_db $build_dir/placed.odb
