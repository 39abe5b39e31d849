source flow/common.tcl
source flow/corners.tcl
load_corners fill
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
file mkdir $build_root/detail_route
file delete $build_root/detail_route/violations.rpt
detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -output_drc $build_root/detail_route/violations.rpt -verbose 1
set violations [open $build_root/detail_route/violations.txt w]
set report $build_root/detail_route/violations.rpt
puts $violations "router_violations [count_markers $report] on_signal_nets [count_signal_markers $report]"
close $violations

save_stage detail_route
