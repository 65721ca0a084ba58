source flow/tiv_top/settings.tcl
source flow/scripts/procedures.tcl

# a stage that times several corners names them before sourcing this file
if {![info exists corners]} {
  set corners [list $liberty_corner]
}
read_libraries $corners {AO INVBUF OA SIMPLE SEQ} $views_dir/$tile_master

source flow/scripts/tile_obstructions.tcl
set tile_moved_obstructions [tile_obstructions $tile_lef $moved_obstruction_layers]
if {$input_stage eq "synth"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
  }
  # The global router halves M6 and M7 above a macro's M5 and M6 obstructions,
  # for vias that never land over a tile, and closes M7 wherever the macro
  # obstructs M6. The tile's M5 and M6 obstructions are therefore taken out of
  # the abstract that the top reads, and the floorplan draws them again as the
  # top's own routing obstructions, which the router counts track by track.
  file mkdir $build_dir/objects
  write_lef_without_obstructions $tile_lef $moved_obstruction_layers $build_dir/objects/${tile_master}_routing.lef
  read_lef $build_dir/objects/${tile_master}_routing.lef
  read_verilog $build_dir/synth.v
  link_design $design
} else {
  read_db $build_dir/$input_stage.odb
}

# After the tree, port budgets count from the mean clock arrival, so a stage
# reads the constraints itself once its parasitics are in place.
if {![info exists ::clock_tree_built]} {
  read_constraints $sdc_file
}

# Operation leaves the scan inputs untimed, but shift checks their hold like
# any other input's, so hold is repaired with that exception lifted. Their
# setup budget in operation then left no room for the delay (sector 2's first
# scan input stayed at -10.0 ps in r16), while shift gives them 6 ns, so
# setup from them is left out of that pass.
proc repair_hold {} {
  global hold_margin sdc_file shift_sdc_file hold_delay_cells
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin -repair_tns 100
  set scan_inputs [get_ports {scan_in[*] tile_scan_in[*]}]
  unset_path_exceptions -from $scan_inputs
  set_false_path -setup -from $scan_inputs
  repair_timing -hold -hold_margin $hold_margin -repair_tns 100

  # The scan chains hop from ungated registers into gated ones, whose hold
  # only shift checks. There scan_en holds the test enable of every clock gate
  # at 1, and the timer then passes only the falling edge through the gate, so
  # the gates' enables are left free, which only adds paths. No command takes
  # a logic value off again, and in operation they are not constant anyway.
  # The operation constraints do not set test_mode, so its value from shift is
  # taken off before they are read again.
  read_constraints $shift_sdc_file
  unset_path_exceptions -from $scan_inputs
  suppress_message STA 1521
  set_logic_dc [get_pins -of_objects [get_cells -hierarchical -filter is_clock_gate *] -filter "direction == input && is_clock == 0"]
  repair_timing -hold -hold_margin $hold_margin -repair_tns 100
  unset_case_analysis [get_ports {test_mode scan_en}]
  read_constraints $sdc_file
  set_dont_use $hold_delay_cells
  gather_hold_buffers
}

