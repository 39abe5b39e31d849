source flow/common.tcl
source flow/corners.tcl
source flow/routed_eco.tcl
load_corners detail_route
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_root/route_repair

# EXTRACTED WIRES
# Each corner reads the SPEF on its own: read once for all of them, the fast corner's hold came out
# a few ps better than sign-off's.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_root/route_repair/extracted.spef
foreach corner $timing_corners {
  read_spef -corner $corner $build_root/route_repair/extracted.spef
}
timing_summary $build_root/route_repair/timing_before.txt
report_checks -path_delay min -corner FF -group_path_count 5 -endpoint_path_count 1 > $build_root/route_repair/hold_before.txt

# HOLD REPAIR
# The estimates of the earlier repairs leave the SRAM inputs a few ps short at FF once the wires are
# extracted, so hold is repaired here on the extracted wires.
set before [cell_snapshot]
set removed [take_out_fill]
global_route -start_incremental
repair_hold $routed_hold_margin $setup_margin

# SCAN ENABLE LIMITS
# Functional mode holds scan_en, which hides the enable tree from the slew and capacitance repair.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
set changed [changed_cells $before]
puts "route repair: [llength $changed] new or resized cells"

# PLACEMENT OF THE NEW CELLS
place_changed $changed
set restored [restore_fill $removed $changed]
filler_placement -prefix ROUTE_FILL_ $fill_cells
global_connect
check_placement -verbose
puts "route repair: [llength $removed] fill cells taken out, $restored put back under their names"

# ROUTES OF THE CHANGED NETS
set unrouted [unroute_nets_of $changed]
puts "route repair: $unrouted nets routed again"
global_route -end_incremental -congestion_report_file $build_root/route_repair/congestion.rpt
file delete $build_root/route_repair/violations.rpt
detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -output_drc $build_root/route_repair/violations.rpt -verbose 1

# ROUTER MARKERS
# A marker between a net and the pin shapes of a cell can stay through every round of the router,
# since the cell's neighbour fixes where the wire may end. Each cell that a marker names is
# legalized again with two sites of padding on both sides and every other cell locked, then its nets
# and the marked nets are routed again.
lassign [marker_sources $build_root/route_repair/violations.rpt] marked_cells marked_nets
if {[llength $marked_cells] || [llength $marked_nets]} {
  puts "route repair: markers on [llength $marked_cells] cells and [llength $marked_nets] nets"
  set removed [take_out_fill]
  global_route -start_incremental
  foreach inst $marked_cells {
    set_placement_padding -instances [get_cells [$inst getName]] -left 2 -right 2
  }
  place_changed $marked_cells
  foreach inst $marked_cells {
    set_placement_padding -instances [get_cells [$inst getName]] -left 0 -right 0
  }
  set restored [restore_fill $removed $marked_cells]
  filler_placement -prefix MARKER_FILL_ $fill_cells
  global_connect
  check_placement -verbose
  set unrouted [expr {[unroute_nets_of $marked_cells] + [unroute_nets $marked_nets]}]
  puts "route repair: [llength $removed] fill cells taken out, $restored put back, $unrouted nets routed again"
  global_route -end_incremental
  file rename -force $build_root/route_repair/violations.rpt $build_root/route_repair/violations_first.rpt
  detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
    -output_drc $build_root/route_repair/violations.rpt -verbose 1
}

set counts [change_counts $before]
set summary [open $build_root/route_repair/summary.txt w]
puts $summary "changes $counts"
puts $summary "router_violations [count_markers $build_root/route_repair/violations.rpt]\
  on_signal_nets [count_signal_markers $build_root/route_repair/violations.rpt]"
close $summary
puts [read [open $build_root/route_repair/summary.txt]]

save_stage route_repair
