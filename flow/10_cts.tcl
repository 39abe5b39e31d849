source flow/common.tcl
source flow/corners.tcl
load_corners detail_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# MACRO CLOCK PINS
# The tree builder would give the SRAMs and register files a tree of their own, clocked well apart
# from the registers. Their clock pins come off the tree here and are hung on its leaves below.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set macro_clocks {}
foreach inst [macros] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [string match *clk [[$iterm getMTerm] getName]]} {
      set gate [net_driver $net]
      if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
        # A gated macro clock: its gate comes off the tree with the pin, and both are hung below.
        if {!$macro_clock_gates} {
          error "[$inst getName] is clocked through [$gate getName], which this level does not expect"
        }
        set gate_clock [$gate findITerm CLK]
        set root [$gate_clock getNet]
        $gate_clock disconnect
        $iterm disconnect
        lappend macro_clocks [list $iterm $root $gate $net]
      } else {
        lappend macro_clocks [list $iterm $net]
        $iterm disconnect
      }
    }
  }
}
puts "clock tree: [llength $macro_clocks] macro clock pins taken off"

# TREE
# A level may also bound the slew inside the tree, at the inputs of its buffers. A level that aims a
# clock's arrival may name several bounds: each tree is built, timed at SS and taken back, and the one
# with the earliest mean register arrival is built, since buffers behind the port can only add to it.
proc build_tree {slew} {
  global clock_root_buffer clock_buffers clock_max_skew clock_max_sink_slew clock_cluster_size
  set slew_options {}
  if {$slew ne ""} {
    lappend slew_options -max_slew $slew
  }
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -max_sink_slew $clock_max_sink_slew -sink_clustering_size $clock_cluster_size -apply_ndr none {*}$slew_options
}

set tree_slew [lindex $clock_max_slew 0]
if {[llength $clock_max_slew] > 1} {
  set aim_clock [lindex $clock_arrival_aim 0]
  set earliest 1e9
  foreach slew $clock_max_slew {
    begin_trial
    build_tree $slew
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set arrival [mean_clock_arrival $aim_clock SS]
    end_trial -undo
    puts [format "clock tree: %s at %.1f ps at SS with an inner slew of %s ps" $aim_clock $arrival $slew]
    if {$arrival < $earliest} {
      set earliest $arrival
      set tree_slew $slew
    }
  }
}
build_tree $tree_slew
puts "clock tree: inner slew of [expr {$tree_slew eq {} ? {the libraries} : "$tree_slew ps"}]"

# HANGING THE MACROS
# Each macro clock pin gets a buffer of its own beside the nearest leaf buffer of its tree, fed from the
# same net as that leaf, so that the macro is clocked with the registers around it. The buffer is a
# strong one because it drives the macro's 25 fF pin at the end of up to 40 um of wire.
proc tree_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set registers 0
    foreach load [$output getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [[$load getInst] findITerm D] ne "NULL"} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $inst
    }
    lappend leaves {*}[tree_leaves $output]
  }
  return $leaves
}

# GATED MACRO CLOCKS
# Behind a clock gate, the gate goes where the buffer of an ungated pin would stand, on a net of the
# nearest leaf's branch, and drives the macro's own buffer beside the pin. The gate and buffer add a
# buffer level or two, so the branch is tapped as many levels up as brings the pin's arrival at SS
# closest to that of the leaf's registers: the macros keep their timing against the registers that
# launch into and capture from them. At the north row the leaf stands up to 36 um from the pin: an
# ICGx1 there gave a 127 ps edge at SS, and with the gate beside the pin the tree net's own edge
# reached 59 ps. So each tap takes the smallest gate of the list that keeps the edges at the buffer,
# at the pin and at every load of the tapped net within macro_gate_max_slew. Without the tapped net's
# loads, five gates took one upper net of the fabric's tree and its routed edge reached 68 ps at SS.
proc branch_nets {leaf} {
  set nets {}
  set inst $leaf
  while {$inst ne "" && [string match BUF* [[$inst getMaster] getName]] && [llength $nets] < 4} {
    set net [[$inst findITerm A] getNet]
    lappend nets $net
    set inst [net_driver $net]
  }
  return $nets
}

proc net_worst_slew {net corner} {
  set worst 0.0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      set worst [expr {max($worst, [worst_slew [get_pins [$load getName /]] $corner])}]
    }
  }
  return $worst
}

