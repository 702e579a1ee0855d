name,figure,value
tarazona_usba,bench_lost_packets,0
tarazona_usba,bench_offered_packets,2081
tarazona_usba,cell_area_um2,2.47113e+06
tarazona_usba,core_area_um2,6.94945e+06
tarazona_usba,die_area_um2,6.99932e+06
tarazona_usba,die_aspect,1.39955
tarazona_usba,excepted_endpoints,692
tarazona_usba,exceptions,23
tarazona_usba,hold_slack_ns,0.05802
tarazona_usba,max_delays_ns,64.667
tarazona_usba,period_ns,8
tarazona_usba,power_mw,104.441
tarazona_usba,setup_slack_ns,0.235088
tarazona_usba,synth_cells,90554
tarazona_usba,timed_endpoints,114830
tarazona_usba,wire_length_um,1.11336e+07
tarazona_usba_eco,bench_lost_packets,0
tarazona_usba_eco,bench_offered_packets,2081
tarazona_usba_eco,cell_area_um2,2.47528e+06
tarazona_usba_eco,core_area_um2,6.94945e+06
tarazona_usba_eco,die_area_um2,6.99932e+06
tarazona_usba_eco,die_aspect,1.39955
tarazona_usba_eco,excepted_endpoints,692
tarazona_usba_eco,exceptions,23
tarazona_usba_eco,hold_slack_ns,0.044979
tarazona_usba_eco,max_delays_ns,64.667
tarazona_usba_eco,period_ns,8
tarazona_usba_eco,power_mw,104.159
tarazona_usba_eco,setup_slack_ns,0.072706
tarazona_usba_eco,synth_cells,90554
tarazona_usba_eco,timed_endpoints,114830
tarazona_usba_eco,wire_length_um,1.10558e+07
