name,figure,value
baobab_rake,bench_cycles,170219
baobab_rake,bench_soft_symbol_ksps,1440.1
baobab_rake,cell_area_um2,1.89792e+06
baobab_rake,core_area_um2,5.06695e+06
baobab_rake,die_area_um2,5.16705e+06
baobab_rake,excepted_endpoints,4800
baobab_rake,exceptions,16
baobab_rake,hold_slack_ns,0.14774
baobab_rake,max_delays_ns,8.68
baobab_rake,period_ns,8.68
baobab_rake,power_mw,126.692
baobab_rake,setup_slack_ns,0.43437
baobab_rake,synth_cells,96729
baobab_rake,timed_endpoints,53645
baobab_rake,wire_length_um,7.58417e+06
