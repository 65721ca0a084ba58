set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/tiv_top/placed.odb"}]
set tile_lef [expr {[info exists ::env(TILE_LEF)] ? $::env(TILE_LEF) : "build/tiv_top/views/tiv_tile.lef"}]
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# targets of the specification
set max_aspect_ratio 1.2
set max_channel 10.0
set band_sectors {{0 1 2 3 4} {5 6 7 8 9} {10 11 12 13 14 15}}
set scan_chains 4
set west_layers {M4 M6}
set east_layers {M4 M6}
set south_layers {M5 M7}
set keepout_layers {M1 M2 M3 M4 M5}
set synchronizer_first_stages {*_sync.stage1*}

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# die
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
verdict aspect_ratio [expr {$aspect <= $max_aspect_ratio}] [format "die %.3f x %.3f um, %.3f against %.1f" $width $height $aspect $max_aspect_ratio]

# tiles and their sectors, from the link bit that reaches each
set tiles {}
set tile_master ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set tile_master [$inst getMaster]
  # back through repeaters and the link register to the port
  set net [[$inst findITerm {trk_valid[0]}] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    if {[is_repeater $driver]} {
      set net [input_net $driver]
    } elseif {[regexp {^(SDFH|DFFHQN)} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm D] getNet]
    } else {
      break
    }
  }
  set sector ""
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^trk_valid\[(\d+)\]$} [$bterm getName] -> bit]} {
        set sector [expr {$bit / 2}]
      }
    }
  }
  if {$sector eq ""} {
    verdict tile_sector 0 "[$inst getName] takes no link bit from a port"
    continue
  }
  dict set tiles $sector $inst
}
verdict tile_count [expr {[dict size $tiles] == 16}] "[dict size $tiles] tiles traced to their sectors"

# placement grid and orientation
set site_width 0
set row_height 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  break
}
set core [$block getCoreArea]
set off_grid {}
dict for {sector inst} $tiles {
  lassign [$inst getLocation] x y
  if {[$inst getOrient] ne "R0" || ($x - [$core xMin]) % $site_width
      || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend off_grid "[$inst getName] [$inst getOrient] ([um $x], [um $y]) [$inst getPlacementStatus]"
  }
}
verdict tile_grid [expr {![llength $off_grid]}] [expr {[llength $off_grid] ? [join $off_grid {; }] : "every tile fixed in R0 on the site grid"}]

# every tile pin on a routing track of its layer, across the layer's direction
set tracks {}
set off_track {}
set pin_count 0
dict for {sector inst} $tiles {
  lassign [$inst getLocation] x y
  foreach mterm [[$inst getMaster] getMTerms] {
    # supply pins are joined by the grid's vias, not by the router
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} continue
        set name [$layer getName]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        if {![dict exists $tracks $name]} {
          set grid [$block findTrackGrid $layer]
          if {$grid eq "NULL"} {
            verdict tile_pin_tracks 0 "no tracks on $name"
            continue
          }
          set positions [dict create]
          foreach position [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}] {
            dict set positions $position 1
          }
          dict set tracks $name $positions
        }
        set centre [expr {$horizontal ? $y + ([$box yMin] + [$box yMax]) / 2 : $x + ([$box xMin] + [$box xMax]) / 2}]
        incr pin_count
        if {![dict exists [dict get $tracks $name] $centre]} {
          lappend off_track "[$inst getName]/[$mterm getName] on $name at [um $centre]"
        }
      }
    }
  }
}
verdict tile_pin_tracks [expr {$pin_count && ![llength $off_track]}] [expr {[llength $off_track] ?
  "[llength $off_track] of $pin_count pin shapes off their layer's tracks, the first [lindex $off_track 0]" :
  "$pin_count pin shapes of the tiles on their layer's tracks"}]

