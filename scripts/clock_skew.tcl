source scripts/own_checks.tcl

set tile_master tiv_tile
set tile_count 16
set clock_port clk

require_env {TOP_DB TOP_SPEF TILE_LIB SDC CORNER TOLERANCE_PS OUT}
set corner [string toupper $::env(CORNER)]
set tolerance $::env(TOLERANCE_PS)
set out_dir $::env(OUT)
file mkdir $out_dir
set session "clock skew $corner"
set summary [open $out_dir/skew_[string tolower $corner].txt w]
set failures 0

if {![string is double -strict $tolerance] || $tolerance <= 0} {
  abort "TOLERANCE_PS '$tolerance' is not a positive number of ps"
}
foreach name {TOP_DB TOP_SPEF TILE_LIB SDC} {
  require_file $name
}

# tile insertion delay, rise, from the view's clock pin
set file [open $::env(TILE_LIB)]
set text [read $file]
close $file
if {![regexp "cell\\s*\\(\\s*\"?$tile_master\"?\\s*\\)" $text]} {
  abort "TILE_LIB $::env(TILE_LIB) holds no cell $tile_master"
}
if {![regexp -nocase "library\\s*\\(\\s*\"?${tile_master}_$corner\"?\\s*\\)" $text]} {
  abort "TILE_LIB $::env(TILE_LIB) is no $corner view of $tile_master"
}
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
  abort "TILE_LIB: time unit is not 1ps"
}
if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)\s*\{} $text clock_pin]} {
  abort "TILE_LIB: no clock pin clk"
}
set clock_text [string range $text [lindex $clock_pin 0] end]
if {[regexp -indices {\n\s*(pin|bus)\s*\(} [string range $clock_text 1 end] next_pin]} {
  set clock_text [string range $clock_text 0 [lindex $next_pin 0]]
}
set insertion {}
foreach kind {min max} {
  set pattern [string map [list KIND $kind] {timing_type\s*:\s*"?KIND_clock_tree_path"?\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"\s*\)}]
  if {![regexp $pattern $clock_text -> value]} {
    abort "TILE_LIB: no ${kind}_clock_tree_path rise on the clock pin"
  }
  dict set insertion $kind $value
}
set insertion_min [dict get $insertion min]
set insertion_max [dict get $insertion max]
if {$insertion_min <= 0 || $insertion_max < $insertion_min} {
  abort "TILE_LIB: insertion delay [ps $insertion_min] to [ps $insertion_max] ps is not a range"
}
set insertion_mid [expr {($insertion_min + $insertion_max) / 2}]

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# cells and the tile's view at one corner
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners $corner
read_cell_liberty $corner
read_quietly TILE_LIB [list read_liberty $::env(TILE_LIB)]
read_quietly TOP_DB [list read_db $::env(TOP_DB)]
read_quietly TOP_SPEF [list read_spef $::env(TOP_SPEF)]

# each tile's clock pin traced back through its buffers to the clock port
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tiles [list [$inst getName] $inst]
  }
}
set tiles [lsort -dictionary -index 0 $tiles]
if {[llength $tiles] != $tile_count} {
  abort "[llength $tiles] instances of $tile_master in the top, not $tile_count"
}

set clock_nets [dict create]
proc trace_to_port {iterm} {
  global clock_port clock_nets
  set cells 0
  set net [$iterm getNet]
  while {$cells < 100} {
    if {$net eq "NULL"} {
      return [list 0 $cells [expr {$cells ? "open input $cells cells ahead of the pin" : "pin unconnected"}]]
    }
    dict set clock_nets [string map {\\ ""} [$net getName]] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $clock_port} {
        return [list 1 $cells ""]
      }
    }
    set drivers {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        lappend drivers $candidate
      }
    }
    if {[llength $drivers] != 1} {
      return [list 0 $cells "net [$net getName] has [llength $drivers] drivers and no port $clock_port"]
    }
    set driver [lindex $drivers 0]
    set inputs {}
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      return [list 0 $cells "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]) is no buffer on the way to $clock_port"]
    }
    incr cells
    set net [[lindex $inputs 0] getNet]
  }
  return [list 0 $cells "no port $clock_port within $cells cells"]
}

