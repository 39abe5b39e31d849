source flow/common.tcl
source flow/corners.tcl
load_corners detail_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# MACRO CLOCK PINS
# The tree builder would give the SRAMs and register files a tree of their own, clocked well apart
# from the registers. Their clock pins come off the tree here and are hung on its leaves below.
set macro_clocks {}
foreach inst [macros] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [string match *clk [[$iterm getMTerm] getName]]} {
      lappend macro_clocks [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $macro_clocks] macro clock pins taken off"

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -max_sink_slew $clock_max_sink_slew -sink_clustering_size $clock_cluster_size -apply_ndr none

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

set hung 0
foreach entry $macro_clocks {
  lassign $entry iterm root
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
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create [block] clknet_macro_$hung]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  incr hung
  puts [format "  %s/%s on the parent of %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$nearest getName] [microns $best]]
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
