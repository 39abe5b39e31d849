source flow/common.tcl
source scripts/kit_views.tcl
set_thread_count 3

set layout $::env(CLOCK_DEF)
set corner $::env(CLOCK_CORNER)
set report_path $::env(CLOCK_REPORT)
set leaf_fanout_limit 64               ;# clock pins on one net; more means no tree was built there

set report [open $report_path w]
set failures 0
proc note {line} {
  global report
  puts $report $line
  puts $line
}
proc finish {} {
  global report failures corner
  note "clock report $corner: [expr {$failures ? "FAIL ($failures)" : "pass"}]"
  close $report
  exit [expr {$failures ? 1 : 0}]
}
note "layout $layout, corner $corner, [kit_views_name]"

# LIBRARIES OF THE CORNER
if {$corner ni $timing_corners} {
  incr failures
  note "FAIL no corner named $corner"
  finish
}
read_corner_libraries $corner
read_def $layout
read_sdc $sdc

# TREE
# Follows each clock from its port through buffers, inverters and clock gates. A port that drives
# registers or gates itself, or a net that drives more clock pins than a leaf of a tree would, shows
# that no tree was built there.
proc follow_clock {port} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set root_sinks 0
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || ![regexp {^(BUF|INV|CKINV|HB)} [$master getName]])} {
      incr root_sinks
    }
  }
  set todo [list [$bterm getNet]]
  set seen {}
  set widest {0 ""}
  set levels 0
  while {[llength $todo]} {
    set next {}
    foreach net $todo {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst findITerm D] ne "NULL"} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
      if {$loads > [lindex $widest 0]} {
        set widest [list $loads [$net getName]]
      }
    }
    set todo $next
    incr levels
  }
  return [list $widest $levels $root_sinks [dict keys $seen]]
}

set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clocks [get_name $clock] [get_full_name $source]
  }
}
if {![dict size $clocks]} {
  incr failures
  note "FAIL no clock with a port in the constraints"
  finish
}
set tree_missing 0
set tree_nets {}
dict for {clock port} $clocks {
  lassign [follow_clock $port] widest levels root_sinks nets
  dict set tree_nets $clock $nets
  lassign $widest fanout net
  note [format "%s: %d net levels from %s, widest net %s with %d loads, %d loads on the port's net other than buffers" \
    $clock $levels $port $net $fanout $root_sinks]
  if {$root_sinks} {
    set tree_missing 1
    incr failures
    note "FAIL $clock has no clock tree yet: its port drives $root_sinks cells other than tree buffers"
  } elseif {$fanout > $leaf_fanout_limit} {
    set tree_missing 1
    incr failures
    note "FAIL $clock has no clock tree yet: $net drives $fanout pins, over $leaf_fanout_limit"
  }
}
if {$tree_missing} {
  note "not measured: skew and insertion delay need a built tree"
  finish
}

