source flow/common.tcl
load_stage taps

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, straps on M5 to M7, and a mesh on M8 and M9 that the bumps
# feed from above. Every 16 um pad covers three M9 straps of each net.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $mesh_m8 M9 $mesh_m9] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default cut arrays break the V6 and V8 spacing rules of the kit's deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACRO GRID
# Dense straps on M5 to M7 over each macro take its M4 pins straight up to the mesh. The core
# grid's M7 stops at the macro halo, so without the macro grid's own M7 a macro's whole current
# left through the few straps at its edge.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo $macro_grid_halo \
  -grid_over_pg_pins
foreach {layer strap} [list M5 $macro_strap_m5 M6 $macro_strap_m6 M7 $macro_strap_m7] {
  add_pdn_stripe -grid macros -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid macros -layers {M7 M8}

# KEEP-OUT
# A level may keep the grid's straps off the keep-out on some layers, where the wires that cross it
# need the tracks, and off a margin around it. Obstructions there make the grid skip it, and go again
# once the grid is built.
set keepout_box [[lindex [[block] getBlockages] 0] getBBox]
set margin [database_units $grid_keepout_margin]
set keepout_obstructions {}
foreach layer $grid_keepout_free_layers {
  lappend keepout_obstructions [odb::dbObstruction_create [block] [[[ord::get_db] getTech] findLayer $layer] \
    [expr {[$keepout_box xMin] - $margin}] [expr {[$keepout_box yMin] - $margin}] \
    [expr {[$keepout_box xMax] + $margin}] [expr {[$keepout_box yMax] + $margin}]]
}

pdngen

foreach obstruction $keepout_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# A level may keep signals off the keep-out from M5 up. Their obstructions go in once the grid stands,
# so that placement's routing estimates see them too, and the final stage takes them off.
foreach layer $keepout_signal_free_layers {
  odb::dbObstruction_create [block] [[[ord::get_db] getTech] findLayer $layer] \
    [$keepout_box xMin] [$keepout_box yMin] [$keepout_box xMax] [$keepout_box yMax]
}

save_stage power
