set input_stage stitch
source flow/scripts/top_open.tcl
source flow/scripts/top_reports.tcl

# link registers and repeaters
# Every link word and valid bit is registered once on its way to its tile.
# Repair strung up to eleven buffers on a link (record r07), so the flow draws
# each run itself: the register stands in the channel nearest the middle of
# the run, at the height of the tile pin, and each other channel on the way,
# and the hole beside the keep-out where a row lies at that height, gets one
# repeater. The run of a band's first tile ends at the west margin, which
# carries the wires to that tile's pins and has no room for cells, so its
# registers stand side by side in the channel or strip below that tile.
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
proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  foreach {pattern kind} {BUF* buffer INV* inverter SDFH* register DFFHQN* register} {
    if {[string match $pattern $master]} {
      return $kind
    }
  }
  return other
}

# the register, its output inverters and the buffers on either side
set removed {}
set plans {}
foreach bterm [$block getBTerms] {
  if {![regexp {^trk_(word|valid)\[(\d+)\]$} [$bterm getName] -> kind bit]} continue
  set width [expr {$kind eq "word" ? 96 : 2}]
  set sector [expr {$bit / $width}]
  foreach sectors $band_sectors {
    if {$sector in $sectors} {
      set first_sector [lindex $sectors 0]
    }
  }
  set tile [$block findInst "g_sector\\\[$sector\\\].u_tile"]
  set tile_pin [$tile findITerm "trk_$kind\[[expr {$bit % $width}]\]"]
  set port_buffers [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]
  if {[llength $port_buffers] != 1 || [cell_kind [lindex $port_buffers 0]] ne "buffer"} {
    utl::error FLW 114 "[$bterm getName] drives [llength $port_buffers] cells, not its port buffer alone"
  }
  set port_buffer [lindex $port_buffers 0]
  set inverters {}
  set net [$tile_pin getNet]
  while {1} {
    set driver [driver_of_net $net]
    if {$driver eq ""} {
      utl::error FLW 78 "[$net getName] on the link of [$bterm getName] has no driver"
    }
    set kind_of_driver [cell_kind $driver]
    if {$kind_of_driver eq "register"} break
    if {$kind_of_driver eq "buffer"} {
      lappend removed $driver
    } elseif {$kind_of_driver eq "inverter"} {
      lappend inverters $driver
    } else {
      utl::error FLW 76 "[$bterm getName] reaches [$driver getName] before its link register"
    }
    set net [[$driver findITerm A] getNet]
  }
  set register $driver
  set net [[$register findITerm D] getNet]
  while {1} {
    set driver [driver_of_net $net]
    if {$driver eq $port_buffer} break
    if {$driver eq "" || [cell_kind $driver] ne "buffer"} {
      utl::error FLW 75 "the link register [$register getName] is not driven from [$bterm getName] through buffers"
    }
    lappend removed $driver
    set net [[$driver findITerm A] getNet]
  }
  lappend plans [list $port_buffer $register $inverters $tile $tile_pin $sector $first_sector]
}
# remove_buffers strips every buffer when its list is empty
if {[llength $removed]} {
  remove_buffers {*}[lmap inst [lsort -unique $removed] {$inst getName}]
}

# Repeaters are drawn in the database, one behind the other from the load,
# since the register names hold brackets that the timer's patterns would read.
set repeater_master [[ord::get_db] findMaster $link_repeater]
set repeaters 0
proc add_repeater {load x y} {
  global repeater_master repeaters
  set block [ord::get_db_block]
  set repeater [odb::dbInst_create $block $repeater_master link_repeater_$repeaters]
  set net [odb::dbNet_create $block link_$repeaters]
  incr repeaters
  set box [$repeater getBBox]
  $repeater setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $repeater setPlacementStatus PLACED
  set driven [$load getNet]
  $load disconnect
  $load connect $net
  [$repeater findITerm A] connect $driven
  [$repeater findITerm Y] connect $net
  return [$repeater findITerm A]
}
proc place_after {cells x y} {
  foreach cell $cells {
    set box [$cell getBBox]
    $cell setLocation $x [expr {$y - [$box getDY] / 2}]
    set x [expr {$x + [$box getDX]}]
  }
}

