source flow/common.tcl
load_stage fabric

# GLOBAL PLACEMENT
# The spares are fixed, so the placer works around them.
set routability_options {}
if {$place_routability_target ne ""} {
  lappend routability_options -routability_target_rc_metric $place_routability_target
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed {*}$routability_options

save_stage global_place
