set input_stage route
set corners {SS FF}
set ::clock_tree_built 1
source flow/scripts/top_open.tcl
source flow/scripts/top_reports.tcl
source flow/scripts/tile_clock_tree.tcl
set block [ord::get_db_block]

# extracted parasitics of the routed top, written in a session of its own
set spef $build_dir/route.spef
if {![file exists $spef]} {
  utl::error FLW 116 "$spef is missing: the extraction session writes it"
}

# the incremental global route keeps the layers and adjustments of the global route stage
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_global_routing_layer_adjustment $corridor_layers $corridor_adjustment

# New cells over a tile go to the channel beside it before legalizing. The
# west margin carries the wires to the pins of the bands' first tiles, and
# the hold buffers that an earlier ECO legalized there left 808 of its 1,110
# routing markers (record r12), so it is blocked while the new cells are
# legalized.
set eco_placement_options [list -max_displacement $legalize_displacement]
proc before_legalize {} {
  global eco_margin_blockage
  move_into_channels
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set west [$core xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set west [expr {min($west, [[$inst getBBox] xMin])}]
    }
  }
  set eco_margin_blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] $west [$core yMax]]
}
proc after_legalize {} {
  global eco_margin_blockage
  odb::dbBlockage_destroy $eco_margin_blockage
}
# Routed, the detour stages ahead of the first band's tiles drive about a
# quarter more wire than estimated: at global route in r14 sector 0 came 39 ps
# later than after the tree, at +51.9 ps of the top's mean at SS. Each tile
# whose pin lies more than tile_trim_tolerance from the tiles' own mean at SS
# or FF loses the pad cell that brings it closest, or gains a BUFx2 ahead of
# its leaf when early, while that lowers its worst deviation.
set tile_trim_tolerance 12
set max_tile_trim_rounds 6
# a BUFx2 ahead of a leaf adds about this much at SS and FF, in ps, as a shift of the deviations
set trim_cell_delays {-20 -11}
proc pin_arrival {name corner} {
  # arrivals are searched only with the timing update
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
  if {![dict exists $arrivals clk $corner]} {
    utl::error FLW 143 "no clock arrival at $name at $corner"
  }
  return [sta::time_sta_ui [dict get $arrivals clk $corner]]
}
proc tile_deviations {} {
  set deviations {}
  foreach corner {SS FF} {
    set offsets [tile_register_offsets $corner]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $offsets {lindex $entry 0}]] / [llength $offsets]}]
    foreach entry $offsets {
      dict set deviations [lindex $entry 2] $corner [expr {[lindex $entry 0] - $mean}]
    }
  }
  return $deviations
}
proc worst_deviation {deviation {shift_ss 0} {shift_ff 0}} {
  return [expr {max(abs([dict get $deviation SS] - $shift_ss), abs([dict get $deviation FF] - $shift_ff))}]
}
proc pad_chain {leaf} {
  set pads {}
  set net [[$leaf findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_tile_pad_* [[$driver getInst] getName]]} break
    set pad [$driver getInst]
    lappend pads $pad
    set net [[$pad findITerm A] getNet]
  }
  return $pads
}
# remove_buffers with no instance that it matches strips every buffer, so the name is checked first
proc remove_clock_buffer {pad} {
  set name [$pad getName]
  if {[llength [get_cells $name]] != 1} {
    utl::error FLW 147 "clock buffer $name is not found by the timer"
  }
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [[[$pad findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  # Both nets lose their wires first, so that the merged net is routed again
  # as a whole.
  foreach pin {A Y} {
    set net [[$pad findITerm $pin] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  remove_buffers [get_cells $name]
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 148 "clock buffer $name was not removed"
  }
  # the merged net runs to the pad's loads now, so it is routed again
  foreach load $loads {
    set net [[[$block findInst [lindex $load 0]] findITerm [lindex $load 1]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
# Late pins lose pad cells ahead of the incremental global route (side
# "late"), early pins gain trim cells inside it (side "early"), see below.
proc trim_tile_pins {side} {
  global tile_trim_tolerance max_tile_trim_rounds trim_cell_delays
  set block [ord::get_db_block]
  set tile_tree::dbu [$block getDbUnitsPerMicron]
  # insert_buffer legalizes each new cell, and without a placement check ahead
  # in the session the legalizer's grid is unset (a floating point exception)
  check_placement
  set removed 0
  set added 0
  set settled {}
  for {set round 1} {$round <= $max_tile_trim_rounds} {incr round} {
    set deviations [tile_deviations]
    set acted 0
    dict for {pin deviation} $deviations {
      set worst [worst_deviation $deviation]
      if {$worst <= $tile_trim_tolerance || $pin in $settled} continue
      set tile [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
      set leaf [$block findInst [tile_tree::leaf_name $tile]]
      set best ""
      set best_worst $worst
      if {[dict get $deviation SS] > 0} {
        if {$side ne "late"} continue
        foreach pad [pad_chain $leaf] {
          set name [$pad getName]
          set delays [lmap corner {SS FF} {expr {[pin_arrival $name/Y $corner] - [pin_arrival $name/A $corner]}}]
          set result [worst_deviation $deviation {*}$delays]
          if {$result < $best_worst} {
            set best $pad
            set best_worst $result
          }
        }
        if {$best ne ""} {
          utl::info FLW 144 [format "%s: %s taken out, %+.1f ps at SS and %+.1f ps at FF from the tiles' mean" \
            $pin [$best getName] [dict get $deviation SS] [dict get $deviation FF]]
          remove_clock_buffer $best
          incr removed
          incr acted
          continue
        }
      } elseif {$side ne "early"} {
        continue
      } elseif {[worst_deviation $deviation {*}$trim_cell_delays] < $worst} {
        set box [$leaf getBBox]
        set name clk_tile_trim_[incr added]
        utl::info FLW 145 [format "%s: %s added, %+.1f ps at SS and %+.1f ps at FF from the tiles' mean" \
          $pin $name [dict get $deviation SS] [dict get $deviation FF]]
        tile_tree::insert_ahead $leaf BUFx2_ASAP7_75t_L $name [$box xMin] [$box yMin]
        # both nets at the new cell are routed again; the resizer may append a
        # number to the name given, so the cell is found as the leaf's driver
        set driver [[[$leaf findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match $name* [[$driver getInst] getName]]} {
          utl::error FLW 181 "the trim cell $name ahead of [$leaf getName] is not found"
        }
        set trim [$driver getInst]
        foreach pin {A Y} {
          set net [[$trim findITerm $pin] getNet]
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
        incr acted
        continue
      }
      lappend settled $pin
    }
    if {!$acted} break
  }
  set deviations [tile_deviations]
  set worst [tcl::mathfunc::max {*}[lmap {pin deviation} $deviations {worst_deviation $deviation}]]
  utl::info FLW 146 [format "%s pins: tiles' clock pins within %.1f ps of their mean at SS and FF after %d pad cells taken out and %d added" \
    $side $worst $removed $added]
}

# The trees were balanced with estimated clock wires. Extracted, the
# registers' tree of r11 read 73 ps faster at SS (mean 592.1 -> 519.3 ps) and
# the tiles' tree 10 to 30 ps, so the tiles' registers lay 48 to 79 ps after
# the top's mean. Delay cells go ahead of whichever root is early, as when the
# trees were built, until the tiles' registers lie as close to the top's
# mean at SS and FF as whole cells take them, with the extracted wires.
# Pad cells are taken out ahead of the incremental global route: within it,
# remove_buffers joins the global routes of the pad's two nets at the pad's
# pin, and it stopped where one of them had no segment there (GRT-0703 on
# sector 4's pad in r18). Trim cells are added inside it, so that the route
# follows their new nets as it follows the repair's buffers: a trim cell added
# ahead of it and not moved afterwards left its net without wire (sector 14's
# leaf in r19).
proc before_incremental_route {} {
  trim_tile_pins late
  release_launch_delay
}
proc inside_incremental_route {} {
  trim_tile_pins early
}
# The tree's latency balancing put delay cells ahead of some of the
# registers' clock gates. Extracted, three of them (77 ps at SS) made the
# ranking block's group key registers launch 79 ps after the list registers
# that capture from them (setup -64.6 ps at SS on r18's routed top, -33.7 ps
# after the repair of its first ECO, record r19), while the paths into the
# group key registers had +317 ps. A delay cell of the registers' tree that
# lies on the launch clock of a failing path and not on its capture clock is
# taken out while the registers behind it keep their setup, the cell's delay
# and the margin; the hold repair that follows takes up the hold that this
# moves. Like the trim, it comes ahead of the incremental global route.
set release_setup_margin 20
proc clock_ancestors {inst} {
  set names {}
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$iterm ne "NULL" && $depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    lappend names [$cell getName]
    set iterm [$cell findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$cell findITerm CLK]
    }
  }
  return $names
}
# the registers' clock pins below a clock cell, through buffers and clock gates
proc clock_register_pins {cell} {
  set pins {}
  set pending [list $cell]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set output [$current findITerm Y]
    if {$output eq "NULL"} {
      set output [$current findITerm GCLK]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[$load getMaster] getName]]} {
        # the database's names escape their brackets, which a pattern takes one at a time
        lappend pins {*}[get_pins "[$load getName]/D"]
      } elseif {![[$load getMaster] isBlock]} {
        lappend pending $load
      }
    }
  }
  return $pins
}
proc release_launch_delay {} {
  global release_setup_margin
  set block [ord::get_db_block]
  set released 0
  for {set round 0} {$round < 16} {incr round} {
    set candidates [dict create]
    foreach path [find_timing_paths -path_delay max -scenes SS -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
      # paths from and to ports have no register clock on that side
      if {[catch {sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]} start_cell]
          || [catch {sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]} end_cell]
          || $start_cell in {"" NULL} || $end_cell in {"" NULL}} continue
      set capture [clock_ancestors $end_cell]
      set slack [get_property $path slack]
      foreach name [clock_ancestors $start_cell] {
        if {![string match delaybuf_* $name] || $name in $capture} continue
        if {![dict exists $candidates $name] || $slack < [dict get $candidates $name]} {
          dict set candidates $name $slack
        }
      }
    }
    set best ""
    foreach {name launch_slack} [lsort -stride 2 -index 1 -real $candidates] {
      set cell [$block findInst $name]
      set delay [expr {[pin_arrival $name/Y SS] - [pin_arrival $name/A SS]}]
      set pins [clock_register_pins $cell]
      if {![llength $pins]} continue
      set capture_paths [find_timing_paths -path_delay max -scenes SS -to $pins -group_path_count 1]
      set capture_slack [expr {[llength $capture_paths] ? [get_property [lindex $capture_paths 0] slack] : 1e6}]
      if {$capture_slack - $delay > $release_setup_margin} {
        set best $name
        break
      }
      utl::info FLW 186 [format "%s stays: %.1f ps of its own, setup %+.1f ps into its %d registers" \
        $name $delay $capture_slack [llength $pins]]
    }
    if {$best eq ""} break
    utl::info FLW 185 [format "%s taken out: %.1f ps at SS ahead of %d registers that launch setup %+.1f ps and capture %+.1f ps" \
      $best $delay [llength $pins] $launch_slack $capture_slack]
    remove_clock_buffer [$block findInst $best]
    incr released
  }
  utl::info FLW 187 "$released delay cells of the registers' tree taken out ahead of failing launches"
}
# The tile's views state an 80 ps max_transition at every input, and
# repair_design holds each driver to its own limit, not to its loads': on
# r20's global route 160 of the first tiles' link pins (sectors 0, 5 and 10)
# exceeded it, up to 147.5 ps at SS, each driven by a BUFx2 repeater in the
# channel east of the tile over 66 um of wire back to the tile's west edge,
# where the margin holds no row. The driver of each load pin over its limit is
# sized up along the buffers of its own threshold voltage while the pin stays
# over it.
set load_slew_buffers {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f}
proc slew_violating_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin] && $pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}
proc after_repair_design {} {
  global load_slew_buffers
  set resized 0
  set left {}
  for {set round 1} {$round <= [llength $load_slew_buffers]} {incr round} {
    set sized {}
    set left {}
    foreach name [slew_violating_pins] {
      set pin [get_pins $name]
      if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
        lappend left $name
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] != 1} {
        lappend left $name
        continue
      }
      set cell [get_cells -of_objects $driver]
      set cell_name [get_full_name $cell]
      if {$cell_name in $sized} continue
      if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_\w+)$} [get_property [get_lib_cells -of_objects $cell] name] -> kind vt]} {
        lappend left $name
        continue
      }
      set next [lsearch $load_slew_buffers $kind]
      if {$next < 0 || $next + 1 >= [llength $load_slew_buffers]} {
        lappend left $name
        continue
      }
      replace_cell $cell_name [lindex $load_slew_buffers [expr {$next + 1}]]_$vt
      lappend sized $cell_name
    }
    incr resized [llength $sized]
    if {![llength $sized]} break
  }
  utl::info FLW 191 "$resized buffer sizes raised for their loads' slew limits, [llength $left] pins left over their limits"
  foreach name [lrange $left 0 9] {
    utl::info FLW 192 "left over its slew limit: $name"
  }
}

