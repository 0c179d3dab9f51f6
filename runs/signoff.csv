name,figure,value
tas_sector,bench_cycles,6183
tas_sector,bench_hits_per_cycle,4
tas_sector,bench_photons_per_cycle,1.8453
tas_sector,cell_area_um2,314171
tas_sector,core_area_um2,875063
tas_sector,die_area_um2,919153
tas_sector,excepted_endpoints,0
tas_sector,exceptions,4
tas_sector,hold_slack_ns,0.038289
tas_sector,period_ns,7.52
tas_sector,power_mw,13.2209
tas_sector,setup_slack_ns,0.832806
tas_sector,synth_cells,12128
tas_sector,timed_endpoints,12528
tas_sector,wire_length_um,1.04329e+06
tas_top,bench_cycles,6183
tas_top,bench_hits_per_cycle,4
tas_top,bench_photons_per_cycle,1.8453
tas_top,cell_area_um2,648615
tas_top,core_area_um2,7.3513e+06
tas_top,die_area_um2,7.58506e+06
tas_top,excepted_endpoints,388
tas_top,exceptions,12
tas_top,hold_slack_ns,0.082602
tas_top,max_delays_ns,7.52
tas_top,period_ns,7.52
tas_top,power_mw,79.8737
tas_top,setup_slack_ns,0.673194
tas_top,synth_cells,19113
tas_top,timed_endpoints,38792
tas_top,wire_length_um,3.21708e+06
