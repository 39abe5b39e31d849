source flow/common.tcl
source flow/corners.tcl
source flow/routed_eco.tcl
set kit build/kit_update
set eco2 build/eco2
set plan_file $eco2/plan.txt
file mkdir $eco2

# BASE DATABASE
read_corner_libraries $kit/lib
read_db build/eco/ufd_engine_eco.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
set channel [open $kit/banned_cells.txt]
set banned [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
set_dont_use [concat $dont_use_cells $banned]
set_routing_layers -signal $signal_layers -clock $clock_layers
set before [cell_snapshot]

proc extract_and_read {spef} {
  global kit timing_corners
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $spef
  foreach corner $timing_corners {
    read_spef -corner $corner $spef
  }
}

# The base's own extraction gives the timing before the patch, and leaves its wires untouched.
foreach corner $timing_corners {
  read_spef -corner $corner build/eco/ufd_engine_eco.spef
}
timing_summary $eco2/timing_before.txt

# NAMES
# Register names hold escaped brackets in the database, as the netlist reader stored them.
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[block] findInst [database_name $name]]
  }
  if {$inst eq "NULL"} {
    error "eco2: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set net [[block] findNet [database_name $name]]
  }
  if {$net eq "NULL"} {
    error "eco2: no net $name"
  }
  return $net
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc twin_of {master_name} {
  global scan_swap
  foreach {plain scan} $scan_swap {
    if {[string match $plain* $master_name]} {
      return [string map [list $plain $scan] $master_name]
    }
  }
  error "eco2: no scan twin for $master_name"
}

# PLAN
set removed_fill [take_out_fill]
global_route -start_incremental

set touched {}
set new_cells {}
set new_flops {}
set clock_sources {}
set removed_cells {}
set channel [open $plan_file]
set plan_lines [split [read $channel] \n]
close $channel
set applied 0
foreach line $plan_lines {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [split $line " "]
  switch -- [lindex $words 0] {
    net {
      odb::dbNet_create [block] [lindex $words 1]
    }
    cell {
      lassign $words - name master_name
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL" || $master_name in $banned} {
        error "eco2: $name cannot be a $master_name"
      }
      lappend new_cells [odb::dbInst_create [block] $master $name]
    }
    flop {
      lassign $words - name master_name
      set twin [twin_of $master_name]
      set master [[ord::get_db] findMaster $twin]
      if {$master eq "NULL" || $twin in $banned} {
        error "eco2: $name cannot be a $twin"
      }
      set inst [odb::dbInst_create [block] $master [database_name $name]]
      lappend new_cells $inst
      lappend new_flops $inst
    }
    connect {
      lassign $words - inst_name pin net_name
      set iterm [find_iterm [find_inst $inst_name] $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
      }
      $iterm connect [find_net $net_name]
      dict set touched [[find_net $net_name] getName] 1
    }
    disconnect {
      lassign $words - inst_name pin
      set iterm [find_iterm [find_inst $inst_name] $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
      }
    }
    clock {
      lassign $words - name kind source
      dict set clock_sources [[find_inst $name] getName] [list $kind $source]
    }
    remove {
      set inst [find_inst [lindex $words 1]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] 1
        }
      }
      lappend removed_cells "[$inst getName] [[$inst getMaster] getName]"
      odb::dbInst_destroy $inst
    }
    default {
      error "eco2: unknown plan line '$line'"
    }
  }
  incr applied
}
puts "eco2: $applied plan lines, [llength $new_cells] cells added ([llength $new_flops] flops), [llength $removed_cells] removed"

# Nets left with no pin go.
set emptied 0
foreach name [dict keys $touched] {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr emptied
  }
}
puts "eco2: $emptied nets without pins removed"

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the centre of the placed cells it connects to; cells that only meet other
# new cells wait for a later pass. Every old cell is locked while the new ones are legalized.
proc placed_neighbours {inst placed} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
        lappend points [$neighbour getLocation]
      }
    }
  }
  return $points
}

