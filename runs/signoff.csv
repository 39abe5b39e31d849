name,figure,value
ufd_engine,bench_cycles,143504
ufd_engine,bench_window_cycles,2156
ufd_engine,cell_area_um2,7054.02
ufd_engine,core_area_um2,24730.3
ufd_engine,die_area_um2,26147.9
ufd_engine,excepted_endpoints,100
ufd_engine,exceptions,16
ufd_engine,hold_slack_ns,0.01609
ufd_engine,max_delays_ns,6.25
ufd_engine,period_ns,1.25
ufd_engine,power_mw,126.161
ufd_engine,setup_slack_ns,0.196699
ufd_engine,synth_cells,41398
ufd_engine,timed_endpoints,44000
ufd_engine,wire_length_um,394420
ufd_engine_dense,bench_cycles,143504
ufd_engine_dense,bench_window_cycles,2156
ufd_engine_dense,cell_area_um2,7214.08
ufd_engine_dense,core_area_um2,21614.4
ufd_engine_dense,die_area_um2,22937.7
ufd_engine_dense,excepted_endpoints,102
ufd_engine_dense,exceptions,16
ufd_engine_dense,hold_slack_ns,0.015039
ufd_engine_dense,max_delays_ns,6.25
ufd_engine_dense,period_ns,1.25
ufd_engine_dense,power_mw,126.51
ufd_engine_dense,setup_slack_ns,0.197124
ufd_engine_dense,synth_cells,41630
ufd_engine_dense,timed_endpoints,44073
ufd_engine_dense,wire_length_um,407916
ufd_engine_eco,bench_cycles,143504
ufd_engine_eco,bench_window_cycles,2156
ufd_engine_eco,cell_area_um2,7054.02
ufd_engine_eco,core_area_um2,24730.3
ufd_engine_eco,die_area_um2,26147.9
ufd_engine_eco,excepted_endpoints,100
ufd_engine_eco,exceptions,16
ufd_engine_eco,hold_slack_ns,0.016864
ufd_engine_eco,max_delays_ns,6.25
ufd_engine_eco,period_ns,1.25
ufd_engine_eco,power_mw,126.213
ufd_engine_eco,setup_slack_ns,0.189991
ufd_engine_eco,synth_cells,41398
ufd_engine_eco,timed_endpoints,44000
ufd_engine_eco,wire_length_um,394420
ufd_engine_eco2,bench_cycles,143504
ufd_engine_eco2,bench_window_cycles,2156
ufd_engine_eco2,cell_area_um2,7065.4
ufd_engine_eco2,core_area_um2,24730.3
ufd_engine_eco2,die_area_um2,26147.9
ufd_engine_eco2,excepted_endpoints,100
ufd_engine_eco2,exceptions,16
ufd_engine_eco2,hold_slack_ns,0.016689
ufd_engine_eco2,max_delays_ns,6.25
ufd_engine_eco2,period_ns,1.25
ufd_engine_eco2,power_mw,126.236
ufd_engine_eco2,setup_slack_ns,0.135412
ufd_engine_eco2,synth_cells,41630
ufd_engine_eco2,timed_endpoints,44072
ufd_engine_eco2,wire_length_um,396207
ufd_engine_fast,bench_cycles,178695
ufd_engine_fast,bench_window_cycles,2147
ufd_engine_fast,cell_area_um2,7191.48
ufd_engine_fast,core_area_um2,24730.3
ufd_engine_fast,die_area_um2,26147.9
ufd_engine_fast,excepted_endpoints,100
ufd_engine_fast,exceptions,16
ufd_engine_fast,hold_slack_ns,0.016075
ufd_engine_fast,max_delays_ns,6
ufd_engine_fast,period_ns,1
ufd_engine_fast,power_mw,140.312
ufd_engine_fast,setup_slack_ns,0.082974
ufd_engine_fast,synth_cells,42286
ufd_engine_fast,timed_endpoints,44072
ufd_engine_fast,wire_length_um,408300
ufd_engine_lp,bench_cycles,178695
ufd_engine_lp,bench_window_cycles,2147
ufd_engine_lp,cell_area_um2,7184.94
ufd_engine_lp,core_area_um2,24730.3
ufd_engine_lp,die_area_um2,26147.9
ufd_engine_lp,excepted_endpoints,102
ufd_engine_lp,exceptions,16
ufd_engine_lp,hold_slack_ns,0.016588
ufd_engine_lp,max_delays_ns,6
ufd_engine_lp,period_ns,1
ufd_engine_lp,power_mw,81.8431
ufd_engine_lp,setup_slack_ns,0.092723
ufd_engine_lp,synth_cells,42166
ufd_engine_lp,timed_endpoints,44117
ufd_engine_lp,wire_length_um,409433
ufd_engine_metal,bench_cycles,178695
ufd_engine_metal,bench_window_cycles,2147
ufd_engine_metal,cell_area_um2,7286.59
ufd_engine_metal,core_area_um2,24730.3
ufd_engine_metal,die_area_um2,26147.9
ufd_engine_metal,excepted_endpoints,102
ufd_engine_metal,exceptions,16
ufd_engine_metal,hold_slack_ns,0.015494
ufd_engine_metal,max_delays_ns,6
ufd_engine_metal,period_ns,1
ufd_engine_metal,power_mw,81.4853
ufd_engine_metal,setup_slack_ns,0.083075
ufd_engine_metal,synth_cells,42309
ufd_engine_metal,timed_endpoints,44225
ufd_engine_metal,wire_length_um,412055
ufd_engine_spare,bench_cycles,178695
ufd_engine_spare,bench_window_cycles,2147
ufd_engine_spare,cell_area_um2,7286.59
ufd_engine_spare,core_area_um2,24730.3
ufd_engine_spare,die_area_um2,26147.9
ufd_engine_spare,excepted_endpoints,102
ufd_engine_spare,exceptions,16
ufd_engine_spare,hold_slack_ns,0.015484
ufd_engine_spare,max_delays_ns,6
ufd_engine_spare,period_ns,1
ufd_engine_spare,power_mw,81.4853
ufd_engine_spare,setup_slack_ns,0.083075
ufd_engine_spare,synth_cells,42166
ufd_engine_spare,timed_endpoints,44225
ufd_engine_spare,wire_length_um,411985
