# LEVEL
# The derivative takes the patched synthesis of release 1.1 and the kit update's views, and keeps its
# stages under a build folder of its own.
set level_name ufd_engine_dense
set build_root build/dense
set kit_update_folder build/kit_update
set netlist build/eco2/synth/ufd_engine.v

# FLOORPLAN
# The largest 1.5:1 die on the row grid that stays within 23,000 um2: 185.490 x 123.660 um.
set frozen_die_height 123.75
set utilization 0.616                 ;# starting utilization at that die, from the patched synthesis
# Wires that pass the keep-out below M5 climb at its edges, and the first trial overflowed in the
# routing cells just west of it. Cells keep a macro halo away from it.
set keepout_row_halo 1.08

# PINS
# The derivative's die is smaller than the released outline, so its pins are placed afresh.
set pin_table ""

# MACROS
# The north row keeps the released 8 um channels: with 7 um the second trial overflowed at the root
# tables' pin edges. The south row's 7 um leave its west end 4 um from the core's edge, so that the
# link pins below the FIFOs stay open.
set macro_channel 8.0                 ;# um between facing pin edges in the north row
set south_channel 7.0                 ;# um, at most, in the south row
set south_row_split 7                 ;# banks of the south row west of the keep-out
set fifo_gap 2.16                     ;# um between the south row and the FIFO stack above it

# POWER
# Global routing found its tightest spot over the keep-out on M6, the one layer that carries wires
# east and west across it (120% of what detailed routing can fill). Nothing inside the keep-out draws
# current, so the M6 straps stop at its edges.
set grid_keepout_free_layers {M6}
# At the worst bump offset three whole pads of each net feed the die, and with the released straps
# the drop reached 3.41% on VDD and 3.35% on VSS at the top corners, the FIFOs and the south-east
# banks, far from any pad. M7 carries current north and south beside M9, so it gets four times the
# released straps in the core and twice over the macros, each 0.544 um wide since M7 allows 0.64 um
# at most: 2.90% and 2.71% with the same metal in straps of 1.088 um. Over the macros alone it gave
# 3.19%. A finer M8 and M9 mesh, which puts three straps of a net under every pad, made the drop worse
# (3.85% on VDD), since its narrower straps spread less.
set strap_m7 {width 0.544 spacing 0.806 pitch 2.7 offset 1.0}
set macro_strap_m7 {width 0.544 spacing 0.536 pitch 2.16 offset 1.0}

# PLACEMENT
set place_density 0.66
# Each trial at the placer's own aim (demand equal to capacity) left a few routing cells one or two
# tracks over, in another place each time: the routes are uniformly full. Aiming at 90% lets the
# placer widen the crowded spots before routing.
set place_routability_target 0.9

# CLOCK TREE
# At the first routed layout seven leaf buffers behind the spatial index's request gates saw 77 ps at
# SS on their inputs, over the 60 ps that the clock report holds every tree pin to: the gate drove
# six large leaf buffers spread along the south row. The tree is aimed inside as well. An aim of
# 50 ps held at the released grid; with the dense M7 straps above, which leave the clock's wires
# fewer M7 tracks, the routed trunk reached 79 ps at 50 and 67 ps at 40, and met 60 ps at 30.
set clock_max_slew 30
# The root buffer stands some 70 um from the core clock's pin on the north edge, and the port's
# assumed driver (BUFx4) gave 60.9 ps at its input at SS. A clock buffer just inside the pin drives
# that wire instead.
set clock_port_buffers {core_clk BUFx12f_ASAP7_75t_L}
set clock_arrival_aim {}                ;# the derivative has a die and an arrival of its own

# FILL
# The kit update bans the one-site SLVT filler, and the filler placement closes a one-site gap
# between two SLVT cells with nothing else. Taking no SLVT cells in the repairs left two router
# violations at a flop's pin, so the banned filler is placed as at the released levels and swapped
# for the RVT one of the same size in the final views. A filler has no signal pin, so the routes stay.
set fill_swaps {FILLERxp5_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R}

# GLOBAL ROUTE
# Every trial left one to three routing cells over the adjusted capacity by one or two tracks, each time
# at another crossing of the keep-out or the north row's pin edges, all with free tracks. The derivative
# holds back a fifth of M2 to M7 for the detailed router instead of a quarter.
set routing_adjustments {M2-M7 0.20 M6 0.10}
