name,figure,value
acq,bench_profile_ns,1000
acq,bench_sample_cycles_x100,200
acq,cell_area_um2,672745
acq,core_area_um2,3.93326e+06
acq,die_area_um2,4.052e+06
acq,excepted_endpoints,494
acq,exceptions,12
acq,hold_slack_ns,0.092823
acq,max_delays_ns,12.5
acq,period_ns,12.5
acq,power_mw,140.068
acq,setup_slack_ns,0.15347
acq,synth_cells,70905
acq,timed_endpoints,29773
acq,wire_length_um,3.64141e+06