set placed {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
    dict set placed [$inst getName] 1
  }
}
set waiting $new_cells
for {set pass 0} {[llength $waiting] && $pass < 50} {incr pass} {
  set later {}
  set located {}
  foreach inst $waiting {
    set points [placed_neighbours $inst $placed]
    if {![llength $points]} {
      lappend later $inst
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    lappend located [list $inst [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
  foreach entry $located {
    lassign $entry inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  set waiting $later
}
if {[llength $waiting]} {
  error "eco2: [llength $waiting] new cells meet no placed cell, such as [[lindex $waiting 0] getName]"
}
place_changed $new_cells

# CLOCKS OF THE NEW FLOPS
# A new flop takes the nearest leaf net that already clocks registers of its own module from the same
# source, so that no clock buffer is added or moved.
proc clock_root {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [list gate [$driver getName]]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

proc module_of {name} {
  set name [plain_name $name]
  return [string range $name 0 [string last . $name]]
}

proc distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

set leaf_nets {}
foreach inst [[block] getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm D] eq "NULL" || $inst in $new_flops} {
    continue
  }
  set net [$clock getNet]
  if {$net ne "NULL"} {
    dict lappend leaf_nets [module_of [$inst getName]] $net
  }
}

set clock_leaves {}
foreach inst $new_flops {
  set name [$inst getName]
  lassign [dict get $clock_sources $name] kind source
  set wanted [list $kind [database_name $source]]
  if {$kind eq "gate"} {
    set wanted [list gate [[find_inst $source] getName]]
  }
  set best ""
  set best_distance 1e18
  set module [module_of $name]
  if {![dict exists $leaf_nets $module]} {
    error "eco2: no register of $module to take a clock from"
  }
  foreach net [lsort -unique [dict get $leaf_nets $module]] {
    if {[clock_root $net] ne $wanted} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_distance [distance $inst [$iterm getInst]]
        if {$driver_distance < $best_distance} {
          set best $net
          set best_distance $driver_distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco2: no clock leaf from $wanted clocks registers of $module"
  }
  [$inst findITerm CLK] connect $best
  dict lappend clock_leaves [$best getName] [plain_name $name]
  puts "eco2: [plain_name $name] clocked by [$best getName] ([format %.1f [microns $best_distance]] um to its driver)"
}

# SCAN
# Each new flop enters the core chain of its nearest flop just ahead of it, and takes the scan
# enable of the nearest leaf buffer.
set chains {}
set chain_of {}
set channel [open build/scan_stitch/chains.txt]
foreach line [split [read $channel] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line chain name clock
  dict lappend chains $chain $name
  dict set chain_of $name [list $chain $clock]
}
close $channel

set enable_leaves {}
foreach inst [[block] getInsts] {
  if {[string match scan_enable_leaf_* [$inst getName]]} {
    lappend enable_leaves $inst
  }
}
if {![llength $enable_leaves]} {
  error "eco2: no scan enable leaf buffers"
}

set grown {}
foreach inst $new_flops {
  set name [plain_name [$inst getName]]
  set best ""
  set best_distance 1e18
  dict for {member entry} $chain_of {
    lassign $entry chain clock
    if {$clock ne "core_clk" || $chain == $link_chain} {
      continue
    }
    set other [find_inst $member]
    set member_distance [distance $inst $other]
    if {$member_distance < $best_distance} {
      set best $member
      set best_distance $member_distance
    }
  }
  lassign [dict get $chain_of $best] chain
  set next [find_inst $best]
  set scan_input [[find_iterm $next SI] getNet]
  [find_iterm $next SI] disconnect
  [find_iterm $inst SI] connect $scan_input
  [find_iterm $next SI] connect [[find_iterm $inst QN] getNet]
  dict set touched [$scan_input getName] 1
  set members [dict get $chains $chain]
  set position [lsearch -exact $members $best]
  dict set chains $chain [linsert $members $position $name]
  dict set chain_of $name [list $chain core_clk]
  dict set grown $chain 1

  set nearest ""
  set nearest_distance 1e18
  foreach buffer $enable_leaves {
    set buffer_distance [distance $inst $buffer]
    if {$buffer_distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $buffer_distance
    }
  }
  [find_iterm $inst SE] connect [[find_iterm $nearest Y] getNet]
  puts "eco2: $name enters chain $chain ahead of $best, scan enable from [$nearest getName]"
}

set report [open $eco2/chains.txt w]
dict for {chain members} $chains {
  foreach member $members {
    puts $report "$chain $member [lindex [dict get $chain_of $member] 1]"
  }
}
close $report
set chain_lengths {}
foreach chain [lsort -integer [dict keys $grown]] {
  lappend chain_lengths "$chain:[llength [dict get $chains $chain]]"
  puts "eco2: chain $chain has [llength [dict get $chains $chain]] flops"
}

# FILL AND ROUTES
# The filler placement closes a one-site gap between two SLVT cells only with the one-site SLVT
# filler, which the kit update bans, so each one it places is swapped for the RVT filler of that size.
proc fill_around {removed changed} {
  global fill_cells banned
  set restored [restore_fill $removed $changed]
  filler_placement -prefix ECO2_FILL_ $fill_cells
  set twin [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_R]
  set swapped 0
  foreach inst [[block] getInsts] {
    if {[string match ECO2_FILL_* [$inst getName]] && [[$inst getMaster] getName] in $banned} {
      if {[[$inst getMaster] getName] ne "FILLERxp5_ASAP7_75t_SL"} {
        error "eco2: filler placement used the banned [[$inst getMaster] getName]"
      }
      $inst swapMaster $twin
      incr swapped
    }
  }
  puts "eco2: $swapped one-site SLVT fillers swapped for RVT ones"
  global_connect
  check_placement -verbose
  return $restored
}

proc route_changes {nets round} {
  global eco2 bottom_routing_layer top_routing_layer rerouted_nets
  set count 0
  foreach name $nets {
    set net [[block] findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted_nets $name 1
    incr count
  }
  global_route -end_incremental -congestion_report_file $eco2/congestion_$round.rpt
  file delete $eco2/violations_$round.rpt
  detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
    -output_drc $eco2/violations_$round.rpt -verbose 1
  return $count
}

foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted_nets {}
set restored [fill_around $removed_fill $new_cells]
puts "eco2: [llength $removed_fill] fill cells taken out, $restored put back under their names"
set rerouted [route_changes [dict keys $touched] patch]
puts "eco2: $rerouted nets routed again"
set router_violations [count_markers $eco2/violations_patch.rpt]

# TIMING ON EXTRACTED WIRES
# Only what misses the flow's aims is repaired: hold under the routed aim at any corner, setup under
# 0, and the electrical limits. Slew is repaired to 10% under each pin's limit, because sign-off's
# extraction read 4% more slew than this one on the patched WINDOW_END select (325.9 against
# 313.3 ps, limit 320 ps).
set slew_margin 10                     ;# percent of each pin's limit
proc check_and_measure {spef} {
  global eco2 slew_margin
  extract_and_read $spef
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco2/electrical.txt
  set channel [open $eco2/electrical.txt]
  set electrical [regexp -all -line {\(VIOLATED\)} [read $channel]]
  close $channel
  if {[sta::max_slew_check_slack_limit] < $slew_margin / 100.0} {
    incr electrical
  }
  return [list [worst_slack_of max] [worst_slack_of min] $electrical]
}

# The database is written after each routing and ahead of the extraction that follows it, which
# drops the router's patches from the database.
proc write_views {} {
  global eco2
  write_db $eco2/ufd_engine_eco2.odb
  write_def $eco2/ufd_engine_eco2.def
  write_verilog $eco2/ufd_engine_eco2.v
}

write_views
set repaired {}
set repair_nets 0
lassign [check_and_measure $eco2/patched.spef] worst_setup worst_hold electrical
puts [format "eco2: after the patch worst setup %.1f ps, worst hold %.1f ps, %d electrical violations or near misses" \
  $worst_setup $worst_hold $electrical]
if {$worst_setup < 0 || $worst_hold < $routed_hold_margin || $electrical} {
  set round_before [cell_snapshot]
  set removed_fill [take_out_fill]
  global_route -start_incremental
  if {$electrical} {
    repair_design -slew_margin $slew_margin
  }
  if {$worst_setup < 0} {
    repair_timing -setup -setup_margin 0
  }
  if {$worst_hold < $routed_hold_margin} {
    repair_hold $routed_hold_margin 0
  }
  set repaired [changed_cells $round_before]
  puts "eco2: [llength $repaired] cells added or resized by the repair"
  if {[llength $repaired]} {
    place_changed $repaired
  }
  fill_around $removed_fill $repaired
  set nets {}
  foreach inst $repaired {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  set repair_nets [route_changes [dict keys $nets] repair]
  incr router_violations [count_markers $eco2/violations_repair.rpt]
  puts "eco2: $repair_nets nets routed again after the repair"
  write_views
}

# ECO DATABASE
if {[llength $repaired]} {
  extract_and_read $eco2/ufd_engine_eco2.spef
} else {
  file copy -force $eco2/patched.spef $eco2/ufd_engine_eco2.spef
}
timing_summary $eco2/timing.txt
clock_summary $eco2/clocks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco2/electrical.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 > $eco2/setup_paths.txt
report_checks -path_delay min -corner FF -group_path_count 5 -endpoint_path_count 1 > $eco2/hold_paths.txt

# CHANGES
set changes [open $eco2/changes.txt w]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $before $name]} {
    if {![is_fill [$master getName]]} {
      puts $changes "added $name [$master getName]"
    }
  } elseif {[lindex [dict get $before $name] 0] ne [$master getName]} {
    puts $changes "resized $name [lindex [dict get $before $name] 0] [$master getName]"
  } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange [dict get $before $name] 1 3]} {
    puts $changes "moved $name [$master getName]"
  }
}
foreach entry $removed_cells {
  puts $changes "removed $entry"
}
foreach name [lsort [dict keys $rerouted_nets]] {
  puts $changes "rerouted $name"
}
close $changes

set lines {}
set counts [change_counts $before]
lappend lines "changes $counts"
lappend lines "plan_cells_added [llength $new_cells] plan_flops_added [llength $new_flops] plan_cells_removed\
  [llength $removed_cells] repair_cells [llength $repaired]"
lappend lines "nets_rerouted [dict size $rerouted_nets] patch_nets $rerouted repair_nets $repair_nets\
  router_violations $router_violations"
lappend lines "chains $chain_lengths"
dict for {leaf flops} $clock_leaves {
  lappend lines "clock_leaf $leaf [llength $flops]"
}
foreach {label file} [list before $eco2/timing_before.txt after $eco2/timing.txt] {
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    lappend lines "$label $line"
  }
  close $channel
}
set summary [open $eco2/summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
