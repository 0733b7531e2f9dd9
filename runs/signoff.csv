name,figure,value
innsbruck_me,bench_search_cycles,678
innsbruck_me,cell_area_um2,373940
innsbruck_me,core_area_um2,3.43938e+06
innsbruck_me,die_area_um2,3.4656e+06
innsbruck_me,excepted_endpoints,1230
innsbruck_me,exceptions,10
innsbruck_me,hold_slack_ns,0.074907
innsbruck_me,max_delays_ns,12
innsbruck_me,period_ns,12
innsbruck_me,power_mw,98.5706
innsbruck_me,setup_slack_ns,0.32535
innsbruck_me,synth_cells,25195
innsbruck_me,timed_endpoints,24504
innsbruck_me,wire_length_um,2.4476e+06
innsbruck_me-100,bench_search_cycles,677
innsbruck_me-100,cell_area_um2,404144
innsbruck_me-100,core_area_um2,3.43938e+06
innsbruck_me-100,die_area_um2,3.4656e+06
innsbruck_me-100,excepted_endpoints,1234
innsbruck_me-100,exceptions,10
innsbruck_me-100,hold_slack_ns,0.124689
innsbruck_me-100,max_delays_ns,10
innsbruck_me-100,period_ns,10
innsbruck_me-100,power_mw,111.494
innsbruck_me-100,setup_slack_ns,0.143928
innsbruck_me-100,synth_cells,28432
innsbruck_me-100,timed_endpoints,24506
innsbruck_me-100,wire_length_um,2.86915e+06
innsbruck_me-100-eco,bench_ring_search_cycles_32,906
innsbruck_me-100-eco,bench_search_cycles,677
innsbruck_me-100-eco,cell_area_um2,406980
innsbruck_me-100-eco,core_area_um2,3.43938e+06
innsbruck_me-100-eco,die_area_um2,3.4656e+06
innsbruck_me-100-eco,eco_cells_added_moved,383
innsbruck_me-100-eco,excepted_endpoints,1282
innsbruck_me-100-eco,exceptions,10
innsbruck_me-100-eco,hold_slack_ns,0.125173
innsbruck_me-100-eco,max_delays_ns,10
innsbruck_me-100-eco,period_ns,10
innsbruck_me-100-eco,power_mw,111.796
innsbruck_me-100-eco,setup_slack_ns,0.143644
innsbruck_me-100-eco,synth_cells,28202
innsbruck_me-100-eco,timed_endpoints,24538
innsbruck_me-100-eco,wire_length_um,2.92635e+06
innsbruck_me-eco,bench_ring_search_cycles_32,906
innsbruck_me-eco,bench_search_cycles,678
innsbruck_me-eco,cell_area_um2,375865
innsbruck_me-eco,core_area_um2,3.43938e+06
innsbruck_me-eco,die_area_um2,3.4656e+06
innsbruck_me-eco,eco_cells_added_moved,249
innsbruck_me-eco,excepted_endpoints,1278
innsbruck_me-eco,exceptions,10
innsbruck_me-eco,hold_slack_ns,0.074909
innsbruck_me-eco,max_delays_ns,12
innsbruck_me-eco,period_ns,12
innsbruck_me-eco,power_mw,98.7432
innsbruck_me-eco,setup_slack_ns,0.324114
innsbruck_me-eco,synth_cells,25707
innsbruck_me-eco,timed_endpoints,24536
innsbruck_me-eco,wire_length_um,2.51156e+06
innsbruck_me-eco-metal,bench_ring_search_cycles_32,906
innsbruck_me-eco-metal,bench_search_cycles,678
innsbruck_me-eco-metal,cell_area_um2,375865
innsbruck_me-eco-metal,core_area_um2,3.43938e+06
innsbruck_me-eco-metal,die_area_um2,3.4656e+06
innsbruck_me-eco-metal,excepted_endpoints,1278
innsbruck_me-eco-metal,exceptions,10
innsbruck_me-eco-metal,hold_slack_ns,0.074909
innsbruck_me-eco-metal,max_delays_ns,12
innsbruck_me-eco-metal,metal_cells_changed,0
innsbruck_me-eco-metal,period_ns,12
innsbruck_me-eco-metal,power_mw,98.7425
innsbruck_me-eco-metal,setup_slack_ns,0.324114
innsbruck_me-eco-metal,synth_cells,25436
innsbruck_me-eco-metal,timed_endpoints,24536
innsbruck_me-eco-metal,wire_length_um,2.51066e+06
innsbruck_me-metal,bench_search_cycles,678
innsbruck_me-metal,cell_area_um2,373940
innsbruck_me-metal,core_area_um2,3.43938e+06
innsbruck_me-metal,die_area_um2,3.4656e+06
innsbruck_me-metal,excepted_endpoints,1230
innsbruck_me-metal,exceptions,10
innsbruck_me-metal,hold_slack_ns,0.074907
innsbruck_me-metal,max_delays_ns,12
innsbruck_me-metal,metal_cells_changed,0
innsbruck_me-metal,period_ns,12
innsbruck_me-metal,power_mw,98.571
innsbruck_me-metal,setup_slack_ns,0.325395
innsbruck_me-metal,synth_cells,25303
innsbruck_me-metal,timed_endpoints,24504
innsbruck_me-metal,wire_length_um,2.44738e+06
