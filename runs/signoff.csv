name,figure,value
baobab_rake,bench_cycles,170226
baobab_rake,bench_soft_symbol_ksps,1080.1
baobab_rake,cell_area_um2,1.73145e+06
baobab_rake,core_area_um2,4.57866e+06
baobab_rake,die_area_um2,4.67384e+06
baobab_rake,excepted_endpoints,4052
baobab_rake,exceptions,16
baobab_rake,hold_slack_ns,0.130342
baobab_rake,max_delays_ns,8.68
baobab_rake,period_ns,8.68
baobab_rake,power_mw,115.113
baobab_rake,setup_slack_ns,0.392047
baobab_rake,synth_cells,90393
baobab_rake,timed_endpoints,49096
baobab_rake,wire_length_um,6.80147e+06
