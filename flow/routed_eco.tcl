# CHANGES ON A ROUTED DATABASE
# Shared by the repair on the routed database and the kit update's ECO. A change is made in an
# incremental routing session: standard cells are listed and the fill taken out first, the edits run,
# then only the new and changed cells are legalized, with everything else locked, the fill goes back
# around them, and only their nets are routed again.

# Every standard cell by name: master, location, orientation and placement status.
proc cell_snapshot {} {
  set cells {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

proc is_fill {master_name} {
  return [regexp {^(FILLER|DECAP)} $master_name]
}

# Cells that are new since a snapshot, or whose master changed.
proc changed_cells {before} {
  set changed {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [$master getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inst_box {inst {margin_x 0} {margin_y 0}} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
    [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
}

# Fill and decap cells leave the rows before a repair, so that it finds room, and are listed.
proc take_out_fill {} {
  set removed {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![is_fill [$master getName]]} {
      continue
    }
    lappend removed [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] [inst_box $inst]]
    odb::dbInst_destroy $inst
  }
  return $removed
}

# Puts each fill cell back under its own name where no changed cell now overlaps it. The changed
# cells are binned by row, so that each fill cell meets only those of its own row.
proc restore_fill {removed changed} {
  set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
  set bins {}
  foreach inst $changed {
    set box [inst_box $inst]
    for {set row [expr {[lindex $box 1] / $row_height}]} {$row * $row_height < [lindex $box 3]} {incr row} {
      dict lappend bins $row $box
    }
  }
  set restored 0
  foreach entry $removed {
    lassign $entry name master x y orient box
    set row [expr {[lindex $box 1] / $row_height}]
    set free 1
    if {[dict exists $bins $row]} {
      foreach area [dict get $bins $row] {
        if {[boxes_overlap $box $area]} {
          set free 0
          break
        }
      }
    }
    if {!$free} {
      continue
    }
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  return $restored
}

# Legalizes only the changed cells: every other cell is locked while the placer runs.
proc place_changed {changed} {
  set free {}
  foreach inst $changed {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $free [$inst getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Nets on the changed cells lose their wires, so that the routers take them again.
proc unroute_nets_of {changed} {
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}

# Standard cells and signal nets that the markers of a violation report name.
proc marker_sources {report} {
  set cells {}
  set nets {}
  if {![file exists $report]} {
    return [list {} {}]
  }
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach {match kind name} [regexp -all -inline {(net|inst):(\S+)} $line] {
      if {$kind eq "inst"} {
        set inst [[block] findInst $name]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![is_fill [[$inst getMaster] getName]]} {
          dict set cells [$inst getName] $inst
        }
      } else {
        set net [[block] findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  close $channel
  return [list [dict values $cells] [dict values $nets]]
}

# Wires of the listed nets are taken off, so that the routers take them again.
proc unroute_nets {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [llength $nets]
}

# Counts against a snapshot: added, removed, resized or swapped, and moved standard cells.
proc change_counts {before} {
  set counts {added 0 removed 0 changed 0 moved 0 added_fill 0 removed_fill 0}
  set seen {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $before $name]} {
      dict incr counts [expr {[is_fill [$master getName]] ? "added_fill" : "added"}]
      continue
    }
    lassign [dict get $before $name] old_master x y orient
    if {$old_master ne [$master getName]} {
      dict incr counts changed
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      dict incr counts moved
    }
  }
  dict for {name entry} $before {
    if {![dict exists $seen $name]} {
      dict incr counts [expr {[is_fill [lindex $entry 0]] ? "removed_fill" : "removed"}]
    }
  }
  return $counts
}

# Worst slack over every corner, setup (max) or hold (min).
proc worst_slack_of {delay} {
  global timing_corners
  set worst 1e9
  foreach corner $timing_corners {
    foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
