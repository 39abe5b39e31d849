source flow/common.tcl
load_stage scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
file mkdir $build_root/detail_place
set summary [open $build_root/detail_place/summary.txt w]
foreach clock {core_clk link_clk} {
  set worst [find_timing_paths -path_group $clock -group_path_count 1 -sort_by_slack]
  set failing [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  puts $summary [format "%s wns_ps %.1f tns_ps %.1f failing_endpoints %d" $clock \
    [get_property [lindex $worst 0] slack] $total [llength $failing]]
}

set counts {all 0 slvt 0 slvt_smallest_or_sequential 0 flops 0}
set banned [kit_update_banned_cells]
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]
  dict incr counts all
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  }
  if {$name in $banned} {
    dict incr counts slvt_smallest_or_sequential
  }
  if {[string match SDF* $name] || [string match DFF* $name]} {
    dict incr counts flops
  }
}
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set placed_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts $summary [format "cells %d flops %d cell_area_um2 %.1f utilization_pct %.1f" [dict get $counts all] \
  [dict get $counts flops] $cell_area [expr {100 * $placed_area / $core_area}]]
puts $summary [format "slvt_pct %.2f banned_slvt_pct %.2f" [expr {100.0 * [dict get $counts slvt] / [dict get $counts all]}] \
  [expr {100.0 * [dict get $counts slvt_smallest_or_sequential] / [dict get $counts all]}]]
close $summary
puts [read [open $build_root/detail_place/summary.txt]]

# The ten worst setup paths over both clocks, with the cells they pass.
set worst_paths {}
foreach clock {core_clk link_clk asynchronous} {
  foreach path [find_timing_paths -path_group $clock -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    lappend worst_paths [list [get_property $path slack] $path]
  }
}
set listing [open $build_root/detail_place/worst_paths.txt w]
foreach entry [lrange [lsort -real -index 0 $worst_paths] 0 9] {
  lassign $entry slack path
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      lappend cells [get_property [get_cells -of_objects $pin] ref_name]
    }
  }
  puts $listing [format "%8.1f ps  %s -> %s  (%d cells: %s)" $slack [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [llength $cells] [join $cells " "]]
}
close $listing

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  > $build_root/detail_place/setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_root/detail_place/electrical.txt
check_setup -verbose > $build_root/detail_place/check_setup.txt

save_stage detail_place
write_def $build_root/detail_place/ufd_engine.def
write_verilog $build_root/detail_place/ufd_engine.v
