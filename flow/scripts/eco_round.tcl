# A net that has no wire when the incremental global route starts is no
# dirty net for that route unless one of its cells moves after the start:
# reconnecting one of its pins did not take it into the route (record r19).
# Each such net's driver is therefore moved one site and back once the route
# has started, as the legalization moves the cells whose nets it routes, and a
# round that still leaves a net without wire after its detailed route stops.
proc wireless_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[$net isConnectedByAbutment] || [$net getITermCount] + [$net getBTermCount] < 2} continue
    lappend nets $net
  }
  return $nets
}
proc mark_wireless_nets {} {
  set marked 0
  foreach net [wireless_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [[[$inst getMaster] getSite] getWidth]}] $y
    $inst setLocation $x $y
    incr marked
  }
  utl::info FLW 188 "$marked nets without wires marked for the incremental global route by a move of their driver"
}

foreach corner $corners {
  read_spef -corner $corner $spef
}
# The nets that the round edits lose their extracted parasitics. With no
# source of estimates the resizer timed them without wire (EST-0027), so the
# ECO of r18 saw its hold and slew buffers drive nothing but pins (record
# r19). The placement estimate, with the level's wire RC, now times each
# edited net, and every other net keeps its extracted parasitics. The global
# routes are no such source on a routed database: repair_design stopped with
# RSZ-0074 (a net's route reaching one of its two pins) on the routed tile.
est::set_parasitics_src placement
read_constraints $sdc_file
stage_report eco_start

if {![info exists eco_placement_options]} {
  set eco_placement_options {}
}
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# a level's edits that the incremental global route cannot follow
if {[llength [info procs before_incremental_route]]} {
  before_incremental_route
}
global_route -start_incremental
# a level's edits that the incremental global route has to follow
if {[llength [info procs inside_incremental_route]]} {
  inside_incremental_route
}
mark_wireless_nets

if {[llength [info procs before_repair]]} {
  before_repair
}

# repair, then a buffer in front of each hold endpoint that repair leaves
# A level whose routed wires break the slew limits repairs them first.
if {[info exists eco_max_wire_length]} {
  if {![info exists eco_slew_margin]} {
    set eco_slew_margin 0
  }
  repair_design -max_wire_length $eco_max_wire_length -slew_margin $eco_slew_margin
}
if {[llength [info procs after_repair_design]]} {
  after_repair_design
}
# Inside the incremental global route, taking a buffer out joins the global
# routes of its two nets, which stopped with GRT-0703 (no segment at the
# buffer's pin) once the edited nets had estimates (record r19), so the
# setup repair keeps every buffer.
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -skip_buffer_removal
if {[llength [info procs repair_hold]]} {
  repair_hold
} else {
  repair_timing -hold -hold_margin $hold_margin -repair_tns 100
}
set endpoints {}
foreach corner $corners {
  foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    if {$pin ni $endpoints} {
      lappend endpoints $pin
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach pin $endpoints {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 71 "hold endpoint $pin is no instance pin"
  }
  lassign [$iterm getAvgXY] found x y
  # A tile's pin has no row beside it, and the legalizer moved such buffers
  # of the first tiles across their M6 corridors (record r13), so the buffer
  # stands by the net's driver.
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 133 "the net into $pin has no driver"
    }
    lassign [$driver getAvgXY] found x y
  }
  insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_hold_buffer_$count -net_name eco_hold_net_$count
  incr count
}
utl::info FLW 72 "inserted $count hold buffers at endpoints that repair left"

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength [info procs before_legalize]]} {
  before_legalize
}
detailed_placement {*}$eco_placement_options
if {[llength [info procs after_legalize]]} {
  after_legalize
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net on a new, resized or moved cell are routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 73 "[dict size $before] cells before, $changed new, resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# The router's incremental pass left 119 spacing markers on the tree's root
# wires, which carry a non-default rule of double spacing, mostly at the clock
# gates' own pins. A fresh check of that area found none. The rules are taken
# off, so the wires keep their spacing and are held to the LEF's, as in sign-off.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# decap and fill before the router, as in the route stage
filler_placement -prefix FILLER_ [concat $decap_cells $filler_cells]
global_connect
# An incremental detailed route can stop on a pin without an access point
# (DRT-1231), on a net that was not touched. That net's wires are destroyed
# and the route is run again.
for {set round 1} {1} {incr round} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$round >= $eco_route_rounds || ![regexp {Pin (\S+) does not have access point} $route_log -> pin]} {
    utl::error FLW 76 "ECO detailed route failed: $message"
  }
  set net [[$block findITerm $pin] getNet]
  odb::dbWire_destroy [$net getWire]
  utl::warn FLW 77 "$pin has no access point, so [$net getName] is routed again"
}
set violations [drt::detailed_route_num_drvs]
# Every net of two pins or more carries a wire after the route. A net left
# without one gets one more incremental global and detailed route of its own.
set unrouted [wireless_nets]
if {[llength $unrouted]} {
  utl::warn FLW 190 "[llength $unrouted] nets have no wire after the ECO's detailed route, first [[lindex $unrouted 0] getName]; they are routed again"
  global_route -start_incremental
  mark_wireless_nets
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc_second.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set unrouted [wireless_nets]
}
if {[llength $unrouted]} {
  utl::error FLW 189 "[llength $unrouted] nets have no wire after the ECO's detailed route, first [[lindex $unrouted 0] getName]"
}
utl::info FLW 74 "ECO detailed route: $violations violations"
global_connect
check_placement -verbose
check_supplies 1

# The database is written before extraction, which drops the router's patches.
# With two corners loaded, the extraction reaches the timer only through a SPEF.
write_db $build_dir/eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco.spef
}
stage_report eco
# a level that is routed with violations still writes its database, and sign-off lists them
if {![info exists eco_stop_on_violations]} {
  set eco_stop_on_violations 1
}
if {$violations && $eco_stop_on_violations} {
  utl::error FLW 75 "the ECO left $violations routing violations, see $reports/eco_drc.rpt"
} elseif {$violations} {
  utl::warn FLW 108 "the ECO left $violations routing violations, see $reports/eco_drc.rpt"
}
