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

move_into_channels
detailed_placement -max_displacement $legalize_displacement
write_db $build_dir/register_tree.odb
