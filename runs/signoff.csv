name,figure,value
tas_sector,bench_cycles,6191
tas_sector,bench_hits_per_cycle,4
tas_sector,bench_photons_per_cycle,1.8453
tas_sector,bench_silent_from_ns,400734
tas_sector,bench_silent_to_ns,412010
tas_sector,cell_area_um2,344747
tas_sector,core_area_um2,706542
tas_sector,die_area_um2,744753
tas_sector,excepted_endpoints,0
tas_sector,exceptions,4
tas_sector,hold_slack_ns,0.090697
tas_sector,period_ns,7.52
tas_sector,power_mw,11.0076
tas_sector,setup_slack_ns,1.21438
tas_sector,synth_cells,14055
tas_sector,timed_endpoints,13114
tas_sector,wire_length_um,1.03031e+06
tas_sector_150,bench_cycles,6391
tas_sector_150,bench_hits_per_cycle,4
tas_sector_150,bench_photons_per_cycle,1.8453
tas_sector_150,bench_silent_from_ns,357074
tas_sector_150,bench_silent_to_ns,367063
tas_sector_150,cell_area_um2,344747
tas_sector_150,core_area_um2,706542
tas_sector_150,die_area_um2,744753
tas_sector_150,excepted_endpoints,0
tas_sector_150,exceptions,4
tas_sector_150,hold_slack_ns,0.090697
tas_sector_150,period_ns,6.66
tas_sector_150,power_mw,12.1326
tas_sector_150,setup_slack_ns,0.354383
tas_sector_150,synth_cells,14055
tas_sector_150,timed_endpoints,13114
tas_sector_150,wire_length_um,1.03031e+06
tas_top,bench_cycles,6191
tas_top,bench_hits_per_cycle,4
tas_top,bench_photons_per_cycle,1.8453
tas_top,bench_silent_from_ns,400734
tas_top,bench_silent_to_ns,412010
tas_top,cell_area_um2,675644
tas_top,core_area_um2,6.61549e+06
tas_top,die_area_um2,6.83749e+06
tas_top,excepted_endpoints,388
tas_top,exceptions,12
tas_top,hold_slack_ns,0.082811
tas_top,max_delays_ns,7.52
tas_top,period_ns,7.52
tas_top,power_mw,70.4826
tas_top,setup_slack_ns,1.19013
tas_top,synth_cells,19918
tas_top,timed_endpoints,39922
tas_top,wire_length_um,3.50648e+06
tas_top_150,bench_cycles,6391
tas_top_150,bench_hits_per_cycle,4
tas_top_150,bench_photons_per_cycle,1.8453
tas_top_150,bench_silent_from_ns,357074
tas_top_150,bench_silent_to_ns,367063
tas_top_150,cell_area_um2,675644
tas_top_150,core_area_um2,6.61549e+06
tas_top_150,die_area_um2,6.83749e+06
tas_top_150,excepted_endpoints,388
tas_top_150,exceptions,12
tas_top_150,hold_slack_ns,0.082811
tas_top_150,max_delays_ns,6.66
tas_top_150,period_ns,6.66
tas_top_150,power_mw,77.5338
tas_top_150,setup_slack_ns,0.330132
tas_top_150,synth_cells,19918
tas_top_150,timed_endpoints,39922
tas_top_150,wire_length_um,3.50648e+06
tas_top_150_1_4,bench_cycles,6382
tas_top_150_1_4,bench_hits_per_cycle,4
tas_top_150_1_4,bench_photons_per_cycle,1.8453
tas_top_150_1_4,cell_area_um2,645930
tas_top_150_1_4,core_area_um2,7.3513e+06
tas_top_150_1_4,die_area_um2,7.58506e+06
tas_top_150_1_4,excepted_endpoints,388
tas_top_150_1_4,exceptions,12
tas_top_150_1_4,hold_slack_ns,0.074262
tas_top_150_1_4,max_delays_ns,6.66
tas_top_150_1_4,period_ns,6.66
tas_top_150_1_4,power_mw,87.3498
tas_top_150_1_4,setup_slack_ns,0.466112
tas_top_150_1_4,synth_cells,18860
tas_top_150_1_4,timed_endpoints,38792
tas_top_150_1_4,wire_length_um,3.29838e+06
tas_top_1_4,bench_cycles,6183
tas_top_1_4,bench_hits_per_cycle,4
tas_top_1_4,bench_photons_per_cycle,1.8453
tas_top_1_4,cell_area_um2,645930
tas_top_1_4,core_area_um2,7.3513e+06
tas_top_1_4,die_area_um2,7.58506e+06
tas_top_1_4,excepted_endpoints,388
tas_top_1_4,exceptions,12
tas_top_1_4,hold_slack_ns,0.074262
tas_top_1_4,max_delays_ns,7.52
tas_top_1_4,period_ns,7.52
tas_top_1_4,power_mw,79.0761
tas_top_1_4,setup_slack_ns,1.32611
tas_top_1_4,synth_cells,18860
tas_top_1_4,timed_endpoints,38792
tas_top_1_4,wire_length_um,3.29838e+06
