# The model's checks are single values. A driving cell fixes the edge at an
# input, and no command takes it off again, so the views read the
# constraints without any driving cell and give the inputs their edge by
# set_input_transition: view_hold_slew, about that of the constraints' own
# driver, for the model and its hold checks, and view_input_slew for setup,
# which reads about 21 ps more at SS and 15 at FF in the tile (in ps).
set view_hold_slew 10
set view_input_slew 80

proc clock_sources {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  return $sources
}

# A clock defined again keeps its propagated latency, and the budgets would
# then count from the mean arrival, so each reading starts from ideal clocks.
proc view_constraints {} {
  global sdc_file view_hold_slew
  if {[llength [all_clocks]]} {
    unset_propagated_clock [all_clocks]
  }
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
  set clock_sources [clock_sources]
  set_input_transition $view_hold_slew [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_sources} continue
    set port
  }]
}

# clock port of each input's checks in the written model
proc model_check_clocks {liberty} {
  set file [open $liberty]
  set lines [split [read $file] \n]
  close $file
  set pin ""
  set related ""
  set clocks {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line] && $related ne ""} {
      if {![dict exists $clocks $pin] || $related ni [dict get $clocks $pin]} {
        dict lappend clocks $pin $related
      }
    }
  }
  return $clocks
}

# write_timing_model times the checks at the inputs without set_timing_derate,
# which leaves out 5% of the block's own data and clock paths behind every
# input (up to 18 ps at SS in the tile), while the parent derates only its
# own cells ahead of the pin. The checks are taken again from the derated
# timing with each input at the edge of the clock that its checks name: a
# setup margin is the period less the slack, a hold margin the negative slack.
proc input_checks {liberty {setup_slew {}}} {
  set clock_sources [clock_sources]
  set check_clocks [model_check_clocks $liberty]
  # ports held by set_case_analysis or left unconnected have no checks in the model
  set inputs [lmap port [all_inputs] {
    set net [[ord::get_db_block] findBTerm [get_full_name $port]]
    set net [expr {$net eq "NULL" ? "NULL" : [$net getNet]}]
    if {[get_full_name $port] in $clock_sources || $net eq "NULL" || ![llength [$net getITerms]]
        || [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    set port
  }]
  foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
    foreach source [get_property $clock sources] {
      dict set clock_of [get_full_name $source] $clock
    }
  }

  # An input without checks in the model is timed against every clock, so
  # that a check which the model lacks is found.
  set periods {}
  foreach port $inputs {
    set name [get_full_name $port]
    set clocks [expr {[dict exists $check_clocks $name] ? [dict get $check_clocks $name] : $clock_sources}]
    if {[llength $clocks] > 1 && [dict exists $check_clocks $name]} {
      utl::error FLW 150 "$name has checks against [join $clocks { and }] in the model, which one input delay cannot time apart"
    }
    set add {}
    foreach source $clocks {
      set clock [dict get $clock_of $source]
      set_input_delay 0 -clock $clock {*}$add $port
      set add -add_delay
    }
    dict set periods $name [get_property $clock period]
  }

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
    set period [dict get $periods [get_full_name $port]]
    foreach rf {rise fall} {
      set setup [get_property $port slack_max_$rf]
      if {abs($setup) < 1e20} {
        dict set checks [get_full_name $port] setup $rf [expr {$period - $setup}]
      }
    }
  }
  return $checks
}

# A bound of set_max_delay -ignore_clock_latency, as on the release of the
# top's resets, is timed by write_timing_model against the clock's latency
# inside the block all the same, so its check is not compared.
proc bounded_by_path_delay {pin check rf} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  foreach end [find_timing_paths -${rf}_from [get_ports $pin] -path_delay $side] {
    if {[$end is_path_delay]} {
      return 1
    }
  }
  return 0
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
  if {$compare || ![info exists ::bounded_checks]} {
    set ::bounded_checks {}
  }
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
      if {$compare && abs($timed - $value) > 0.5 && [bounded_by_path_delay $pin $check $rf]} {
        lappend ::bounded_checks "$pin $check $rf"
      }
      if {"$pin $check $rf" ni $::bounded_checks} {
        set worst [expr {max($worst, abs($timed - $value))}]
      }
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
    utl::info FLW 68 [format "%d input checks agree with write_timing_model within %.3f ps" \
      [expr {$count - [llength $::bounded_checks]}] $worst]
    if {[llength $::bounded_checks]} {
      utl::info FLW 151 "[llength $::bounded_checks] input checks bounded by set_max_delay are taken from the timing alone: $::bounded_checks"
    }
    return
  }
  set file [open $liberty w]
  puts -nonewline $file [join $lines \n]
  close $file
  utl::info FLW 69 [format "%d input checks derated, by up to %.1f ps" $count $worst]
}

proc limit_input_slews {liberty slew} {
  set file [open $liberty]
  set lines [split [read $file] \n]
  close $file
  set clock_sources [clock_sources]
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

# The model sets its own port delays, so the budgets are read against the
# clock edge: a budget with a reference pin could not be replaced in
# input_checks.
#
# write_timing_model must come before any timing update, after which it keeps
# the delays found with the loads and derates that it sets aside (the tile's
# cand_eta[4] read 332.4 ps after one and 303.4 ps without, record r13).
# It leaves the derates out of the clock-to-output arcs too, which stay as
# written, because the parent derates a model's delay arcs like any cell's.
# Its checks take no derate there, since the constraints set no cell_check
# factor.
#
# The parent brings slower edges to some pins than the constraints' driver
# (the top to a tile pin, 166 ps at SS, record r13), and the first gates
# inside then take longer.
# Setup is therefore taken with view_input_slew at every input, which each
# input pin then states as its max_transition, so that the parent keeps its
# edges within it. Hold keeps the fast edge, which is the pessimistic one
# for hold.
proc write_view_liberty {library cell liberty} {
  global view_input_slew
  unset -nocomplain ::clock_tree_built
  view_constraints
  write_timing_model -library_name $library -cell_name $cell $liberty

  foreach side {early late} {
    foreach kind {cell_delay net_delay} {
      set_timing_derate -$side -$kind 1.0
    }
  }
  edit_input_checks $liberty [input_checks $liberty] 1
  view_constraints
  edit_input_checks $liberty [input_checks $liberty $view_input_slew]
  limit_input_slews $liberty $view_input_slew
}