# The top reads the tile's abstract without its M5 and M6 obstructions and
# draws them as its own, so each must stand over every tile.
source flow/scripts/tile_obstructions.tcl
set tile_obstructions [tile_obstructions $tile_lef {M5 M6}]
set drawn {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict set drawn [list [[$box getTechLayer] getName] {*}[box_of $box]] 1
}
set missing {}
dict for {sector inst} $tiles {
  lassign [$inst getLocation] x y
  foreach obstruction $tile_obstructions {
    lassign $obstruction layer_name x1 y1 x2 y2
    set rect [lmap value [list $x1 $y1 $x2 $y2] offset [list $x $y $x $y] {expr {round($value * $dbu) + $offset}}]
    if {![dict exists $drawn [list $layer_name {*}$rect]]} {
      lappend missing "sector $sector $layer_name [format {%.3f %.3f} [um [lindex $rect 0]] [um [lindex $rect 1]]]"
    }
  }
}
verdict tile_obstructions [expr {![llength $missing]}] [expr {[llength $missing] ? "[llength $missing] of the tile's M5 and M6 obstructions missing at the top: [lrange $missing 0 3]" : "[llength $tile_obstructions] M5 and M6 obstructions of the abstract drawn over each of [dict size $tiles] tiles"}]

# keep-out
set tile_area [expr {[um [$tile_master getWidth]] * [um [$tile_master getHeight]]}]
set keepout ""
foreach blockage [$block getBlockages] {
  set box [box_of [$blockage getBBox]]
  lassign $box x1 y1 x2 y2
  if {abs([um [expr {$x2 - $x1}]] - [um [expr {$y2 - $y1}]]) < 0.5 && abs([um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]] - $tile_area) < 0.02 * $tile_area} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  verdict keepout_place 0 "no square placement blockage of the tile's area ([format %.1f $tile_area] um2)"
  set keepout {0 0 0 0}
} else {
  lassign $keepout x1 y1 x2 y2
  set centre_x [um [expr {($x1 + $x2) / 2.0}]]
  set centre_y [um [expr {($y1 + $y2) / 2.0}]]
  verdict keepout_place [expr {abs($centre_x - $width / 4) < 0.5 && abs($centre_y - $height / 3) < 0.5}] \
    [format "%.3f um square centred at (%.3f, %.3f), wanted (%.3f, %.3f)" [um [expr {$x2 - $x1}]] $centre_x $centre_y [expr {$width / 4}] [expr {$height / 3}]]
}
set inside {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [box_of [$inst getBBox]] $keepout]} {
    lappend inside [$inst getName]
  }
}
verdict keepout_cells [expr {![llength $inside]}] "[llength $inside] cells inside [lrange $inside 0 4]"
set rows {}
foreach row [$block getRows] {
  if {[overlaps [box_of [$row getBBox]] $keepout]} {
    lappend rows [$row getName]
  }
}
verdict keepout_rows [expr {![llength $rows]}] "[llength $rows] rows cross it [lrange $rows 0 4]"
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![overlaps [box_of $sbox] $keepout]} continue
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$sbox getTechLayer] getName]
      }
      if {$layer in $keepout_layers} {
        lappend shapes "[$net getName] $layer"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] in $keepout_layers} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[overlaps $box $keepout]} {
          lappend shapes "[$net getName] [[$shape getTechLayer] getName]"
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $keepout_layers && [overlaps [box_of $box] $keepout]} {
        lappend shapes "[$bterm getName] pin"
      }
    }
  }
}
verdict keepout_shapes [expr {![llength $shapes]}] "[llength $shapes] shapes on [join $keepout_layers {, }] inside [lrange [lsort -unique $shapes] 0 4]"
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lassign [box_of $box] x1 y1 x2 y2
  lassign $keepout k1 l1 k2 l2
  if {$x1 <= $k1 && $y1 <= $l1 && $x2 >= $k2 && $y2 >= $l2} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set unblocked {}
foreach layer $keepout_layers {
  if {$layer ni $blocked} {
    lappend unblocked $layer
  }
}
verdict keepout_obstructions [expr {![llength $unblocked]}] [expr {[llength $unblocked] ? "no routing obstruction on $unblocked" : "routing obstructed on [join $keepout_layers {, }]"}]

