name,figure,value
bayadere,bench_frame_cycles,303628
bayadere,cell_area_um2,460019
bayadere,core_area_um2,3.44346e+06
bayadere,die_area_um2,3.48189e+06
bayadere,excepted_endpoints,1532
bayadere,exceptions,8
bayadere,hold_slack_ns,0.07924
bayadere,max_delays_ns,52
bayadere,period_ns,12
bayadere,power_mw,144.261
bayadere,setup_slack_ns,0.639876
bayadere,synth_cells,26155
bayadere,timed_endpoints,28650
bayadere,wire_length_um,2.73558e+06
bayadere_eco,bench_frame_cycles,303628
bayadere_eco,cell_area_um2,461798
bayadere_eco,core_area_um2,3.44346e+06
bayadere_eco,die_area_um2,3.48189e+06
bayadere_eco,excepted_endpoints,1546
bayadere_eco,exceptions,8
bayadere_eco,hold_slack_ns,0.078954
bayadere_eco,max_delays_ns,52
bayadere_eco,period_ns,12
bayadere_eco,power_mw,144.203
bayadere_eco,setup_slack_ns,0.638233
bayadere_eco,synth_cells,26453
bayadere_eco,timed_endpoints,28718
bayadere_eco,wire_length_um,2.76048e+06
bayadere_fast,bench_frame_cycles,303628
bayadere_fast,cell_area_um2,508658
bayadere_fast,core_area_um2,3.44346e+06
bayadere_fast,die_area_um2,3.48189e+06
bayadere_fast,excepted_endpoints,1570
bayadere_fast,exceptions,8
bayadere_fast,hold_slack_ns,0.04031
bayadere_fast,max_delays_ns,50
bayadere_fast,period_ns,10
bayadere_fast,power_mw,181.657
bayadere_fast,setup_slack_ns,0.30562
bayadere_fast,synth_cells,30478
bayadere_fast,timed_endpoints,29003
bayadere_fast,wire_length_um,3.34407e+06
bayadere_lp,bench_frame_cycles,303628
bayadere_lp,cell_area_um2,475611
bayadere_lp,core_area_um2,3.44346e+06
bayadere_lp,die_area_um2,3.48189e+06
bayadere_lp,excepted_endpoints,1594
bayadere_lp,exceptions,8
bayadere_lp,hold_slack_ns,0.10441
bayadere_lp,logic_power_mw,55.4534
bayadere_lp,max_delays_ns,52
bayadere_lp,period_ns,12
bayadere_lp,power_mw,132.491
bayadere_lp,setup_slack_ns,1.31525
bayadere_lp,synth_cells,24909
bayadere_lp,timed_endpoints,30236
bayadere_lp,wire_length_um,3.04368e+06
bayadere_metal,bench_frame_cycles,303628
bayadere_metal,cell_area_um2,511766
bayadere_metal,core_area_um2,3.44346e+06
bayadere_metal,die_area_um2,3.48189e+06
bayadere_metal,excepted_endpoints,1552
bayadere_metal,exceptions,8
bayadere_metal,hold_slack_ns,0.146467
bayadere_metal,max_delays_ns,52
bayadere_metal,period_ns,12
bayadere_metal,power_mw,151.09
bayadere_metal,setup_slack_ns,0.329601
bayadere_metal,synth_cells,26985
bayadere_metal,timed_endpoints,28961
bayadere_metal,wire_length_um,3.33428e+06
bayadere_spare,bench_frame_cycles,303628
bayadere_spare,cell_area_um2,511766
bayadere_spare,core_area_um2,3.44346e+06
bayadere_spare,die_area_um2,3.48189e+06
bayadere_spare,excepted_endpoints,1548
bayadere_spare,exceptions,8
bayadere_spare,hold_slack_ns,0.146274
bayadere_spare,max_delays_ns,52
bayadere_spare,period_ns,12
bayadere_spare,power_mw,151.074
bayadere_spare,setup_slack_ns,0.329635
bayadere_spare,synth_cells,26453
bayadere_spare,timed_endpoints,28957
bayadere_spare,wire_length_um,3.32839e+06
