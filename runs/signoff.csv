name,figure,value
innsbruck_me,bench_search_cycles,678
innsbruck_me,cell_area_um2,413960
innsbruck_me,core_area_um2,3.61442e+06
innsbruck_me,die_area_um2,3.64105e+06
innsbruck_me,excepted_endpoints,1208
innsbruck_me,exceptions,10
innsbruck_me,hold_slack_ns,0.122158
innsbruck_me,max_delays_ns,12
innsbruck_me,period_ns,12
innsbruck_me,power_mw,135.642
innsbruck_me,setup_slack_ns,0.373488
innsbruck_me,synth_cells,27733
innsbruck_me,timed_endpoints,24956
innsbruck_me,wire_length_um,2.74656e+06
