# ALL STAGES
set level_name ufd_engine
set build_root build
set kit_update_folder ""             ;# the kit update's views, empty for the kit as installed
set threads 5
set sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc
set netlist build/synth/ufd_engine.v
set macro_masters {fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64}
set dont_use_cells {DFFHQx4_* DFFLQx4_*}   ;# Q-output flops, which have no scan twin

# FLOORPLAN
set utilization 0.54
set frozen_die_height 132.030        ;# um, fixed at RTL freeze; empty sizes the die from the utilization
set aspect_ratio 1.5                  ;# width over height
set core_margin 2.16                  ;# die edge to core, a multiple of the row and M4 track grids
set row_site asap7sc7p5t
set keepout_size {20 30}              ;# um, width and height
set keepout_centre {0.55 0.40}        ;# share of the die's width and height
set keepout_layers {M1 M2 M3 M4}
set keepout_row_halo 0.0              ;# um of rows cut around the keep-out

# MACROS
# Each class is found by its master and a pattern on the hierarchical instance name; banks are
# ordered by the last index in the name.
set macro_classes {
  root_table fakeram7_256x34    *union_find*
  index      fakeram7_256x32    *spatial_index*
  directory  fakeram7_256x32    *row_directory*
  fifo       fakeregfile_64x64  *link_fifo*
}
set macro_channel 8.0                 ;# um between facing pin edges, room for hold buffers
# Backs of neighbouring macros stand at least M4's spacing to wide metal apart, the widest rule
# between the macros' M1 to M4 obstructions, rounded up to the site grid.
set macro_back_gap 0.072
set keepout_clearance 6.0             ;# um between the south macro groups and the keep-out
set macro_grid {0.108 2.16}           ;# um, sites and M4 tracks in x, rows and M4 tracks in y
set macro_halo 1.08                   ;# um of rows cut around each macro

# PINS
set pin_edges {
  left   {link_clk link_rst_n syn_valid syn_data[*] syn_ready}
  right  {clu_valid clu_data[*] clu_ready}
  bottom {scan_en scan_mode scan_in[*] scan_out[*]}
  top    {core_clk core_rst_n}
}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_macro_clearance 2.0           ;# um of edge kept free beside a macro that touches it
# The released outline keeps its pins where the released layout placed them, from a table of that
# layout's places, so that a new layout keeps the chip's pin order. Placed afresh on the layout of
# release 1.7's RTL, 75 of the 218 signal pins moved, since the placer follows the netlist.
set pin_table flow/pins.tcl           ;# place_pin commands for every signal pin, empty to place them afresh

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 4.856 pitch 10.8 offset 1.0}
# Nine VDD and VSS pairs to each 50 um of the bump map, near the kit's 2 um width limit and 1 um
# spacing. The offset puts every bump column midway between a VSS and a VDD strap, so each pad
# covers three whole straps of each net.
set mesh_m8 {width 1.776 spacing 1.002 pitch 5.556 offset 4.783}
set mesh_m9 {width 1.776 spacing 1.002 pitch 5.556 offset 4.783}
set macro_strap_m5 {width 0.12 spacing 0.168 pitch 1.08 offset 0.2}
set macro_strap_m6 {width 0.288 spacing 0.288 pitch 2.16 offset 0.2}
set macro_strap_m7 {width 0.544 spacing 1.616 pitch 4.32 offset 1.0}
set macro_grid_halo 0.54              ;# um, inside the row halo so that core straps reach the last rails
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set grid_keepout_free_layers {}         ;# layers on which no strap crosses the keep-out
set grid_keepout_margin 0.0             ;# um around the keep-out that those layers also leave free

# SCAN
set asynchronous_inputs {core_rst_n link_rst_n}
set scan_chains 8
set link_chain 0
set scan_swap {DFFHQN SDFH DFFLQN SDFL}   ;# plain flop prefix, scan twin prefix
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_root_buffer BUFx12f_ASAP7_75t_R
set scan_enable_fanout 24               ;# scan enable pins under one leaf buffer
set scan_band 10.8                      ;# um, height of the serpentine bands that order a chain

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set place_seed 1
set place_routability_target ""        ;# routing demand over capacity that the placer aims at; empty for its own
set setup_margin 25                    ;# ps kept for the kit update's 10% rise of M1 to M5 capacitance

# CLOCK TREE
set timing_corners {SS TT FF}
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 20                   ;# ps
set clock_max_sink_slew 60              ;# ps at the slow corner
set clock_max_slew ""                   ;# ps anywhere in the tree; empty for the libraries' limits
set clock_cluster_size 24
set macro_clock_buffer BUFx16f_ASAP7_75t_L
set macro_clock_gates 0                  ;# 1 where the RTL gates the macros' clocks
# A buffer just inside the core_clk pin drives the way to the tree's root, so that the driver that
# the constraints assume at the port sees a short wire. Without it the root buffer of release 1.7's
# tree, which stands farther from the pin than release 1.6's, saw a 75.3 ps edge at SS.
set clock_port_buffers {core_clk BUFx12f_ASAP7_75t_L} ;# port and buffer master pairs, for a buffer just inside the pin
# The chip balanced its tree and fixed hold at the ports against ufd_engine_eco2's mean register
# arrival of release 1.6, 244.5 ps at SS. Behind the port buffer release 1.7's tree arrives at 231.3 ps,
# so a buffer behind it brings the arrival back to that figure.
set clock_arrival_aim {core_clk 244.5}  ;# clock and mean register arrival at SS in ps, behind a port buffer
set clock_arrival_buffers {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_L} ;# tried behind the port buffer

# REPAIR AFTER THE TREE
set port_buffer BUFx4_ASAP7_75t_R
set hold_uncertainty 8                  ;# ps, the SDC's own
set macro_hold_margin 8                 ;# ps more at the macros' clock pins
set hold_margin 15                      ;# ps kept at the fast corner; extraction takes 5 to 8 ps off at the SRAM inputs

# GLOBAL ROUTE
# Share of each layer's tracks held back for the detailed router. M6 gives up less, since its supply
# straps, dense over the macros, already take a third of its tracks.
set routing_adjustments {M2-M7 0.25 M6 0.10}
set keepout_signal_free_layers {}     ;# layers from M5 up on which no signal crosses the keep-out

# FILL
# Decaps first, then fillers, each in every threshold so that the implants stay whole. The one-site
# SLVT filler, which the kit update bans, only closes one-site gaps between SLVT cells.
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

set fill_swaps {}                     ;# fill master and its replacement, swapped in the final views

# DETAILED ROUTE
set bottom_routing_layer M2             ;# M1 only for pin access
set top_routing_layer M7

# REPAIR ON THE ROUTED DATABASE
set routed_hold_margin 18               ;# ps at FF on extracted wires, 3 ps over the flow's own aim
