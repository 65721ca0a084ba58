source scripts/own_checks.tcl

set tile_master tiv_tile
set tile_count 16

require_env {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF OUT CORNER MODE}
set corner $::env(CORNER)
set mode $::env(MODE)
set out_dir $::env(OUT)
file mkdir $out_dir
set session "$mode [string toupper $corner]"
set summary [open $out_dir/${mode}_[string tolower $corner].txt w]
set paths_file $out_dir/${mode}_[string tolower $corner]_paths.txt
file delete $paths_file
set failures 0

foreach name {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF} {
  require_file $name
}
if {![file isfile constraints/tiv_top_$mode.sdc]} {
  abort "no constraints for mode $mode"
}

# cells at one corner, the tile as its netlist
# the platform's own suppression, for timing groups on output pins
suppress_msg 1212
# clk and pclk share no period, and their crossings are bounded by set_max_delay
suppress_msg 1010
read_cell_liberty $corner
read_quietly TILE_NETLIST [list read_verilog $::env(TILE_NETLIST)]
read_quietly TOP_NETLIST [list read_verilog $::env(TOP_NETLIST)]
read_quietly "link" {link_design -no_black_boxes tiv_top}

set tiles [get_cells -quiet -filter "ref_name == $tile_master" *]
if {[llength $tiles] != $tile_count} {
  abort "[llength $tiles] instances of $tile_master in the top, not $tile_count"
}
set tiles_by_name [dict create]
foreach tile $tiles {
  dict set tiles_by_name [get_full_name $tile] $tile
}
set tile_names [lsort -dictionary [dict keys $tiles_by_name]]
note "$session: [sta::network_leaf_instance_count] cells, [llength $tile_names] tile instances"

# parasitics
read_quietly TOP_SPEF [list read_spef $::env(TOP_SPEF)]
foreach name $tile_names {
  read_quietly "TILE_SPEF at $name" [list read_spef -path $name $::env(TILE_SPEF)]
}

# An unused input port or an open tile output has no wire to extract and
# nothing timed behind it, so a driver without loads is listed but passes.
lassign [unannotated_drivers $out_dir/${mode}_[string tolower $corner]_annotation.txt] unannotated partial
set loaded {}
set open {}
foreach name $unannotated {
  set pin [named_pin $name]
  if {$pin eq ""} {
    abort "report_parasitic_annotation names $name, which is not in the netlist"
  }
  if {[wire_loads $pin]} {
    lappend loaded $name
  } else {
    lappend open $name
  }
}
result [expr {![llength $loaded] && ![llength $partial]}] \
  "parasitics: [llength $unannotated] unannotated drivers, [llength $loaded] of them with loads, [llength $partial] partially annotated"
foreach {label names} [list "with loads" $loaded "partially annotated" $partial "without loads, not timed" $open] {
  if {[llength $names]} {
    note "      [llength $names] $label: [join [lrange $names 0 3] {, }][expr {[llength $names] > 4 ? ", ..." : ""}]"
  }
}

# constraints
# The tiles' registers count in the mean clock arrival, since the tile
# netlist replaces its Liberty model here.
set ::clock_tree_built 1
read_quietly "constraints/tiv_top_$mode.sdc" [list read_sdc constraints/tiv_top_$mode.sdc]
set_propagated_clock [all_clocks]

# clock gates in shift
# In shift scan_en holds the test enable of every clock gate at 1, and the
# timer then passes only the falling edge through the gate, so the registers
# behind it would have no clock. The gates' enables are left free, which only
# adds paths, and the timer's warning at each of them is suppressed. This
# comes after the constraints, so that the port budgets keep the register
# nearest the mean arrival found without the gated registers.
if {$mode eq "shift"} {
  suppress_msg 1521
  set_logic_dc [get_pins -of_objects [get_cells -hierarchical -filter is_clock_gate *] -filter "direction == input && is_clock == 0"]
}