set first_tile_registers {}
set middles {}
foreach plan $plans {
  lassign $plan port_buffer register inverters tile tile_pin sector first_sector
  set pin_box [$tile_pin getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$sector == $first_sector} {
    dict lappend first_tile_registers $sector [list $y $port_buffer $register $inverters $tile]
    continue
  }
  set start [[$port_buffer getBBox] xMax]
  set stop [[$tile getBBox] xMin]
  set sites [list [expr {([[$port_buffer getBBox] xMin] + $start) / 2}]]
  foreach gap [dict get $gaps $first_sector] {
    lassign $gap x1 x2
    if {$x1 < $start || $x2 > $stop} continue
    if {$x2 - $x1 > 2 * round($tile_channel * $dbu) && $y > [lindex $keepout_rows 0] && $y < [lindex $keepout_rows 1]} continue
    lappend sites [expr {($x1 + $x2) / 2}]
  }
  set middle [expr {$stop / 2}]
  set register_x [lindex $sites 0]
  foreach x $sites {
    if {abs($x - $middle) < abs($register_x - $middle)} {
      set register_x $x
    }
  }
  dict incr middles [format "sector %d at %.1f um" $sector [expr {$register_x / double($dbu)}]]
  set register_width [[$register getBBox] getDX]
  place_after [concat [list $register] $inverters] [expr {$register_x - $register_width / 2}] $y
  set load $tile_pin
  foreach x [lsort -integer -decreasing $sites] {
    if {$x > $register_x} {
      set load [add_repeater $load $x $y]
    }
  }
  set load [$register findITerm D]
  foreach x [lsort -integer -decreasing [lrange $sites 1 end]] {
    if {$x < $register_x} {
      set load [add_repeater $load $x $y]
    }
  }
}
# The highest tile pins take the registers nearest the margin, so that no
# wire from a register to its pin is much longer than the tile's height.
dict for {sector placed} $first_tile_registers {
  set count [llength $placed]
  set index 0
  foreach entry [lsort -integer -decreasing -index 0 $placed] {
    lassign $entry y port_buffer register inverters tile
    set box [$tile getBBox]
    set x [expr {[$box xMin] + round($index * $first_tile_register_spread * $dbu / $count)}]
    set row_y [expr {[$box yMin] - round($tile_channel * $dbu / 2)}]
    place_after [concat [list $port_buffer $register] $inverters] $x $row_y
    incr index
  }
  dict incr middles [format "sector %d below its tile" $sector] $count
}
dict for {where count} $middles {
  utl::info FLW 77 "$count link registers of $where"
}
utl::info FLW 115 "link registers: [llength [lsort -unique $removed]] buffers removed, $repeaters repeaters placed in the channels"

# configuration copies
# The global placer drew every band's copy of the configuration to the
# shadow below the keep-out, so the north band's reached sector 15 over 816 ps
# of wire and buffers (-133.7 ps after the tree, record r14). Each copy stands
# in the channel or strip below its band, at the mean x of the band's tiles,
# with the inverters that it drives. The buffers on either side of it are
# taken out, so that repair buffers its nets again along the new runs.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set copy_buffers {}
foreach sectors $band_sectors band [lsearch -all $band_sectors *] {
  set xs {}
  foreach sector $sectors {
    set box [[$block findInst "g_sector\\\[$sector\\\].u_tile"] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    set band_y [$box yMin]
  }
  set prefix "g_band\\\[$band\\\].u_config_stage."
  set cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {
      expr {[string equal -length [string length $prefix] $prefix [$inst getName]] ? $inst : [continue]}
    }]]
  if {![llength $cells]} {
    utl::error FLW 140 "no cells of band $band's configuration copy"
  }
  set placed {}
  foreach cell $cells {
    lappend placed $cell
    if {[cell_kind $cell] ne "register"} continue
    set nets [list [output_net $cell]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set kind [cell_kind $load]
        if {$kind eq "buffer"} {
          lappend copy_buffers $load
        } elseif {$kind eq "inverter"} {
          lappend placed $load
        } else {
          continue
        }
        lappend nets [output_net $load]
      }
    }
    set net [[$cell findITerm D] getNet]
    while {1} {
      set driver [driver_of_net $net]
      if {$driver eq "" || [cell_kind $driver] ne "buffer"} break
      lappend copy_buffers $driver
      set net [[$driver findITerm A] getNet]
    }
  }
  set left [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - round($config_copy_width * $dbu / 2)}]
  set x $left
  set y [expr {$band_y - round($tile_channel * $dbu / 2)}]
  foreach cell [lsort -unique $placed] {
    set width [[$cell getBBox] getDX]
    if {$x + $width > $left + round($config_copy_width * $dbu)} {
      set x $left
      set y [expr {$y - $site_height}]
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set x [expr {$x + $width}]
  }
  utl::info FLW 141 [format "configuration copy of band %d: %d cells at %.1f um, %.1f um" $band \
    [llength [lsort -unique $placed]] [expr {$left / double($dbu)}] [expr {$y / double($dbu)}]]
}
# remove_buffers strips every buffer when its list is empty
if {[llength $copy_buffers]} {
  remove_buffers {*}[lmap inst [lsort -unique $copy_buffers] {$inst getName}]
}
utl::info FLW 142 "configuration copies: [llength [lsort -unique $copy_buffers]] buffers removed"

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