# TIMING WITH THE TREE
# The constraints are read again with the tree marked as built, so that port budgets count from the
# mean arrival as at sign-off. The timer sees extracted wires only through a SPEF, which is read
# again after the constraints, since their loads would otherwise be timed without it.
source [kit_rc_settings]
set routed 0
foreach net [[block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef $::env(CLOCK_SCRATCH)/$corner.spef
if {$routed} {
  file mkdir [file dirname $spef]
  extract_parasitics -ext_model_file [kit_extraction_rules]
  write_spef $spef
  read_spef $spef
}
set ::clock_tree_built 1
proc time_mode {mode_sdc} {
  global routed spef
  read_sdc $mode_sdc
  set_propagated_clock [all_clocks]
  if {$routed} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}
time_mode $sdc
note "parasitics: [expr {$routed ? "extracted" : "placement estimate, since the layout is not routed"}]"

# SKEW AND INSERTION DELAY
# Sinks are the rising-edge registers of each clock; macros are listed apart. Insertion delay is the
# late arrival at a sink, skew the spread of the late arrivals, and the derated spread runs from the
# earliest early arrival to the latest late one.
note [format "%-9s %-9s %6s %9s %9s %9s %8s %11s" clock sinks count min_ps mean_ps max_ps skew_ps derated_ps]
proc sink_pins {clock kind} {
  if {$kind eq "registers"} {
    return [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  }
  set pins {}
  foreach inst [macros] {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]
          && $clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

dict for {clock port} $clocks {
  foreach kind {registers macros} {
    set late {}
    set early {}
    foreach pin [sink_pins $clock $kind] {
      set late_arrival [get_property $pin arrival_max_rise]
      set early_arrival [get_property $pin arrival_min_rise]
      if {![string is double -strict $late_arrival] || ![string is double -strict $early_arrival]} {
        incr failures
        note "FAIL no clock arrival at [get_full_name $pin]"
        continue
      }
      lappend late $late_arrival
      lappend early $early_arrival
    }
    if {![llength $late]} {
      if {$kind eq "registers"} {
        incr failures
        note "FAIL $clock reaches no register"
      }
      continue
    }
    set low [tcl::mathfunc::min {*}$late]
    set high [tcl::mathfunc::max {*}$late]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    note [format "%-9s %-9s %6d %9.1f %9.1f %9.1f %8.1f %11.1f" $clock $kind [llength $late] $low $mean $high \
      [expr {$high - $low}] [expr {$high - [tcl::mathfunc::min {*}$early]}]]
  }
}
proc clock_skew {check} {
  with_output_to_variable text [list report_clock_skew -$check]
  set found {}
  foreach {line clock} [regexp -all -inline -line {^Clock (\S+)$} $text] {
    set at [string first "Clock $clock\n" $text]
    if {[regexp "(-?\[\\d.\]+) $check skew" [string range $text $at end] -> value]} {
      dict set found $clock $value
    }
  }
  return $found
}

note "path skew as the timer reports it:"
foreach check {setup hold} {
  set found [clock_skew $check]
  foreach clock [dict keys $clocks] {
    if {[dict exists $found $clock]} {
      note [format "  %-9s %-5s %8.1f ps" $clock $check [dict get $found $clock]]
    } else {
      incr failures
      note "FAIL no $check skew of $clock in the timer's report"
    }
  }
}

# CLOCK PIN SLEW
# Every pin on the tree's nets is read in both modes: the buffer, inverter and clock gate inputs and
# outputs and the clock pins of registers and macros. Enable pins of the clock gates are data pins
# and are not read. The tree is built to the sink slew target at SS, and the same limit holds here at
# every corner. A pin without a slew fails, since a zero or a missing figure means it was not timed.
set slew_limit $clock_max_sink_slew
set clock_modes [list func $sdc shift $shift_sdc]
set tree_pins {}
dict for {clock nets} $tree_nets {
  set pins {}
  foreach name $nets {
    foreach iterm [[[block] findNet $name] getITerms] {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
  dict set tree_pins $clock $pins
}

proc worst_slew {pin} {
  set worst ""
  foreach edge {rise fall} {
    set value [get_property $pin slew_max_$edge]
    if {![string is double -strict $value] || $value <= 0} {
      return ""
    }
    if {$worst eq "" || $value > [lindex $worst 0]} {
      set worst [list $value $edge]
    }
  }
  return $worst
}

note "clock pin slew, limit $slew_limit ps (clock_max_sink_slew, the tree's sink target at SS, held at every corner)"
note [format "%-6s %-9s %6s %5s %9s %-5s %s" mode clock pins over worst_ps edge pin]
foreach {mode mode_sdc} $clock_modes {
  if {$mode ne "func"} {
    time_mode $mode_sdc
  }
  dict for {clock pins} $tree_pins {
    set started [clock milliseconds]
    set worst {0 "" ""}
    set over {}
    set unread {}
    foreach pin $pins {
      set slew [worst_slew $pin]
      if {$slew eq ""} {
        lappend unread [get_full_name $pin]
        continue
      }
      lassign $slew value edge
      if {$value > [lindex $worst 0]} {
        set worst [list $value $edge [get_full_name $pin]]
      }
      if {$value > $slew_limit} {
        lappend over [list $value [get_full_name $pin]]
      }
    }
    lassign $worst value edge name
    note [format "%-6s %-9s %6d %5d %9.1f %-5s %s" $mode $clock [llength $pins] [llength $over] $value $edge $name]
    puts "$mode $clock: [llength $pins] slews read in [expr {[clock milliseconds] - $started}] ms"
    if {[llength $over]} {
      incr failures
      note "FAIL $mode $clock: [llength $over] clock pins over $slew_limit ps, worst $name at [format %.1f $value] ps"
      foreach found [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
        note [format "  %7.1f ps %s" {*}$found]
      }
    }
    if {[llength $unread]} {
      incr failures
      note "FAIL $mode $clock: no slew at [llength $unread] clock pins, first [lindex $unread 0]"
    }
    if {![llength $pins]} {
      incr failures
      note "FAIL $mode $clock: no clock pin to read"
    }
  }
}
finish