# register clocks
set clock_pins [all_registers -clock_pins]
set unclocked [lmap pin $clock_pins {
  if {[timed [get_property $pin arrival_max_rise]] && [timed [get_property $pin arrival_max_fall]]} continue
  get_full_name $pin
}]
result [expr {![llength $unclocked]}] \
  "register clocks: [llength $unclocked] of [llength $clock_pins] clock pins without both clock edges"
if {[llength $unclocked]} {
  note "      [join [lrange $unclocked 0 3] {, }][expr {[llength $unclocked] > 4 ? ", ..." : ""}]"
}

# whole design
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  if {![timed $worst]} {
    result 0 "$check: no timed path"
    continue
  }
  set failing [sta::endpoint_violation_count $side]
  result [expr {$worst >= 0 && $failing == 0}] [format "%-36s WNS %8s ps  TNS %10s ps  failing endpoints %d" \
    $check [ps $worst] [ps [total_negative_slack -$side]] $failing]
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 >> $paths_file
}

# accumulate loop: the data pins of the running sums in each tile
if {$mode eq "func"} {
  set loop_slack [dict create]
  foreach name $tile_names {
    dict set loop_slack $name {}
  }
  foreach cell [get_cells -hierarchical *running_sum*] {
    set instance [lindex [split [get_full_name $cell] /] 0]
    foreach pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"] {
      set slack [get_property $pin slack_max]
      if {[timed $slack] && [dict exists $loop_slack $instance]} {
        dict lappend loop_slack $instance $slack
      }
    }
  }
  dict for {name slacks} $loop_slack {
    if {![llength $slacks]} {
      result 0 "accumulate loop $name: no timed endpoint"
      continue
    }
    set worst [tcl::mathfunc::min {*}$slacks]
    result [expr {$worst >= 0}] [format "%-36s WNS %8s ps  endpoints %d" \
      "accumulate loop $name" [ps $worst] [llength $slacks]]
  }
}

# link paths of each sector in two legs: from its ports into the top's link
# registers, and from those registers through its tile's link pins
proc bus_pins {tile bus} {
  set pins {}
  foreach pin [get_pins -of_objects [dict get $::tiles_by_name $tile]] {
    if {[string first "$bus\[" [get_property $pin name]] == 0} {
      lappend pins $pin
    }
  }
  return $pins
}

proc link_slack {sector side} {
  set tile "g_sector\[$sector\].u_tile"
  if {![dict exists $::tiles_by_name $tile]} {
    result 0 "link $tile: no such instance"
    return
  }
  set ports {}
  set pins {}
  foreach bus {trk_word trk_valid} {
    set bus_pins [bus_pins $tile $bus]
    set width [llength $bus_pins]
    lappend pins {*}$bus_pins
    foreach port [get_ports -quiet $bus*] {
      if {$width && [regexp "^$bus\\\[(\\d+)\\\]\$" [get_full_name $port] -> bit] && $bit / $width == $sector} {
        lappend ports $port
      }
    }
  }
  if {![llength $ports] || ![llength $pins]} {
    result 0 "link $tile: [llength $ports] ports, [llength $pins] tile pins"
    return
  }
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  foreach {leg through} [list "ports of sector $sector" [list -from $ports] "into $tile" [list -through $pins]] {
    set paths [find_timing_paths {*}$through -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      result 0 "link $check $leg: no timed path"
      continue
    }
    set worst [get_property [lindex $paths 0] slack]
    result [expr {$worst >= 0}] [format "%-36s WNS %8s ps  ports %d" "link $check $leg" [ps $worst] [llength $ports]]
    report_checks {*}$through -path_delay $side -format full_clock_expanded -digits 1 >> $::paths_file
  }
}

# every sector's links, setup at SS in operation and hold at each corner
for {set sector 0} {$sector < $tile_count} {incr sector} {
  if {$mode eq "func" && $corner eq "SS"} {
    link_slack $sector max
  }
  link_slack $sector min
}

result [expr {$failures == 0}] "$session: $failures failures"
close $summary
exit [expr {$failures ? 1 : 0}]
