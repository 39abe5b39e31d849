source flow/common.tcl
load_stage scan_swap

set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set keepout [lindex [[block] getBlockages] 0]
set keepout_x0 [microns [[$keepout getBBox] xMin]]
set keepout_x1 [microns [[$keepout getBBox] xMax]]
lassign $macro_grid grid_x grid_y

# BANKS BY CLASS
proc bank_number {inst} {
  set numbers [regexp -all -inline {\[([0-9]+)\\?\]} [$inst getName]]
  if {![llength $numbers]} {
    return 0
  }
  return [lindex $numbers end]
}

set banks {}
foreach {class master pattern} $macro_classes {
  set found {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [bank_number $inst] [$inst getName] $inst]
    }
  }
  set found [lsort -integer -index 0 [lsort -dictionary -index 1 $found]]
  dict set banks $class [lmap entry $found {lindex $entry 2}]
  puts "$class: [llength $found] banks of $master"
}
foreach {class count} {root_table 8 index 8 directory 4 fifo 2} {
  if {[llength [dict get $banks $class]] != $count} {
    error "macros: expected $count $class banks, found [llength [dict get $banks $class]]"
  }
}

# PLACEMENT
# A row is a list of macros west to east, each R0 (pins west) or MY (pins east). A channel opens
# between two macros whose pin edges face each other, and backs stand the obstruction spacing apart.
proc back_gap {} {
  global grid_x macro_back_gap
  return [expr {$grid_x * ceil($macro_back_gap / $grid_x - 1e-6)}]
}

proc row_width {row channel} {
  set width 0.0
  set previous ""
  foreach {inst orient} $row {
    if {$previous eq "MY" && $orient eq "R0"} {
      set width [expr {$width + $channel}]
    } elseif {$previous eq "R0" && $orient eq "MY"} {
      set width [expr {$width + [back_gap]}]
    }
    set width [expr {$width + [microns [[$inst getMaster] getWidth]]}]
    set previous $orient
  }
  return $width
}

