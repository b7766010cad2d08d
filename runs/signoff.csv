name,figure,value
polar_decoder,bench_candidate_cycles,1734
polar_decoder,bench_full_load_from_ns,32378
polar_decoder,bench_full_load_to_ns,46652
polar_decoder,bench_idle_from_ns,30416
polar_decoder,bench_idle_to_ns,53935
polar_decoder,bench_partial_load_from_ns,30300
polar_decoder,bench_partial_load_to_ns,53820
polar_decoder,cell_area_um2,15665
polar_decoder,core_area_um2,46016.4
polar_decoder,die_area_um2,46483.7
polar_decoder,excepted_endpoints,300
polar_decoder,exceptions,14
polar_decoder,hold_slack_ns,0.00159
polar_decoder,max_delays_ns,1.176
polar_decoder,period_ns,1.176
polar_decoder,power_mw,62.769
polar_decoder,setup_slack_ns,0.002243
polar_decoder,synth_cells,101591
polar_decoder,timed_endpoints,63962
polar_decoder,wire_length_um,1.10842e+06
