# LEVEL
# The speed grade takes release 1.1's patched RTL, synthesized afresh at the 1 GHz core clock on the kit
# update's views, into the released outline, macro rows, pins and grid. Its stages keep to a build
# folder of their own.
set level_name ufd_engine_fast
set build_root build/fast
set kit_update_folder build/kit_update
set netlist build/fast/synth/ufd_engine.v
set sdc constraints/fast/func.sdc
set shift_sdc constraints/fast/shift.sdc

# FLOORPLAN
# 278 nets crossed the keep-out from M5 to M7 at ufd_engine_eco2. Here they go round it, and the first
# layout overflowed in 13 routing cells at its corners. Cells keep two macro halos away from it: at one
# halo two cells stayed over at its north-west corner.
set keepout_row_halo 2.16

# CLOCK TREE
# The chip balanced its tree and fixed hold at the ports against ufd_engine_eco2's register arrival, so
# the root gets a buffer just inside the core clock's pin, as in the derivative, and the tree is aimed
# at that arrival.
set clock_port_buffers {core_clk BUFx12f_ASAP7_75t_L}
# The tree's own arrival moved between 230 and 264 ps at SS from one floorplan trial to the next. The
# aim is the one of the frozen design, ufd_engine_eco2's arrival of release 1.6, which both levels
# then meet with a buffer behind the port, or with the tree alone.
# Without an inner slew aim the tree grew eight levels deep, and its arrival of 270 ps at SS was over
# the aim, which buffers can only raise. An aim of 40 ps at the tree's inner pins gave seven levels
# and 243 ps, but 283 ps after the next floorplan change, where 30 ps gave 233 ps. On the layouts of
# release 1.7's RTL the trees built at 40 ps passed the clock report's 60 ps on their long routed
# trunks under the M7 straps (65.7 ps at the speed grade, 60.2 ps at the power recovery), so the tree
# is built at 30 ps alone, as in the derivative.
set clock_max_slew 30

# POWER
# At 1 GHz the macros draw about a tenth more, and with the released grid the drop at the released bump
# map was 2.55% on VDD and 1.77% on VSS, over ufd_engine_eco2's 2.25% and 1.60%, at the south-east
# corner and beside the north row's west end. M7 carries current north and south under the M8 mesh,
# so it gets four times the released straps in the core and twice over the macros, each 0.544 um wide
# (M7 allows 0.64 um at most): 2.11% and 1.48%. Three times in the core with twice over the macros left
# 1.62% on VSS. The keep-out keeps no M7 strap, so that its metal stays within ufd_engine_eco2's.
set strap_m7 {width 0.544 spacing 0.806 pitch 2.7 offset 1.0}
set macro_strap_m7 {width 0.544 spacing 0.536 pitch 2.16 offset 1.0}
set grid_keepout_free_layers {M7}

# ROUTING OVER THE KEEP-OUT
# The chip's sensor wiring passes through the gaps of ufd_engine_eco2's metal over the keep-out, so no
# signal of this level may cross it from M5 to M7. M8 and M9 carry only the grid. The obstructions
# stand from the power stage on: put in only at global routing, they were unknown to the placer, and
# the detours round the keep-out overflowed at its corners in every trial.
set keepout_signal_free_layers {M5 M6 M7}

# FILL
# The filler placement closes a one-site gap between two SLVT cells with the one-site SLVT filler,
# which the kit update bans. As in the derivative, it is swapped for the RVT filler of the same size
# in the final views; a filler has no signal pin, so the routes stay.
set fill_swaps {FILLERxp5_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R}
