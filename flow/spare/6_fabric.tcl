source flow/common.tcl
read_libraries
read_db $fabric_start
read_sdc $sdc
source $layer_rc
set_dont_use [concat $dont_use_cells [kit_update_banned_cells]]

# BLOCKED AREAS
# Macros with their halo, the placement blockages (the keep-out) and the cells already placed (taps
# and end caps), each widened by the clearance. The cells of a group abut, so that a group leaves the
# rows around it whole.
set clearance [database_units $spare_clearance]
set halo [database_units $macro_halo]
set blocked {}
foreach inst [[block] getInsts] {
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? $halo + $clearance : $clearance}]
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [expr {[$box xMin] - $clearance}] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]]
}

# FREE RUNS
# Each row becomes the runs of its sites that no blocked area touches.
proc subtract {runs from to} {
  set left {}
  foreach run $runs {
    lassign $run start end
    if {$to <= $start || $from >= $end} {
      lappend left $run
      continue
    }
    if {$from > $start} {
      lappend left [list $start $from]
    }
    if {$to < $end} {
      lappend left [list $to $end]
    }
  }
  return $left
}

set rows {}
set free {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  set runs [list [list [$box xMin] [$box xMax]]]
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
      set runs [subtract $runs $x0 $x1]
    }
  }
  lappend rows $row
  dict set free $row $runs
}