proc before_repair {} {
  global max_clock_delay_cells clock_delay_cell before
  set ::routed_cells $before
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tile_root [$block findInst clk_tile_root]
  if {$tile_root eq "NULL"} {
    utl::error FLW 125 "the tiles' clock root clk_tile_root is missing"
  }

  # the registers' roots: the loads reached from the clock port through the
  # delay cells, other than the tiles' root and its delay chain
  proc root_loads {net tile_root} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {$inst eq $tile_root} continue
      if {[string match *clk_delay_* [$inst getName]]} {
        set output [$inst findITerm Y]
        set below [root_loads [$output getNet] $tile_root]
        if {![llength $below] && [tile_chain $inst $tile_root]} continue
        lappend loads {*}$below
        continue
      }
      lappend loads $iterm
    }
    return $loads
  }
  proc tile_chain {inst tile_root} {
    while {1} {
      set next ""
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq $tile_root} {
        return 1
      }
      if {$next eq "" || ![string match *clk_delay_* [$next getName]]} {
        return 0
      }
      set inst $next
    }
  }
  set port_net [[$block findBTerm clk] getNet]
  set register_roots [root_loads $port_net $tile_root]
  if {![llength $register_roots]} {
    utl::error FLW 126 "no root of the registers' tree found behind the clock port"
  }
  set location [[$tile_root getBBox] xMin]
  set location [list [expr {$location / double($dbu)}] [expr {[[$tile_root getBBox] yMin] / double($dbu)}]]

  # A delay cell takes about 24 ps at SS and less at FF, where the tiles'
  # tree gains on the registers': balanced at SS alone, r16 stopped at +11.1
  # ps there with the tiles' registers +12.2 to +35.8 ps after the mean at FF.
  # A cell goes ahead of the early root while the shift that it predicts
  # lowers the worst offset of any tile's registers at SS or FF. The shift is
  # the extracted delay of a delay cell of the same kind in the trees now. A
  # trial cell is not taken out again: in r18 the net that its removal joined
  # had lost its extracted parasitics, and the tiles then read 16 ps later
  # than before the trial (+23.5 against +7.5 ps).
  proc balance_offsets {} {
    set offsets {}
    foreach corner {SS FF} {
      dict set offsets $corner [lmap entry [tile_register_offsets $corner] {lindex $entry 0}]
    }
    return $offsets
  }
  proc balance_state {offsets {shift_ss 0} {shift_ff 0}} {
    set all [concat [lmap offset [dict get $offsets SS] {expr {$offset + $shift_ss}}] \
      [lmap offset [dict get $offsets FF] {expr {$offset + $shift_ff}}]]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set worst [tcl::mathfunc::max {*}[lmap offset $all {expr {abs($offset)}}]]
    return [list $mean $worst]
  }
  set reference ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_delay_cell && [string match *clk_delay_* [$inst getName]]} {
      set reference [$inst getName]
      break
    }
  }
  if {$reference eq ""} {
    utl::error FLW 182 "no $clock_delay_cell delay cell in the trees to predict a cell's delay from"
  }
  set cell_delay [dict create]
  foreach corner {SS FF} {
    dict set cell_delay $corner [expr {[pin_arrival $reference/Y $corner] - [pin_arrival $reference/A $corner]}]
  }
  utl::info FLW 183 [format "a delay cell takes %.1f ps at SS and %.1f ps at FF, extracted at %s" \
    [dict get $cell_delay SS] [dict get $cell_delay FF] $reference]
  set inserted 0
  while {1} {
    set offsets [balance_offsets]
    lassign [balance_state $offsets] offset worst
    utl::info FLW 127 [format "extracted: tiles' registers %+.1f ps from the top's mean at SS and FF together, at most %.1f ps, after %d delay cells" \
      $offset $worst $inserted]
    # ahead of the tiles' root a cell makes the tiles later, ahead of the registers' roots earlier
    set sign [expr {$offset < 0 ? 1 : -1}]
    lassign [balance_state $offsets [expr {$sign * [dict get $cell_delay SS]}] [expr {$sign * [dict get $cell_delay FF]}]] \
      predicted_offset predicted_worst
    if {$predicted_worst >= $worst} {
      utl::info FLW 152 [format "one more delay cell would leave the tiles' registers %+.1f ps from the top's mean, at most %.1f ps, so %d delay cells stay" \
        $predicted_offset $predicted_worst $inserted]
      break
    }
    if {$inserted >= $max_clock_delay_cells} {
      utl::error FLW 128 "the clock trees are still [format %.1f $offset] ps apart after $inserted delay cells"
    }
    set loads [expr {$offset < 0 ? [list [$tile_root findITerm A]] : $register_roots}]
    set net [[lindex $loads 0] getNet]
    # the resizer may append a number to the name given, so the new cell is found as the one that drives the loads now
    insert_buffer -buffer_cell $clock_delay_cell -net [$net getName] \
      -load_pins [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
      -location $location -buffer_name eco_clk_delay_$inserted -net_name eco_clk_delay_$inserted
    set cell [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
    if {![string match eco_clk_delay_* [$cell getName]]} {
      utl::error FLW 153 "the delay cell inserted ahead of [[[lindex $loads 0] getInst] getName] is not found"
    }
    utl::info FLW 184 [format "%s inserted, predicted %+.1f ps, at most %.1f ps" [$cell getName] $predicted_offset $predicted_worst]
    incr inserted
  }
  tile_clock_report eco_balanced

  # The port budgets count from the clock arrival at a register near the mean,
  # chosen when the constraints are read, so they are read again once the
  # delay cells have moved the registers' tree.
  read_constraints $::sdc_file
  stage_report eco_balanced
}

source flow/scripts/eco_round.tcl
