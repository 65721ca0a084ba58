source flow/$::env(DESIGN)/settings.tcl
set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner]
set input_stage final
set ::clock_tree_built 1
source flow/scripts/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set views $build_dir/views
file mkdir $views
set spef $views/$design.spef

if {$view_corner eq $slow_corner} {
  # The power grid stage obstructs the M6 corridors for the tile's own router.
  # The abstracts are written without those obstructions, so that they hold
  # only drawn shapes.
  set m6 [[$block getTech] findLayer $corridor_layer]
  set corridors {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
      lappend corridors [list [$box yMin] [$box yMax]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  if {![llength $corridors]} {
    utl::error FLW 61 "the tile has no $corridor_layer corridors"
  }
  set die [$block getDieArea]
  set bands {}
  set low [$die yMin]
  foreach span [concat [lsort -integer -index 0 $corridors] [list [list [$die yMax] [$die yMax]]]] {
    lassign $span bottom top
    if {$bottom > $low} {
      lappend bands [list $low $bottom]
    }
    set low [expr {max($low, $top)}]
  }

  # Every M6 shape that the tile draws lies in a band. Supply wires come from
  # the database, and signal wires from an abstract that keeps each shape.
  set rects {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $m6} {
          lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set exact $views/${design}_exact.lef
  write_abstract_lef -bloat_factor 0 $exact
  set file [open $exact]
  set layer ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      continue
    }
    if {$layer eq $corridor_layer && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
      lappend rects [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    }
  }
  close $file
  file delete $exact
  set outside {}
  foreach rect $rects {
    lassign $rect left bottom right top
    set inside 0
    foreach band $bands {
      if {$bottom >= [lindex $band 0] && $top <= [lindex $band 1]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend outside [lmap value $rect {expr {$value / double($dbu)}}]
    }
  }
  set shapes [llength $rects]
  if {[llength $outside]} {
    utl::error FLW 62 "[llength $outside] $corridor_layer shapes lie in a corridor, the first at [lindex $outside 0]"
  }

  # abstract with M1 to M5 obstructed whole and M6 only in the bands
  set bloated $views/${design}_bloated.lef
  write_abstract_lef -bloat_occupied_layers $bloated
  set file [open $bloated]
  set text [read $file]
  close $file
  file delete $bloated
  set rects {}
  foreach band $bands {
    lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
      [expr {[$die xMin] / double($dbu)}] [expr {[lindex $band 0] / double($dbu)}] \
      [expr {[$die xMax] / double($dbu)}] [expr {[lindex $band 1] / double($dbu)}]]
  }
  if {![regsub "(\n    LAYER $corridor_layer ;\n)     RECT \[^\n\]*\n" $text "\\1[join $rects \n]\n" text]} {
    utl::error FLW 63 "the abstract has no $corridor_layer obstruction to replace"
  }
  set file [open $views/$design.lef w]
  puts -nonewline $file $text
  close $file
  utl::info FLW 64 [format "abstract: %d %s shapes, all in %d bands, with %d corridors open" \
    $shapes $corridor_layer [llength $bands] [llength $corridors]]
}

# Parasitics are extracted once, in the slow corner's session, since the kit
# has one set of rules.
if {$view_corner eq $slow_corner} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
if {![file exists $spef]} {
  utl::error FLW 60 "$spef is missing: write the $slow_corner views first"
}
read_spef $spef

# Liberty with this corner alone, the clock taken at the tile pin, with an
# early twin of each clock-to-output arc, since the parent times hold from the
# tile's outputs with the arc's delay and the latest path gives it
source flow/scripts/timing_views.tcl
set suffix [string tolower $view_corner]
write_view_liberty ${design}_$suffix $design $views/${design}_$suffix.lib
add_early_output_arcs $views/${design}_$suffix.lib