# Hold repair puts its buffers at the net's driver, which for a link port is
# the west edge, whose margin the link wires fill. Legalization scattered them
# along it, each then driving tens of microns (-141 ps of setup at SS after the
# tree in r14). Each hold buffer, and a port buffer between two of them, moves
# to the cell that its chain feeds, where the channels and strips have rows.
# On a routed database the chain ends at the first cell that was routed: the
# ECO of r18 moved the hold buffers ahead of the link ports' routed port
# buffers on to the link registers, so that each drove its wire back to the
# port buffer and the port buffer its wire out again (-248.5 ps of setup and
# 564 ps of slew at SS, record r19). The buffer then stands at that port buffer.
proc gather_hold_buffers {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    # on a routed database only the round's new buffers move
    if {[info exists ::routed_cells] && [dict exists $::routed_cells $name]} continue
    set hold [string match hold* $name]
    if {!$hold && ![string match input* $name]} continue
    if {!$hold} {
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} continue
    }
    set current $inst
    set routed 0
    for {set depth 0} {$depth < 64} {incr depth} {
      set loads {}
      foreach iterm [[[$current findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} break
      set current [[lindex $loads 0] getInst]
      set routed [expr {[info exists ::routed_cells] && [dict exists $::routed_cells [$current getName]]}]
      if {$routed || ![regexp {^(hold|input)\d+$} [$current getName]]} break
    }
    if {$current eq $inst || [[$current getMaster] isBlock]} continue
    if {!$routed && [regexp {^(hold|input)\d+$} [$current getName]]} continue
    set box [$current getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 139 "$moved hold buffers moved to the cells that they feed"
}

source flow/scripts/checks.tcl
source $platform_dir/setRC.tcl
# the platform leaves M8 and M9 without resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]

# Registers' tree ahead of detailed routing. Its nets are those of the clock
# network whose sinks are all registers, so the tiles' tree and the shared
# port net keep the constraints' derates. An instance derate replaces the
# global one, which is therefore read from the constraints and scaled.
proc clock_sink_kinds {net kinds_name} {
  upvar $kinds_name kinds
  set name [$net getName]
  if {[dict exists $kinds $name]} {
    return [dict get $kinds $name]
  }
  dict set kinds $name {}
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      lappend found tile
    } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
      lappend found register
    } else {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[clock_sink_kinds [$output getNet] kinds]
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set kinds $name $found
  return $found
}

proc derate_register_tree {} {
  global register_tree_derate
  set block [ord::get_db_block]
  set file [open constraints/tiv_top.sdc]
  set text [read $file]
  close $file
  set kinds [dict create]
  clock_sink_kinds [[$block findBTerm clk] getNet] kinds
  set cells {}
  set nets {}
  dict for {name found} $kinds {
    if {$found ne "register"} continue
    set net [$block findNet $name]
    lappend nets [get_nets $name]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend cells [get_cells [[$driver getInst] getName]]
    }
  }
  foreach side {early late} {
    foreach kind {cell_delay net_delay} {
      if {![regexp "set_timing_derate -$side (\\S+) -$kind" $text -> base]} {
        utl::error FLW 178 "the constraints set no $side $kind derate"
      }
      set objects [expr {$kind eq "cell_delay" ? $cells : $nets}]
      set_timing_derate -$side -clock -$kind [expr {$base * $register_tree_derate}] $objects
    }
  }
  utl::info FLW 179 "registers' tree derated by $register_tree_derate: [llength $cells] cells, [llength $nets] nets"
}

if {$input_stage in {register_tree cts global_route}} {
  derate_register_tree
}

set_dont_use $dont_use_cells

# Legalization keeps room beside the combinational cells, see the settings.
# The global placement stage records the padding in the database, and a
# database placed before it (the routed top of r15) keeps none, since its
# cells would break the padding check of every later legalization.
proc pad_logic_cells {} {
  global unpadded_cells
  set property [odb::dbIntProperty_find [ord::get_db_block] logic_cell_padding]
  if {$property eq "NULL"} {
    return
  }
  set padded_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE" && ![regexp $unpadded_cells [$master getName]]} {
        lappend padded_masters [$master getName]
      }
    }
  }
  if {![llength $padded_masters]} {
    utl::error FLW 154 "no combinational cells found to pad"
  }
  set sites [$property getValue]
  set_placement_padding -masters $padded_masters -left $sites -right $sites
}
pad_logic_cells

# Repair and the global placer leave cells over the tiles, where no row lies.
# Each goes to the channel beside its tile, east of a band's first tile and
# otherwise on the nearer side, so that the legalizer moves it no further than
# a channel and the west margin keeps its rows for the first tiles' links.
proc tile_boxes {} {
  global tile_master
  set boxes {}
  set first {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![dict exists $first [$box yMin]] || [$box xMin] < [dict get $first [$box yMin]]} {
      dict set first [$box yMin] [$box xMin]
    }
  }
  return [lmap box $boxes {
    lappend box [expr {[lindex $box 0] == [dict get $first [lindex $box 1]]}]
  }]
}

proc channel_x {tile width side} {
  global tile_channel
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set half [expr {round($tile_channel * $dbu / 2)}]
  if {$side eq "east"} {
    return [expr {[lindex $tile 2] + $half - $width / 2}]
  }
  return [expr {[lindex $tile 0] - $half - $width / 2}]
}

proc move_into_channels {} {
  global tile_halo
  set block [ord::get_db_block]
  set halo [expr {round($tile_halo * [$block getDbUnitsPerMicron])}]
  set tiles [tile_boxes]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach tile $tiles {
      lassign $tile x1 y1 x2 y2 first
      if {$x <= $x1 - $halo || $x >= $x2 + $halo || $y <= $y1 - $halo || $y >= $y2 + $halo} continue
      set side [expr {$first || $x2 - $x < $x - $x1 ? "east" : "west"}]
      set y_new [expr {min(max([$box yMin], $y1), $y2 - [$box getDY])}]
      $inst setLocation [channel_x $tile [$box getDX] $side] $y_new
      incr moved
      break
    }
  }
  utl::info FLW 70 "$moved cells moved off the tiles into the channels beside them"
}
