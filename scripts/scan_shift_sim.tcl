foreach name {DB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 90 "$name is not set"
  }
}
if {![file exists $::env(DB)]} {
  utl::error FLW 91 "$::env(DB) is missing"
}
set out_dir $::env(OUT)
file mkdir $out_dir
file delete {*}[glob -nocomplain $out_dir/scan_chain_*.txt]
read_db $::env(DB)
set block [ord::get_db_block]

write_verilog $out_dir/[$block getName].v

# hardened blocks as empty modules, since their chains are not the level's own
set blocks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set blocks [$master getName] $master
  }
}
set stub_file [open $out_dir/blocks.v w]
dict for {name master} $blocks {
  set widths [dict create]
  set directions [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set port [$mterm getName]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $port -> port bit
    if {![dict exists $widths $port] || $bit > [dict get $widths $port]} {
      dict set widths $port $bit
    }
    dict set directions $port [string tolower [$mterm getIoType]]
  }
  puts $stub_file "module $name ([join [dict keys $widths] {, }]);"
  dict for {port high} $widths {
    set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
    puts $stub_file "  [dict get $directions $port] $range$port;"
  }
  puts $stub_file "endmodule"
}
close $stub_file

# The stitch of this level keeps no list of its chains, so each chain is
# traced from scan_in through buffers to the next SI pin, as far as scan_out.
proc chain_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    # the stitching gates each chain's tail with scan_en ahead of its port
    # buffer, and in shift the gate passes its input A
    set through_gate [expr {[regexp {^scan_out_\d+_gate$} [$inst getName]] && [[$iterm getMTerm] getName] eq "A"}]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] || $through_gate} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

set instances [llength [$block getInsts]]
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set flops {}
  set net [$port getNet]
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      utl::error FLW 92 "chain $chain has [llength $loads] loads after [llength $flops] flops"
    }
    set load [lindex $loads 0]
    if {[string match scan_out* $load]} break
    if {[llength $flops] > $instances} {
      utl::error FLW 93 "chain $chain loops"
    }
    lappend flops [$load getName]
    set net [[$load findITerm QN] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 94 "chain $chain stops at [$load getName]"
    }
  }
  if {$load ne "scan_out\[$chain\]"} {
    utl::error FLW 95 "chain $chain ends at $load"
  }
  set chain_file [open $out_dir/scan_chain_$chain.txt w]
  puts $chain_file [join $flops \n]
  close $chain_file
  utl::info FLW 96 "chain $chain: [llength $flops] flops"
  incr chain
}
if {$chain == 0} {
  utl::error FLW 97 "no scan_in ports"
}
