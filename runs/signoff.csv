name,figure,value
ufd_engine,bench_cycles,143504
ufd_engine,bench_window_cycles,2157
ufd_engine,cell_area_um2,7101.93
ufd_engine,core_area_um2,24730.3
ufd_engine,die_area_um2,26147.9
ufd_engine,excepted_endpoints,100
ufd_engine,exceptions,16
ufd_engine,hold_slack_ns,0.015178
ufd_engine,max_delays_ns,6.25
ufd_engine,period_ns,1.25
ufd_engine,power_mw,126.251
ufd_engine,setup_slack_ns,0.183418
ufd_engine,synth_cells,41812
ufd_engine,timed_endpoints,44000
ufd_engine,wire_length_um,396563
ufd_engine_dense,bench_cycles,143504
ufd_engine_dense,bench_window_cycles,2157
ufd_engine_dense,cell_area_um2,7154.61
ufd_engine_dense,core_area_um2,21614.4
ufd_engine_dense,die_area_um2,22937.7
ufd_engine_dense,excepted_endpoints,100
ufd_engine_dense,exceptions,16
ufd_engine_dense,hold_slack_ns,0.015395
ufd_engine_dense,max_delays_ns,6.25
ufd_engine_dense,period_ns,1.25
ufd_engine_dense,power_mw,126.5
ufd_engine_dense,setup_slack_ns,0.218485
ufd_engine_dense,synth_cells,42560
ufd_engine_dense,timed_endpoints,44072
ufd_engine_dense,wire_length_um,398190
ufd_engine_eco,bench_cycles,143504
ufd_engine_eco,bench_window_cycles,2157
ufd_engine_eco,cell_area_um2,7101.93
ufd_engine_eco,core_area_um2,24730.3
ufd_engine_eco,die_area_um2,26147.9
ufd_engine_eco,excepted_endpoints,100
ufd_engine_eco,exceptions,16
ufd_engine_eco,hold_slack_ns,0.016573
ufd_engine_eco,max_delays_ns,6.25
ufd_engine_eco,period_ns,1.25
ufd_engine_eco,power_mw,126.301
ufd_engine_eco,setup_slack_ns,0.170366
ufd_engine_eco,synth_cells,41812
ufd_engine_eco,timed_endpoints,44000
ufd_engine_eco,wire_length_um,396563
ufd_engine_eco2,bench_cycles,143504
ufd_engine_eco2,bench_window_cycles,2157
ufd_engine_eco2,cell_area_um2,7113.04
ufd_engine_eco2,core_area_um2,24730.3
ufd_engine_eco2,die_area_um2,26147.9
ufd_engine_eco2,excepted_endpoints,100
ufd_engine_eco2,exceptions,16
ufd_engine_eco2,hold_slack_ns,0.016573
ufd_engine_eco2,max_delays_ns,6.25
ufd_engine_eco2,period_ns,1.25
ufd_engine_eco2,power_mw,126.325
ufd_engine_eco2,setup_slack_ns,0.170366
ufd_engine_eco2,synth_cells,42560
ufd_engine_eco2,timed_endpoints,44072
ufd_engine_eco2,wire_length_um,398711
ufd_engine_fast,bench_cycles,178695
ufd_engine_fast,bench_window_cycles,2142
ufd_engine_fast,cell_area_um2,7185.88
ufd_engine_fast,core_area_um2,24730.3
ufd_engine_fast,die_area_um2,26147.9
ufd_engine_fast,excepted_endpoints,100
ufd_engine_fast,exceptions,16
ufd_engine_fast,hold_slack_ns,0.01592
ufd_engine_fast,max_delays_ns,6
ufd_engine_fast,period_ns,1
ufd_engine_fast,power_mw,140.561
ufd_engine_fast,setup_slack_ns,0.076603
ufd_engine_fast,synth_cells,42394
ufd_engine_fast,timed_endpoints,44072
ufd_engine_fast,wire_length_um,404552
ufd_engine_lp,bench_cycles,178695
ufd_engine_lp,bench_window_cycles,2142
ufd_engine_lp,cell_area_um2,7203.58
ufd_engine_lp,core_area_um2,24730.3
ufd_engine_lp,die_area_um2,26147.9
ufd_engine_lp,excepted_endpoints,100
ufd_engine_lp,exceptions,16
ufd_engine_lp,hold_slack_ns,0.017042
ufd_engine_lp,max_delays_ns,6
ufd_engine_lp,period_ns,1
ufd_engine_lp,power_mw,81.8459
ufd_engine_lp,setup_slack_ns,0.049497
ufd_engine_lp,synth_cells,42557
ufd_engine_lp,timed_endpoints,44116
ufd_engine_lp,wire_length_um,415394
ufd_engine_metal,bench_cycles,178695
ufd_engine_metal,bench_window_cycles,2142
ufd_engine_metal,cell_area_um2,7355.11
ufd_engine_metal,core_area_um2,24730.3
ufd_engine_metal,die_area_um2,26147.9
ufd_engine_metal,excepted_endpoints,100
ufd_engine_metal,exceptions,16
ufd_engine_metal,hold_slack_ns,0.016084
ufd_engine_metal,max_delays_ns,6
ufd_engine_metal,period_ns,1
ufd_engine_metal,power_mw,81.7822
ufd_engine_metal,setup_slack_ns,0.092625
ufd_engine_metal,synth_cells,43155
ufd_engine_metal,timed_endpoints,44224
ufd_engine_metal,wire_length_um,414464
ufd_engine_spare,bench_cycles,178695
ufd_engine_spare,bench_window_cycles,2142
ufd_engine_spare,cell_area_um2,7355.11
ufd_engine_spare,core_area_um2,24730.3
ufd_engine_spare,die_area_um2,26147.9
ufd_engine_spare,excepted_endpoints,100
ufd_engine_spare,exceptions,16
ufd_engine_spare,hold_slack_ns,0.016084
ufd_engine_spare,max_delays_ns,6
ufd_engine_spare,period_ns,1
ufd_engine_spare,power_mw,81.7822
ufd_engine_spare,setup_slack_ns,0.092625
ufd_engine_spare,synth_cells,42557
ufd_engine_spare,timed_endpoints,44224
ufd_engine_spare,wire_length_um,414388
