source flow/common.tcl
set_thread_count $::env(TIMING_THREADS)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set report_path $::env(TIMING_REPORT)
file delete $report_path

# ARCS
# Each figure is taken at the block's own ports, so that neither the port budgets nor the clock ports'
# driving cells enter it: setup and hold against the clock edge at the clock port, clock-to-output
# from the launching edge at the clock port. Uncertainty is taken out of setup and hold.
set arcs {
  syn_setup   {syn_data[0]  link_clk  max  setup}
  clu_out_max {clu_data[0]  core_clk  max  output}
  clu_out_min {clu_data[0]  core_clk  min  output}
  clu_hold    {clu_ready    core_clk  min  hold}
}

# LIBRARIES
proc cell_liberty {libraries name} {
  foreach path [list $libraries/$name $libraries/$name.gz] {
    if {[file exists $path]} {
      return $path
    }
  }
  error "no Liberty file $name in $libraries"
}

define_corners $corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib INVBUF_%s_%s_nldm_220122.lib OA_%s_%s_nldm_211120.lib
                 SIMPLE_%s_%s_nldm_211120.lib SEQ_%s_%s_nldm_220123.lib} {
    read_liberty [cell_liberty $::env(TIMING_LIBERTY) asap7sc7p5t_[format $group $vt $corner]]
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# FLAT BLOCK
# The routed netlist with its parasitics under the full functional constraints.
if {$mode eq "flat"} {
  read_db $::env(TIMING_DATABASE)
  set ::clock_tree_built 1
  read_sdc $::env(TIMING_SDC)
  source $::env(TIMING_RC)
  set_propagated_clock [all_clocks]
  read_spef $::env(TIMING_SPEF)
}

# TIMING VIEW
# The Liberty view as one cell under a top of the same ports, with the clocks, uncertainties, derates,
# drivers, loads and mode of the functional constraints, as the chip top would time it. The view's
# setup and hold arcs hold the block's derates, and its delay arcs take the top's.
if {$mode eq "view"} {
  read_lef $::env(TIMING_VIEW_LEF)
  read_liberty $::env(TIMING_VIEW)
  set netlist [open $::env(TIMING_NETLIST)]
  set declarations {}
  set ports {}
  set cell ""
  while {[gets $netlist line] >= 0} {
    if {$cell eq ""} {
      regexp {^\s*module\s+([^\s(]+)} $line -> cell
    } elseif {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend ports $name
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $netlist
  set wrapper [file rootname $report_path].v
  set output [open $wrapper w]
  puts $output "module view_top ([join $ports {, }]);"
  puts $output [join $declarations \n]
  puts $output "  $cell u_block ([join [lmap name $ports {format ".%s(%s)" $name $name}] {, }]);"
  puts $output "endmodule"
  close $output
  read_verilog $wrapper
  link_design view_top

  set constraints [open $::env(TIMING_SDC)]
  foreach line [split [read $constraints] \n] {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_case_analysis|set_timing_derate|set_driving_cell|set_load)\s} $line]} {
      eval $line
    }
  }
  close $constraints
  set_propagated_clock [all_clocks]
  foreach {name arc} $arcs {
    lassign $arc port clock
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }
}

# MEASURE
proc report_number {text pattern what} {
  set found [regexp -all -inline -line $pattern $text]
  if {![llength $found]} {
    error "no $what in the path report"
  }
  return $found
}

set results {}
foreach {name arc} $arcs {
  lassign $arc port clock delay kind
  if {$kind eq "output"} {
    set selection [list -to [get_ports $port]]
  } else {
    set selection [list -from [get_ports $port]]
  }
  with_output_to_variable text {report_checks {*}$selection -path_delay $delay -format full_clock_expanded -digits 3}
  if {[info exists ::env(TIMING_PATHS)]} {
    puts $text
  }
  set clock_times [report_number $text "(-?\[0-9.\]+) \[\\^v\] $clock \\(in\\)\$" "$clock port"]
  set launch_clock [lindex $clock_times 1]
  set capture_clock [lindex $clock_times end]
  set port_pattern [string map {[ \\[ ] \\]} $port]
  set port_time [lindex [report_number $text "(-?\[0-9.\]+) \[\\^v\] $port_pattern \\((?:in|out)\\)\$" "$port port"] 1]
  set slack [lindex [report_number $text {^\s*(-?[0-9.]+)\s+slack} slack] 1]
  set uncertainty 0.0
  if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> value]} {
    set uncertainty [expr {abs($value)}]
  }
  set period [get_property [get_clocks $clock] period]
  switch $kind {
    setup {
      set figure [expr {$capture_clock - $uncertainty - $port_time - $slack}]
    }
    hold {
      set figure [expr {$port_time - $slack - $capture_clock - $uncertainty}]
    }
    output {
      set figure [expr {$port_time - $launch_clock}]
    }
  }
  lappend results [format "%-3s %-12s %-13s %-9s %9.1f" $corner $name $port $clock $figure]
}

# COMPARISON
# The view's figures against the flat ones of the same corner, in the same order.
if {$mode eq "view"} {
  set flat [open $::env(TIMING_FLAT)]
  set flat_lines [split [string trim [read $flat]] \n]
  close $flat
  if {[llength $flat_lines] != [llength $results]} {
    error "$::env(TIMING_FLAT) has [llength $flat_lines] figures, the view [llength $results]"
  }
  set compared {}
  foreach view_line $results flat_line $flat_lines {
    lassign $view_line view_corner name port clock view_figure
    lassign $flat_line flat_corner flat_name flat_port flat_clock flat_figure
    if {$flat_corner ne $view_corner || $flat_name ne $name} {
      error "unmatched figures: '$view_line' and '$flat_line'"
    }
    lappend compared [format "%-3s %-12s %-13s %-9s view %7.1f flat %7.1f difference %5.1f" \
      $corner $name $port $clock $view_figure $flat_figure [expr {$view_figure - $flat_figure}]]
  }
  set results $compared
}

set report [open $report_path w]
puts $report [join $results \n]
close $report
puts [join $results \n]
