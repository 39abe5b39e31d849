# CORNERS
# The stages from the clock tree on time every corner at once: setup binds at SS and hold at FF.
proc read_corner_libraries {{liberty_folder ""}} {
  global platform macro_masters timing_corners
  define_corners {*}$timing_corners
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  foreach corner $timing_corners {
    foreach vt {LVT RVT SLVT} {
      foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                     SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        set file asap7sc7p5t_[format $group $vt $corner]
        if {$liberty_folder eq ""} {
          read_liberty -corner $corner $platform/lib/NLDM/$file
        } else {
          read_liberty -corner $corner $liberty_folder/[file rootname [file rootname $file]].lib
        }
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

proc load_corners {stage} {
  global sdc dont_use_cells liberty_folder layer_rc
  read_corner_libraries $liberty_folder
  read_db [stage_database $stage]
  read_sdc $sdc
  source $layer_rc
  set_dont_use [concat $dont_use_cells [kit_update_banned_cells]]
}

# TIMING SUMMARY
# Worst and total slack for each clock at each corner, setup and hold.
proc timing_summary {file_name} {
  global timing_corners
  set lines {}
  foreach corner $timing_corners {
    foreach clock {core_clk link_clk} {
      set line [format "%-3s %-9s" $corner $clock]
      foreach {check delay} {setup max hold min} {
        set failing [find_timing_paths -path_group $clock -corner $corner -path_delay $delay \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set worst [find_timing_paths -path_group $clock -corner $corner -path_delay $delay -group_path_count 1]
        set total 0.0
        foreach path $failing {
          set total [expr {$total + [get_property $path slack]}]
        }
        set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "inf"}]
        append line [format "  %s_wns_ps %7.1f %s_tns_ps %9.1f %s_failing %5d" $check $slack $check $total $check [llength $failing]]
      }
      lappend lines $line
    }
  }
  set report [open $file_name w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}

# CLOCK SUMMARY
# Arrival of a pin's rising clock edge, midway between early and late, at one corner.
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc worst_slew {pin corner} {
  with_output_to_variable text {report_slews -corner $corner $pin}
  set worst 0.0
  foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

# Clock arrival at the registers, the timer's skew (clock gates and macros included), the registers at
# ports and the macros' clock pins against the mean arrival, and the slowest clock edge at a register
# or macro at the typical corner.
proc clock_summary {file_name} {
  global timing_corners
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  set port_registers {}
  foreach port [all_inputs] {
    if {[get_name $port] in {core_clk link_clk core_rst_n link_rst_n scan_en scan_mode}} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only] {
      lappend port_registers [get_cells -of_objects $pin]
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only] {
      if {![get_property $pin is_port]} {
        lappend port_registers [get_cells -of_objects $pin]
      }
    }
  }
  set port_clock_pins [get_pins -of_objects [lsort -unique $port_registers] -filter "is_clock"]
  set macro_clock_pins {}
  foreach inst [macros] {
    lappend macro_clock_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"]
  }

  set register_clock_pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match ICG* [get_property $cell ref_name]] && $pin ni $macro_clock_pins} {
      lappend register_clock_pins $pin
    }
  }

  set lines {}
  foreach corner $timing_corners {
    with_output_to_variable skew {report_clock_skew -scenes $corner}
    foreach clock {core_clk link_clk} {
      set mean [mean_clock_arrival $clock $corner]
      regexp "Clock $clock\n(?:.*\n)*?\\s*(\[-0-9.\]+) setup skew" $skew -> setup_skew
      set earliest 1e9
      set latest -1e9
      foreach pin $register_clock_pins {
        set arrival [clock_arrival $pin $clock $corner]
        if {$arrival ne ""} {
          set earliest [expr {min($earliest, $arrival)}]
          set latest [expr {max($latest, $arrival)}]
        }
      }
      set line [format "%-3s %-9s mean_arrival_ps %6.1f registers_ps %6.1f to %6.1f setup_skew_ps %6.1f" $corner $clock \
        $mean $earliest $latest $setup_skew]
      foreach {kind pins} [list port $port_clock_pins macro $macro_clock_pins] {
        set worst 0.0
        set worst_pin ""
        foreach pin $pins {
          set arrival [clock_arrival $pin $clock $corner]
          if {$arrival ne "" && abs($arrival - $mean) > abs($worst)} {
            set worst [expr {$arrival - $mean}]
            set worst_pin [get_full_name $pin]
          }
        }
        append line [format "  %s_offset_ps %6.1f (%s)" $kind $worst $worst_pin]
      }
      lappend lines $line
    }
  }
  if {"TT" in $timing_corners} {
    set worst 0.0
    set worst_pin ""
    foreach pin [concat [all_registers -clock_pins] $macro_clock_pins] {
      set slew [worst_slew $pin TT]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    lappend lines [format "TT  clock_pin_slew_ps %.1f (%s)" $worst $worst_pin]
  }
  set report [open $file_name w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}

# Markers in a congestion or violation report of the routers; a missing report has none.
proc count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# Markers of a violation report that touch a signal net, as against those among supply wires and macros.
proc count_signal_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:} $line] && [regexp {net:(?!VDD\y|VSS\y)\S+} $line]} {
      incr count
    }
  }
  close $channel
  return $count
}
