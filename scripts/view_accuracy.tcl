source scripts/own_checks.tcl

set tile_master tiv_tile
set tile_count 16
set bound 10.0

# The tile's views are timed at its sixteen instances in the top, the top's
# views at its own ports, with a wrapper that holds the top's cell.
set level [expr {[info exists ::env(LEVEL)] && $::env(LEVEL) ne "" ? $::env(LEVEL) : "tile"}]
if {$level ni {tile top}} {
  puts "FAIL  LEVEL is $level, not tile or top"
  exit 1
}

# classes of each level's boundary: mode, direction and pin or port patterns
# In operation the scan inputs are false paths, so the scan ports are timed in shift.
# The top's test_mode and scan_en are held by set_case_analysis in both modes, so no path starts at them.
set level_classes {
  tile {
    links         func  input  {trk_word* trk_valid*}
    window        func  input  {trk_window}
    configuration func  input  {cfg_*}
    reset         func  input  {rst_n}
    candidates    func  output {cand_*}
    scan_in       shift input  {scan_in*}
    scan_out      shift output {scan_out*}
  }
  top {
    links         func  input  {trk_word* trk_valid*}
    crossing      func  input  {trk_bx_start}
    apb_in        func  input  {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
    apb_out       func  output {apb_prdata* apb_pready apb_pslverr}
    reset         func  input  {rst_n}
    apb_reset     func  input  {presetn}
    candidates    func  output {cand_*}
    scan_in       shift input  {scan_in* tile_scan_in*}
    scan_out      shift output {scan_out* tile_scan_out*}
  }
}
set classes [dict get $level_classes $level]
# removal of the resets is not checked, so neither model may time their hold
set untimed_checks [dict get {tile {} top {reset hold apb_reset hold}} $level]

require_env {MODEL CORNER OUT}
set model $::env(MODEL)
set corner [string toupper $::env(CORNER)]
set out_dir $::env(OUT)
set mode [expr {[info exists ::env(MODE)] && $::env(MODE) ne "" ? $::env(MODE) : "func"}]
set suffix ${mode}_[string tolower $corner]
file mkdir $out_dir

# comparison of the two tables of one corner
if {$model eq "compare"} {
  set failures 0
  set summary [open $out_dir/compare_$suffix.txt w]
  foreach side {view flat} {
    set file $out_dir/${side}_$suffix.tsv
    if {![file isfile $file]} {
      result 0 "$corner $mode: no $side table $file"
      continue
    }
    set channel [open $file]
    set complete 0
    while {[gets $channel line] >= 0} {
      set fields [split $line \t]
      switch [lindex $fields 0] {
        slack {
          lassign $fields - class sector check slack pins
          dict set table $side $class $sector $check [list $slack $pins]
        }
        source - mean {
          dict lappend notes $side [lrange $fields 1 end]
        }
        end {
          set complete 1
        }
        default {
          result 0 "$corner $mode: unparsed line in $file: '$line'"
        }
      }
    }
    close $channel
    if {!$complete} {
      result 0 "$corner $mode: the $side table ends without its end line"
    }
  }
  if {$failures} {
    close $summary
    exit 1
  }
  foreach side {view flat} {
    foreach fields [dict get $notes $side] {
      note [format "      %-5s %s" $side [join $fields {  }]]
    }
  }

  # each sector of the tile, or each port of the top that either table names
  if {$level eq "tile"} {
    set column sector
    set width 6
  } else {
    set column port
    set width 16
  }
  note [format "%-14s %-6s %${width}s %10s %10s %10s  %s" class check $column view flat view-flat verdict]
  foreach {class class_mode direction patterns} $::classes {
    if {$class_mode ne $mode} {
      continue
    }
    if {$level eq "tile"} {
      set groups {}
      for {set sector 0} {$sector < $tile_count} {incr sector} {
        lappend groups $sector
      }
    } else {
      set named {}
      foreach side {view flat} {
        if {[dict exists $table $side $class]} {
          foreach group [dict keys [dict get $table $side $class]] {
            dict set named $group 1
          }
        }
      }
      set groups [lsort -dictionary [dict keys $named]]
      if {![llength $groups]} {
        result 0 [format "%-14s no ports in either table" $class]
        continue
      }
    }
    foreach check {setup hold} {
      if {[dict exists $::untimed_checks $class] && $check in [dict get $::untimed_checks $class]} {
        set timed {}
        foreach group $groups {
          foreach side {view flat} {
            if {![dict exists $table $side $class $group $check]} {
              lappend timed "$side $column $group missing"
            } elseif {[lindex [dict get $table $side $class $group $check] 0] ne "none"} {
              lappend timed "$side $column $group"
            }
          }
        }
        if {[llength $timed]} {
          result 0 [format "%-14s %-6s timed, although the constraints leave it untimed: %s" $class $check [join $timed {; }]]
        } else {
          note [format "ok    %-14s %-6s untimed in both models, as the constraints set" $class $check]
        }
        continue
      }
      set worst_view ""
      set worst_flat ""
      set worst_difference ""
      set worst_group ""
      set untimed {}
      foreach group $groups {
        if {![dict exists $table view $class $group $check] || ![dict exists $table flat $class $group $check]} {
          lappend untimed "$column $group missing"
          continue
        }
        set view [lindex [dict get $table view $class $group $check] 0]
        set flat [lindex [dict get $table flat $class $group $check] 0]
        # A port that neither model times in operation, such as an unread bit of
        # the APB write data, is passed over. Every scan port lies on a chain, so
        # in shift it must be timed.
        if {$level eq "top" && $mode eq "func" && $view eq "none" && $flat eq "none"} {
          continue
        }
        if {$view eq "none" || $flat eq "none"} {
          lappend untimed "$column $group: view $view, flat $flat"
          continue
        }
        set difference [expr {$view - $flat}]
        note [format "      %-14s %-6s %${width}s %10s %10s %10s" $class $check $group [ps $view] [ps $flat] [ps $difference]]
        if {$worst_view eq "" || $view < $worst_view} {
          set worst_view $view
        }
        if {$worst_flat eq "" || $flat < $worst_flat} {
          set worst_flat $flat
        }
        if {$worst_difference eq "" || $difference > $worst_difference} {
          set worst_difference $difference
          set worst_group $group
        }
      }
      if {[llength $untimed]} {
        set listed [lrange $untimed 0 15]
        if {[llength $untimed] > 16} {
          lappend listed "[expr {[llength $untimed] - 16}] more"
        }
        result 0 [format "%-14s %-6s no timed path: %s" $class $check [join $listed {; }]]
      }
      if {$worst_difference eq ""} {
        if {![llength $untimed]} {
          result 0 [format "%-14s %-6s no timed path in either model" $class $check]
        }
        continue
      }
      set line [format "%-14s %-6s %${width}s %10s %10s %10s" $class $check $worst_group \
        [ps $worst_view] [ps $worst_flat] [ps $worst_difference]]
      if {$worst_difference > $bound} {
        result 0 "$line  view optimistic by more than [ps $bound] ps"
      } else {
        note "ok    $line"
      }
    }
  }
  if {$failures} {
    note "FAIL  $corner $mode: $failures classes fail, see $out_dir/compare_$suffix.txt"
  } else {
    note "ok    $corner $mode: every class within [ps $bound] ps of flat timing"
  }
  close $summary
  exit [expr {$failures ? 1 : 0}]
}

# timing session: the top with its tiles as views or as netlists, or the
# top's own view in a wrapper
if {$model ni {view flat}} {
  puts "FAIL  MODEL is $model, not view, flat or compare"
  exit 1
}
set wrapped [expr {$level eq "top" && $model eq "view"}]
if {$wrapped} {
  set inputs {TOP_LIB}
} elseif {$model eq "view"} {
  set inputs {TOP_NETLIST TOP_SPEF TILE_LIB}
} else {
  set inputs {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF}
}
set table_file $out_dir/${model}_$suffix.tsv
set paths_file $out_dir/${model}_${suffix}_paths.txt
file delete $table_file $paths_file
set table [open $table_file w]

# A timing session writes its table and no summary, and a table cut short is removed.
proc abort {line} {
  puts "FAIL  $::model $::corner $::mode: $line"
  close $::table
  file delete $::table_file
  exit 1
}

foreach name $inputs {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abort "$name is not set"
  }
  require_file $name
  set file $::env($name)
  puts $table "source\t$name\t$file\t[file size $file]\t[file mtime $file]"
}
puts $table "source\tlevel\t$level"
foreach script [list [info script] scripts/own_checks.tcl] {
  puts $table "source\tscript\t$script\t[file size $script]\t[file mtime $script]"
}
set sdc constraints/tiv_top_$mode.sdc
if {![file isfile $sdc]} {
  abort "no constraints for mode $mode"
}

