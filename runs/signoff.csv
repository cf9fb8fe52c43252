name,figure,value
corr,bench_sweep_cycles,4113
corr,cell_area_um2,267707
corr,core_area_um2,1.28363e+06
corr,die_area_um2,1.30301e+06
corr,excepted_endpoints,4250
corr,exceptions,8
corr,hold_slack_ns,0.092195
corr,max_delays_ns,47.142
corr,period_ns,7.142
corr,power_mw,36.8594
corr,setup_slack_ns,0.74068
corr,synth_cells,12436
corr,timed_endpoints,13839
corr,wire_length_um,1.15366e+06
corr8,bench_sweep_cycles,4115
corr8,cell_area_um2,345797
corr8,core_area_um2,1.28363e+06
corr8,die_area_um2,1.30301e+06
corr8,excepted_endpoints,5370
corr8,exceptions,8
corr8,hold_slack_ns,0.094385
corr8,max_delays_ns,47.142
corr8,period_ns,7.142
corr8,power_mw,44.5366
corr8,setup_slack_ns,0.658214
corr8,synth_cells,16232
corr8,timed_endpoints,17207
corr8,wire_length_um,1.36034e+06
corr_eco1,bench_sweep_cycles,4113
corr_eco1,cell_area_um2,269021
corr_eco1,core_area_um2,1.28363e+06
corr_eco1,die_area_um2,1.30301e+06
corr_eco1,excepted_endpoints,4246
corr_eco1,exceptions,8
corr_eco1,hold_slack_ns,0.105375
corr_eco1,max_delays_ns,47.142
corr_eco1,period_ns,7.142
corr_eco1,power_mw,36.559
corr_eco1,setup_slack_ns,0.930919
corr_eco1,synth_cells,12437
corr_eco1,timed_endpoints,13835
corr_eco1,wire_length_um,1.13126e+06
gayal,bench_sweep_cycles,4113
gayal,cell_area_um2,774379
gayal,core_area_um2,2.97107e+06
gayal,die_area_um2,5.80386e+06
gayal,excepted_endpoints,13604
gayal,exceptions,24
gayal,hold_slack_ns,0.076941
gayal,max_delays_ns,81.426
gayal,multicycles,12
gayal,period_ns,7.142
gayal,power_mw,86.4862
gayal,setup_slack_ns,0.530199
gayal,synth_cells,35366
gayal,timed_endpoints,41644
gayal,wire_length_um,2.21519e+06
gayal8,bench_sweep_cycles,4115
gayal8,cell_area_um2,834020
gayal8,core_area_um2,3.07624e+06
gayal8,die_area_um2,5.95048e+06
gayal8,excepted_endpoints,14898
gayal8,exceptions,24
gayal8,hold_slack_ns,0.085227
gayal8,max_delays_ns,81.426
gayal8,multicycles,12
gayal8,period_ns,7.142
gayal8,power_mw,94.8097
gayal8,setup_slack_ns,0.529232
gayal8,synth_cells,36571
gayal8,timed_endpoints,45494
gayal8,wire_length_um,2.35601e+06
gayal_eco1,bench_sweep_cycles,4113
gayal_eco1,cell_area_um2,816895
gayal_eco1,core_area_um2,2.97107e+06
gayal_eco1,die_area_um2,5.80386e+06
gayal_eco1,excepted_endpoints,14492
gayal_eco1,exceptions,24
gayal_eco1,hold_slack_ns,0.080716
gayal_eco1,max_delays_ns,81.426
gayal_eco1,multicycles,12
gayal_eco1,period_ns,7.142
gayal_eco1,power_mw,86.0974
gayal_eco1,setup_slack_ns,0.410327
gayal_eco1,synth_cells,36051
gayal_eco1,timed_endpoints,44340
gayal_eco1,wire_length_um,2.19146e+06
