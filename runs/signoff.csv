name,figure,value
corr,bench_sweep_cycles,4113
corr,cell_area_um2,271879
corr,core_area_um2,1.28363e+06
corr,die_area_um2,1.30301e+06
corr,excepted_endpoints,4250
corr,exceptions,8
corr,hold_slack_ns,0.075472
corr,max_delays_ns,47.142
corr,period_ns,7.142
corr,power_mw,36.7269
corr,setup_slack_ns,0.679634
corr,synth_cells,12474
corr,timed_endpoints,13839
corr,wire_length_um,1.16924e+06