# cells at one corner
# the platform's own suppression, for timing groups on output pins
suppress_msg 1212
# clk and pclk share no period, and their crossings are bounded by set_max_delay
suppress_msg 1010
read_cell_liberty $corner

# the wrapper has the ports of the top's cell, each joined to its pin
proc write_wrapper {file cell_name} {
  set cell [lindex [get_lib_cells -quiet */$cell_name] 0]
  if {$cell eq ""} {
    abort "TOP_LIB has no cell $cell_name"
  }
  set ports {}
  set declarations {}
  set connections {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set name [get_name $port]
    set range [expr {[$port is_bus] ? [string range [$port bus_name] [string length $name] end] : ""}]
    lappend ports $name
    lappend declarations "  [get_property $port direction] $range $name;"
    lappend connections ".$name\($name\)"
  }
  $iterator finish
  set channel [open $file w]
  puts $channel "module ${cell_name}_wrapper ([join $ports {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $cell_name u_top ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
}

if {$wrapped} {
  read_quietly TOP_LIB [list read_liberty $::env(TOP_LIB)]
  set lib_name [get_name [get_libs -quiet tiv_top_*]]
  if {![string match -nocase *_$corner $lib_name]} {
    abort "TOP_LIB is library $lib_name, not the $corner view"
  }
  set wrapper $out_dir/wrapper_$suffix.v
  write_wrapper $wrapper tiv_top
  read_quietly wrapper [list read_verilog $wrapper]
  read_quietly link {link_design tiv_top_wrapper}
} else {
  if {$model eq "view"} {
    read_quietly TILE_LIB [list read_liberty $::env(TILE_LIB)]
    set lib_name [get_name [get_libs -quiet ${tile_master}_*]]
    if {![string match -nocase *_$corner $lib_name]} {
      abort "TILE_LIB is library $lib_name, not the $corner view"
    }
  } else {
    read_quietly TILE_NETLIST [list read_verilog $::env(TILE_NETLIST)]
  }
  read_quietly TOP_NETLIST [list read_verilog $::env(TOP_NETLIST)]
  read_quietly link {link_design tiv_top}

  set tiles [dict create]
  foreach tile [get_cells -quiet -filter "ref_name == $tile_master" *] {
    if {![regexp {^g_sector\[(\d+)\]\.u_tile$} [get_full_name $tile] -> sector]} {
      abort "tile instance [get_full_name $tile] is not named by its sector"
    }
    dict set tiles $sector $tile
  }
  if {[dict size $tiles] != $tile_count} {
    abort "[dict size $tiles] instances of $tile_master in the top, not $tile_count"
  }
}

