set reports $build_dir/reports
file mkdir $reports

proc slack_figure {args} {
  set value [sta::worst_slack {*}$args]
  if {$value > 1e20} {
    utl::error FLW 40 "no timed path for worst_slack $args"
  }
  return $value
}

# worst and total negative slack over a group of endpoints
proc slack_summary {label pins property} {
  set worst ""
  set total 0.0
  set failing 0
  set count 0
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    incr count
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    utl::error FLW 41 "$label: no timed endpoint"
  }
  return [format "%-28s %6d endpoints  WNS %8.1f ps  TNS %10.1f ps  failing %d" $label $count $worst $total $failing]
}

proc tile_inputs {pattern} {
  global tile_master
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $tile_master" *]] {
    if {[string match $pattern [get_property $pin lib_pin_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The tile's Liberty has timing checks, so its pins count among the register
# data pins. The top's own endpoints are its registers and outputs.
proc endpoint_groups {} {
  global tile_master
  set tile_names [lmap tile [get_cells -filter "ref_name == $tile_master" *] {get_full_name $tile}]
  set own [all_outputs]
  foreach pin [all_registers -data_pins] {
    if {[get_full_name [$pin instance]] ni $tile_names} {
      lappend own $pin
    }
  }
  return [list \
    "top registers and outputs" $own \
    "link words to tiles" [concat [tile_inputs trk_word*] [tile_inputs trk_valid*]] \
    "window to tiles" [tile_inputs trk_window] \
    "configuration to tiles" [tile_inputs cfg_*] \
    "reset to tiles" [tile_inputs rst_n]]
}

proc group_report {stage checks} {
  global reports
  set lines {}
  foreach {label pins} [endpoint_groups] {
    foreach check $checks {
      lappend lines "$check [slack_summary $label $pins slack_[expr {$check eq "setup" ? "max" : "min"}]]"
    }
  }
  set file [open $reports/${stage}_groups.txt w]
  foreach line $lines {
    utl::info FLW 42 "$stage: $line"
    puts $file $line
  }
  close $file
}

# Cells by kind. Port buffers come from buffer_ports and the scan port
# buffers; every other buffer was added by repair or the tree, since synthesis
# buffers were removed at the floorplan. A repeater counts as in a channel when
# it stands between two tiles of one band.
proc cell_report {stage} {
  global reports tile_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tile_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
      set box [$inst getBBox]
      lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set kinds [dict create logic 0 flops 0 clock_gates 0 port_buffers 0 clock_buffers 0 repeaters 0 \
    channel_repeaters 0 tie 0 tap 0 fill 0 decap 0 tiles 0]
  set logic_area 0.0
  set flavours [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set physical [regexp {^(TAPCELL|FILLER|DECAP)} $master]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] && !$physical} {
      dict incr flavours $flavour
    }
    if {$master eq $tile_master} {
      dict incr kinds tiles
    } elseif {[string match TAPCELL* $master]} {
      dict incr kinds tap
    } elseif {[string match FILLER* $master]} {
      dict incr kinds fill
    } elseif {[string match DECAP* $master]} {
      dict incr kinds decap
    } elseif {[string match TIE* $master]} {
      dict incr kinds tie
    } elseif {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {[regexp {^(input|output)\d+$} $name] || [string match scan_*_buffer_* $name]} {
        dict incr kinds port_buffers
      } elseif {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
        dict incr kinds clock_buffers
      } elseif {[string match INV* $master]} {
        dict incr kinds logic
        set logic_area [expr {$logic_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu) / $dbu}]
      } else {
        dict incr kinds repeaters
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set west 0
        set east 0
        foreach tile $tile_boxes {
          lassign $tile x1 y1 x2 y2
          if {$y >= $y1 && $y <= $y2} {
            if {$x2 <= $x} { set west 1 }
            if {$x1 >= $x} { set east 1 }
          }
        }
        if {$west && $east} {
          dict incr kinds channel_repeaters
        }
      }
    } else {
      dict incr kinds logic
      set logic_area [expr {$logic_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu) / $dbu}]
      if {[string match SDFH* $master] || [string match DFF* $master]} {
        dict incr kinds flops
      } elseif {[string match ICG* $master]} {
        dict incr kinds clock_gates
      }
    }
  }
  set own [expr {[llength [$block getInsts]] - [dict get $kinds tiles]}]
  set standard [expr {$own - [dict get $kinds tap] - [dict get $kinds fill] - [dict get $kinds decap]}]
  set lines [list \
    [format "own cells %d: logic %d (flops %d, clock gates %d, %.1f um2), port buffers %d, clock buffers %d, repeaters %d (%d in channels), tie %d, tap and endcap %d, fill %d, decap %d" \
      $own [dict get $kinds logic] [dict get $kinds flops] [dict get $kinds clock_gates] $logic_area \
      [dict get $kinds port_buffers] [dict get $kinds clock_buffers] [dict get $kinds repeaters] \
      [dict get $kinds channel_repeaters] [dict get $kinds tie] [dict get $kinds tap] [dict get $kinds fill] \
      [dict get $kinds decap]] \
    [format "LVT %d, RVT %d, SLVT %d (%.1f%% of %d cells without taps, fill and decap)" [dict get $flavours L] [dict get $flavours R] \
      [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $standard}] $standard]]
  set file [open $reports/${stage}_cells.txt w]
  foreach line $lines {
    utl::info FLW 43 "$stage: $line"
    puts $file $line
  }
  close $file
}

