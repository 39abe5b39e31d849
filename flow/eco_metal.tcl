source flow/common.tcl
source flow/corners.tcl
set base build/spare/final/ufd_engine_spare
set metal build/metal/final
file mkdir $metal

# BASE DATABASE
read_corner_libraries $liberty_folder
read_db $base.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $layer_rc
set_dont_use [concat $dont_use_cells [kit_update_banned_cells]]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $timing_corners {
  read_spef -corner $corner $base.spef
}
timing_summary $metal/timing_before.txt

proc cell_places {} {
  set places {}
  foreach inst [[block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set before [cell_places]

# LOGIC TO CHANGE
# The write enable of the link FIFO is the FIFO's only use of syn_valid, so the change gates the valid
# net behind the port buffer: every pin that read it reads valid & ~idle instead.
proc driven_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} {
      set inst [$iterm getInst]
      return [[$inst findITerm Y] getNet]
    }
  }
  return ""
}

set port_net [[[block] findBTerm syn_valid] getNet]
set valid_net [driven_net $port_net]
if {$valid_net eq ""} {
  error "metal: syn_valid has no port buffer of its own"
}
set valid_loads {}
foreach iterm [$valid_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend valid_loads $iterm
  }
}
puts "metal: syn_valid reaches [llength $valid_loads] pins through [$valid_net getName]"

# The kind bits are tapped at the register file's write data pins, where they already meet hold.
# Each must come from its port through buffers alone, so that the tap keeps its polarity.
proc buffered_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set upper_regfile ""
foreach inst [macros] {
  if {[string map {\\ ""} [$inst getName]] eq "u_link_fifo.g_half\[1\].u_regfile.u_macro"} {
    set upper_regfile $inst
  }
}
if {$upper_regfile eq ""} {
  error "metal: no register file for syn_data\[127:64\]"
}
set kind_nets {}
foreach bit {127 126 125 124} {
  set pin [$upper_regfile findITerm wdata_in\[[expr {$bit - 64}]\]]
  if {[buffered_port $pin] ne "syn_data\[$bit\]"} {
    error "metal: [$pin getName] is not fed by syn_data\[$bit\] through buffers alone"
  }
  lappend kind_nets [$pin getNet]
}

# SPARES
# The nearest free spare of each type, measured from the centre of the pins that the change joins.
proc pin_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low* [$net getName]])} {
      return 0
    }
  }
  return 1
}

proc take_spare {master_name x y} {
  global taken
  set best ""
  set best_distance 1e12
  foreach inst [[block] getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master_name
        || [dict exists $taken [$inst getName]] || ![is_free $inst]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {hypot($inst_x - $x, $inst_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal: no free $master_name spare"
  }
  dict set taken [$best getName] 1
  return $best
}

set pins [concat $valid_loads [lmap net $kind_nets {lindex [$net getITerms] 0}]]
lassign [pin_centre $pins] centre_x centre_y
set taken {}
set nand_high [take_spare NAND2x1_ASAP7_75t_R $centre_x $centre_y]
set nand_low [take_spare NAND2x1_ASAP7_75t_R $centre_x $centre_y]
set gate [take_spare OAI21x1_ASAP7_75t_R $centre_x $centre_y]
set inverter [take_spare INVx3_ASAP7_75t_R $centre_x $centre_y]
set used [list $nand_high $nand_low $gate $inverter]

# CONNECTIONS
# idle = &syn_data[127:124]. The OAI gives ~(valid & ~idle) from the two NAND2s, and the inverter
# drives the pins that read valid before.
global_route -start_incremental
set touched {}
foreach inst $used {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      dict set touched [$net getName] 1
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
    }
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [block] $name]
  return $net
}

