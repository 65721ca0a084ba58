proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "FAIL  $name is not set"
      exit 1
    }
  }
}

# verdict lines, on the terminal and in the session's summary
proc note {line} {
  puts $line
  puts $::summary $line
  flush $::summary
}

proc result {passed line} {
  if {$passed} {
    note "ok    $line"
  } else {
    incr ::failures
    note "FAIL  $line"
  }
}

proc abort {line} {
  result 0 "$::session: $line"
  close $::summary
  exit 1
}

proc require_file {name} {
  set file $::env($name)
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    abort "$name $file is missing, unreadable or empty"
  }
}

# A warning while reading means a name of one file that the other lacks,
# unless the command excused names it as expected. OpenROAD's logger prints
# what it captures, while OpenSTA's redirect holds it back.
proc read_quietly {label script {excused {}}} {
  if {[llength [info commands utl::teeStringBegin]]} {
    utl::teeStringBegin
    set status [catch {uplevel #0 $script} message]
    set messages [utl::teeStringEnd]
    set pattern {^\[WARNING.*$}
  } else {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $script} message]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    set pattern {^Warning.*$}
  }
  if {$status} {
    abort "$label: $message"
  }
  set warnings {}
  foreach warning [regexp -all -inline -line $pattern $messages] {
    if {$excused eq "" || ![{*}$excused $warning]} {
      lappend warnings $warning
    }
  }
  if {[llength $warnings]} {
    abort "$label: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

proc read_cell_liberty {corner} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_quietly "cell Liberty" [list read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz]
    }
    read_quietly "cell Liberty" [list read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
}

proc ps {value} {
  return [format %.1f $value]
}

proc timed {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}

# The drivers without parasitics and those with part of them, as two lists.
# The report is kept in report_file unless it is empty.
proc unannotated_drivers {report_file} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {$report_file ne ""} {
    set channel [open $report_file w]
    puts -nonewline $channel $annotation
    close $channel
  }
  set unannotated {}
  set partial {}
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      set unannotated_count $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      set partial_count $count
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
      lappend $section $name
    } elseif {[regexp {^  (\S+)$} $line] && $section eq "partial"} {
      # a load that the driver's parasitics miss
    } elseif {[string trim $line] ne ""} {
      abort "report_parasitic_annotation: unparsed line '$line'"
    }
  }
  if {![info exists unannotated_count] || ![info exists partial_count]
      || [llength $unannotated] != $unannotated_count || [llength $partial] != $partial_count} {
    abort "report_parasitic_annotation: counts and lists do not agree"
  }
  return [list $unannotated $partial]
}

# a port's pin or an instance pin, by the name that the timer reports
proc named_pin {name} {
  if {[string first / $name] < 0} {
    set port [get_ports -quiet $name]
    return [expr {$port eq "" ? "" : [sta::get_port_pin $port]}]
  }
  return [get_pins -quiet $name]
}

# wire edges out of a pin
proc wire_loads {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}
