name,figure,value
baobab_rake,bench_cycles,170226
baobab_rake,bench_soft_symbol_ksps,1080.1
baobab_rake,cell_area_um2,1.90617e+06
baobab_rake,core_area_um2,4.85201e+06
baobab_rake,die_area_um2,4.9499e+06
baobab_rake,excepted_endpoints,4030
baobab_rake,exceptions,16
baobab_rake,hold_slack_ns,0.138077
baobab_rake,max_delays_ns,8.68
baobab_rake,period_ns,8.68
baobab_rake,power_mw,126.623
baobab_rake,setup_slack_ns,0.370732
baobab_rake,synth_cells,92232
baobab_rake,timed_endpoints,53490
baobab_rake,wire_length_um,7.51547e+06
baobab_rake_frame_slip,bench_cycles,170226
baobab_rake_frame_slip,bench_soft_symbol_ksps,1080.1
baobab_rake_frame_slip,cell_area_um2,1.90617e+06
baobab_rake_frame_slip,core_area_um2,4.85201e+06
baobab_rake_frame_slip,die_area_um2,4.9499e+06
baobab_rake_frame_slip,excepted_endpoints,4036
baobab_rake_frame_slip,exceptions,16
baobab_rake_frame_slip,hold_slack_ns,0.138077
baobab_rake_frame_slip,max_delays_ns,8.68
baobab_rake_frame_slip,period_ns,8.68
baobab_rake_frame_slip,power_mw,126.627
baobab_rake_frame_slip,setup_slack_ns,0.370732
baobab_rake_frame_slip,synth_cells,92270
baobab_rake_frame_slip,timed_endpoints,53494
baobab_rake_frame_slip,wire_length_um,7.52023e+06