set traces [dict create]
foreach entry $tiles {
  lassign $entry name inst
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL"} {
    abort "$name has no clk pin"
  }
  dict set traces $name [trace_to_port $iterm]
}

# The top's clock nets and the tiles' branches must carry extracted wires,
# because an unannotated net is timed as a bare pin load.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [string map {\\ ""} [$net getName]] 1
  }
}
lassign [unannotated_drivers $out_dir/skew_[string tolower $corner]_annotation.txt] unannotated partial
set bare {}
foreach name [concat $unannotated $partial] {
  if {[string first / $name] < 0} {
    set net_name $name
  } else {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      abort "report_parasitic_annotation names $name, which is not in the netlist"
    }
    set net [get_nets -quiet -of_objects $pin]
    set net_name [expr {$net eq "" ? "" : [get_full_name $net]}]
  }
  if {[dict exists $clock_nets [string map {\\ ""} $net_name]]} {
    lappend bare $net_name
  }
}
result [expr {![llength $bare]}] [format "%s: %d clock nets, %d without extracted wires%s" $session \
  [dict size $clock_nets] [llength $bare] [expr {[llength $bare] ? ": [join [lrange $bare 0 3] {, }]" : ""}]]

# constraints, with the tree in place
set ::clock_tree_built 1
read_quietly SDC [list read_sdc $::env(SDC)]
set_propagated_clock [all_clocks]

# The timer counts the tiles as macros, so the mean covers only the top's
# own registers.
lassign [::clock_arrival::measure $clock_port] clock_name register_pins means
if {[dict size $means] != 1} {
  abort "no mean clock arrival of $clock_port at the top's registers"
}
set mean [mean_clock_arrival $clock_port]
note [format "      %s: top mean %s ps over %d registers, tile insertion %s to %s ps (mid %s), limit %s ps" \
  $session [ps $mean] [dict size $register_pins] [ps $insertion_min] [ps $insertion_max] [ps $insertion_mid] [ps $tolerance]]

set offsets {}
set outside 0
foreach entry $tiles {
  lassign $entry name inst
  lassign [dict get $traces $name] reached cells reason
  set label [string map {\\ ""} $name]/clk
  if {!$reached} {
    result 0 "$corner $label: $reason"
    continue
  }
  set pin [get_pins -quiet "$name/clk"]
  if {$pin eq ""} {
    result 0 "$corner $label: not found by the timer"
    continue
  }
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals $clock_port] || [dict size [dict get $arrivals $clock_port]] != 1} {
    result 0 "$corner $label: no rising arrival of $clock_port"
    continue
  }
  set arrival [sta::time_sta_ui [lindex [dict get $arrivals $clock_port] 1]]
  set registers [expr {$arrival + $insertion_mid}]
  set offset [expr {$registers - $mean}]
  lappend offsets $offset
  set inside [expr {abs($offset) <= $tolerance}]
  if {!$inside} {
    incr outside
  }
  result $inside [format "%s %-22s pin %6s ps  registers %6s ps  offset %+6.1f ps  %2d cells from %s" \
    $corner $label [ps $arrival] [ps $registers] $offset $cells $clock_port]
}

if {![llength $offsets]} {
  result 0 "$session: no tile measured"
} else {
  set early [tcl::mathfunc::min {*}$offsets]
  set late [tcl::mathfunc::max {*}$offsets]
  set missing [expr {$tile_count - [llength $offsets]}]
  result [expr {$failures == 0}] [format "%s: mean %s ps, tiles from %+.1f to %+.1f ps, spread %.1f ps, %d of %d beyond %s ps%s" \
    $session [ps $mean] $early $late [expr {$late - $early}] $outside $tile_count [ps $tolerance] \
    [expr {$missing ? ", $missing not measured" : ""}]]
}
close $summary
exit [expr {$failures ? 1 : 0}]
