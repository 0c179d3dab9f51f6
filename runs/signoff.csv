name,figure,value
tas_sector,bench_cycles,6183
tas_sector,bench_hits_per_cycle,4
tas_sector,bench_photons_per_cycle,1.8453
tas_sector,cell_area_um2,302805
tas_sector,core_area_um2,875063
tas_sector,die_area_um2,919153
tas_sector,excepted_endpoints,0
tas_sector,exceptions,4
tas_sector,hold_slack_ns,0.063384
tas_sector,period_ns,7.52
tas_sector,power_mw,12.6628
tas_sector,setup_slack_ns,0.666768
tas_sector,synth_cells,12128
tas_sector,timed_endpoints,12528
tas_sector,wire_length_um,1.02914e+06
