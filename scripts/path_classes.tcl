source flow/common.tcl
set stage $::env(PATHS_STAGE)
set report_path $::env(PATHS_REPORT)
load_stage $stage

# PARASITICS
# Ideal clocks until the tree stands, then propagated ones; wires by placement or by the global routes.
if {$stage in {floorplan scan_swap macros pins taps power global_place scan_stitch detail_place}} {
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {$stage in {cts repair}} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
}

# PATH CLASSES
# Each class is found by the cells at its ends: macros by master, registers by hierarchy.
proc macro_cells {master pattern} {
  set names {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [get_cells $names]
}

proc input_pins {cells} {
  return [get_pins -of_objects $cells -filter "direction == input && is_clock == false"]
}

proc registers_under {pattern} {
  return [get_cells -filter "is_sequential == true" $pattern]
}

set root_tables [macro_cells fakeram7_256x34 *union_find*]
set index_banks [macro_cells fakeram7_256x32 *spatial_index*]
set directory_banks [macro_cells fakeram7_256x32 *row_directory*]
set fifos [macro_cells fakeregfile_64x64 *link_fifo*]
set lanes [registers_under u_core.g_lane*.u_growth_lane.*]
set engines [registers_under u_core.u_union_find.g_engine*.u_engine.*]

set classes [list \
  "SRAM read to its return register" [list -from [concat $root_tables $index_banks $directory_banks]] \
  "find loop, second cycle (engine to root table)" [list -from $engines -to [input_pins $root_tables]] \
  "root-table writes and other inputs" [list -to [input_pins $root_tables]] \
  "bank arbitration into the engines" [list -from [registers_under u_core.u_union_find.g_bank*] -to $engines] \
  "lane requests into index and directory" [list -to [input_pins [concat $index_banks $directory_banks]]] \
  "lane pipeline (query, distance test)" [list -from $lanes -to $lanes] \
  "into the lanes" [list -to $lanes] \
  "cluster output ports" [list -to [get_ports {clu_valid clu_data[*]}]] \
  "cluster ready input" [list -from [get_ports clu_ready]] \
  "link FIFO and syndrome ports" [list -through [concat [input_pins $fifos] [get_ports {syn_*}]]] \
  "index and directory control" [list -to [registers_under {u_core.u_spatial_index.* u_core.u_row_directory.*}]] \
  "dispatcher and window control" [list -to [registers_under {u_core.u_dispatcher.* u_core.u_window_ctrl.*}]] \
  "all core_clk paths" [list -path_group core_clk] \
]

# REPORT
set lines [list "worst setup path of each class at SS, stage $stage" \
  [format "%-48s %9s %9s  %s" class slack_ps arrival_ps "startpoint -> endpoint"]]
set details {}
foreach {name options} $classes {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$options]
  if {![llength $paths]} {
    lappend lines [format "%-48s %9s" $name "no path"]
    continue
  }
  set path [lindex $paths 0]
  lappend lines [format "%-48s %9.1f %9.1f  %s -> %s" $name [get_property $path slack] \
    [get_property $path arrival] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  with_output_to_variable report {report_checks -path_delay max {*}$options -fields {fanout} -digits 1 -format full_clock_expanded}
  lappend details "# $name" $report
}
set channel [open $report_path w]
puts $channel [join $lines \n]
close $channel
set channel [open [file rootname $report_path]_paths.txt w]
puts $channel [join $details \n]
close $channel
puts [join $lines \n]
