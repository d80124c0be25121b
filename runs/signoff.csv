name,figure,value
rotator,bench_bist_cycles,20495
rotator,bench_out_busy_pct,100
rotator,bench_records_per_kcycle,953
rotator,cell_area_um2,1.13644e+06
rotator,core_area_um2,9.56189e+06
rotator,die_area_um2,1.4631e+07
rotator,excepted_endpoints,4894
rotator,exceptions,17
rotator,hold_slack_ns,0.050337
rotator,max_delays_ns,93.528
rotator,period_ns,11.764
rotator,power_mw,46.7016
rotator,setup_slack_ns,0.39671
rotator,synth_cells,51597
rotator,timed_endpoints,60164
rotator,wire_length_um,5.49083e+06
rotator_rev1,bench_bist_cycles,20495
rotator_rev1,bench_out_busy_pct,100
rotator_rev1,bench_records_per_kcycle,953
rotator_rev1,cell_area_um2,1.11568e+06
rotator_rev1,core_area_um2,9.56189e+06
rotator_rev1,die_area_um2,1.4631e+07
rotator_rev1,excepted_endpoints,4582
rotator_rev1,exceptions,17
rotator_rev1,hold_slack_ns,0.034273
rotator_rev1,max_delays_ns,93.528
rotator_rev1,period_ns,11.764
rotator_rev1,power_mw,45.307
rotator_rev1,setup_slack_ns,0.49295
rotator_rev1,synth_cells,52976
rotator_rev1,timed_endpoints,59081
rotator_rev1,wire_length_um,5.55474e+06
