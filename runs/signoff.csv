name,figure,value
aec,bench_burst_end_ns,1.74616e+07
aec,bench_burst_start_ns,1.69655e+07
aec,bench_hop_latency_cycles,33673
aec,cell_area_um2,1.10531e+06
aec,core_area_um2,1.07245e+07
aec,die_area_um2,1.08564e+07
aec,excepted_endpoints,41904
aec,exceptions,11
aec,hold_slack_ns,0.066598
aec,max_delays_ns,50.85
aec,period_ns,10.85
aec,power_mw,57.7415
aec,setup_slack_ns,0.420327
aec,synth_cells,62362
aec,timed_endpoints,69245
aec,wire_length_um,5.17167e+06
aec-straps,bench_burst_end_ns,1.74616e+07
aec-straps,bench_burst_start_ns,1.69655e+07
aec-straps,bench_hop_latency_cycles,33673
aec-straps,cell_area_um2,1.10394e+06
aec-straps,core_area_um2,1.07245e+07
aec-straps,die_area_um2,1.08564e+07
aec-straps,excepted_endpoints,41904
aec-straps,exceptions,11
aec-straps,hold_slack_ns,0.043642
aec-straps,max_delays_ns,50.85
aec-straps,period_ns,10.85
aec-straps,power_mw,58.0779
aec-straps,setup_slack_ns,0.400243
aec-straps,synth_cells,62539
aec-straps,timed_endpoints,69245
aec-straps,wire_length_um,5.23621e+06
