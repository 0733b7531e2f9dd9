name,figure,value
innsbruck_me,bench_search_cycles,678
innsbruck_me,cell_area_um2,387906
innsbruck_me,core_area_um2,3.43938e+06
innsbruck_me,die_area_um2,3.4656e+06
innsbruck_me,excepted_endpoints,1208
innsbruck_me,exceptions,10
innsbruck_me,hold_slack_ns,0.096062
innsbruck_me,max_delays_ns,12
innsbruck_me,period_ns,12
innsbruck_me,power_mw,133.841
innsbruck_me,setup_slack_ns,0.211863
innsbruck_me,synth_cells,27512
innsbruck_me,timed_endpoints,24956
innsbruck_me,wire_length_um,2.81805e+06
innsbruck_me-eco,bench_ring_search_cycles_32,906
innsbruck_me-eco,bench_search_cycles,678
innsbruck_me-eco,cell_area_um2,389955
innsbruck_me-eco,core_area_um2,3.43938e+06
innsbruck_me-eco,die_area_um2,3.4656e+06
innsbruck_me-eco,eco_cells_added_moved,267
innsbruck_me-eco,excepted_endpoints,1256
innsbruck_me-eco,exceptions,10
innsbruck_me-eco,hold_slack_ns,0.095128
innsbruck_me-eco,max_delays_ns,12
innsbruck_me-eco,period_ns,12
innsbruck_me-eco,power_mw,134.038
innsbruck_me-eco,setup_slack_ns,0.053205
innsbruck_me-eco,synth_cells,27896
innsbruck_me-eco,timed_endpoints,25004
innsbruck_me-eco,wire_length_um,2.88542e+06
