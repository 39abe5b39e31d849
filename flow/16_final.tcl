source flow/common.tcl
source flow/corners.tcl
load_corners route_repair
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# FILL SWAPS
# A level may swap fill cells for others of the same size, which have no signal pins and need no
# routing: each pair names the master to replace and its replacement.
foreach {banned replacement} $fill_swaps {
  set master [[ord::get_db] findMaster $replacement]
  set swapped 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $banned} {
      $inst swapMaster $master
      incr swapped
    }
  }
  puts "fill swaps: $swapped $banned to $replacement"
}

# KEEP-OUT
# The signal obstructions over the keep-out from M5 up come off, so that the views show only the metal
# that stands there.
set keepout_box [[lindex [[block] getBlockages] 0] getBBox]
foreach obstruction [[block] getObstructions] {
  set bounds [$obstruction getBBox]
  if {[[$bounds getTechLayer] getName] in $keepout_signal_free_layers && [$bounds xMin] == [$keepout_box xMin]
      && [$bounds yMin] == [$keepout_box yMin] && [$bounds xMax] == [$keepout_box xMax] && [$bounds yMax] == [$keepout_box yMax]} {
    puts "removed the [[$bounds getTechLayer] getName] signal obstruction over the keep-out"
    odb::dbObstruction_destroy $obstruction
  }
}

# FINAL VIEWS
# Written ahead of extraction, which drops the router's patches from the database.
file mkdir $build_root/final
write_db $build_root/final/$level_name.odb
write_def $build_root/final/$level_name.def
write_verilog $build_root/final/$level_name.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_root/final/$level_name.spef
read_spef $build_root/final/$level_name.spef
timing_summary $build_root/final/timing.txt
clock_summary $build_root/final/clocks.txt
report_clock_latency > $build_root/final/latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_root/final/electrical.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  > $build_root/final/setup_paths.txt
report_checks -path_delay min -corner FF -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  > $build_root/final/hold_paths.txt

# CELLS AND AREA
set counts {cells 0 buffers 0 clock_buffers 0 fill 0 taps 0}
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr counts fill
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match clkbuf* [$inst getName]]} {
    dict incr counts clock_buffers
  } elseif {[string match BUF* $name]} {
    dict incr counts buffers
  }
}
set summary [open $build_root/final/summary.txt w]
puts $summary [format "cells %d buffers %d clock_buffers %d taps %d fill %d cell_area_um2 %.1f" [dict get $counts cells] \
  [dict get $counts buffers] [dict get $counts clock_buffers] [dict get $counts taps] [dict get $counts fill] $cell_area]
close $summary
puts [read [open $build_root/final/summary.txt]]