# bands in sector order and the channels between tiles
set band_boxes {}
set misplaced {}
set channels {}
set band_index 0
foreach sectors $band_sectors {
  set previous ""
  set band_y ""
  foreach sector $sectors {
    if {![dict exists $tiles $sector]} continue
    set box [box_of [[dict get $tiles $sector] getBBox]]
    lassign $box x1 y1 x2 y2
    if {$band_y eq ""} {
      set band_y $y1
    } elseif {$y1 != $band_y} {
      lappend misplaced "sector $sector off its band"
    }
    if {$previous ne ""} {
      lassign $previous p1 q1 p2 q2
      if {$x1 <= $p2} {
        lappend misplaced "sector $sector not east of sector [expr {$sector - 1}]"
      }
      lassign $keepout k1 l1 k2 l2
      if {$k1 >= $p2 && $k2 <= $x1 && [overlaps [list $p2 $y1 $x1 $y2] $keepout]} {
        lappend channels [list "sector [expr {$sector - 1}] to keep-out" [um [expr {$k1 - $p2}]]]
        lappend channels [list "keep-out to sector $sector" [um [expr {$x1 - $k2}]]]
      } else {
        lappend channels [list "sectors [expr {$sector - 1}] and $sector" [um [expr {$x1 - $p2}]]]
      }
    }
    set previous $box
    dict lappend band_boxes $band_index $box
  }
  incr band_index
}
for {set band 1} {$band < [llength $band_sectors]} {incr band} {
  set top [tcl::mathfunc::max {*}[lmap box [dict get $band_boxes [expr {$band - 1}]] {lindex $box 3}]]
  set bottom [tcl::mathfunc::min {*}[lmap box [dict get $band_boxes $band] {lindex $box 1}]]
  lappend channels [list "bands [expr {$band - 1}] and $band" [um [expr {$bottom - $top}]]]
}
verdict tile_bands [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [join $misplaced {; }] : "sectors 0-4, 5-9 and 10-15 in bands from the south, each from west to east"}]
set wide {}
set widest 0
foreach channel $channels {
  lassign $channel label gap
  set widest [expr {max($widest, $gap)}]
  if {$gap > $max_channel + 0.001 || $gap < 0} {
    lappend wide [format "%s %.3f um" $label $gap]
  }
}
verdict channels [expr {![llength $wide]}] [expr {[llength $wide] ? [join $wide {; }] : [format "%d channels, widest %.3f um against %.1f" [llength $channels] $widest $max_channel]}]

# M6 corridors: the tile leaves them free for the top's east-west buses, so
# no supply shape of the top may stand in those rows west of a band's last tile
set m6 [$tech findLayer M6]
set tile_bands {}
foreach obstruction $tile_obstructions {
  lassign $obstruction layer_name x1 y1 x2 y2
  if {$layer_name eq "M6"} {
    lappend tile_bands [list [expr {round($y1 * $dbu)}] [expr {round($y2 * $dbu)}]]
  }
}
set in_corridors {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m6} continue
      dict for {band boxes} $band_boxes {
        set y0 [lindex $boxes 0 1]
        set east [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
        if {[$sbox yMax] <= $y0 || [$sbox yMin] >= $y0 + [$tile_master getHeight] || [$sbox xMin] >= $east} continue
        set beside 0
        foreach span $tile_bands {
          if {[$sbox yMin] >= $y0 + [lindex $span 0] && [$sbox yMax] <= $y0 + [lindex $span 1]} {
            set beside 1
          }
        }
        if {!$beside} {
          lappend in_corridors [format "%s M6 at y %.3f" [$net getName] [um [$sbox yMin]]]
        }
      }
    }
  }
}
verdict m6_corridors [expr {[llength $tile_bands] && ![llength $in_corridors]}] [expr {[llength $tile_bands] ? "[llength $in_corridors] supply shapes in the tile's corridor rows [lrange $in_corridors 0 3]" : "the tile's abstract has no M6 bands"}]

