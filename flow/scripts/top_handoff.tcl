set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner]
set input_stage final
set ::clock_tree_built 1
source flow/scripts/top_open.tcl
set handoff $build_dir/handoff
file mkdir $handoff
read_spef $build_dir/final.spef

# Liberty with this corner alone, written as the tile's
source flow/scripts/timing_views.tcl
set suffix [string tolower $view_corner]
write_view_liberty ${design}_$suffix $design $handoff/${design}_$suffix.lib

# The abstract obstructs each layer over the bounding box of its shapes, which
# closes the keep-out too. The chip places the monitor there, so every layer
# below M6 is obstructed over the die less the keep-out, and M6 to M9 over the
# whole die.
if {$view_corner eq $liberty_corner} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keepout ""
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set keepout [$blockage getBBox]
    }
  }
  if {$keepout eq ""} {
    utl::error FLW 122 "no placement blockage over the keep-out"
  }
  set die [$block getDieArea]
  lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}] x0 y0 x3 y3
  lassign [lmap value [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] {expr {$value / double($dbu)}}] x1 y1 x2 y2
  set around [list [list $x0 $y0 $x3 $y1] [list $x0 $y2 $x3 $y3] [list $x0 $y1 $x1 $y2] [list $x2 $y1 $x3 $y2]]
  set bloated $handoff/${design}_bloated.lef
  write_abstract_lef -bloat_occupied_layers $bloated
  set file [open $bloated]
  set lines [split [read $file] \n]
  close $file
  file delete $bloated
  set text {}
  set in_obstructions 0
  set opened {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      lappend text $line
      set boxes [expr {$layer in {M6 M7 M8 M9} ? [list [list $x0 $y0 $x3 $y3]] : $around}]
      foreach box $boxes {
        lappend text [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
      }
      if {[llength $boxes] > 1} {
        lappend opened $layer
      }
      continue
    } elseif {$in_obstructions && [regexp {^\s*RECT\s} $line]} {
      continue
    }
    lappend text $line
  }
  foreach name {M1 M2 M3 M4 M5} {
    if {$name ni $opened} {
      utl::error FLW 123 "the abstract has no $name obstruction to open over the keep-out"
    }
  }
  set file [open $handoff/$design.lef w]
  puts -nonewline $file [join $text \n]
  close $file
  utl::info FLW 124 "abstract: the keep-out is open on [join $opened {, }]"
}
