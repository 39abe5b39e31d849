source flow/common.tcl
load_stage power

# GLOBAL PLACEMENT
# A level may have the placer swell cells until the routes' demand stays below a share of capacity.
set routability_options {}
if {$place_routability_target ne ""} {
  lappend routability_options -routability_target_rc_metric $place_routability_target
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed {*}$routability_options

save_stage global_place
