source flow/common.tcl

read_libraries
read_verilog $netlist
link_design ufd_engine
read_sdc $sdc

# OUTLINE
# The core holds the synthesized cells and the macros at the starting utilization, and the die is
# the 1.5:1 outline around it.
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_needed [expr {($cell_area + $macro_area) / $utilization}]
set margin $core_margin
set die_height [expr {(5 * $margin + sqrt(25 * $margin * $margin - 6 * (4 * $margin * $margin - $core_needed))) / 3}]
if {$frozen_die_height ne ""} {
  set die_height $frozen_die_height
}
set core_height [expr {0.27 * round(($die_height - 2 * $margin) / 0.27)}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$aspect_ratio * $die_height}]
set core_width [expr {0.108 * floor(($die_width - 2 * $margin) / 0.108 + 1e-6)}]
puts [format "outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $row_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# KEEP-OUT
# The process monitor and thermal sensor take this box: no cells, and no wires below M5.
lassign $keepout_size keepout_width keepout_height
lassign $keepout_centre share_x share_y
set keepout_x0 [expr {0.108 * round(($share_x * $die_width - $keepout_width / 2) / 0.108)}]
set keepout_y0 [expr {0.27 * round(($share_y * $die_height - $keepout_height / 2) / 0.27)}]
set keepout [list $keepout_x0 $keepout_y0 [expr {$keepout_x0 + $keepout_width}] [expr {$keepout_y0 + $keepout_height}]]
set keepout_units [lmap value $keepout {database_units $value}]
puts "keep-out: $keepout um"

odb::dbBlockage_create [block] {*}$keepout_units
foreach layer $keepout_layers {
  odb::dbObstruction_create [block] [[[ord::get_db] getTech] findLayer $layer] {*}$keepout_units
}

# Rows stop at the keep-out, so that rails, taps and cells stay out of it. The rows that only touch
# it are cut too, since their shared rail would run along the blockage's edge with no via up. A
# level may keep its rows a halo further away.
set row_halo [database_units $keepout_row_halo]
lassign $keepout_units box_x0 box_y0 box_x1 box_y1
set box_x0 [expr {$box_x0 - $row_halo}]
set box_y0 [expr {$box_y0 - $row_halo}]
set box_x1 [expr {$box_x1 + $row_halo}]
set box_y1 [expr {$box_y1 + $row_halo}]
foreach row [[block] getRows] {
  set bounds [$row getBBox]
  if {[$bounds yMax] < $box_y0 || [$bounds yMin] > $box_y1} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set row_x0 [$bounds xMin]
  set row_x1 [$bounds xMax]
  set row_y [$bounds yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($box_x0 - $row_x0) / $spacing}]
  set east_x [expr {$row_x0 + $spacing * int(ceil(double($box_x1 - $row_x0) / $spacing))}]
  set east_sites [expr {($row_x1 - $east_x) / $spacing}]
  odb::dbRow_create [block] ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west_sites $spacing
  odb::dbRow_create [block] ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $spacing
}

file mkdir $build_root/floorplan
set outline [open $build_root/floorplan/outline.txt w]
puts $outline "cell_area_um2 [format %.3f $cell_area]"
puts $outline "macro_area_um2 [format %.3f $macro_area]"
puts $outline "die_um [format {%.3f %.3f} $die_width $die_height]"
puts $outline "core_um [format {%.3f %.3f %.3f %.3f} $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]"
puts $outline "keepout_um [format {%.3f %.3f %.3f %.3f} {*}$keepout]"
close $outline

save_stage floorplan