# parasitics; the wrapper's nets only join each port to its pin, and have no wire
if {!$wrapped} {
  read_quietly TOP_SPEF [list read_spef $::env(TOP_SPEF)]
  if {$model eq "flat"} {
    dict for {sector tile} $tiles {
      read_quietly "TILE_SPEF at sector $sector" [list read_spef -path [get_full_name $tile] $::env(TILE_SPEF)]
    }
  }
  lassign [unannotated_drivers ""] unannotated partial
  if {[llength $partial]} {
    abort "parasitics: [llength $partial] partially annotated drivers"
  }
  # an unannotated driver passes only when it has no wire to extract
  foreach name $unannotated {
    set pin [named_pin $name]
    if {$pin eq ""} {
      abort "report_parasitic_annotation names $name, which is not in the netlist"
    }
    if {[wire_loads $pin]} {
      abort "parasitics: $name drives loads and is not annotated"
    }
  }
  puts $table "source	unannotated	[llength $unannotated] drivers without loads"
}

# Port budgets count from the clock edge in both models, not from the mean
# register arrival: with the tiles as views the mean leaves out the tiles'
# registers, which would shift every port budget by the tiles' own latency
# and hide the models' difference.
# The resets' exceptions end at the registers' asynchronous pins, which in
# the wrapper lie inside the top's cell and match nothing.
proc inside_top_cell {warning} {
  if {!$::wrapped || ![regexp {^Warning 473: (\S+) line (\d+), no valid objects specified for -to\.$} $warning -> file line]} {
    return 0
  }
  set channel [open constraints/$file]
  set text [lindex [split [read $channel] \n] [expr {$line - 1}]]
  close $channel
  return [string match "*-to \\\[all_registers -async_pins\\\]*" $text]
}
read_quietly $sdc [list read_sdc $sdc] inside_top_cell
set_propagated_clock [all_clocks]

# In shift scan_en holds the test enable of every clock gate at 1, and the
# timer then passes only the falling edge through the gate, so the registers
# behind it would have no clock. The gates' enables are left free, which only
# adds paths, and the timer's warning at each of them is suppressed.
set gates [get_cells -quiet -hierarchical -filter is_clock_gate *]
if {$mode eq "shift" && [llength $gates]} {
  set enables [get_pins -of_objects $gates -filter "direction == input && is_clock == 0"]
  suppress_msg 1521
  set_logic_dc $enables
  puts $table "source\tclock gates\t[llength $enables] enables of [llength $gates] gates left free"
}
foreach clock {clk pclk} {
  puts $table "mean\t$clock\t[ps [mean_clock_arrival $clock]] ps mean register arrival"
}

