name,figure,value
conceal_deblock,bench_cycles_per_macroblock,316
conceal_deblock,cell_area_um2,1.75279e+06
conceal_deblock,core_area_um2,6.34515e+06
conceal_deblock,die_area_um2,6.45337e+06
conceal_deblock,excepted_endpoints,3760
conceal_deblock,exceptions,16
conceal_deblock,hold_slack_ns,0.065561
conceal_deblock,max_delays_ns,20.23
conceal_deblock,period_ns,8.23
conceal_deblock,power_mw,94.1036
conceal_deblock,setup_slack_ns,0.317498
conceal_deblock,synth_cells,95577
conceal_deblock,timed_endpoints,55670
conceal_deblock,wire_length_um,6.59446e+06
conceal_deblock_a0_eco,bench_cycles_per_macroblock,316
conceal_deblock_a0_eco,cell_area_um2,1.75279e+06
conceal_deblock_a0_eco,core_area_um2,6.34515e+06
conceal_deblock_a0_eco,die_area_um2,6.45337e+06
conceal_deblock_a0_eco,excepted_endpoints,3760
conceal_deblock_a0_eco,exceptions,16
conceal_deblock_a0_eco,hold_slack_ns,0.065561
conceal_deblock_a0_eco,max_delays_ns,20.23
conceal_deblock_a0_eco,period_ns,8.23
conceal_deblock_a0_eco,power_mw,94.1064
conceal_deblock_a0_eco,setup_slack_ns,0.3175
conceal_deblock_a0_eco,synth_cells,96199
conceal_deblock_a0_eco,timed_endpoints,55670
conceal_deblock_a0_eco,wire_length_um,6.59479e+06
conceal_deblock_a1,bench_cycles_per_macroblock,316
conceal_deblock_a1,cell_area_um2,1.75279e+06
conceal_deblock_a1,core_area_um2,6.34515e+06
conceal_deblock_a1,die_area_um2,6.45337e+06
conceal_deblock_a1,excepted_endpoints,3772
conceal_deblock_a1,exceptions,16
conceal_deblock_a1,hold_slack_ns,0.065561
conceal_deblock_a1,max_delays_ns,20.23
conceal_deblock_a1,period_ns,8.23
conceal_deblock_a1,power_mw,94.1
conceal_deblock_a1,setup_slack_ns,0.317492
conceal_deblock_a1,synth_cells,95375
conceal_deblock_a1,timed_endpoints,55688
conceal_deblock_a1,wire_length_um,6.5999e+06
