name,figure,value
sulafat_trk,bench_block_interval_cycles,64
sulafat_trk,bench_block_latency_cycles,151
sulafat_trk,cell_area_um2,627816
sulafat_trk,core_area_um2,4.09435e+06
sulafat_trk,die_area_um2,4.18437e+06
sulafat_trk,die_aspect,1.49363
sulafat_trk,excepted_endpoints,8484
sulafat_trk,exceptions,7
sulafat_trk,hold_slack_ns,0.123796
sulafat_trk,max_delays_ns,12.5
sulafat_trk,period_ns,12.5
sulafat_trk,power_mw,79.0695
sulafat_trk,setup_slack_ns,0.138225
sulafat_trk,standard_cell_power_mw,39.3412
sulafat_trk,synth_cells,42788
sulafat_trk,timed_endpoints,49391
sulafat_trk,wire_length_um,2.74629e+06
