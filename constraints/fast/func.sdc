# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name link_clk -period 3200 [get_ports link_clk]

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 100 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# MODE
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the test mode low: clock gates follow their enables and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro {fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set link_outside [at_mean_arrival link_clk]
set core_outside [at_mean_arrival core_clk]

# LINK INTERFACE
set link_inputs [get_ports {syn_valid syn_data[*]}]
set_input_delay {*}$link_outside -max 1400 $link_inputs
set_input_delay {*}$link_outside -min 0 $link_inputs
set_output_delay {*}$link_outside -max 1400 [get_ports syn_ready]
set_output_delay {*}$link_outside -min 0 [get_ports syn_ready]

# CLUSTER INTERFACE
set_input_delay {*}$core_outside -max 500 [get_ports clu_ready]
set_input_delay {*}$core_outside -min 0 [get_ports clu_ready]
set cluster_outputs [get_ports {clu_valid clu_data[*]}]
set_output_delay {*}$core_outside -max 500 $cluster_outputs
set_output_delay {*}$core_outside -min 0 $cluster_outputs

# SCAN PORTS
# Chain 0 runs on the link clock and chains 1 to 7 on the core clock, in both modes.
set_input_delay {*}$link_outside -max 500 [get_ports {scan_in[0]}]
set_input_delay {*}$link_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$link_outside -max 500 [get_ports {scan_out[0]}]
set_output_delay {*}$link_outside -min 0 [get_ports {scan_out[0]}]
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# RESETS
# The reset pins are asynchronous to both clocks, and reset_sync synchronizes their assertion and
# release in each domain, so they have no input delay. The bound keeps the raw reset within one core
# period of every synchronizer it reaches.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n}]
# Hold is not checked on the raw resets: they are resynchronized in each domain.
set_false_path -hold -from [get_ports {core_rst_n link_rst_n}]

# CLOCK CROSSINGS
# The core and link clocks are asynchronous. Only Gray pointers and synchronized resets cross, each into
# a two-flop synchronizer, so the bound of one core period keeps the bits of a pointer within one capture edge.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
# Same bound from the link side into the core synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
# Hold between the asynchronous clocks has no meaning: the synchronizers take any arrival.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
# Same for the link to core direction.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
