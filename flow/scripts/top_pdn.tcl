set input_stage scan
source flow/scripts/top_open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[$block getTech] findLayer M6]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# corridors of the tile bands
# The top's east-west buses cross each band in the tile's M6 corridors, which
# continue through the channels and the keep-out. Those rows are obstructed on
# M6 while the grid is drawn, so that the top's M6 straps stand only beside
# the tile's own M6 bands, between the bands and in the strips.
set tile [[ord::get_db] findMaster $tile_master]
set tile_bands {}
foreach obstruction $tile_moved_obstructions {
  lassign $obstruction layer_name x1 y1 x2 y2
  if {$layer_name eq "M6"} {
    lappend tile_bands [list [expr {round($y1 * $dbu)}] [expr {round($y2 * $dbu)}]]
  }
}
set tile_bands [lsort -integer -index 0 $tile_bands]
set bands {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile} continue
  set box [$inst getBBox]
  dict lappend bands [$box yMin] [$box xMax]
}
set corridor_obstructions {}
dict for {band_y tile_east_edges} $bands {
  set east [expr {[tcl::mathfunc::max {*}$tile_east_edges] + round($tile_halo * $dbu)}]
  set low 0
  foreach span [concat $tile_bands [list [list [$tile getHeight] [$tile getHeight]]]] {
    lassign $span bottom top
    if {$bottom > $low} {
      lappend corridor_obstructions [odb::dbObstruction_create $block $m6 0 [expr {$band_y + $low}] $east [expr {$band_y + $bottom}]]
    }
    set low [expr {max($low, $top)}]
  }
}

# grid
# Rails on M1 and M2 feed M5 straps, which meet M6 straps, and M7 straps join
# those and the tiles' M6 supply pins to the M8 and M9 mesh. The M5 and M7
# straps of the two nets alternate at half their pitch, so that every row
# piece in a channel between tiles crosses both nets.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {$m5_strap_pitch / 2 - 0.12}] -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$m6_strap_pitch / 2 - 0.288}] -pitch $m6_strap_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] -pitch $m7_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width -spacing [expr {$mesh_strap_pitch / 2 - $mesh_strap_width}] -pitch $mesh_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_strap_width -spacing [expr {$mesh_strap_pitch / 2 - $mesh_strap_width}] -pitch $mesh_strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's vias would stand closer than the V6 and V8 spacing rules allow
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

foreach obstruction $corridor_obstructions {
  odb::dbObstruction_destroy $obstruction
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb
