name,figure,value
bayadere,bench_frame_cycles,303628
bayadere,cell_area_um2,460104
bayadere,core_area_um2,3.44346e+06
bayadere,die_area_um2,3.48189e+06
bayadere,excepted_endpoints,1274
bayadere,exceptions,8
bayadere,hold_slack_ns,0.091432
bayadere,max_delays_ns,52
bayadere,period_ns,12
bayadere,power_mw,144.281
bayadere,setup_slack_ns,0.765796
bayadere,synth_cells,26360
bayadere,timed_endpoints,28642
bayadere,wire_length_um,2.7726e+06
bayadere_eco,bench_frame_cycles,303628
bayadere_eco,cell_area_um2,458750
bayadere_eco,core_area_um2,3.44346e+06
bayadere_eco,die_area_um2,3.48189e+06
bayadere_eco,excepted_endpoints,1288
bayadere_eco,exceptions,8
bayadere_eco,hold_slack_ns,0.096017
bayadere_eco,max_delays_ns,52
bayadere_eco,period_ns,12
bayadere_eco,power_mw,143.883
bayadere_eco,setup_slack_ns,0.791919
bayadere_eco,synth_cells,26585
bayadere_eco,timed_endpoints,28710
bayadere_eco,wire_length_um,2.78687e+06
bayadere_fast,bench_frame_cycles,303628
bayadere_fast,cell_area_um2,504376
bayadere_fast,core_area_um2,3.44346e+06
bayadere_fast,die_area_um2,3.48189e+06
bayadere_fast,excepted_endpoints,1312
bayadere_fast,exceptions,8
bayadere_fast,hold_slack_ns,0.078229
bayadere_fast,max_delays_ns,50
bayadere_fast,period_ns,10
bayadere_fast,power_mw,181.511
bayadere_fast,setup_slack_ns,0.563658
bayadere_fast,synth_cells,30393
bayadere_fast,timed_endpoints,28999
bayadere_fast,wire_length_um,3.16764e+06
