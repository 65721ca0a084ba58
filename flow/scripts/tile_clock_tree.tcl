# The tiles' clock tree, built by hand.
#
# The tree builder took only 2 of the 16 tile clock pins as sinks of their
# own net, so the tiles get a buffered tree drawn from the floorplan: a spine
# in the south strip under the first band, a trunk up the column channel
# nearest the tiles' mean clock pin, and a spine in the channel under each
# further band. Repeaters stand at most clock_repeater_distance apart, so
# that wire delay stays small against cell delay and the branches track
# across corners. Each tile's clock pin has a leaf buffer of its own just
# below it; delay cells ahead of the early leaves then bring every tile pin
# within clock_pin_tolerance of the latest at the slow corner, after stages of
# repeater and wire have taken the larger gaps.

namespace eval tile_tree {
  variable block
  variable dbu
  variable count 0
  variable rows {}
}

proc tile_tree::um {value} {
  variable dbu
  return [expr {$value / double($dbu)}]
}

# Rows as boxes, for the test whether a cell can stand at a point.
proc tile_tree::load_rows {} {
  variable block
  variable rows
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc tile_tree::placeable {x y} {
  variable rows
  foreach row $rows {
    lassign $row x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

proc tile_tree::buffer {master_name name x y} {
  variable block
  variable count
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 100 "no master $master_name for the tiles' clock tree"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  incr count
  return $inst
}

# Repeater positions from start to end along one axis, at most step apart,
# each where a row lies. A stretch without rows, such as the keep-out, is
# crossed by one longer wire.
proc tile_tree::positions {start end fixed axis step} {
  set direction [expr {$end >= $start ? 1 : -1}]
  set points {}
  set here $start
  while {abs($end - $here) > $step} {
    set next [expr {$here + $direction * $step}]
    while {$direction * ($next - $here) > 0} {
      set point [expr {$axis eq "x" ? [list $next $fixed] : [list $fixed $next]}]
      if {[placeable {*}$point]} break
      set next [expr {$next - $direction * [expr {$step / 20}]}]
    }
    if {$direction * ($next - $here) <= 0} {
      # no row within a step: go on to the first row beyond the gap
      set next [expr {$here + $direction * $step}]
      while {$direction * ($end - $next) > 0} {
        set point [expr {$axis eq "x" ? [list $next $fixed] : [list $fixed $next]}]
        if {[placeable {*}$point]} break
        set next [expr {$next + $direction * [expr {$step / 20}]}]
      }
      if {$direction * ($end - $next) <= 0} break
    }
    lappend points $next
    set here $next
  }
  return $points
}

# A buffered line from a driven net at start towards end. Taps are
# {position key} pairs along the line; the result maps each key to the net
# that passes it.
proc tile_tree::line {net start end fixed axis prefix taps} {
  global clock_repeater clock_repeater_distance
  variable dbu
  set step [expr {round($clock_repeater_distance * $dbu)}]
  set direction [expr {$end >= $start ? 1 : -1}]
  set spans [list [list $start $net]]
  set index 0
  foreach position [positions $start $end $fixed $axis $step] {
    set point [expr {$axis eq "x" ? [list $position $fixed] : [list $fixed $position]}]
    set inst [buffer $clock_repeater ${prefix}_$index {*}$point]
    [$inst findITerm A] connect $net
    set net [[$inst findITerm Y] getNet]
    lappend spans [list $position $net]
    incr index
  }
  set found {}
  foreach tap $taps {
    lassign $tap position key
    set covering [lindex $spans 0 1]
    foreach span $spans {
      if {$direction * ($position - [lindex $span 0]) >= 0} {
        set covering [lindex $span 1]
      }
    }
    dict set found $key $covering
  }
  return $found
}

# Instance names of the tiles hold brackets, which the timer's patterns read
# as wildcards, so the tree's own names keep letters, digits and underscores.
proc tile_tree::leaf_name {tile} {
  return clk_tile_leaf_[regsub -all {[^A-Za-z0-9_]+} [$tile getName] _]
}

# Spines run west and east from the net at x along y, with a leaf buffer
# under each tile pin of the band. Extra taps are handed back by key.
proc tile_tree::spine {net x y band_pins prefix {extra {}}} {
  variable block
  global clock_buffer
  set west {}
  set east {}
  set west_end $x
  set east_end $x
  foreach entry [concat $band_pins $extra] {
    lassign $entry key px
    if {$px < $x} {
      lappend west [list $px $key]
      set west_end [expr {min($west_end, $px)}]
    } else {
      lappend east [list $px $key]
      set east_end [expr {max($east_end, $px)}]
    }
  }
  set nets [dict merge \
    [line $net $x $west_end $y x ${prefix}_w $west] \
    [line $net $x $east_end $y x ${prefix}_e $east]]
  foreach entry $band_pins {
    lassign $entry iterm px
    set tile [$iterm getInst]
    set leaf [buffer $clock_buffer [leaf_name $tile] $px $y]
    [$leaf findITerm A] connect [dict get $nets $iterm]
    $iterm connect [[$leaf findITerm Y] getNet]
  }
  return $nets
}

# Builds the tree from root_net and returns the leaf buffers by tile pin.
proc tile_tree::build {root_net root_x tile_pins} {
  variable block
  variable dbu
  global clock_buffer clock_repeater tile_halo tile_channel
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  load_rows
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # tiles by band, with the x of each clock pin
  set bands {}
  set boxes {}
  foreach iterm $tile_pins {
    set tile [$iterm getInst]
    set box [$tile getBBox]
    set pin [$iterm getBBox]
    dict lappend bands [$box yMin] [list $iterm [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set band_ys [lsort -integer [dict keys $bands]]
  set offset [expr {round($tile_halo * $dbu) + $row_height}]
  set spine_y {}
  foreach band_y $band_ys {
    dict set spine_y $band_y [expr {$band_y - $offset}]
  }

  # The trunk climbs the column channel, free of tiles in every band but the
  # last, that lies nearest the mean clock pin.
  set xs {}
  foreach band_y $band_ys {
    foreach entry [dict get $bands $band_y] {
      lappend xs [lindex $entry 1]
    }
  }
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set lower [lrange $band_ys 0 end-1]
  set first_band [lsort -integer -index 0 [lsearch -all -inline -index 1 $boxes [lindex $band_ys 0]]]
  set channel_width [expr {round(2 * $tile_channel * $dbu)}]
  set trunk_x ""
  foreach left [lrange $first_band 0 end-1] right [lrange $first_band 1 end] {
    set x1 [lindex $left 2]
    set x2 [lindex $right 0]
    if {$x2 - $x1 > $channel_width} continue
    set x [expr {($x1 + $x2) / 2}]
    set clear 1
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      if {$by1 in $lower && $x > $bx1 && $x < $bx2} {
        set clear 0
      }
    }
    if {$clear && ($trunk_x eq "" || abs($x - $mean_x) < abs($trunk_x - $mean_x))} {
      set trunk_x $x
    }
  }
  if {$trunk_x eq ""} {
    utl::error FLW 101 "no column channel runs through the lower bands for the tiles' clock trunk"
  }

  # first band: the spine from the root, with the trunk as an extra tap
  set first_y [lindex $band_ys 0]
  set nets [spine $root_net $root_x [dict get $spine_y $first_y] [dict get $bands $first_y] clk_tile_s0 \
    [list [list trunk $trunk_x]]]
  set trunk_net [dict get $nets trunk]
  set trunk_y [dict get $spine_y $first_y]
  set index 1
  foreach band_y [lrange $band_ys 1 end] {
    set y [dict get $spine_y $band_y]
    set taps [list [list $y here]]
    set found [line $trunk_net $trunk_y $y $trunk_x y clk_tile_t$index $taps]
    set head [buffer $clock_repeater clk_tile_t${index}_head $trunk_x $y]
    [$head findITerm A] connect [dict get $found here]
    set trunk_net [[$head findITerm Y] getNet]
    set trunk_y $y
    spine $trunk_net $trunk_x $y [dict get $bands $band_y] clk_tile_s$index
    incr index
  }
  variable count
  utl::info FLW 102 [format "tiles' clock tree: %d buffers, trunk at x %.3f um, %d bands" \
    $count [um $trunk_x] [llength $band_ys]]
}

# Arrival at each tile clock pin at a corner, in ps.
proc tile_tree::pin_arrivals {corner tile_pins} {
  # arrivals are searched only with the timing update
  sta::worst_slack_cmd max
  set arrivals {}
  foreach iterm $tile_pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found clk $corner]} {
      utl::error FLW 103 "no clock arrival at $name at $corner"
    }
    dict set arrivals $iterm [sta::time_sta_ui [dict get $found clk $corner]]
  }
  return $arrivals
}

# Pins more than tolerance ahead of the target.
proc tile_tree::early_pins {arrivals target tolerance} {
  set early {}
  dict for {iterm arrival} $arrivals {
    if {$target - $arrival > $tolerance} {
      lappend early $iterm
    }
  }
  return $early
}

# A cell of master_name at x y (dbu) on the net into the leaf buffer's input.
proc tile_tree::insert_ahead {leaf master_name name x y} {
  set leaf_name [$leaf getName]
  # with no load pin the tool would buffer every load of the net
  set load [get_pins $leaf_name/A]
  if {[llength $load] != 1} {
    utl::error FLW 107 "$leaf_name/A is not found by the timer"
  }
  set input [[$leaf findITerm A] getNet]
  insert_buffer -buffer_cell $master_name -net [$input getName] -load_pins $load \
    -location [list [um $x] [um $y]] -buffer_name $name -net_name $name
  # the tool may append a number to the names given, so the net is taken from the leaf
  [[$leaf findITerm A] getNet] setSigType CLOCK
}

# Stages of the tree's own kind ahead of each early leaf, before any delay
# cell. Delay cells scale with the corner about twice as much as a repeater
# that drives its share of clock wire, whose wire delay does not scale: with
# up to 250 ps of them at SS, the padded tiles of the first band came 44.5 ps
# early at FF and the unpadded far tiles 25.2 ps late (record r13). Each stage
# is a clock repeater, placed alternately at the leaf's x and up to one
# repeater distance along the channel from it, on a row below the spine, so that every
# stage after the first drives as much wire as a stage of the spine and the
# pad tracks the tree across corners. Stages go on while a pin lies more than
# clock_detour_threshold early at SS, which exceeds one stage's delay, so that
# none overshoots the latest pin; the delay cells take the rest.
proc tile_tree::detour {tile_pins} {
  global clock_repeater clock_repeater_distance clock_detour_threshold max_tile_detour_stages
  variable block
  variable dbu
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  load_rows
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set step [expr {round($clock_repeater_distance * $dbu)}]
  set stages {}
  set sides {}
  set total 0
  set arrivals [pin_arrivals SS $tile_pins]
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  while {1} {
    set early [early_pins $arrivals $target $clock_detour_threshold]
    utl::info FLW 129 [format "tile clock pins at SS: target %.1f ps, %d more than %.1f ps early after %d detour stages" \
      $target [llength $early] $clock_detour_threshold $total]
    if {![llength $early]} break
    foreach iterm $early {
      set tile [$iterm getInst]
      set leaf_name [leaf_name $tile]
      set leaf [$block findInst $leaf_name]
      set box [$leaf getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {[$box yMin] - 4 * $row_height + $row_height / 2}]
      set count [expr {[dict exists $stages $leaf_name] ? [dict get $stages $leaf_name] + 1 : 1}]
      if {$count > $max_tile_detour_stages} {
        utl::error FLW 130 "the clock pin of [$tile getName] is still early after $max_tile_detour_stages detour stages"
      }
      dict set stages $leaf_name $count
      # The far point is taken once for each leaf, on the side with the
      # longer run of rows up to one repeater distance. Beside the keep-out
      # and the west edge the run is shorter.
      if {![dict exists $sides $leaf_name]} {
        set best 0
        foreach direction {1 -1} {
          set reach 0
          while {$reach < $step && [placeable [expr {$x + $direction * ($reach + $step / 20)}] $y]} {
            incr reach [expr {$step / 20}]
          }
          if {$reach > abs($best)} {
            set best [expr {$direction * $reach}]
          }
        }
        if {abs($best) < $step / 4} {
          utl::error FLW 131 "no run of rows a quarter of a repeater distance long beside $leaf_name for its detour"
        }
        dict set sides $leaf_name $best
        utl::info FLW 134 [format "%s: detour stages reach %+.1f um along the channel" $leaf_name [um $best]]
      }
      set stage_x [expr {$count % 2 ? $x : $x + [dict get $sides $leaf_name]}]
      insert_ahead $leaf $clock_repeater [string map {clk_tile_leaf_ clk_tile_detour_} $leaf_name]_$count $stage_x $y
      incr total
    }
    estimate_parasitics -placement
    set arrivals [pin_arrivals SS $tile_pins]
  }
  foreach corner {SS FF} {
    set values [dict values [pin_arrivals $corner $tile_pins]]
    utl::info FLW 132 [format "tile clock pins at %s from %.1f to %.1f ps after %d detour stages" \
      $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $total]
  }
}

# Delay cells ahead of each early leaf until every tile pin lies within the
# tolerance of the latest at the slow corner. The target is the latest pin
# before padding, so that an overshoot cannot raise it, and each gap takes
# the slowest pad cell whose threshold it exceeds.
proc tile_tree::equalize {tile_pins} {
  global clock_pad_cells clock_pin_tolerance max_tile_pad_cells
  variable block
  set pads 0
  set per_tile {}
  set arrivals [pin_arrivals SS $tile_pins]
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  while {1} {
    set early [early_pins $arrivals $target $clock_pin_tolerance]
    utl::info FLW 106 [format "tile clock pins at SS: target %.1f ps, %d more than %.1f ps early" \
      $target [llength $early] $clock_pin_tolerance]
    if {![llength $early]} break
    foreach iterm $early {
      set tile [[$iterm getInst] getName]
      dict incr per_tile $tile
      if {[dict get $per_tile $tile] > $max_tile_pad_cells} {
        utl::error FLW 104 "the clock pin of $tile is still early after $max_tile_pad_cells delay cells"
      }
      set gap [expr {$target - [dict get $arrivals $iterm]}]
      foreach {cell threshold} $clock_pad_cells {
        if {$gap > $threshold} break
      }
      set leaf_name [leaf_name [$iterm getInst]]
      set leaf [$block findInst $leaf_name]
      set box [$leaf getBBox]
      insert_ahead $leaf $cell [string map {clk_tile_leaf_ clk_tile_pad_} $leaf_name]_[dict get $per_tile $tile] \
        [$box xMin] [$box yMin]
      incr pads
    }
    estimate_parasitics -placement
    set arrivals [pin_arrivals SS $tile_pins]
  }
  foreach corner {SS FF} {
    set values [dict values [pin_arrivals $corner $tile_pins]]
    utl::info FLW 105 [format "tile clock pins at %s from %.1f to %.1f ps after %d delay cells" \
      $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $pads]
  }
}
