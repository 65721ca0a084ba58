set input_stage placed
set corners {SS FF}
set ::clock_tree_built 1
source flow/scripts/top_open.tcl

# clock trees
# Built with the tiles, the tree put the clock gates on the tiles' branch and
# padded every register to 673 ps. The top's registers therefore get their
# tree first, with the tiles' clock pins taken off, and the tiles get theirs
# in the next session, since a second tree in one session stops the tree
# builder in its characterization (CTS-0065).
set block [ord::get_db_block]
set clock_port_net [[$block findBTerm clk] getNet]
set tile_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set iterm [$inst findITerm clk]
    lappend tile_clock_pins $iterm
    $iterm disconnect
  }
}
read_constraints $sdc_file
estimate_parasitics -placement
repair_clock_inverters
# with two corners loaded the tree builder finds no layout for its dummy loads (CTS-0118)
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable -repair_clock_nets \
  -dont_use_dummy_load

# The global router keeps a clock net that reaches a register to the signal
# layers, since it takes it for a leaf net. The tree builder left five
# registers on nets of its upper levels, which also drive up to nine leaf
# buffers over up to 187 um: routed on M2 and M3, the worst reached 175 ps of
# slew at TT at the registers below it (record r12). Each such register goes to
# the nearest leaf buffer on its net, whose other registers it then shares a
# level with, so that the net keeps the clock layers. Clock gates stay where
# the tree put them.
proc move_registers_to_leaf_buffers {} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaves {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            set output $pin
          }
        }
        set leaf 1
        foreach load [[$output getNet] getITerms] {
          if {$load ne $output && [string match BUF* [[[$load getInst] getMaster] getName]]} {
            set leaf 0
          }
        }
        if {$leaf} {
          lappend leaves $output
        }
      } elseif {![string match ICG* $master]} {
        lappend registers $iterm
      }
    }
    if {![llength $registers] || ![llength $leaves]} continue
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      set best {}
      set best_distance {}
      foreach output $leaves {
        lassign [$output getAvgXY] found bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq {} || $distance < $best_distance} {
          set best $output
          set best_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect [$best getNet]
      incr moved
      utl::info FLW 117 "[[$iterm getInst] getName] moved from [$net getName] to [[$best getNet] getName]"
    }
  }
  utl::info FLW 118 "$moved registers moved from nets of the tree's upper levels to leaf buffers"
}
move_registers_to_leaf_buffers

# The tree builder leaves the leaves far from the clock pin late: on the
# placement of r14 the registers spread from 446 to 689 ps at SS, and 451 lay
# more than 50 ps after the mean, among them the link registers of the bands'
# first tiles at the west edge. Port budgets count from the mean, so a late
# port register needs that much more hold delay on its input, which the hold
# repair then strings along the west margin. Delay cells ahead of each early
# leaf buffer bring its registers up to the given quantile of all arrivals,
# which raises the mean towards the late leaves.
proc register_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {![llength $pin]} continue
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $found clk SS]} {
      dict set arrivals $iterm [sta::time_sta_ui [dict get $found clk SS]]
    }
  }
  return $arrivals
}

proc balance_register_leaves {} {
  global register_leaf_quantile register_leaf_tolerance clock_pad_cells max_leaf_pad_cells
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set pads 0
  set per_leaf {}
  set target ""
  while {1} {
    set arrivals [register_arrivals]
    set sorted [lsort -real [dict values $arrivals]]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
    if {$target eq ""} {
      set target [lindex $sorted [expr {int($register_leaf_quantile * ([llength $sorted] - 1))}]]
    }
    # each leaf buffer by the mean arrival of its registers
    set leaves {}
    dict for {iterm arrival} $arrivals {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      dict lappend leaves [$driver getInst] $arrival
    }
    set early {}
    dict for {leaf values} $leaves {
      set gap [expr {$target - [tcl::mathop::+ {*}$values] / [llength $values]}]
      if {$gap > $register_leaf_tolerance} {
        lappend early [list $leaf $gap]
      }
    }
    utl::info FLW 137 [format "registers at SS: mean %.1f ps, %.1f to %.1f; target %.1f ps, %d leaves more than %.1f ps early after %d delay cells" \
      $mean [lindex $sorted 0] [lindex $sorted end] $target [llength $early] $register_leaf_tolerance $pads]
    if {![llength $early]} break
    foreach entry $early {
      lassign $entry leaf gap
      set name [$leaf getName]
      dict incr per_leaf $name
      if {[dict get $per_leaf $name] > $max_leaf_pad_cells} {
        utl::error FLW 138 "the leaf $name is still early after $max_leaf_pad_cells delay cells"
      }
      foreach {cell threshold} $clock_pad_cells {
        if {$gap > $threshold} break
      }
      set input [$leaf findITerm A]
      set box [$leaf getBBox]
      set pad_name clk_leaf_pad_[regsub -all {[^A-Za-z0-9_]+} $name _]_[dict get $per_leaf $name]
      insert_buffer -buffer_cell $cell -net [[$input getNet] getName] -load_pins [get_pins $name/A] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name $pad_name -net_name $pad_name
      [[$leaf findITerm A] getNet] setSigType CLOCK
      incr pads
    }
    estimate_parasitics -placement
  }
}
read_constraints $sdc_file
balance_register_leaves

move_into_channels
detailed_placement -max_displacement $legalize_displacement
write_db $build_dir/register_tree.odb
