source flow/common.tcl
load_stage macros

# EDGES
foreach {edge patterns} $pin_edges {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  puts "$edge: [llength $names] pins"
  set_io_pin_constraint -pin_names $names -region $edge:*
}

# Stretches of an edge where a macro stands flush against the core are closed to pins.
set die [[block] getDieArea]
set core [[block] getCoreArea]
set exclusions {}
foreach inst [macros] {
  set box [$inst getBBox]
  set low_y [format %.3f [expr {[microns [$box yMin]] - $pin_macro_clearance}]]
  set high_y [format %.3f [expr {[microns [$box yMax]] + $pin_macro_clearance}]]
  set low_x [format %.3f [expr {[microns [$box xMin]] - $pin_macro_clearance}]]
  set high_x [format %.3f [expr {[microns [$box xMax]] + $pin_macro_clearance}]]
  if {[$box xMin] - [$core xMin] < [database_units $pin_macro_clearance]} {
    lappend exclusions -exclude left:$low_y-$high_y
  }
  if {[$core xMax] - [$box xMax] < [database_units $pin_macro_clearance]} {
    lappend exclusions -exclude right:$low_y-$high_y
  }
  if {[$box yMin] - [$core yMin] < [database_units $pin_macro_clearance]} {
    lappend exclusions -exclude bottom:$low_x-$high_x
  }
  if {[$core yMax] - [$box yMax] < [database_units $pin_macro_clearance]} {
    lappend exclusions -exclude top:$low_x-$high_x
  }
}
puts "closed stretches: $exclusions"

# A level that must keep another level's pins takes every pin from a table of that layout's places.
if {$pin_table eq ""} {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$exclusions
} else {
  source $pin_table
  puts "pins from $pin_table"
}

save_stage pins
