set input_stage synth
source flow/scripts/top_open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesis buffers give way to placement-aware repair
remove_buffers

# tiles by sector
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  if {![regexp {^g_sector\\?\[(\d+)\\?\]\.u_tile$} [$inst getName] -> sector]} {
    utl::error FLW 10 "[$inst getName] is no sector's tile"
  }
  dict set tiles $sector $inst
}
if {[dict size $tiles] != 16} {
  utl::error FLW 11 "found [dict size $tiles] tiles, expected 16"
}

# grid of the rows
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_width [expr {[$found getWidth] / double($dbu)}]
    set row_height [expr {[$found getHeight] / double($dbu)}]
  }
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# die from the tile outline
# The keep-out is a square of the tile's area centred at a quarter of the die
# width, with one tile west of it in the two lower bands. The west margin, one
# tile, one channel, the keep-out halo and half the keep-out therefore make a
# quarter of the width. Three bands, the channels between them, the south
# strip and the north margin make the height.
set tile [[ord::get_db] findMaster $tile_master]
set tile_width [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]
set keepout_side [snap_up [expr {sqrt($tile_width * $tile_height)}] [expr {2 * $site_width}]]
set quarter [expr {$west_margin + $tile_width + $tile_channel + $keepout_halo + $keepout_side / 2}]
set die_width [snap_up [expr {4 * $quarter}] [expr {4 * $site_width}]]
set die_height [expr {$south_strip + 3 * $tile_height + 2 * $band_channel + $north_margin}]
set die_height [snap_up $die_height [expr {3 * $row_height}]]
set aspect_ratio [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
if {$aspect_ratio > $max_aspect_ratio} {
  utl::error FLW 12 [format "aspect ratio %.3f is over %.1f" $aspect_ratio $max_aspect_ratio]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# keep-out for the chip's monitor
set keepout_x [expr {$die_width / 4}]
set keepout_y [snap_up [expr {$die_height / 3}] $row_height]
set keepout [list [expr {$keepout_x - $keepout_side / 2}] [expr {$keepout_y - $keepout_side / 2}] \
  [expr {$keepout_x + $keepout_side / 2}] [expr {$keepout_y + $keepout_side / 2}]]

# Each tile stands on the routing tracks of every layer that carries one of
# its pins, as the tile's own router saw them, so that the top reaches each
# pin on a track. On the row grid alone the link pins lay 42 nm off the
# top's M4 tracks, and detailed routing stalled at 3,608 M4 rect-only
# markers and 2,401 M5 shorts.
proc common_multiple {a b} {
  set x $a
  set y $b
  while {$y} {
    set t [expr {$x % $y}]
    set x $y
    set y $t
  }
  return [expr {$a / $x * $b}]
}
set grid_x [expr {round($site_width * $dbu)}]
set grid_y 1
set pin_layers {}
foreach mterm [$tile getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 0 && $layer ni $pin_layers} {
        lappend pin_layers $layer
      }
    }
  }
}
foreach layer $pin_layers {
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set grid_y [common_multiple $grid_y [$layer getPitchY]]
  } else {
    set grid_x [common_multiple $grid_x [$layer getPitchX]]
  }
}
set tile_grid_x [expr {$grid_x / double($dbu)}]
set tile_grid_y [expr {$grid_y / double($dbu)}]
utl::info FLW 19 [format "tile origins on a %.3f x %.3f um grid for the pins on %s" $tile_grid_x $tile_grid_y \
  [join [lmap layer $pin_layers {$layer getName}] {, }]]

