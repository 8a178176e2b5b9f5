name,figure,value
maggiore,bench_latency_cycles,9
maggiore,bench_stalled_rate_pct,100.063
maggiore,bench_sustained_rate_pct,100
maggiore,cell_area_um2,5375.49
maggiore,core_area_um2,26810.9
maggiore,die_area_um2,28283.1
maggiore,excepted_endpoints,468
maggiore,exceptions,30
maggiore,hold_slack_ns,0.010008
maggiore,max_delays_ns,0.941
maggiore,multicycles,11
maggiore,period_ns,0.941
maggiore,power_mw,51.7189
maggiore,setup_slack_ns,0.058268
maggiore,synth_cells,39055
maggiore,timed_endpoints,20158
maggiore,wire_length_um,262843