proc leaf_register_arrival {leaf} {
  set total 0.0
  set count 0
  foreach load [[[$leaf findITerm Y] getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [[$load getInst] findITerm D] ne "NULL"} {
      set arrival [clock_arrival [get_pins [$load getName /]] core_clk SS]
      if {$arrival ne ""} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

if {$macro_clock_gates} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

set hung 0
foreach entry $macro_clocks {
  lassign $entry iterm root gate gate_net
  lassign [$iterm getAvgXY] exists pin_x pin_y
  set nearest ""
  set best 1e18
  foreach leaf [tree_leaves $root] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $macro_clock_buffer] clkbuf_macro_$hung]
  if {$gate eq ""} {
    $buffer setLocation {*}[$nearest getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    set net [odb::dbNet_create [block] clknet_macro_$hung]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "  %s/%s on the parent of %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$nearest getName] [microns $best]]
  } else {
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $gate_net
    set net [odb::dbNet_create [block] clknet_macro_$hung]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $gate setLocation {*}[$nearest getLocation]
    set target [leaf_register_arrival $nearest]
    set pin [get_pins [$iterm getName /]]
    set taps [branch_nets $nearest]
    set sized {}
    foreach master $macro_gate_masters {
      $gate swapMaster [[ord::get_db] findMaster $master]
      set level 0
      foreach tap $taps {
        if {![dict exists $sized $level]} {
          begin_trial
          [$gate findITerm CLK] connect $tap
          estimate_parasitics -placement
          set slew [expr {max([worst_slew [get_pins [[$buffer findITerm A] getName /]] SS], [worst_slew $pin SS],
            [net_worst_slew $tap SS])}]
          set arrival [clock_arrival $pin core_clk SS]
          end_trial -undo
          if {$slew <= $macro_gate_max_slew || $master eq [lindex $macro_gate_masters end]} {
            dict set sized $level [list $master $arrival $slew]
            puts [format "    %d levels above the leaf, %s: %.1f ps, registers %.1f ps, slowest edge %.1f ps" $level \
              $master $arrival $target $slew]
          }
        }
        incr level
      }
    }
    set chosen_level ""
    dict for {level figures} $sized {
      lassign $figures master arrival slew
      set fits [expr {$slew <= $macro_gate_max_slew}]
      if {$chosen_level eq "" || ($fits && !$chosen_fits) || ($fits == $chosen_fits && ($fits
          ? abs($arrival - $target) < abs($chosen_arrival - $target) : $slew < $chosen_slew))} {
        lassign [list $level $master $arrival $slew $fits] chosen_level chosen_master chosen_arrival chosen_slew chosen_fits
      }
    }
    $gate swapMaster [[ord::get_db] findMaster $chosen_master]
    [$gate findITerm CLK] connect [lindex $taps $chosen_level]
    puts [format "  %s/%s behind %s, %s %d levels above %s (%.1f um away): %.1f ps at SS against %.1f ps, edge %.1f ps" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$gate getName] $chosen_master $chosen_level \
      [$nearest getName] [microns $best] $chosen_arrival $target $chosen_slew]
  }
  incr hung
}
# CLOCK PORT BUFFERS
# A level may give a clock port a buffer of its own just inside the pin, so that the driver that the
# constraints assume at the port sees a short wire, and the buffer drives the way to the tree's root.
foreach {port master} $clock_port_buffers {
  set bterm [[block] findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[block] getCoreArea]
  set x [microns [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]]
  set y [microns [expr {max([$core yMin], min([$core yMax] - [database_units 1.0], ([$box yMin] + [$box yMax]) / 2))}]]
  set buffer [insert_buffer -buffer_cell $master -net $port -location [list $x $y] -buffer_name clkbuf_port_$port \
    -net_name clknet_port_$port]
  puts [format "  %s: %s at %.1f %.1f" $port $master $x $y]
}

# CLOCK ARRIVAL
# A level may aim a clock's mean register arrival at SS at a figure, where the chip has timed its ports
# against another level's arrival. Each buffer of the list is tried on the net that the port buffer
# drives, and the one that brings the estimate closest to the aim stays, or none.
if {[llength $clock_arrival_aim]} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
foreach {clock aim} $clock_arrival_aim {
  set port_buffer ""
  foreach inst [[block] getInsts] {
    if {[string match clkbuf_port_$clock* [$inst getName]]} {
      set port_buffer $inst
    }
  }
  if {$port_buffer eq ""} {
    error "no port buffer of $clock to aim its arrival from"
  }
  set port_net [[[$port_buffer findITerm Y] getNet] getName]
  set location [lmap value [$port_buffer getLocation] {microns $value}]
  estimate_parasitics -placement
  set best [mean_clock_arrival $clock SS]
  set best_master ""
  puts [format "clock arrival: %s %.1f ps at SS, aim %.1f ps" $clock $best $aim]
  foreach master $clock_arrival_buffers {
    begin_trial
    insert_buffer -buffer_cell $master -net $port_net -location $location -buffer_name clkbuf_aim_$clock \
      -net_name clknet_aim_$clock
    estimate_parasitics -placement
    set arrival [mean_clock_arrival $clock SS]
    end_trial -undo
    puts [format "  with %s: %.1f ps" $master $arrival]
    if {abs($arrival - $aim) < abs($best - $aim)} {
      set best $arrival
      set best_master $master
    }
  }
  if {$best_master ne ""} {
    insert_buffer -buffer_cell $best_master -net $port_net -location $location -buffer_name clkbuf_aim_$clock \
      -net_name clknet_aim_$clock
  }
  puts [format "clock arrival: %s %.1f ps at SS with %s" $clock $best [expr {$best_master eq "" ? "the tree alone" : $best_master}]]
}

global_connect
detailed_placement
check_placement -verbose

# REPORTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
timing_summary $build_root/cts/timing.txt
clock_summary $build_root/cts/clocks.txt

save_stage cts