# pins: side by prefix, layer by side, link pins in sector order from the south
set wrong {}
set west_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side north
  }
  if {[string match trk_* $name]} {
    set wanted west
  } elseif {[string match cand_* $name]} {
    set wanted east
  } elseif {[$bterm getSigType] in {POWER GROUND}} {
    continue
  } else {
    set wanted south
  }
  if {$side ne $wanted || $layer ni [set ${side}_layers]} {
    lappend wrong "$name on $side $layer"
  }
  if {$side eq "west"} {
    lappend west_pins [list $name [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
verdict pin_sides [expr {![llength $wrong]}] [expr {[llength $wrong] ? "[llength $wrong] misplaced: [lrange $wrong 0 5]" : "links west on M4 and M6, candidates east, the rest south on M5 and M7"}]
set last -1
set disorder {}
set astray {}
set facing_band {}
foreach pin [lsort -integer -index 1 $west_pins] {
  lassign $pin name y
  if {$name eq "trk_bx_start"} {
    set sector -1
  } elseif {[regexp {^trk_valid\[(\d+)\]$} $name -> bit]} {
    set sector [expr {$bit / 2}]
  } elseif {[regexp {^trk_word\[(\d+)\]$} $name -> bit]} {
    set sector [expr {$bit / 96}]
  } else {
    continue
  }
  if {$sector < $last} {
    lappend disorder "$name at [um $y] um"
  }
  set last [expr {max($last, $sector)}]
  if {$sector >= 0} {
    set band [lsearch [lmap sectors $band_sectors {expr {$sector in $sectors}}] 1]
    if {[dict exists $band_boxes $band]} {
      set box [lindex [dict get $band_boxes $band] 0]
      set top [expr {$band == [llength $band_sectors] - 1 ? [$die yMax] : [lindex $box 3]}]
      if {$y < [lindex $box 1] - $max_channel * $dbu || $y > $top} {
        lappend astray $name
      }
      foreach span $tile_bands {
        if {$y > [lindex $box 1] + [lindex $span 0] && $y < [lindex $box 1] + [lindex $span 1]} {
          lappend facing_band $name
        }
      }
    }
  }
}
verdict link_order [expr {![llength $disorder]}] [expr {[llength $disorder] ? "out of order: [lrange $disorder 0 4]" : "trk_bx_start, then sectors 0 to 15 from the south"}]
verdict link_beside_band [expr {![llength $astray]}] "[llength $astray] link pins outside their band and the channel below it [lrange $astray 0 4]"
verdict link_corridors [expr {[llength $tile_bands] && ![llength $facing_band]}] "[llength $facing_band] link pins facing an M6 band of their band's first tile [lrange $facing_band 0 4]"

# scan chains: from scan_in[c] through SI pins to scan_out[c], one clock each
proc scan_successors {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || $net in $seen} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      # the stitching gates each chain's tail with scan_en ahead of its port
      # buffer, and in shift the gate passes its input A
      set through_gate [expr {[regexp {^scan_out_\d+_gate$} [$inst getName]] && [[$iterm getMTerm] getName] eq "A"}]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst] || $through_gate} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} break
    set next "NULL"
    foreach pin {CLK A} {
      if {[$driver findITerm $pin] ne "NULL"} {
        set next [[$driver findITerm $pin] getNet]
        break
      }
    }
    set net $next
  }
  return ""
}
set on_chain {}
set chain_faults {}
set chain_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend chain_faults "no scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set flops {}
  set clocks {}
  set end ""
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain branches or stops after [llength $flops] flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$object in $flops} {
      lappend chain_faults "chain $chain loops"
      break
    }
    lappend flops $object
    dict set clocks [clock_port $object] 1
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at '$end'"
  }
  if {[dict size $clocks] != 1} {
    lappend chain_faults "chain $chain mixes clocks [dict keys $clocks]"
  }
  if {[llength $flops]} {
    foreach pattern $synchronizer_first_stages {
      if {[string match $pattern [[lindex $flops end] getName]]} {
        lappend chain_faults "chain $chain ends on [[lindex $flops end] getName]"
      }
    }
  }
  foreach flop $flops {
    if {[[$flop getMaster] findMTerm RESETN] ne "NULL" || [[$flop getMaster] findMTerm SETN] ne "NULL"} {
      lappend chain_faults "reset synchronizer stage [$flop getName] on chain $chain"
    }
  }
  lappend on_chain {*}$flops
  lappend chain_lengths "$chain: [llength $flops] [dict keys $clocks]"
}
set scan_flops 0
set reset_stages 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
  if {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
    incr reset_stages
  }
}
if {[llength [lsort -unique $on_chain]] != $scan_flops} {
  lappend chain_faults "[llength [lsort -unique $on_chain]] of $scan_flops scan flops on the chains"
}
if {[$block findBTerm "scan_in\[$scan_chains\]"] ne "NULL"} {
  lappend chain_faults "more than $scan_chains chains"
}
verdict scan_chains [expr {![llength $chain_faults]}] [expr {[llength $chain_faults] ? [join $chain_faults {; }] : "chains [join $chain_lengths {, }], $reset_stages reset synchronizer stages off them"}]

# routing layers: M8 and M9 carry supply only
set upper {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] in {M8 M9}} {
      lappend upper [$net getName]
    }
  }
}
verdict signal_layers [expr {![llength $upper]}] "[llength [lsort -unique $upper]] signal nets on M8 or M9"

puts [expr {$failures ? "$failures checks failed on $database" : "all checks passed on $database"}]
exit [expr {$failures ? 1 : 0}]
