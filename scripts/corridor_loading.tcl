source flow/tiv_tile/settings.tcl
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/own_checks/corridor_loading"}]
set required_slack [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0.0}]
file mkdir $out

proc fail {text} {
  puts "FAIL  $text"
  exit 1
}

if {![file readable $build_dir/final.odb]} {
  fail "no routed tile: $build_dir/final.odb cannot be read"
}
set corners [list $slow_corner]
set input_stage final
set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/reports.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# corridors, as obstructed by the power grid stage
set m6 [[$block getTech] findLayer $corridor_layer]
if {$m6 eq "NULL"} {
  fail "the technology has no layer $corridor_layer"
}
set corridors {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend corridors [list [$box yMin] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
if {![llength $corridors]} {
  fail "[$block getName] has no $corridor_layer corridors in $build_dir/final.odb"
}

# The obstructions are gone from the session, so the abstract holds only the
# tile's drawn signal shapes. Supply shapes come from the database.
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m6} {
        lappend shapes [list [$box yMin] [$box yMax] [$box getDY]]
      }
    }
  }
}
set abstract $out/drawn.lef
write_abstract_lef -bloat_factor 0 $abstract
set file [open $abstract]
set layer ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    continue
  }
  if {$layer eq $corridor_layer && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
    set bottom [expr {round(min($y1, $y2) * $dbu)}]
    set top [expr {round(max($y1, $y2) * $dbu)}]
    lappend shapes [list $bottom $top [expr {$top - $bottom}]]
  }
}
close $file
file delete $abstract

# a track is free when its wire lies inside a corridor and clear of every drawn shape
set width [$m6 getWidth]
set length [$die dx]
set free {}
set blocked 0
foreach y [[$block findTrackGrid $m6] getGridY] {
  set bottom [expr {$y - $width / 2}]
  set top [expr {$bottom + $width}]
  set inside 0
  foreach corridor $corridors {
    if {$bottom >= [lindex $corridor 0] && $top <= [lindex $corridor 1]} {
      set inside 1
      break
    }
  }
  if {!$inside} continue
  set clear 1
  foreach shape $shapes {
    lassign $shape shape_bottom shape_top shape_width
    set spacing [$m6 getSpacing [expr {max($width, $shape_width)}] $length]
    if {$shape_bottom < $top + $spacing && $shape_top > $bottom - $spacing} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend free $bottom
  } else {
    incr blocked
  }
}
if {![llength $free]} {
  fail "no free $corridor_layer track in [llength $corridors] corridors"
}

# The load net is a ground net of its own, so the extractor takes its wires
# as grounded neighbours, as it takes the supply straps.
set load [odb::dbNet_create $block corridor_load]
$load setSpecial
$load setSigType GROUND
set swire [odb::dbSWire_create $load ROUTED]
foreach bottom $free {
  odb::dbSBox_create $swire $m6 [$die xMin] $bottom [$die xMax] [expr {$bottom + $width}] STRIPE
}
puts [format "ok    %d free %s tracks filled in %d corridors, %d corridor tracks taken by tile shapes" \
  [llength $free] $corridor_layer [llength $corridors] $blocked]

# loaded corridors, with the port budgets counted from this extraction's mean clock arrival
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $out/loaded.spef
write_spef $spef
read_spef $spef

# a driver without parasitics is allowed only where it drives nothing, as the unread inputs do
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
  $annotation -> names partial]} {
  fail "the parasitics annotation report cannot be read"
}
set loaded {}
foreach name [split [string trim $names] \n] {
  set name [string trim $name]
  set driver [$block findBTerm $name]
  if {$driver eq "NULL"} {
    set driver [$block findITerm $name]
  }
  if {$driver eq "NULL"} {
    fail "unannotated driver $name is neither a port nor a pin"
  }
  set net [$driver getNet]
  if {$net eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  if {$loads} {
    lappend loaded $name
  }
}
if {[llength $loaded] || $partial > 0} {
  fail "$spef leaves [llength $loaded] loaded drivers without parasitics and $partial partly without, [lrange $loaded 0 4]"
}

read_constraints $sdc_file
check_constraints
set worst [slack_figure -max]
set total [sta::total_negative_slack -max]
set worst_end [get_full_name [get_property [lindex [find_timing_paths -path_delay max] 0] endpoint]]

# a path found here is freed by the next search, so its figures are taken at once
set loop_paths [find_timing_paths -to [get_pins $accumulate_loop_registers/D] -path_delay max -sort_by_slack]
if {![llength $loop_paths]} {
  fail "no timed path ends on $accumulate_loop_registers"
}
set loop_slack [get_property [lindex $loop_paths 0] slack]
set loop_end [get_full_name [get_property [lindex $loop_paths 0] endpoint]]
report_checks -path_delay max -fields {fanout cap slew} -digits 1 > $out/setup.txt
report_checks -path_delay max -to [get_pins $accumulate_loop_registers/D] -fields {fanout cap slew} -digits 1 >> $out/setup.txt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $out/setup.txt

set lines {}
lappend lines [format "%d free %s tracks filled in %d corridors" [llength $free] $corridor_layer [llength $corridors]]
lappend lines [format "setup %s: WNS %.1f ps, TNS %.1f ps, worst path to %s" $slow_corner $worst $total $worst_end]
lappend lines [format "accumulate loop setup %s: %.1f ps, to %s" $slow_corner $loop_slack $loop_end]
set file [open $out/summary.txt w]
foreach line $lines {
  puts "      $line"
  puts $file $line
}
close $file

if {$worst < $required_slack} {
  fail [format "setup slack %.1f ps with the corridors loaded, below %.1f ps" $worst $required_slack]
}
puts [format "ok    setup slack %.1f ps, accumulate loop %.1f ps, with the corridors loaded" $worst $loop_slack]
