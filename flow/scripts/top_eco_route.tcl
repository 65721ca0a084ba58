# A detailed route of the ECO's database again, for markers that the round's
# route left. In r21 the round's first route stopped on a pin without access
# point, and its second, started over the first one's wires, held 668 markers
# through its last 40 passes. Each signal net that a marker names loses its
# wires and is routed again on its global route, which the database keeps.
set input_stage eco
set corners {SS FF}
set ::clock_tree_built 1
source flow/scripts/top_open.tcl
source flow/scripts/top_reports.tcl
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set marker_file $reports/eco_drc.rpt
if {![file exists $marker_file]} {
  utl::error FLW 193 "$marker_file is missing: the ECO round writes it"
}
set names {}
set file [open $marker_file]
while {[gets $file line] >= 0} {
  if {![regexp {^\s*srcs:} $line]} continue
  # the names keep their backslashes, as the database does, so the line is split, not read as a list
  foreach source [lrange [split [string trim $line]] 1 end] {
    if {[regexp {^net:(.+)$} $source -> name] && $name ni $names} {
      lappend names $name
    }
  }
}
close $file
set rerouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 194 "the marker file names the net $name, which the database does not hold"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {![llength [$net getGuides]]} {
    utl::error FLW 195 "$name has no global route in the database to route it again on"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 196 "[llength $names] nets named by the ECO's routing markers, $rerouted signal nets routed again"

# as in the round: a pin without access point takes its net's wires out and the route runs again
for {set round 1} {1} {incr round} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$round >= $eco_route_rounds || ![regexp {Pin (\S+) does not have access point} $route_log -> pin]} {
    utl::error FLW 197 "detailed route of the ECO's database failed: $message"
  }
  set net [[$block findITerm $pin] getNet]
  odb::dbWire_destroy [$net getWire]
  utl::warn FLW 198 "$pin has no access point, so [$net getName] is routed again"
}
set violations [drt::detailed_route_num_drvs]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[$net isConnectedByAbutment] || [$net getITermCount] + [$net getBTermCount] < 2} continue
  lappend unrouted [$net getName]
}
if {[llength $unrouted]} {
  utl::error FLW 199 "[llength $unrouted] nets have no wire after the route, first [lindex $unrouted 0]"
}
utl::info FLW 200 "detailed route of the ECO's database: $violations violations"
global_connect
check_placement -verbose
check_supplies 1
write_db $build_dir/eco_route.odb
