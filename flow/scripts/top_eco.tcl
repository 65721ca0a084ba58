set input_stage route
set corners {SS FF}
set ::clock_tree_built 1
source flow/scripts/top_open.tcl
source flow/scripts/top_reports.tcl
set block [ord::get_db_block]

# extracted parasitics of the routed top, written in a session of its own
set spef $build_dir/route.spef
if {![file exists $spef]} {
  utl::error FLW 116 "$spef is missing: the extraction session writes it"
}

# the incremental global route keeps the layers and adjustments of the global route stage
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_global_routing_layer_adjustment $corridor_layers $corridor_adjustment

# New cells over a tile go to the channel beside it before legalizing. The
# west margin carries the wires to the pins of the bands' first tiles, and
# the hold buffers that an earlier ECO legalized there left 808 of its 1,110
# routing markers (record r12), so it is blocked while the new cells are
# legalized.
set eco_placement_options [list -max_displacement $legalize_displacement]
proc before_legalize {} {
  global eco_margin_blockage
  move_into_channels
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set west [$core xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set west [expr {min($west, [[$inst getBBox] xMin])}]
    }
  }
  set eco_margin_blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] $west [$core yMax]]
}
proc after_legalize {} {
  global eco_margin_blockage
  odb::dbBlockage_destroy $eco_margin_blockage
}
# The trees were balanced with estimated clock wires. Extracted, the
# registers' tree of r11 read 73 ps faster at SS (mean 592.1 -> 519.3 ps) and
# the tiles' tree 10 to 30 ps, so the tiles' registers lay 48 to 79 ps after
# the top's mean. Delay cells go ahead of whichever root is early, as when the
# trees were built, until the tiles' registers lie within the tolerance of
# the top's mean at SS with the extracted wires.
proc before_repair {} {
  global clock_balance_tolerance max_clock_delay_cells clock_delay_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tile_root [$block findInst clk_tile_root]
  if {$tile_root eq "NULL"} {
    utl::error FLW 125 "the tiles' clock root clk_tile_root is missing"
  }

  # the registers' roots: the loads reached from the clock port through the
  # delay cells, other than the tiles' root and its delay chain
  proc root_loads {net tile_root} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {$inst eq $tile_root} continue
      if {[string match *clk_delay_* [$inst getName]]} {
        set output [$inst findITerm Y]
        set below [root_loads [$output getNet] $tile_root]
        if {![llength $below] && [tile_chain $inst $tile_root]} continue
        lappend loads {*}$below
        continue
      }
      lappend loads $iterm
    }
    return $loads
  }
  proc tile_chain {inst tile_root} {
    while {1} {
      set next ""
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq $tile_root} {
        return 1
      }
      if {$next eq "" || ![string match *clk_delay_* [$next getName]]} {
        return 0
      }
      set inst $next
    }
  }
  set port_net [[$block findBTerm clk] getNet]
  set register_roots [root_loads $port_net $tile_root]
  if {![llength $register_roots]} {
    utl::error FLW 126 "no root of the registers' tree found behind the clock port"
  }
  set location [[$tile_root getBBox] xMin]
  set location [list [expr {$location / double($dbu)}] [expr {[[$tile_root getBBox] yMin] / double($dbu)}]]

  set inserted 0
  while {1} {
    set offsets [lmap entry [tile_register_offsets SS] {lindex $entry 0}]
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    utl::info FLW 127 [format "extracted: tiles' registers %+.1f ps from the top's mean at SS after %d delay cells" $offset $inserted]
    if {abs($offset) <= $clock_balance_tolerance} break
    if {$inserted >= $max_clock_delay_cells} {
      utl::error FLW 128 "the clock trees are still [format %.1f $offset] ps apart after $inserted delay cells"
    }
    set loads [expr {$offset < 0 ? [list [$tile_root findITerm A]] : $register_roots}]
    set net [[lindex $loads 0] getNet]
    insert_buffer -buffer_cell $clock_delay_cell -net [$net getName] \
      -load_pins [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
      -location $location -buffer_name eco_clk_delay_$inserted -net_name eco_clk_delay_$inserted
    incr inserted
  }
  tile_clock_report eco_balanced
}

source flow/scripts/eco_round.tcl
