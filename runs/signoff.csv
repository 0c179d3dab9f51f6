name,figure,value
tas_sector,bench_cycles,6183
tas_sector,bench_hits_per_cycle,4
tas_sector,bench_photons_per_cycle,1.8453
tas_sector,cell_area_um2,307379
tas_sector,core_area_um2,875063
tas_sector,die_area_um2,919153
tas_sector,excepted_endpoints,0
tas_sector,exceptions,4
tas_sector,hold_slack_ns,0.063847
tas_sector,period_ns,7.52
tas_sector,power_mw,12.7652
tas_sector,setup_slack_ns,0.850942
tas_sector,synth_cells,12128
tas_sector,timed_endpoints,12528
tas_sector,wire_length_um,1.01807e+06
tas_top,bench_cycles,6183
tas_top,bench_hits_per_cycle,4
tas_top,bench_photons_per_cycle,1.8453
tas_top,cell_area_um2,633962
tas_top,core_area_um2,7.3513e+06
tas_top,die_area_um2,7.58506e+06
tas_top,excepted_endpoints,388
tas_top,exceptions,12
tas_top,hold_slack_ns,0.032764
tas_top,max_delays_ns,7.52
tas_top,period_ns,7.52
tas_top,power_mw,77.4103
tas_top,setup_slack_ns,0.4364
tas_top,synth_cells,19045
tas_top,timed_endpoints,38786
tas_top,wire_length_um,3.21032e+06
tas_top_1_1,bench_cycles,6183
tas_top_1_1,bench_hits_per_cycle,4
tas_top_1_1,bench_photons_per_cycle,1.8453
tas_top_1_1,cell_area_um2,633962
tas_top_1_1,core_area_um2,7.3513e+06
tas_top_1_1,die_area_um2,7.58506e+06
tas_top_1_1,excepted_endpoints,388
tas_top_1_1,exceptions,12
tas_top_1_1,hold_slack_ns,0.032764
tas_top_1_1,max_delays_ns,7.52
tas_top_1_1,period_ns,7.52
tas_top_1_1,power_mw,77.4201
tas_top_1_1,setup_slack_ns,0.43631
tas_top_1_1,synth_cells,19091
tas_top_1_1,timed_endpoints,38792
tas_top_1_1,wire_length_um,3.21506e+06
