set input_stage global
source flow/scripts/open.tcl
set block [ord::get_db_block]
file mkdir $build_dir/reports

# scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# chains in order of their scan_in pins from the west
set chains {}
for {set c 0} {$c < $scan_chains} {incr c} {
  set pin [lindex [[$block findBTerm "scan_in\[$c\]"] getBPins] 0]
  lappend chains [list $c [[$pin getBBox] xMin]]
}
set chains [lsort -integer -index 1 $chains]

# one strip of the core for each chain, equal in flops
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set report {}
for {set strip 0} {$strip < $scan_chains} {incr strip} {
  set chain [lindex $chains $strip 0]
  set first [expr {$strip * $total / $scan_chains}]
  set last [expr {($strip + 1) * $total / $scan_chains - 1}]
  set order [snake_order [lrange $flops $first $last]]
  set net [connect_chain $chain $order]

  # the last flop drives scan_out through a port buffer, in place of the tie-off from synthesis
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    if {![string match TIE* [[$driver getMaster] getName]]} {
      utl::error FLW 9 "scan_out\[$chain\] is driven by [$driver getName], not a tie-off"
    }
    odb::dbInst_destroy $driver
  }
  set buffer [place_port_buffer $port scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net

  lappend report [format "chain %d: %d flops, %s to %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  set chain_file [open $build_dir/reports/scan_chain_$chain.txt w]
  foreach inst $order {
    puts $chain_file [$inst getName]
  }
  close $chain_file
}

# scan enable on the buffered port net
set enable_net [scan_enable_net]
foreach flop $flops {
  [[lindex $flop 0] findITerm SE] connect $enable_net
}

foreach line $report {
  utl::info FLW 10 $line
}

global_connect
check_supplies 0
estimate_parasitics -placement
check_constraints
report_worst_slack -max
report_tns

write_db $build_dir/stitch.odb
