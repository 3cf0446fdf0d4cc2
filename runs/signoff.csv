name,figure,value
conceal_deblock,bench_cycles_per_macroblock,316
conceal_deblock,cell_area_um2,1.75172e+06
conceal_deblock,core_area_um2,6.34515e+06
conceal_deblock,die_area_um2,6.45337e+06
conceal_deblock,excepted_endpoints,3758
conceal_deblock,exceptions,16
conceal_deblock,hold_slack_ns,0.06835
conceal_deblock,max_delays_ns,20.23
conceal_deblock,period_ns,8.23
conceal_deblock,power_mw,93.5726
conceal_deblock,setup_slack_ns,0.346131
conceal_deblock,synth_cells,96199
conceal_deblock,timed_endpoints,55669
conceal_deblock,wire_length_um,6.61043e+06
conceal_deblock_a1,bench_cycles_per_macroblock,316
conceal_deblock_a1,cell_area_um2,1.75172e+06
conceal_deblock_a1,core_area_um2,6.34515e+06
conceal_deblock_a1,die_area_um2,6.45337e+06
conceal_deblock_a1,excepted_endpoints,3770
conceal_deblock_a1,exceptions,16
conceal_deblock_a1,hold_slack_ns,0.068352
conceal_deblock_a1,max_delays_ns,20.23
conceal_deblock_a1,period_ns,8.23
conceal_deblock_a1,power_mw,93.5646
conceal_deblock_a1,setup_slack_ns,0.346056
conceal_deblock_a1,synth_cells,95375
conceal_deblock_a1,timed_endpoints,55687
conceal_deblock_a1,wire_length_um,6.61624e+06
