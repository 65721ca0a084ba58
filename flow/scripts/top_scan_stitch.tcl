set input_stage global
source flow/scripts/top_open.tcl
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} break
    set next "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# scan flops by clock and location
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    utl::error FLW 30 "[$inst getName] is clocked from '$port'"
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The pclk registers form a chain of their own and the clk registers share
# the others, one strip each from the west, so that no chain needs a lockup
# latch.
set groups {}
set clk_flops [lsort -integer -index 1 [dict get $domains clk]]
set clk_chains [expr {$scan_chains - 1}]
set total [llength $clk_flops]
set chain 0
for {set strip 0} {$strip < $clk_chains} {incr strip} {
  if {$chain == $pclk_chain} {
    incr chain
  }
  set first [expr {$strip * $total / $clk_chains}]
  set last [expr {($strip + 1) * $total / $clk_chains - 1}]
  dict set groups $chain [lrange $clk_flops $first $last]
  incr chain
}
dict set groups $pclk_chain [lsort -integer -index 1 [dict get $domains pclk]]

set report {}
dict for {chain members} $groups {
  set order [snake_order $members]

  # a synchronizer's first stage never ends a chain, since its output would reach a port
  while {[llength $order] > 1} {
    set last [lindex $order end]
    set flagged 0
    foreach pattern $synchronizer_first_stages {
      if {[string match $pattern [$last getName]]} {
        set flagged 1
      }
    }
    if {!$flagged} break
    set order [linsert [lrange $order 0 end-1] 0 $last]
  }

  set net [connect_chain $chain $order]

  # the last flop drives scan_out through a port buffer, in place of the tie-off from synthesis
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver [net_driver $port_net]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set tie_net [[$driver findITerm A] getNet]
    set tie [net_driver $tie_net]
    set buffer $driver
  } else {
    set tie $driver
    set tie_net $port_net
    set buffer [place_port_buffer $port scan_out_buffer_$chain]
  }
  if {$tie eq "" || ![string match TIE* [[$tie getMaster] getName]] || [llength [$tie_net getITerms]] > 2} {
    utl::error FLW 31 "scan_out\[$chain\] is not driven by a tie-off of its own"
  }
  odb::dbInst_destroy $tie
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net

  lappend report [format "chain %d: %d flops, %s to %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# scan enable from the buffered port net
set enable_net [scan_enable_net]
dict for {domain flops} $domains {
  foreach flop $flops {
    [[lindex $flop 0] findITerm SE] connect $enable_net
  }
}

# The specification keeps every scan output at 0 in operation, but after
# stitching a chain's output carries its last flop. Each scan output of the
# top's own chains is therefore gated with scan_en ahead of its port buffer,
# so that it is constant while scan_en is 0. The RTL gates the tiles' chains.
set gate_master [[ord::get_db] findMaster $scan_output_gate]
set gated 0
foreach port [$block getBTerms] {
  if {![regexp {^scan_out\[\d+\]$} [$port getName]]} continue
  set buffer [net_driver [$port getNet]]
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    utl::error FLW 119 "[$port getName] is not driven by a port buffer"
  }
  set chain_net [[$buffer findITerm A] getNet]
  set name [string map {[ _ ] {}} [$port getName]]_gate
  set gate [odb::dbInst_create $block $gate_master $name]
  $gate setLocation [[$buffer getBBox] xMin] [[$buffer getBBox] yMin]
  $gate setPlacementStatus PLACED
  set gated_net [odb::dbNet_create $block ${name}d]
  [$buffer findITerm A] disconnect
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $enable_net
  [$gate findITerm Y] connect $gated_net
  [$buffer findITerm A] connect $gated_net
  incr gated
}
if {$gated != $scan_chains} {
  utl::error FLW 120 "$gated scan outputs gated, $scan_chains expected"
}
lappend report "$gated scan outputs gated with scan_en"

foreach line $report {
  utl::info FLW 32 $line
}

global_connect
check_supplies 0
estimate_parasitics -placement
check_constraints
report_worst_slack -max
report_tns

write_db $build_dir/stitch.odb
