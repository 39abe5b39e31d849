source flow/common.tcl
source scripts/kit_views.tcl
set_thread_count 3

set layout $::env(KIT_DEF)
set report_path $::env(KIT_REPORT)
set scratch $::env(KIT_SCRATCH)
set slvt_limit_pct 28.0               ;# the specification's SLVT share
set banned_limit_pct 3.0              ;# leaves half of the ECO's 6% for the swaps around them
set capacitance_rise 1.10             ;# the kit update on M1 to M5
set raised_rules $::env(KIT_RAISED_RULES)

read_corner_libraries SS
read_def $layout
file mkdir $scratch

# A routed layout has its tree, so clocks are propagated and port budgets count from the mean arrival.
set routed 0
foreach net [[block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$routed} {
  set_propagated_clock [all_clocks]
}
source [kit_rc_settings]
set report [open $report_path w]
proc note {line} {
  global report
  puts $report $line
  puts $line
}
note "layout $layout, timed with the [kit_views_name]"

# BANNED CELLS
set banned {}
foreach name [kit_update_listed_cells] {
  dict set banned $name 1
}
note "banned list $kit_update_list: [dict size $banned] cells"

# INSTANCE COUNTS
# Every instance counts, fill, decaps and taps included, and only the macros stand apart. A logic cell
# with a clock pin is a flop, latch or clock gate.
proc instance_kind {master} {
  switch -glob -- [$master getType] {
    CORE_SPACER {return fill}
    CORE_WELLTAP - ENDCAP* {return tap}
  }
  return logic
}

set counts {}
foreach key {all logic fill tap macro slvt_logic slvt_fill banned_smallest banned_sequential banned_fill banned_tap} {
  dict set counts $key 0
}
set masters {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macro
    continue
  }
  set name [$master getName]
  set kind [instance_kind $master]
  dict incr counts all
  dict incr counts $kind
  if {[string match *_ASAP7_75t_SL $name] && $kind ne "tap"} {
    dict incr counts slvt_$kind
  }
  if {[dict exists $banned $name]} {
    if {$kind eq "logic"} {
      set kind [expr {[$master findMTerm CLK] ne "NULL" ? "sequential" : "smallest"}]
    }
    dict incr counts banned_$kind
    dict incr masters $name
  }
}
set all [dict get $counts all]
set logic [dict get $counts logic]
if {$all == 0 || $logic == 0} {
  note "FAIL no standard cells in $layout"
  close $report
  exit 1
}
set failures 0
set banned_logic [expr {[dict get $counts banned_smallest] + [dict get $counts banned_sequential]}]
set banned_count [expr {$banned_logic + [dict get $counts banned_fill] + [dict get $counts banned_tap]}]
set slvt_pct [expr {100.0 * [dict get $counts slvt_logic] / $logic}]
set banned_all_pct [expr {100.0 * $banned_count / $all}]
set banned_logic_pct [expr {100.0 * $banned_count / $logic}]
note [format "instances %d: logic %d, fill and decap %d, taps %d (macros %d apart)" $all $logic \
  [dict get $counts fill] [dict get $counts tap] [dict get $counts macro]]
note [format "slvt %d %.2f%% of logic, limit %.1f%% (and %d SLVT fill and decap)" [dict get $counts slvt_logic] \
  $slvt_pct $slvt_limit_pct [dict get $counts slvt_fill]]
note [format "banned_logic %d (smallest drive %d, sequential %d)" $banned_logic [dict get $counts banned_smallest] \
  [dict get $counts banned_sequential]]
note [format "banned_fill %d (fill and decap %d, taps %d)" [expr {[dict get $counts banned_fill] + [dict get $counts banned_tap]}] \
  [dict get $counts banned_fill] [dict get $counts banned_tap]]
note [format "banned_slvt %d, %.2f%% of all instances and %.2f%% of logic, target under %.1f%% on both" \
  $banned_count $banned_all_pct $banned_logic_pct $banned_limit_pct]
foreach {name count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $masters] 0 19] {
  note "  $name $count"
}
if {$slvt_pct > $slvt_limit_pct} {
  note "FAIL SLVT share over the specification's limit"
  incr failures
}
if {$banned_logic_pct >= $banned_limit_pct || $banned_all_pct >= $banned_limit_pct} {
  note "FAIL banned SLVT share over the target"
  incr failures
}
# A level laid out on the kit update's own views may hold no banned instance at all.
if {[info exists ::env(KIT_NO_BANNED)] && $::env(KIT_NO_BANNED) && $banned_count} {
  note "FAIL $banned_count banned instances on a level of the kit update"
  incr failures
}

# SETUP WITH THE RAISED CAPACITANCE
# A routed layout is extracted with the kit update's rules, whose M1 to M5 coupling and fringe
# tables are raised. A placed one is estimated from the wire values, which stand for every layer at
# once, so those are raised as a whole, which overstates the change. On the kit update's own views
# the nominal run already holds the rise and is the only one.
proc worst_slacks {} {
  set slacks {}
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set paths [find_timing_paths -path_group $clock -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
      dict set slacks $clock [get_property [lindex $paths 0] slack]
    } else {
      dict set slacks $clock ""
    }
  }
  return $slacks
}

# The timer sees extracted wires only through a SPEF.
proc extract_for_timing {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}

if {$routed} {
  extract_for_timing [kit_extraction_rules] $scratch/nominal.spef
} else {
  estimate_parasitics -placement
}
set nominal [worst_slacks]

if {$routed && $kit_views ne ""} {
  set method "extracted with the kit update's rules"
} elseif {$routed} {
  extract_for_timing [kit_view $raised_rules] $scratch/raised.spef
  set method "extracted with the kit update's rules, nominal with the kit's"
} else {
  # The timer keeps wire values per metre; set_wire_rc takes them per micron in the library's units.
  set scene [sta::cmd_scene]
  set metre_per_unit [sta::distance_ui_sta 1.0]
  set_wire_rc -signal \
    -resistance [sta::resistance_sta_ui [expr {[est::wire_signal_resistance $scene] * $metre_per_unit}]] \
    -capacitance [sta::capacitance_sta_ui [expr {[est::wire_signal_capacitance $scene] * $metre_per_unit * $capacitance_rise}]]
  set_wire_rc -clock \
    -resistance [sta::resistance_sta_ui [expr {[est::wire_clk_resistance $scene] * $metre_per_unit}]] \
    -capacitance [sta::capacitance_sta_ui [expr {[est::wire_clk_capacitance $scene] * $metre_per_unit * $capacitance_rise}]]
  estimate_parasitics -placement
  set method "placement estimate with the wire capacitance raised"
}
set raised [worst_slacks]

note "setup at SS, M1 to M5 capacitance x$capacitance_rise ($method):"
dict for {clock slack} $raised {
  if {$slack eq ""} {
    note "FAIL $clock has no setup path"
    incr failures
    continue
  }
  note [format "  %s slack_ps %.1f nominal_ps %.1f" $clock $slack [dict get $nominal $clock]]
  if {$slack < 0} {
    note "FAIL $clock misses setup with the raised capacitance"
    incr failures
  }
}
if {![dict size $raised]} {
  note "FAIL no clock in the constraints"
  incr failures
}

note "kit readiness: [expr {$failures ? "FAIL ($failures)" : "pass"}]"
close $report
exit [expr {$failures ? 1 : 0}]
