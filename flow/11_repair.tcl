source flow/common.tcl
source flow/corners.tcl
load_corners cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# CONSTRAINTS ON THE TREE
# With the tree built, the SDC gives the port delays against the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# SRAM HOLD MARGIN
# The macros' clock nets come out slower in extraction than in the estimates, so hold into the macros
# gets a wider margin in these repairs alone.
foreach inst [macros] {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $macro_hold_margin}] $pin
  }
}

# PORT BUFFERS
# Every port that switches meets a buffer, so that its load and drive stay apart from the logic.
# The nets at the ports are then held, since the repairs below would otherwise take out or rebuild some
# of these buffers.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set_dont_touch [get_nets -of_objects [concat [all_inputs] [all_outputs]]]

# REPAIR
# Functional mode holds scan_en, which hides the enable tree from the slew and capacitance repair,
# so that repair runs once more with the case value lifted.
estimate_parasitics -placement
repair_design
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $setup_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
timing_summary $build_root/repair/timing.txt
clock_summary $build_root/repair/clocks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_root/repair/electrical.txt

save_stage repair
