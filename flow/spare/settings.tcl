# LEVEL
# The power recovery laid out anew with a fabric of spare cells. Its netlist, constraints, macro and
# pin places, grid and clock structure are the power recovery's, so the fabric starts from that
# level's database after the grid.
source flow/lp/settings.tcl
set level_name ufd_engine_spare
set build_root build/spare
set fabric_start build/lp/power/power.odb

# PLACEMENT
# With the power recovery's aim of 85% the route overflowed by one track in one routing cell, at a
# place that moved with every change of the fabric: the top of the channel between root tables 0 and
# 1, the keep-out's north-west corner, and the corridor under the south macros, where the index banks'
# read data runs to their holding registers in the middle. An aim of 80% left none.
set place_routability_target 0.80

# FABRIC
# Groups stand on a square grid over the rows. A grid point inside a macro or the keep-out moves to
# the nearest free site within half the grid's diagonal, or is left out, and each cell of the group
# takes the free site nearest to that point within the snap distance. Every other group also holds
# an LVT copy of the gates, since a metal-only change cannot change a threshold.
set spare_pitch 22.0                    ;# um in x and y
set spare_snap 11.0                     ;# um a group may stand from its grid point
set spare_clearance 0.216               ;# um kept free beside a macro halo, a tap or another group
# The gates take the x1 drives or above, since a spare often drives a wire longer than its neighbours'.
set spare_cells {
  inv_0   INVx3_ASAP7_75t_R
  inv_1   INVx3_ASAP7_75t_R
  nand_0  NAND2x1_ASAP7_75t_R
  nand_1  NAND2x1_ASAP7_75t_R
  nor_0   NOR2x1_ASAP7_75t_R
  nor_1   NOR2x1_ASAP7_75t_R
  aoi     AOI21x1_ASAP7_75t_R
  oai     OAI21x1_ASAP7_75t_R
  xor     XOR2x1_ASAP7_75t_R
  buf     BUFx8_ASAP7_75t_R
}
set spare_flop SDFHx1_ASAP7_75t_R       ;# the scan twin that the flow swaps in for DFFHQNx1
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
