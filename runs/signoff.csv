name,figure,value
conceal_deblock,bench_cycles_per_macroblock,316
conceal_deblock,cell_area_um2,1.79382e+06
conceal_deblock,core_area_um2,6.34515e+06
conceal_deblock,die_area_um2,6.45337e+06
conceal_deblock,excepted_endpoints,3758
conceal_deblock,exceptions,16
conceal_deblock,hold_slack_ns,0.063693
conceal_deblock,max_delays_ns,20.23
conceal_deblock,period_ns,8.23
conceal_deblock,power_mw,142.018
conceal_deblock,setup_slack_ns,0.22906
conceal_deblock,synth_cells,122469
conceal_deblock,timed_endpoints,55347
conceal_deblock,wire_length_um,7.16241e+06