# insertion delay of the tile's clock pin in its Liberty view, rise, in ps
proc tile_insertion {corner} {
  global views_dir tile_master
  set file [open $views_dir/${tile_master}_[string tolower $corner].lib]
  set text [read $file]
  close $file
  set found {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {pin\("clk"\).*?timing_type : KIND_clock_tree_path ?;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 44 "no ${kind}_clock_tree_path on the clock pin of the $corner view"
    }
    lappend found $value
  }
  return $found
}

# Arrival at each tile's clock pin and, with the Liberty's insertion delay,
# at the tile's registers, against the mean arrival at the top's registers.
proc tile_register_offsets {corner} {
  global tile_master
  set mean [mean_clock_arrival clk $corner]
  lassign [tile_insertion $corner] low high
  set offsets {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $tile_master" *] -filter "lib_pin_name == clk"] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk $corner]} {
      utl::error FLW 45 "no clock arrival at [get_full_name $pin] at $corner"
    }
    set arrival [sta::time_sta_ui [dict get $arrivals clk $corner]]
    lappend offsets [list [expr {$arrival + ($low + $high) / 2 - $mean}] $arrival [get_full_name $pin]]
  }
  return $offsets
}

proc tile_clock_report {stage} {
  global reports corners
  set lines {}
  foreach corner $corners {
    set mean [mean_clock_arrival clk $corner]
    lassign [tile_insertion $corner] low high
    set offsets [tile_register_offsets $corner]
    set offsets [lsort -real -index 0 $offsets]
    lassign [lindex $offsets 0] early_offset early_arrival early_pin
    lassign [lindex $offsets end] late_offset late_arrival late_pin
    lappend lines [format "%s: top mean %.1f ps, tile insertion %.1f to %.1f ps, tile registers from %+.1f ps (%s at %.1f) to %+.1f ps (%s at %.1f) of the mean" \
      $corner $mean $low $high $early_offset $early_pin $early_arrival $late_offset $late_pin $late_arrival]
  }
  set file [open $reports/${stage}_tile_clock.txt w]
  foreach line $lines {
    utl::info FLW 46 "$stage: $line"
    puts $file $line
  }
  close $file
}

# slack by corner, limits and the worst paths, after the tree
proc stage_report {stage} {
  global reports corners
  set lines {}
  lappend lines [format "setup SS: WNS %.1f ps, TNS %.1f ps" [slack_figure -max -scene SS] [sta::total_negative_slack -max -scene SS]]
  foreach corner $corners {
    lappend lines [format "hold %s: WNS %.1f ps, TNS %.1f ps" $corner [slack_figure -min -scene $corner] \
      [sta::total_negative_slack -min -scene $corner]]
    lappend lines [format "clock %s: mean insertion %.1f ps" $corner [mean_clock_arrival clk $corner]]
  }
  set fanout_slack [sta::max_fanout_check_slack]
  lappend lines [format "worst slack to limits: slew %.1f ps, capacitance %.2f fF, fanout %s" \
    [sta::max_slew_check_slack] [sta::max_capacitance_check_slack] [expr {$fanout_slack > 1e20 ? "no limit" : [format %.0f $fanout_slack]}]]
  set file [open $reports/${stage}_summary.txt w]
  foreach line $lines {
    utl::info FLW 47 "$stage: $line"
    puts $file $line
  }
  close $file
  group_report $stage {setup hold}
  cell_report $stage

  report_checks -path_delay max -scenes SS -fields {fanout cap slew} -digits 1 > $reports/${stage}_setup_path.txt
  report_checks -path_delay max -scenes SS -group_path_count 20 -format end -digits 1 >> $reports/${stage}_setup_path.txt
  foreach corner $corners {
    set suffix [string tolower $corner]
    report_checks -path_delay min -scenes $corner -fields {fanout cap slew} -digits 1 > $reports/${stage}_hold_$suffix.txt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -format end -digits 1 >> $reports/${stage}_hold_$suffix.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/${stage}_electrical.txt
  report_clock_skew -setup -digits 1 > $reports/${stage}_clock_skew.txt
  report_clock_skew -hold -digits 1 >> $reports/${stage}_clock_skew.txt
}
