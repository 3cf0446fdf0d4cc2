name,figure,value
conceal_deblock,cell_area_um2,1.7608e+06
conceal_deblock,core_area_um2,6.34515e+06
conceal_deblock,die_area_um2,6.45337e+06
conceal_deblock,hold_slack_ns,-0.607717
conceal_deblock,period_ns,8.23
conceal_deblock,power_mw,145.728
conceal_deblock,setup_slack_ns,-5.40691
conceal_deblock,synth_cells,122469
conceal_deblock,wire_length_um,7.92967e+06
