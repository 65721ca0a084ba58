# the input port behind a pin through buffers and inverters, if it matches
# one of the patterns
proc untimed_source {pin patterns} {
  if {[llength $pin] != 1} {
    return ""
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      foreach pattern $patterns {
        if {[string match [string map {[ \\[ ] \\]} $pattern] [$bterm getName]]} {
          return [$bterm getName]
        }
      }
      return ""
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# An endpoint that only inputs under a false path reach (untimed_inputs, a
# list of port patterns) has no timed path, and is taken off the unconstrained
# endpoints before judging.
proc check_constraints {} {
  global untimed_inputs
  utl::teeStringBegin
  check_setup -verbose
  set findings [string trim [utl::teeStringEnd]]
  if {[info exists untimed_inputs] && [regexp {^Warning: There are (\d+) unconstrained endpoints\.\n((?:  \S+\n?)+)(.*)$} $findings -> count listed rest]} {
    set excused 0
    set kept {}
    foreach name [split [string trim $listed] \n] {
      set name [string trim $name]
      set port [untimed_source [get_pins -quiet $name] $untimed_inputs]
      if {$port ne ""} {
        incr excused
      } else {
        lappend kept $name
      }
    }
    utl::info FLW 121 "$excused unconstrained endpoints are reached only from untimed inputs"
    set findings [string trim [expr {[llength $kept] ? "unconstrained endpoints: [join $kept {, }]\n$rest" : $rest}]]
  }
  if {$findings ne ""} {
    utl::error FLW 20 "check_setup is not clean: [string range $findings 0 300]"
  }
}

proc check_supplies {legal} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::warn FLW 21 "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 22 "$open supply pins are unconnected"
  }
  # before legalization no cell sits on its rails, so only the grid itself is traced
  foreach net {VDD VSS} {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}