lassign $kind_nets bit_127 bit_126 bit_125 bit_124
[$nand_high findITerm A] connect $bit_127
[$nand_high findITerm B] connect $bit_126
[$nand_low findITerm A] connect $bit_125
[$nand_low findITerm B] connect $bit_124
set high_pair [new_net metal_idle_high_n]
set low_pair [new_net metal_idle_low_n]
set blocked [new_net metal_write_valid_n]
set gated [new_net metal_write_valid]
[$nand_high findITerm Y] connect $high_pair
[$nand_low findITerm Y] connect $low_pair
[$gate findITerm A1] connect $high_pair
[$gate findITerm A2] connect $low_pair
[$gate findITerm Y] connect $blocked
[$inverter findITerm A] connect $blocked
[$inverter findITerm Y] connect $gated
foreach iterm $valid_loads {
  $iterm disconnect
  $iterm connect $gated
}
[$gate findITerm B] connect $valid_net

foreach net [concat $kind_nets [list $valid_net $high_pair $low_pair $blocked $gated]] {
  dict set touched [$net getName] 1
}
foreach inst $used {
  $inst setDoNotTouch 1
}

# ROUTING
# Only the nets with new or removed pins lose their wires and are routed again.
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
foreach name [dict keys $touched] {
  set net [[block] findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $metal/congestion.rpt
file delete $metal/violations.rpt
detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -output_drc $metal/violations.rpt -verbose 1

# FINAL VIEWS
# Written ahead of extraction, which drops the router's patches from the database.
write_db $metal/ufd_engine_metal.odb
write_def $metal/ufd_engine_metal.def
write_verilog $metal/ufd_engine_metal.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $extraction_rules
write_spef $metal/ufd_engine_metal.spef
foreach corner $timing_corners {
  read_spef -corner $corner $metal/ufd_engine_metal.spef
}
timing_summary $metal/timing.txt
clock_summary $metal/clocks.txt
report_clock_latency > $metal/latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $metal/electrical.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} > $metal/setup_paths.txt
report_checks -path_delay min -corner FF -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  > $metal/hold_paths.txt

# CHANGED PATHS
# Setup at SS and hold at FF through each spare, and at every pin that read valid before.
set changed [open $metal/changed_paths.txt w]
foreach inst $used {
  foreach {corner delay} {SS max FF min} {
    set path [lindex [find_timing_paths -through [get_pins [$inst getName]/Y] -corner $corner -path_delay $delay] 0]
    puts $changed [format "%-24s %-2s %s slack_ps %.1f endpoint %s" [$inst getName] $corner \
      [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
foreach iterm $valid_loads {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  foreach {corner delay} {SS max FF min} {
    set path [lindex [find_timing_paths -through $pin -corner $corner -path_delay $delay] 0]
    if {$path eq ""} {
      puts $changed [format "%-24s %-2s no path" [get_full_name $pin] $corner]
      continue
    }
    puts $changed [format "%-24s %-2s %s slack_ps %.1f endpoint %s" [get_full_name $pin] $corner \
      [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $changed

# CHANGES
# Spares taken, with their type and place, and any cell whose master or place differs from the base.
set changes [open $metal/changes.txt w]
foreach inst $used {
  lassign [$inst getLocation] x y
  puts $changes [format "spare %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
set after [cell_places]
set differences 0
dict for {name place} $before {
  if {![dict exists $after $name]} {
    puts $changes "removed $name"
    incr differences
  } elseif {[dict get $after $name] ne $place} {
    puts $changes "changed $name $place -> [dict get $after $name]"
    incr differences
  }
}
dict for {name place} $after {
  if {![dict exists $before $name]} {
    puts $changes "added $name"
    incr differences
  }
}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]] || [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      puts $changes "unconnected [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]"
      incr differences
    }
  }
}
foreach name [lsort [dict keys $touched]] {
  puts $changes "rerouted $name"
}
close $changes

set summary [open $metal/summary.txt w]
puts $summary "spares_used [llength $used] cells_changed $differences nets_rerouted [dict size $touched] router_violations [count_markers $metal/violations.rpt]"
close $summary
puts [read [open $metal/summary.txt]]
if {$differences} {
  error "metal: $differences cells were added, removed, moved, resized or left unconnected"
}