# tile bands, each from west to east
# In the two lower bands the first tile stands west of the keep-out and the
# others east of it, so the link words of a band run over its first tile.
set band_y [snap_up $south_strip $tile_grid_y]
set east_strips {}
foreach sectors $band_sectors {
  set x [snap_up $west_margin $tile_grid_x]
  set keepout_in_band [expr {[lindex $keepout 1] - $keepout_halo < $band_y + $tile_height && [lindex $keepout 3] + $keepout_halo > $band_y}]
  foreach sector $sectors {
    set inst [dict get $tiles $sector]
    place_macro -macro_name [$inst getName] -location [list $x $band_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set x [snap_up [expr {$x + $tile_width + $tile_channel}] $tile_grid_x]
    if {$keepout_in_band && $sector == [lindex $sectors 0]} {
      set x [snap_down [expr {[lindex $keepout 2] + $keepout_halo + $tile_channel}] $tile_grid_x]
    }
  }
  lappend east_strips [expr {$die_width - ($x - $tile_channel)}]
  set band_y [snap_up [expr {$band_y + $tile_height + $band_channel}] $tile_grid_y]
}

# the tiles' M5 and M6 obstructions as the top's own
set obstruction_count 0
foreach inst [dict values $tiles] {
  lassign [$inst getLocation] x y
  foreach obstruction $tile_moved_obstructions {
    lassign $obstruction layer_name x1 y1 x2 y2
    odb::dbObstruction_create $block [[$block getTech] findLayer $layer_name] \
      {*}[lmap value [list $x1 $y1 $x2 $y2] offset [list $x $y $x $y] {expr {round($value * $dbu) + $offset}}]
    incr obstruction_count
  }
}
utl::info FLW 16 "$obstruction_count tile obstructions on $moved_obstruction_layers drawn at the top"

utl::info FLW 13 [format "tile %.3f x %.3f um, keep-out %.3f um square centred at (%.3f, %.3f)" \
  $tile_width $tile_height $keepout_side $keepout_x $keepout_y]
utl::info FLW 14 [format "die %.3f x %.3f um, aspect ratio %.3f, east strip %.3f / %.3f / %.3f um" \
  $die_width $die_height $aspect_ratio {*}$east_strips]

# rows around the tiles and out of the keep-out
cut_rows -halo_width_x $tile_halo -halo_width_y $tile_halo
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set hole_x1 [expr {round(($keepout_x1 - $keepout_halo) * $dbu)}]
set hole_y1 [expr {round(($keepout_y1 - $keepout_halo) * $dbu)}]
set hole_x2 [expr {round(($keepout_x2 + $keepout_halo) * $dbu)}]
set hole_y2 [expr {round(($keepout_y2 + $keepout_halo) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $hole_y1 || [$box yMin] >= $hole_y2 || [$box xMax] <= $hole_x1 || [$box xMin] >= $hole_x2} continue
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set step [$row getSpacing]
  set y [$box yMin]
  set west_start [$box xMin]
  set west_sites [expr {($hole_x1 - $west_start) / $step}]
  set east_start [expr {$west_start + int(ceil(double($hole_x2 - $west_start) / $step)) * $step}]
  set east_sites [expr {([$box xMax] - $east_start) / $step}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $west_start $y $orient HORIZONTAL $west_sites $step
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $east_start $y $orient HORIZONTAL $east_sites $step
  }
}

# no cells and no shapes below M6 in the keep-out
set hole [lmap value $keepout {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$hole
foreach layer_name {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer_name] {*}$hole
}

# logic areas
# The top's logic belongs in the strips and in the hole below the keep-out:
# the control block beside the APB pins and the ranking and output logic in
# the east strip beside the candidate pins. Soft blockages over each band's
# channels keep the global placer out of them, while repeaters can still be
# legalized there.
set core [$block getCoreArea]
set halo [expr {round($tile_halo * $dbu)}]
set south_tiles [lsort -integer -index 0 [lmap sector [lindex $band_sectors 0] {
  set box [[dict get $tiles $sector] getBBox]
  list [$box xMin] [$box xMax]
}]]
set control_x1 [expr {[lindex $south_tiles 0 1] + $halo}]
set control_x2 [expr {[lindex $south_tiles 1 0] - $halo}]
set control_y2 [expr {round(([lindex $keepout 1] - $keepout_halo) * $dbu)}]
set low ""
foreach sectors $band_sectors {
  set first [[dict get $tiles [lindex $sectors 0]] getBBox]
  set last [[dict get $tiles [lindex $sectors end]] getBBox]
  set x1 [expr {[$first xMin] - $halo}]
  set x2 [expr {[$last xMax] + $halo}]
  set y1 [expr {$low eq "" ? [$first yMin] : $low}]
  set y2 [$first yMax]
  if {[lindex $sectors 0] == 0} {
    set boxes [list [list $x1 $y1 $control_x1 $y2] [list $control_x1 $control_y2 $control_x2 $y2] [list $control_x2 $y1 $x2 $y2]]
  } else {
    set boxes [list [list $x1 $y1 $x2 $y2]]
  }
  foreach box $boxes {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
  }
  set low $y2
}

# pins
# Each edge takes its pins at wanted positions along it, in order, at least
# one pin pitch apart and alternating between its two layers, so that pins of
# one layer stand two pitches apart.
proc place_edge_pins {edge wanted layers pitch} {
  global die_width die_height
  set ordered [lsort -real -index 1 $wanted]
  set length [expr {$edge eq "south" ? $die_width : $die_height}]
  set positions {}
  set last -1e9
  foreach pair $ordered {
    set last [expr {max([lindex $pair 1], $last + $pitch)}]
    lappend positions $last
  }
  set shift [expr {min(0.0, $length - 2.0 - [lindex $positions end])}]
  set shift [expr {max($shift, 2.0 - ([lindex $positions 0] + $shift))}]
  set i 0
  foreach pair $ordered position $positions {
    set layer [lindex $layers [expr {$i % 2}]]
    set along [expr {$position + $shift}]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 1000.0}]
    set depth [expr {4 * [[[ord::get_db_tech] findLayer $layer] getPitch] / 1000.0}]
    switch $edge {
      west  { set location [list 0 $along]; set size [list $depth $width] }
      east  { set location [list $die_width $along]; set size [list $depth $width] }
      south { set location [list $along 0]; set size [list $width $depth] }
    }
    place_pin -pin_name [lindex $pair 0] -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}

# link pins in sector order from the south, each band's sectors beside their band
# Over a tile the top's horizontal wires run only in the tile's M6 corridors,
# and the global router leaves almost no vertical room over the tile's M6
# bands, so a link must enter in a corridor row and not jog over the first
# tile. Each band's pins are spread evenly over the corridor rows of its first
# tile, the channel below the band and, for the north band, the north margin.
set tile_m6_bands {}
foreach obstruction $tile_moved_obstructions {
  lassign $obstruction layer_name x1 y1 x2 y2
  if {$layer_name eq "M6"} {
    lappend tile_m6_bands [list [expr {$y1 - $link_pin_pitch}] [expr {$y2 + $link_pin_pitch}]]
  }
}
set tile_m6_bands [lsort -real -index 0 $tile_m6_bands]
set wanted {}
set band_y [snap_up $south_strip $tile_grid_y]
foreach sectors $band_sectors {
  set names {}
  if {[lindex $sectors 0] == 0} {
    lappend names trk_bx_start
  }
  foreach sector $sectors {
    for {set lane 0} {$lane < 2} {incr lane} {
      lappend names "trk_valid\[[expr {2 * $sector + $lane}]\]"
    }
    for {set bit 0} {$bit < 96} {incr bit} {
      lappend names "trk_word\[[expr {96 * $sector + $bit}]\]"
    }
  }
  set low [expr {$band_y - $band_channel + $link_pin_pitch}]
  set high [expr {$band_y + $tile_height}]
  if {$sectors eq [lindex $band_sectors end]} {
    set high [expr {$die_height - 2.0}]
  }
  set spans {}
  foreach row $tile_m6_bands {
    lassign $row bottom top
    if {$band_y + $bottom > $low} {
      lappend spans [list $low [expr {$band_y + $bottom}]]
    }
    set low [expr {max($low, $band_y + $top)}]
  }
  lappend spans [list $low $high]
  set free 0.0
  foreach span $spans {
    set free [expr {$free + [lindex $span 1] - [lindex $span 0]}]
  }
  set step [expr {$free / [llength $names]}]
  if {$step < $link_pin_pitch} {
    utl::error FLW 17 [format "%d link pins need %.1f um of corridor rows beside sectors %s, which have %.1f um" \
      [llength $names] [expr {[llength $names] * $link_pin_pitch}] $sectors $free]
  }
  set distance [expr {$step / 2}]
  foreach name $names {
    set along $distance
    foreach span $spans {
      lassign $span bottom top
      if {$along < $top - $bottom} break
      set along [expr {$along - ($top - $bottom)}]
    }
    lappend wanted [list $name [expr {$bottom + $along}]]
    set distance [expr {$distance + $step}]
  }
  set north_band_centre [expr {$band_y + $tile_height / 2}]
  set band_y [snap_up [expr {$band_y + $tile_height + $band_channel}] $tile_grid_y]
}
place_edge_pins west $wanted $horizontal_pin_layers $link_pin_pitch

# candidate pins beside the widest part of the east strip, where the output registers stand
set names [list cand_valid cand_first]
for {set bit 0} {$bit < 128} {incr bit} {
  lappend names "cand_word\[$bit\]"
}
set first [expr {$north_band_centre - ([llength $names] - 1) * $pin_pitch / 2}]
set wanted {}
foreach name $names {
  lappend wanted [list $name $first]
  set first [expr {$first + $pin_pitch}]
}
place_edge_pins east $wanted $horizontal_pin_layers $pin_pitch

# control pins below the keep-out, where the control block stands, and each
# tile's scan pins below the middle of its tile
set names [list pclk presetn apb_psel apb_penable apb_pwrite]
foreach {bus width} {apb_paddr 12 apb_pwdata 32 apb_prdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
}
lappend names apb_pready apb_pslverr clk rst_n test_mode scan_en
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set first [expr {$keepout_x - ([llength $names] - 1) * $pin_pitch / 2}]
set wanted {}
foreach name $names {
  lappend wanted [list $name $first]
  set first [expr {$first + $pin_pitch}]
}
dict for {sector inst} $tiles {
  set centre [expr {[[$inst getBBox] xMin] / double($dbu) + $tile_width / 2}]
  set first [expr {$centre - 15 * $pin_pitch / 2}]
  for {set chain 0} {$chain < 8} {incr chain} {
    set bit [expr {8 * $sector + $chain}]
    lappend wanted [list "tile_scan_in\[$bit\]" $first]
    lappend wanted [list "tile_scan_out\[$bit\]" [expr {$first + $pin_pitch}]]
    set first [expr {$first + 2 * $pin_pitch}]
  }
}
place_edge_pins south $wanted $vertical_pin_layers $pin_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 15 "ports without a side: $unplaced"
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tile_halo -halo_width_y $tile_halo

set tie_low [lindex [get_lib_cells TIELOx1_ASAP7_75t_L] 0]
repair_tie_fanout [get_name [get_property $tie_low library]]/TIELOx1_ASAP7_75t_L/L
set tie_high [lindex [get_lib_cells TIEHIx1_ASAP7_75t_L] 0]
repair_tie_fanout [get_name [get_property $tie_high library]]/TIEHIx1_ASAP7_75t_L/H

write_db $build_dir/floorplan.odb