proc place_row {row x y channel} {
  global grid_x macro_back_gap
  set previous ""
  foreach {inst orient} $row {
    if {$previous eq "MY" && $orient eq "R0"} {
      set x [expr {$x + $channel}]
    } elseif {$previous eq "R0" && $orient eq "MY"} {
      set x [expr {$x + $macro_back_gap}]
    }
    set snapped [expr {$grid_x * ceil($x / $grid_x - 1e-6)}]
    place_macro -macro_name [$inst getName] -location [list $snapped $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set x [microns [[$inst getBBox] xMax]]
    set previous $orient
  }
}

proc snap_down {value grid} {
  return [expr {$grid * floor($value / $grid + 1e-6)}]
}

proc snap_up {value grid} {
  return [expr {$grid * ceil($value / $grid - 1e-6)}]
}

# NORTH ROW
# Root table along the north edge over the union-find logic below it: three facing pairs, and one
# single bank at each end whose pins face the corner beside it, which serves as its channel. A
# channel that opened straight above the keep-out would pour its wires into the narrow strip between
# the two, which every east-west wire below M5 already crosses, so the row stands with the backs of
# two banks over the keep-out's centre, as near the middle of the core as that allows.
set north {}
foreach inst [dict get $banks root_table] orient {R0 MY R0 MY R0 MY R0 MY} {
  lappend north $inst $orient
}
set root_height [microns [[[lindex [dict get $banks root_table] 0] getMaster] getHeight]]
set north_width [row_width $north $macro_channel]
set keepout_middle [expr {($keepout_x0 + $keepout_x1) / 2}]
set centred [expr {($core_x0 + $core_x1 - $north_width) / 2}]
set north_x ""
for {set count 1} {$count < 8} {incr count 2} {
  set start [expr {$keepout_middle - [row_width [lrange $north 0 [expr {2 * $count - 1}]] $macro_channel] - [back_gap] / 2}]
  if {$north_x eq "" || abs($start - $centred) < abs($north_x - $centred)} {
    set north_x $start
  }
}
puts [format "north row: %.2f um wide from x %.2f, %.2f um off the middle" $north_width $north_x [expr {$north_x - $centred}]]
place_row $north $north_x [snap_down [expr {$core_y1 - $root_height}] 0.048] $macro_channel

# SOUTH ROW
# Class k is directory k with index banks 2k and 2k+1, and each class stays in one run of banks. The
# keep-out leaves room for seven banks west of it and five east: classes 0 and 1 and index 4 to the
# west, directory 2, index 5 and class 3 to the east. Class 2 straddles the keep-out, and its two single
# banks turn their pins to the keep-out's clearance, which serves as their channel.
set index [dict get $banks index]
set directory [dict get $banks directory]
set west [list [lindex $index 0] MY [lindex $directory 0] R0 [lindex $index 1] MY [lindex $index 2] R0 \
  [lindex $directory 1] MY [lindex $index 3] R0 [lindex $index 4] MY]
set east [list [lindex $directory 2] R0 [lindex $index 5] MY [lindex $index 6] R0 [lindex $directory 3] MY \
  [lindex $index 7] R0]
if {[llength $west] / 2 != $south_row_split} {
  error "macros: the west half of the south row holds [expr {[llength $west] / 2}] banks, not $south_row_split"
}

set west_room [expr {$keepout_x0 - $keepout_clearance - $core_x0}]
set east_room [expr {$core_x1 - $keepout_x1 - $keepout_clearance}]
set west_channel [expr {($west_room - [row_width $west 0] - 4 * $grid_x) / 3}]
set east_channel [expr {($east_room - [row_width $east 0] - 4 * $grid_x) / 2}]
set channel [snap_down [expr {min($south_channel, $west_channel, $east_channel)}] $grid_x]
if {$channel < 6.0} {
  error "macros: the south row leaves [format %.2f $channel] um channels beside the keep-out"
}
puts [format "south row: channels of %.2f um" $channel]
place_row $west [expr {$keepout_x0 - $keepout_clearance - [row_width $west $channel]}] $core_y0 $channel
place_row $east [expr {$keepout_x1 + $keepout_clearance}] $core_y0 $channel

# FIFOS
# The two register files stand stacked at the west edge, above the south row and west of the north
# row, pins east towards the link logic, the obstruction spacing apart on the M4 track grid.
set south_top 0.0
foreach inst [concat [dict get $banks index] [dict get $banks directory]] {
  set south_top [expr {max($south_top, [microns [[$inst getBBox] yMax]])}]
}
set fifo_y [snap_up [expr {$south_top + $fifo_gap}] $grid_y]
foreach inst [dict get $banks fifo] {
  place_macro -macro_name [$inst getName] -location [list $core_x0 $fifo_y] -orientation MY
  $inst setPlacementStatus FIRM
  set fifo_y [snap_up [expr {[microns [[$inst getBBox] yMax]] + $macro_back_gap}] 0.048]
}

# CHECKS
# Every macro lies inside the core, clear of the keep-out and of every other macro.
set keepout_box [$keepout getBBox]
set placed [macros]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros: [$inst getName] leaves the core"
  }
  if {[$box xMin] < [$keepout_box xMax] && [$box xMax] > [$keepout_box xMin]
      && [$box yMin] < [$keepout_box yMax] && [$box yMax] > [$keepout_box yMin]} {
    error "macros: [$inst getName] overlaps the keep-out"
  }
  foreach other $placed {
    if {$other eq $inst} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$box xMax] > [$second xMin] && [$box yMin] < [$second yMax] && [$box yMax] > [$second yMin]} {
      error "macros: [$inst getName] overlaps [$other getName]"
    }
  }
}

foreach inst $placed {
  set box [$inst getBBox]
  puts [format "  %-60s %-20s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

save_stage macros