proc names {objects} {
  lmap object $objects {get_full_name $object}
}

# the net inside a tile that carries a pin; only the instance name is a pattern
proc inner_net {pin} {
  set tile [get_full_name [get_cells -of_objects $pin]]
  get_nets -quiet "[string map {[ \\[ ] \\]} $tile]/[get_property $pin name]"
}

# leaf loads that a boundary net reaches, through other tiles' netlists
proc leaf_loads {net skip} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_full_name $pin] eq $skip || [get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin is_hierarchical]} {
      set inner [inner_net $pin]
      if {$inner eq ""} {
        abort "no net inside [get_full_name $pin]"
      }
      lappend loads {*}[leaf_loads $inner $skip]
    } else {
      lappend loads $pin
    }
  }
  lappend loads {*}[get_ports -quiet -of_objects $net]
  return $loads
}

# Every path through these pins crosses the boundary pin: an input's loads
# inside the tile, or an output's loads outside it.
proc probe_pins {pin direction} {
  set name [get_full_name $pin]
  if {$direction eq "output"} {
    set outer [get_nets -quiet -of_objects $pin]
    if {[llength $outer] != 1} {
      abort "$name has [llength $outer] nets outside"
    }
    return [leaf_loads $outer $name]
  }
  if {$::model eq "view"} {
    return [list $pin]
  }
  set inner [inner_net $pin]
  if {$inner eq ""} {
    abort "no net inside $name"
  }
  return [leaf_loads $inner $name]
}

# An input port of the top is probed at its loads, since the timer reads a
# slack at a port without any; an output port ends its own paths.
proc top_probes {port direction} {
  if {$direction eq "output"} {
    return [list $port]
  }
  set name [get_full_name $port]
  set net [[[sta::get_port_pin $port] term] net]
  if {$net in {"" NULL}} {
    return {}
  }
  return [lmap load [leaf_loads $net $name] {
    if {[get_full_name $load] eq $name} continue
    set load
  }]
}

# The probes of each group of a class: a tile's pins of the class at its
# sector, or a port of the top alone.
proc class_groups {class patterns direction} {
  set groups {}
  if {$::level eq "top"} {
    foreach port [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}] {
      set name [get_full_name $port]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          dict set groups $name [list 1 [top_probes $port $direction]]
          break
        }
      }
    }
    return $groups
  }
  dict for {sector tile} $::tiles {
    set boundary {}
    foreach pin [get_pins -of_objects $tile] {
      set pin_name [get_property $pin name]
      foreach pattern $patterns {
        if {[string match $pattern $pin_name]} {
          lappend boundary $pin
          break
        }
      }
    }
    if {![llength $boundary]} {
      abort "sector $sector has no $class pins"
    }
    set probes {}
    foreach pin $boundary {
      lappend probes {*}[probe_pins $pin $direction]
    }
    dict set groups $sector [list [llength $boundary] $probes]
  }
  return $groups
}

foreach {class class_mode direction patterns} $classes {
  if {$class_mode ne $mode} {
    continue
  }
  foreach check {setup hold} {
    dict set class_worst $class $check {}
  }
  set groups [class_groups $class $patterns $direction]
  if {![dict size $groups]} {
    abort "the top has no $class ports"
  }
  dict for {group members} $groups {
    lassign $members count probes
    foreach {check property} {setup slack_max hold slack_min} {
      set worst ""
      set worst_pin ""
      foreach probe $probes {
        set slack [get_property $probe $property]
        if {[timed $slack] && ($worst eq "" || $slack < $worst)} {
          set worst $slack
          set worst_pin $probe
        }
      }
      if {$worst eq ""} {
        puts $table "slack\t$class\t$group\t$check\tnone\t$count"
        continue
      }
      puts $table "slack\t$class\t$group\t$check\t[ps $worst]\t$count\t[get_full_name $worst_pin]"
      set previous [dict get $class_worst $class $check]
      if {$previous eq "" || $worst < [lindex $previous 0]} {
        dict set class_worst $class $check [list $worst $worst_pin $direction]
      }
    }
  }
}

# the worst path of each class and check, for reading beside the other model
dict for {class checks} $class_worst {
  dict for {check worst} $checks {
    if {$worst eq ""} {
      continue
    }
    lassign $worst slack pin direction
    set side [expr {$check eq "setup" ? "max" : "min"}]
    # a view's input pin ends its paths
    set through [expr {$model eq "view" && $direction eq "input" ? "-to" : "-through"}]
    set channel [open $paths_file a]
    puts $channel "$class $check at [get_full_name $pin]"
    close $channel
    report_checks $through $pin -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 1 >> $paths_file
  }
}

puts $table "end"
close $table
puts "ok    $model $corner $mode: [file tail $table_file]"
exit 0
