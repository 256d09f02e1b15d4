name,figure,value
maroon_dpd,bench_cycles_per_dac_sample,2
maroon_dpd,bench_cycles_per_ensemble_sample,40
maroon_dpd,cell_area_um2,796189
maroon_dpd,core_area_um2,3.1188e+06
maroon_dpd,die_area_um2,3.16246e+06
maroon_dpd,excepted_endpoints,176
maroon_dpd,exceptions,17
maroon_dpd,hold_slack_ns,0.076417
maroon_dpd,max_delays_ns,12.207
maroon_dpd,period_ns,12.207
maroon_dpd,power_mw,146.36
maroon_dpd,setup_slack_ns,0.107383
maroon_dpd,synth_cells,105666
maroon_dpd,timed_endpoints,38299
maroon_dpd,wire_length_um,3.39996e+06
