# libraries
# Each block view is a path to which the corner's Liberty suffix is added
# (tiv_tile_ss.lib), and is read after the cell libraries of its corner.
proc read_libraries {corners groups {block_views {}}} {
  global platform_dir vt_flavors
  set issues {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
  source $platform_dir/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt $vt_flavors {
      foreach group $groups {
        read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $issues $group]
      }
    }
    foreach view $block_views {
      read_liberty {*}$corner_option ${view}_[string tolower $corner].lib
    }
  }
}

# a constraint whose object is missing is only a warning in the timer, so stop on it here
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-\d+\][^\n]*not found[^\n]*} $messages unmatched]} {
    utl::error FLW 1 "$file matches nothing: $unmatched"
  }
}

# scan chains
# The flops come sorted from the west, each as {inst x y}. The chain runs up
# the west half and down the east half, rows snaking, so that both ends lie
# at the south edge.
proc snake_order {flops} {
  global chain_band_height
  set band [expr {round($chain_band_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set middle [expr {[llength $flops] / 2}]
  set order {}
  foreach {from to direction} [list 0 [expr {$middle - 1}] 1 $middle end -1] {
    set keyed {}
    foreach flop [lrange $flops $from $to] {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      set across [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst [expr {$direction * $row}] $across]
    }
    foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $flop 0]
    }
  }
  return $order
}

# at the south edge of the core, below the port's pin
proc place_port_buffer {port name} {
  global scan_port_buffer
  set block [ord::get_db_block]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] $name]
  $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# scan_in through a port buffer to the first flop, returning the last flop's output net
proc connect_chain {chain order} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set buffer [place_port_buffer $port scan_in_buffer_$chain]
  [$buffer findITerm A] connect [$port getNet]
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $net

  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }
  return $net
}

# the scan_en net, or the output of its port buffer
proc scan_enable_net {} {
  set net [[[ord::get_db_block] findBTerm scan_en] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set port_buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$port_buffer getMaster] getName]]} {
      return [[$port_buffer findITerm Y] getNet]
    }
  }
  return $net
}
