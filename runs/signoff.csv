name,figure,value
maggiore,bench_latency_cycles,9
maggiore,bench_stalled_rate_pct,100.063
maggiore,bench_sustained_rate_pct,100
maggiore,block_power_mw,10.1778
maggiore,cell_area_um2,5142.48
maggiore,core_area_um2,26810.9
maggiore,die_area_um2,28283.1
maggiore,excepted_endpoints,468
maggiore,exceptions,30
maggiore,hold_slack_ns,0.010018
maggiore,max_delays_ns,0.941
maggiore,multicycles,11
maggiore,period_ns,0.941
maggiore,power_mw,49.4128
maggiore,setup_slack_ns,0.048602
maggiore,synth_cells,37005
maggiore,timed_endpoints,20198
maggiore,wire_length_um,256308
maggiore_eco1,bench_latency_cycles,9
maggiore_eco1,bench_stalled_rate_pct,100.063
maggiore_eco1,bench_sustained_rate_pct,100
maggiore_eco1,block_power_mw,10.1901
maggiore_eco1,cell_area_um2,5147.09
maggiore_eco1,core_area_um2,26810.9
maggiore_eco1,die_area_um2,28283.1
maggiore_eco1,excepted_endpoints,468
maggiore_eco1,exceptions,30
maggiore_eco1,hold_slack_ns,0.010409
maggiore_eco1,max_delays_ns,0.941
maggiore_eco1,multicycles,11
maggiore_eco1,period_ns,0.941
maggiore_eco1,power_mw,49.425
maggiore_eco1,setup_slack_ns,0.046898
maggiore_eco1,synth_cells,36848
maggiore_eco1,timed_endpoints,20234
maggiore_eco1,wire_length_um,256860
maggiore_eco2,bench_latency_cycles,9
maggiore_eco2,bench_stalled_rate_pct,100.063
maggiore_eco2,bench_sustained_rate_pct,100
maggiore_eco2,block_power_mw,10.1538
maggiore_eco2,cell_area_um2,5197.62
maggiore_eco2,core_area_um2,26810.9
maggiore_eco2,die_area_um2,28283.1
maggiore_eco2,excepted_endpoints,468
maggiore_eco2,exceptions,30
maggiore_eco2,hold_slack_ns,0.010399
maggiore_eco2,max_delays_ns,0.941
maggiore_eco2,multicycles,11
maggiore_eco2,period_ns,0.941
maggiore_eco2,power_mw,49.3887
maggiore_eco2,setup_slack_ns,0.047922
maggiore_eco2,synth_cells,36848
maggiore_eco2,timed_endpoints,20234
maggiore_eco2,wire_length_um,257224
maggiore_eco3,bench_latency_cycles,9
maggiore_eco3,bench_stalled_rate_pct,100.063
maggiore_eco3,bench_sustained_rate_pct,100
maggiore_eco3,block_power_mw,10.1563
maggiore_eco3,cell_area_um2,5197.62
maggiore_eco3,core_area_um2,26810.9
maggiore_eco3,die_area_um2,28283.1
maggiore_eco3,excepted_endpoints,468
maggiore_eco3,exceptions,30
maggiore_eco3,hold_slack_ns,0.010399
maggiore_eco3,max_delays_ns,0.941
maggiore_eco3,multicycles,11
maggiore_eco3,period_ns,0.941
maggiore_eco3,power_mw,49.3913
maggiore_eco3,setup_slack_ns,0.04792
maggiore_eco3,synth_cells,36853
maggiore_eco3,timed_endpoints,20238
maggiore_eco3,wire_length_um,257428
