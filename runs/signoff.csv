name,figure,value
acq,bench_profile_ns,1000
acq,bench_sample_cycles_x100,200
acq,cell_area_um2,671034
acq,core_area_um2,3.93326e+06
acq,die_area_um2,4.052e+06
acq,excepted_endpoints,454
acq,exceptions,12
acq,hold_slack_ns,0.101544
acq,max_delays_ns,12.5
acq,period_ns,12.5
acq,power_mw,138.736
acq,setup_slack_ns,0.102286
acq,synth_cells,71233
acq,timed_endpoints,30178
acq,wire_length_um,3.57004e+06
