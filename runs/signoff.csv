name,figure,value
sulafat_trk,bench_block_interval_cycles,64
sulafat_trk,bench_block_latency_cycles,151
sulafat_trk,cell_area_um2,655584
sulafat_trk,core_area_um2,4.09435e+06
sulafat_trk,die_area_um2,4.18437e+06
sulafat_trk,die_aspect,1.49363
sulafat_trk,excepted_endpoints,8486
sulafat_trk,exceptions,7
sulafat_trk,hold_slack_ns,0.176747
sulafat_trk,max_delays_ns,13.333
sulafat_trk,period_ns,13.333
sulafat_trk,power_mw,82.0197
sulafat_trk,setup_slack_ns,0.480576
sulafat_trk,synth_cells,45467
sulafat_trk,timed_endpoints,49203
sulafat_trk,wire_length_um,3.04093e+06