# A run of WIDTH near (X, Y): the row and site origin closest to the point, within the snap distance.
proc nearest_place {x y width snap} {
  global rows free
  set best {}
  set best_distance $snap
  foreach row $rows {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($row_y - $y) > $best_distance} {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    foreach run [dict get $free $row] {
      lassign $run start end
      set first [expr {$origin + int(ceil(double($start - $origin) / $site)) * $site}]
      set last [expr {$origin + int(floor(double($end - $width - $origin) / $site)) * $site}]
      if {$last < $first} {
        continue
      }
      set wanted [expr {$origin + round(($x - $width / 2.0 - $origin) / $site) * $site}]
      set place [expr {min(max($wanted, $first), $last)}]
      set distance [expr {hypot($place + $width / 2.0 - $x, $row_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $row $place]
      }
    }
  }
  return $best
}

proc take_place {row place width} {
  global free
  dict set free $row [subtract [dict get $free $row] $place [expr {$place + $width}]]
}

# GROUP CELLS
set core_clock [[[block] findBTerm core_clk] getNet]
set scan_enable [[block] findNet scan_en]

# Places each cell of a group at the free site nearest to the group's point, so that a group fills
# the rows around it and also fits a narrow channel between macros. Every input of the gates is tied
# low. The flop's clock joins the core_clk port net ahead of the tree, so it lands on an ungated
# leaf, and the stitch takes it into a core chain. Gates and ties are kept from the repair steps;
# the flop stays free, since the tree builder stops on a flop that it may not touch.
proc build_group {group suffix x y names masters} {
  global spare_flop core_clock scan_enable snap
  set low ""
  set placed {}
  foreach name $names master_name $masters {
    set master [[ord::get_db] findMaster $master_name]
    set found [nearest_place $x $y [$master getWidth] $snap]
    if {$found eq ""} {
      return ""
    }
    lassign $found row place
    take_place $row $place [$master getWidth]
    set inst [odb::dbInst_create [block] $master spare_${group}_$name$suffix]
    $inst setOrient [$row getOrient]
    $inst setLocation $place [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend placed $inst
    if {$name eq "tie_low"} {
      set low [odb::dbNet_create [block] spare_${group}_low$suffix]
      [$inst findITerm L] connect $low
      $inst setDoNotTouch 1
      continue
    }
    if {$master_name eq $spare_flop} {
      [$inst findITerm D] connect $low
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm CLK] connect $core_clock
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
  return $placed
}

proc centre {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# GRID
# The grid is centred on the rows' extent, with as many points in each direction as keep the pitch.
set extent [[lindex $rows 0] getBBox]
lassign [list [$extent xMin] [$extent yMin] [$extent xMax] [$extent yMax]] area_x0 area_y0 area_x1 area_y1
foreach row $rows {
  set box [$row getBBox]
  set area_x0 [expr {min($area_x0, [$box xMin])}]
  set area_y0 [expr {min($area_y0, [$box yMin])}]
  set area_x1 [expr {max($area_x1, [$box xMax])}]
  set area_y1 [expr {max($area_y1, [$box yMax])}]
}
set pitch [database_units $spare_pitch]
set snap [database_units $spare_snap]
set reach_snap [expr {$pitch / sqrt(2)}]
set site_width [[[lindex $rows 0] getSite] getWidth]
set columns [expr {int(ceil(double($area_x1 - $area_x0) / $pitch))}]
set lines [expr {int(ceil(double($area_y1 - $area_y0) / $pitch))}]
set first_x [expr {($area_x0 + $area_x1 - ($columns - 1) * $pitch) / 2}]
set first_y [expr {($area_y0 + $area_y1 - ($lines - 1) * $pitch) / 2}]
set rvt_names [concat {tie_low tie_high} [dict keys $spare_cells] flop]
set rvt_masters [concat [list $spare_tie_low $spare_tie_high] [dict values $spare_cells] [list $spare_flop]]
set lvt_names [concat {tie_low} [dict keys $spare_cells]]
set lvt_masters [concat [list $spare_tie_low] [string map {_75t_R _75t_L} [dict values $spare_cells]]]

file mkdir $build_root/fabric
set report [open $build_root/fabric/groups.txt w]
puts $report "group grid_x_um grid_y_um x_um y_um lvt cells"
set groups {}
set left_out {}
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set x [expr {$first_x + $column * $pitch}]
    set y [expr {$first_y + $line * $pitch}]
    set group [llength $groups]
    set lvt [expr {($column + $line) % 2 == 0}]
    set target [nearest_place $x $y $site_width $reach_snap]
    if {$target eq ""} {
      lappend left_out [format "%.1f %.1f" [microns $x] [microns $y]]
      continue
    }
    lassign $target row place
    set x [expr {$place + $site_width / 2}]
    set y [expr {([[$row getBBox] yMin] + [[$row getBBox] yMax]) / 2}]
    set placed [build_group $group "" $x $y $rvt_names $rvt_masters]
    if {$placed eq ""} {
      error "fabric: group $group at [microns $x] [microns $y] um does not fit within $spare_snap um"
    }
    if {$lvt} {
      set copies [build_group $group _lvt $x $y $lvt_names $lvt_masters]
      if {$copies eq ""} {
        error "fabric: no room for the LVT copy of group $group"
      }
      set placed [concat $placed $copies]
    }
    lassign [centre $placed] group_x group_y
    lappend groups [list $group $group_x $group_y $lvt]
    puts $report [format "%d %.3f %.3f %.3f %.3f %d %d" $group [microns $x] [microns $y] [microns $group_x] \
      [microns $group_y] $lvt [llength $placed]]
  }
}
close $report

# REACH AND COST
# The largest distance from any row site, sampled every micron, to the nearest group, and to the
# nearest group with LVT copies.
proc reach {groups want_lvt} {
  global rows
  set step [database_units 1.0]
  set worst 0.0
  foreach row $rows {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
      set nearest 1e12
      foreach group $groups {
        lassign $group name group_x group_y lvt
        if {$want_lvt && !$lvt} {
          continue
        }
        set nearest [expr {min($nearest, hypot($x - $group_x, $y - $group_y))}]
      }
      set worst [expr {max($worst, $nearest)}]
    }
  }
  return [microns $worst]
}

set spare_area 0
set spare_count 0
set logic_area 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
  } elseif {![string match TAPCELL* [$master getName]]} {
    set logic_area [expr {$logic_area + $area}]
  }
}
set scale [expr {double([[block] getDbUnitsPerMicron]) ** 2}]
set summary [open $build_root/fabric/summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel [format "groups %d (%d with LVT copies), grid points left out %d: %s" [llength $groups] \
    [llength [lsearch -all -index 3 $groups 1]] [llength $left_out] [join $left_out ", "]]
  puts $channel [format "spare cells %d, %.2f um2, %.2f%% of the synthesized cell area %.1f um2" $spare_count \
    [expr {$spare_area / $scale}] [expr {100.0 * $spare_area / $logic_area}] [expr {$logic_area / $scale}]]
  puts $channel [format "reach from any row: %.2f um to a group, %.2f um to a group with LVT copies" \
    [reach $groups 0] [reach $groups 1]]
}
close $summary

save_stage fabric
