source flow/$::env(DESIGN)/settings.tcl
set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner]
set input_stage final
set ::clock_tree_built 1
source flow/scripts/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set views $build_dir/views
file mkdir $views
set spef $views/$design.spef

if {$view_corner eq $slow_corner} {
  # The power grid stage obstructs the M6 corridors for the tile's own router.
  # The abstracts are written without those obstructions, so that they hold
  # only drawn shapes.
  set m6 [[$block getTech] findLayer $corridor_layer]
  set corridors {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
      lappend corridors [list [$box yMin] [$box yMax]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  if {![llength $corridors]} {
    utl::error FLW 61 "the tile has no $corridor_layer corridors"
  }
  set die [$block getDieArea]
  set bands {}
  set low [$die yMin]
  foreach span [concat [lsort -integer -index 0 $corridors] [list [list [$die yMax] [$die yMax]]]] {
    lassign $span bottom top
    if {$bottom > $low} {
      lappend bands [list $low $bottom]
    }
    set low [expr {max($low, $top)}]
  }

  # Every M6 shape that the tile draws lies in a band. Supply wires come from
  # the database, and signal wires from an abstract that keeps each shape.
  set rects {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $m6} {
          lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set exact $views/${design}_exact.lef
  write_abstract_lef -bloat_factor 0 $exact
  set file [open $exact]
  set layer ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      continue
    }
    if {$layer eq $corridor_layer && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
      lappend rects [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    }
  }
  close $file
  file delete $exact
  set outside {}
  foreach rect $rects {
    lassign $rect left bottom right top
    set inside 0
    foreach band $bands {
      if {$bottom >= [lindex $band 0] && $top <= [lindex $band 1]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend outside [lmap value $rect {expr {$value / double($dbu)}}]
    }
  }
  set shapes [llength $rects]
  if {[llength $outside]} {
    utl::error FLW 62 "[llength $outside] $corridor_layer shapes lie in a corridor, the first at [lindex $outside 0]"
  }

  # abstract with M1 to M5 obstructed whole and M6 only in the bands
  set bloated $views/${design}_bloated.lef
  write_abstract_lef -bloat_occupied_layers $bloated
  set file [open $bloated]
  set text [read $file]
  close $file
  file delete $bloated
  set rects {}
  foreach band $bands {
    lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
      [expr {[$die xMin] / double($dbu)}] [expr {[lindex $band 0] / double($dbu)}] \
      [expr {[$die xMax] / double($dbu)}] [expr {[lindex $band 1] / double($dbu)}]]
  }
  if {![regsub "(\n    LAYER $corridor_layer ;\n)     RECT \[^\n\]*\n" $text "\\1[join $rects \n]\n" text]} {
    utl::error FLW 63 "the abstract has no $corridor_layer obstruction to replace"
  }
  set file [open $views/$design.lef w]
  puts -nonewline $file $text
  close $file
  utl::info FLW 64 [format "abstract: %d %s shapes, all in %d bands, with %d corridors open" \
    $shapes $corridor_layer [llength $bands] [llength $corridors]]
}

# Parasitics are extracted once, in the slow corner's session, since the kit
# has one set of rules.
if {$view_corner eq $slow_corner} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
if {![file exists $spef]} {
  utl::error FLW 60 "$spef is missing: write the $slow_corner views first"
}
read_spef $spef

# Liberty with this corner alone, the clock taken at the tile pin
# The model sets its own port delays, so the budgets are read against the
# clock edge: a budget with a reference pin could not be replaced below.
unset ::clock_tree_built
# The model's checks are single values. A driving cell fixes the edge at an
# input, and no command takes it off again, so the views read the
# constraints without any driving cell and give the inputs their edge by
# set_input_transition: view_hold_slew, about that of the constraints' own
# driver, for the model and its hold checks, and view_input_slew for setup,
# which reads about 21 ps more at SS and 15 at FF (in ps).
set view_hold_slew 10
set view_input_slew 80
proc view_constraints {} {
  global sdc_file view_hold_slew
  rename ::set_driving_cell ::set_driving_cell_on_ports
  proc ::set_driving_cell {args} {}
  set failed [catch {read_constraints $sdc_file} message]
  rename ::set_driving_cell {}
  rename ::set_driving_cell_on_ports ::set_driving_cell
  if {$failed} {
    error $message
  }
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  set clock_sources [lmap source [get_property [all_clocks] sources] {get_full_name $source}]
  set_input_transition $view_hold_slew [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_sources} continue
    set port
  }]
}
view_constraints
set suffix [string tolower $view_corner]
set liberty $views/${design}_$suffix.lib
write_timing_model -library_name ${design}_$suffix -cell_name $design $liberty

