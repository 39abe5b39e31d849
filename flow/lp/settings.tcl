# LEVEL
# The power recovery takes the speed grade's settings and changes what follows. Its RTL gates each
# SRAM clock and each register file's read clock, so its netlist is synthesized from its own patch.
source flow/fast/settings.tcl
set level_name ufd_engine_lp
set build_root build/lp
set netlist build/lp/synth/ufd_engine.v

# PLACEMENT
# With the released M7 straps the first route overflowed in four routing cells at the pin edges of
# root tables 1 and 2, near the north row's top: their steering logic packs the channels, and over the
# macros only M6 carries the buses across. A lower density or the placer's routability aim at 90%
# each left one cell; both together, with the aim at 85%, left none.
set place_density 0.58
set place_routability_target 0.85

# CLOCK TREE
# Each gate in front of a macro clock pin comes off the tree with the pin, and is hung on the tree
# where the pin's buffer would be, tapped as far up the branch as keeps the pin's arrival. The gate
# drives the macro's buffer beside the pin, and takes the smallest size that keeps the edges there
# within the bound.
set macro_clock_gates 1
set macro_gate_max_slew 45              ;# ps at SS on the placement estimate, at the buffer and the pin
set macro_gate_masters {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}

# POWER
# With the macro clocks gated, the grid starts from ufd_engine_eco2's: the released M7 straps, which
# also cross the keep-out as in eco2.
set strap_m7 {width 0.544 spacing 4.856 pitch 10.8 offset 1.0}
set macro_strap_m7 {width 0.544 spacing 1.616 pitch 4.32 offset 1.0}
set grid_keepout_free_layers {}

# REPAIR ON THE ROUTED DATABASE
# Sign-off read 14.7 ps of hold at FF from scan_in[4] into a window_ctrl scan input, where the
# flow's own extraction read over 17.3 ps. An aim of 19.5 ps gave 16.6 ps in sign-off's figure with
# 814 hold buffers; 21 ps gave 18.5 ps with 1,465.
set routed_hold_margin 19.5
