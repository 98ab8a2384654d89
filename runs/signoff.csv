name,figure,value
sulafat_trk,bench_block_interval_cycles,64
sulafat_trk,bench_block_latency_cycles,151
sulafat_trk,cell_area_um2,606086
sulafat_trk,core_area_um2,4.09435e+06
sulafat_trk,die_area_um2,4.18437e+06
sulafat_trk,die_aspect,1.49363
sulafat_trk,excepted_endpoints,8544
sulafat_trk,exceptions,7
sulafat_trk,hold_slack_ns,0.124431
sulafat_trk,max_delays_ns,12.5
sulafat_trk,period_ns,12.5
sulafat_trk,power_mw,77.8449
sulafat_trk,setup_slack_ns,0.151414
sulafat_trk,standard_cell_power_mw,38.149
sulafat_trk,synth_cells,42893
sulafat_trk,timed_endpoints,49748
sulafat_trk,wire_length_um,2.9454e+06
sulafat_trk4,bench_block_interval_cycles,64
sulafat_trk4,bench_block_latency_cycles,159
sulafat_trk4,cell_area_um2,717573
sulafat_trk4,core_area_um2,4.19987e+06
sulafat_trk4,die_area_um2,4.29102e+06
sulafat_trk4,die_aspect,1.49264
sulafat_trk4,excepted_endpoints,10526
sulafat_trk4,exceptions,7
sulafat_trk4,hold_slack_ns,0.121017
sulafat_trk4,max_delays_ns,12.5
sulafat_trk4,period_ns,12.5
sulafat_trk4,power_mw,80.9871
sulafat_trk4,setup_slack_ns,0.134181
sulafat_trk4,standard_cell_power_mw,41.4518
sulafat_trk4,synth_cells,48845
sulafat_trk4,timed_endpoints,56686
sulafat_trk4,wire_length_um,3.26991e+06
