# obstruction rectangles of the tile's abstract on the given layers, in microns
proc tile_obstructions {lef layers} {
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set found {}
  set in_obs 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      continue
    } elseif {$in_obs && $layer in $layers} {
      if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x1 y1 x2 y2]} {
        utl::error FLW 2 "unexpected line in the $layer obstruction of $lef: $line"
      }
      lappend found [list $layer $x1 $y1 $x2 $y2]
    }
  }
  foreach layer $layers {
    if {[lsearch -index 0 $found $layer] < 0} {
      utl::error FLW 3 "$lef has no $layer obstruction"
    }
  }
  return $found
}

# the same abstract without those obstructions
proc write_lef_without_obstructions {lef layers out} {
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set in_obs 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$layer in $layers} continue
    } elseif {$in_obs && $layer in $layers} {
      continue
    }
    lappend kept $line
  }
  set file [open $out w]
  puts -nonewline $file [join $kept \n]
  close $file
}
