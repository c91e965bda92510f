name,figure,value
ubr_engine,bench_latency_cycles,28
ubr_engine,bench_slot_ksps,11081
ubr_engine,cell_area_um2,587416
ubr_engine,core_area_um2,1.50454e+06
ubr_engine,die_area_um2,1.56244e+06
ubr_engine,excepted_endpoints,27102
ubr_engine,exceptions,15
ubr_engine,hold_slack_ns,-0.58377
ubr_engine,max_delays_ns,47.52
ubr_engine,multicycles,0
ubr_engine,period_ns,7.52
ubr_engine,power_mw,24.4689
ubr_engine,setup_slack_ns,0.928928
ubr_engine,synth_cells,30995
ubr_engine,timed_endpoints,23804
ubr_engine,wire_length_um,1.45293e+06
ubr_engine_eco,bench_latency_cycles,28
ubr_engine_eco,bench_slot_ksps,11081
ubr_engine_eco,cell_area_um2,595051
ubr_engine_eco,core_area_um2,1.50454e+06
ubr_engine_eco,die_area_um2,1.56244e+06
ubr_engine_eco,excepted_endpoints,27254
ubr_engine_eco,exceptions,15
ubr_engine_eco,hold_slack_ns,0.043261
ubr_engine_eco,max_delays_ns,47.52
ubr_engine_eco,multicycles,0
ubr_engine_eco,period_ns,7.52
ubr_engine_eco,power_mw,21.9107
ubr_engine_eco,setup_slack_ns,0.924726
ubr_engine_eco,synth_cells,31120
ubr_engine_eco,timed_endpoints,23861
ubr_engine_eco,wire_length_um,1.49415e+06