# write_timing_model times the checks at the inputs without set_timing_derate,
# which leaves out 5% of the tile's own data and clock paths behind every
# input (up to 18 ps at SS), while the parent derates only its own cells
# ahead of the pin. The checks are taken again from the derated timing with
# each input at the clock edge: a setup margin is the period less the slack,
# a hold margin the negative slack.
proc input_checks {{setup_slew {}}} {
  set clock [all_clocks]
  set period [get_property $clock period]
  set clock_sources [lmap source [get_property $clock sources] {get_full_name $source}]
  # ports held by set_case_analysis or left unconnected have no checks in the model
  set inputs [lmap port [all_inputs] {
    set net [[ord::get_db_block] findBTerm [get_full_name $port]]
    set net [expr {$net eq "NULL" ? "NULL" : [$net getNet]}]
    if {[get_full_name $port] in $clock_sources || $net eq "NULL" || ![llength [$net getITerms]]
        || [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    set port
  }]
  set_input_delay 0 -clock $clock $inputs
  set_clock_uncertainty 0 $clock
  set checks {}
  foreach port $inputs {
    foreach rf {rise fall} {
      set hold [get_property $port slack_min_$rf]
      if {abs($hold) < 1e20} {
        dict set checks [get_full_name $port] hold $rf [expr {-$hold}]
      }
    }
  }
  if {$setup_slew ne ""} {
    set_input_transition $setup_slew $inputs
  }
  foreach port $inputs {
    foreach rf {rise fall} {
      set setup [get_property $port slack_max_$rf]
      if {abs($setup) < 1e20} {
        dict set checks [get_full_name $port] setup $rf [expr {$period - $setup}]
      }
    }
  }
  return $checks
}

# Each constraint value of the written Liberty is replaced from checks, or
# only compared with it when compare is set.
proc edit_input_checks {liberty checks {compare 0}} {
  set file [open $liberty]
  set lines [split [read $file] \n]
  close $file
  set pin ""
  set check ""
  set rf ""
  set count 0
  set worst 0.0
  foreach index [lsearch -all -regexp $lines {pin\(|timing_type|_constraint|values\(}] {
    set line [lindex $lines $index]
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set check ""
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
      set check [expr {$type in {setup_rising hold_rising} ? [lindex [split $type _] 0] : ""}]
    } elseif {[regexp {(rise|fall)_constraint} $line -> rf]} {
    } elseif {$check ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head value tail]} {
      if {![dict exists $checks $pin $check $rf]} {
        lappend ::unmatched_checks "$pin $check $rf"
        continue
      }
      set timed [dict get $checks $pin $check $rf]
      set worst [expr {max($worst, abs($timed - $value))}]
      lset lines $index [format "%s%.5f%s" $head $timed $tail]
      dict unset checks $pin $check $rf
      incr count
    }
  }
  dict for {pin sides} $checks {
    dict for {check rfs} $sides {
      if {[dict size $rfs]} {
        utl::error FLW 66 "the timing has a $check check at $pin that the model does not"
      }
    }
  }
  if {[info exists ::unmatched_checks]} {
    utl::warn FLW 65 "[llength $::unmatched_checks] checks of the model are kept as written, since the timing has no path for them: [lrange $::unmatched_checks 0 5]"
    unset ::unmatched_checks
  }
  if {$compare} {
    # the same timing without derates must give back the model's own values
    if {$worst > 0.5} {
      utl::error FLW 67 [format "input checks differ from write_timing_model by up to %.2f ps" $worst]
    }
    utl::info FLW 68 [format "%d input checks agree with write_timing_model within %.3f ps" $count $worst]
    return
  }
  set file [open $liberty w]
  puts -nonewline $file [join $lines \n]
  close $file
  utl::info FLW 69 [format "%d input checks derated, by up to %.1f ps" $count $worst]
}

# The top brings slower edges to some pins than the constraints' driver
# (166 ps at SS, record r13), and the first gates inside then take longer.
# Setup is therefore taken with view_input_slew at every input, which each
# input pin then states as its max_transition, so that the top keeps its edges
# within it. Hold keeps the fast edge, which is the pessimistic one for hold.
foreach side {early late} {
  foreach kind {cell_delay net_delay} {
    set_timing_derate -$side -$kind 1.0
  }
}
edit_input_checks $liberty [input_checks] 1
view_constraints
edit_input_checks $liberty [input_checks $view_input_slew]

proc limit_input_slews {liberty slew} {
  set file [open $liberty]
  set lines [split [read $file] \n]
  close $file
  set clock_sources [lmap source [get_property [all_clocks] sources] {get_full_name $source}]
  set text {}
  set count 0
  set pin ""
  foreach line $lines {
    lappend text $line
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {$pin ne "" && $pin ni $clock_sources && [regexp {^(\s*)direction : input;} $line -> indent]} {
      lappend text [format "%smax_transition : %.5f;" $indent $slew]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 135 "no input pin found in $liberty"
  }
  set file [open $liberty w]
  puts -nonewline $file [join $text \n]
  close $file
  utl::info FLW 136 [format "%d input pins limited to %.1f ps of slew" $count $slew]
}
limit_input_slews $liberty $view_input_slew

