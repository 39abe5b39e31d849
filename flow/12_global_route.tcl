source flow/common.tcl
source flow/corners.tcl
load_corners repair
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# SRAM HOLD MARGIN
# The macros' clock nets come out slower in extraction than in the estimates, so hold into the macros
# gets a wider margin in these repairs alone.
foreach inst [macros] {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $macro_hold_margin}] $pin
  }
}

# GLOBAL ROUTE
file mkdir $build_root/global_route
file delete $build_root/global_route/congestion.rpt $build_root/global_route/congestion_repaired.rpt
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $build_root/global_route/congestion.rpt

# REPAIR ON THE ROUTES
# Repairs run inside an incremental session, so that only the nets they touch are routed again.
estimate_parasitics -global_routing
timing_summary $build_root/global_route/timing_before_repair.txt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $setup_margin
detailed_placement
# The first route's congestion markers stay in the database, and a route that ends without overflow
# stores none, so its report would repeat the old ones. They are cleared ahead of the repaired route.
set first_markers [[block] findMarkerCategory "Global route"]
if {$first_markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $first_markers
}
global_route -end_incremental -congestion_report_file $build_root/global_route/congestion_repaired.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
timing_summary $build_root/global_route/timing.txt
clock_summary $build_root/global_route/clocks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_root/global_route/electrical.txt
set overflow [open $build_root/global_route/overflow.txt w]
puts $overflow "overflow_edges [count_markers $build_root/global_route/congestion_repaired.rpt]"
close $overflow

save_stage global_route
