name,figure,value
sre_front,bench_latency_cycles,9
sre_front,bench_records_per_kcycle,1000
sre_front,cell_area_um2,887.937
sre_front,core_area_um2,2145.59
sre_front,die_area_um2,3601.26
sre_front,excepted_endpoints,195
sre_front,exceptions,6
sre_front,hold_slack_ns,0.0083
sre_front,max_delays_ns,1.25
sre_front,multicycles,9
sre_front,period_ns,1.25
sre_front,power_mw,39.6678
sre_front,setup_slack_ns,0.062354
sre_front,synth_cells,3592
sre_front,timed_endpoints,5954
sre_front,wire_length_um,44783.7
sre_front-1ghz,bench_latency_cycles,9
sre_front-1ghz,bench_records_per_kcycle,1000
sre_front-1ghz,cell_area_um2,885.764
sre_front-1ghz,core_area_um2,2145.59
sre_front-1ghz,die_area_um2,3601.26
sre_front-1ghz,excepted_endpoints,195
sre_front-1ghz,exceptions,6
sre_front-1ghz,hold_slack_ns,0.010166
sre_front-1ghz,max_delays_ns,1
sre_front-1ghz,multicycles,11
sre_front-1ghz,period_ns,1
sre_front-1ghz,power_mw,49.1711
sre_front-1ghz,setup_slack_ns,0.049952
sre_front-1ghz,synth_cells,3739
sre_front-1ghz,timed_endpoints,5954
sre_front-1ghz,wire_length_um,44613.6
sre_front-1ghz-lp,bench_latency_cycles,9
sre_front-1ghz-lp,bench_records_per_kcycle,1000
sre_front-1ghz-lp,cell_area_um2,837.125
sre_front-1ghz-lp,core_area_um2,2145.59
sre_front-1ghz-lp,die_area_um2,3601.26
sre_front-1ghz-lp,excepted_endpoints,195
sre_front-1ghz-lp,exceptions,6
sre_front-1ghz-lp,hold_slack_ns,0.006842
sre_front-1ghz-lp,max_delays_ns,1
sre_front-1ghz-lp,multicycles,11
sre_front-1ghz-lp,period_ns,1
sre_front-1ghz-lp,power_mw,35.9205
sre_front-1ghz-lp,setup_slack_ns,0.043742
sre_front-1ghz-lp,synth_cells,3634
sre_front-1ghz-lp,timed_endpoints,5974
sre_front-1ghz-lp,wire_length_um,42345.7
sre_slice,bench_latency_cycles,9
sre_slice,bench_records_per_kcycle,1000
sre_slice,cell_area_um2,4148.43
sre_slice,core_area_um2,11290.5
sre_slice,die_area_um2,11290.5
sre_slice,excepted_endpoints,151
sre_slice,exceptions,6
sre_slice,hold_slack_ns,0.007081
sre_slice,max_delays_ns,1.25
sre_slice,multicycles,9
sre_slice,period_ns,1.25
sre_slice,power_mw,64.1168
sre_slice,setup_slack_ns,0.03039
sre_slice,synth_cells,17497
sre_slice,timed_endpoints,30396
sre_slice,wire_length_um,177140
sre_slice-1ghz,bench_latency_cycles,9
sre_slice-1ghz,bench_records_per_kcycle,1000
sre_slice-1ghz,cell_area_um2,4134.65
sre_slice-1ghz,core_area_um2,11290.5
sre_slice-1ghz,die_area_um2,11290.5
sre_slice-1ghz,excepted_endpoints,151
sre_slice-1ghz,exceptions,6
sre_slice-1ghz,hold_slack_ns,0.007267
sre_slice-1ghz,max_delays_ns,1
sre_slice-1ghz,multicycles,11
sre_slice-1ghz,period_ns,1
sre_slice-1ghz,power_mw,79.7462
sre_slice-1ghz,setup_slack_ns,0.033551
sre_slice-1ghz,synth_cells,17534
sre_slice-1ghz,timed_endpoints,30396
sre_slice-1ghz,wire_length_um,177765
sre_slice-1ghz-lp,bench_latency_cycles,9
sre_slice-1ghz-lp,bench_records_per_kcycle,1000
sre_slice-1ghz-lp,cell_area_um2,4094.09
sre_slice-1ghz-lp,core_area_um2,11290.5
sre_slice-1ghz-lp,die_area_um2,11290.5
sre_slice-1ghz-lp,excepted_endpoints,151
sre_slice-1ghz-lp,exceptions,6
sre_slice-1ghz-lp,hold_slack_ns,0.006806
sre_slice-1ghz-lp,max_delays_ns,1
sre_slice-1ghz-lp,multicycles,11
sre_slice-1ghz-lp,period_ns,1
sre_slice-1ghz-lp,power_mw,39.2663
sre_slice-1ghz-lp,setup_slack_ns,0.028612
sre_slice-1ghz-lp,synth_cells,17519
sre_slice-1ghz-lp,timed_endpoints,30428
sre_slice-1ghz-lp,wire_length_um,176022
sre_slice-eco,bench_latency_cycles,9
sre_slice-eco,bench_records_per_kcycle,1000
sre_slice-eco,cell_area_um2,4157.6
sre_slice-eco,core_area_um2,11290.5
sre_slice-eco,die_area_um2,11290.5
sre_slice-eco,excepted_endpoints,151
sre_slice-eco,exceptions,6
sre_slice-eco,hold_slack_ns,0.006021
sre_slice-eco,max_delays_ns,1.25
sre_slice-eco,multicycles,9
sre_slice-eco,period_ns,1.25
sre_slice-eco,power_mw,64.1125
sre_slice-eco,setup_slack_ns,0.026375
sre_slice-eco,synth_cells,17500
sre_slice-eco,timed_endpoints,30396
sre_slice-eco,wire_length_um,179163
sre_slice-metal,bench_latency_cycles,9
sre_slice-metal,bench_records_per_kcycle,1000
sre_slice-metal,cell_area_um2,4157.6
sre_slice-metal,core_area_um2,11290.5
sre_slice-metal,die_area_um2,11290.5
sre_slice-metal,excepted_endpoints,151
sre_slice-metal,exceptions,6
sre_slice-metal,hold_slack_ns,0.005982
sre_slice-metal,max_delays_ns,1.25
sre_slice-metal,multicycles,9
sre_slice-metal,period_ns,1.25
sre_slice-metal,power_mw,64.1125
sre_slice-metal,setup_slack_ns,0.026357
sre_slice-metal,synth_cells,17514
sre_slice-metal,timed_endpoints,30396
sre_slice-metal,wire_length_um,179229
windlass_sre,bench_latency_cycles,9
windlass_sre,bench_records_per_kcycle,1000
windlass_sre,cell_area_um2,412.847
windlass_sre,core_area_um2,77315.5
windlass_sre,die_area_um2,77315.5
windlass_sre,excepted_endpoints,250
windlass_sre,exceptions,8
windlass_sre,hold_slack_ns,0.012858
windlass_sre,max_delays_ns,1.25
windlass_sre,multicycles,9
windlass_sre,period_ns,1.25
windlass_sre,power_mw,297.637
windlass_sre,setup_slack_ns,0.161404
windlass_sre,synth_cells,501
windlass_sre,timed_endpoints,5968
windlass_sre,wire_length_um,125769
windlass_sre-1ghz,bench_latency_cycles,9
windlass_sre-1ghz,bench_records_per_kcycle,1000
windlass_sre-1ghz,cell_area_um2,383.075
windlass_sre-1ghz,core_area_um2,77315.5
windlass_sre-1ghz,die_area_um2,77315.5
windlass_sre-1ghz,excepted_endpoints,250
windlass_sre-1ghz,exceptions,8
windlass_sre-1ghz,hold_slack_ns,0.011769
windlass_sre-1ghz,max_delays_ns,1
windlass_sre-1ghz,multicycles,11
windlass_sre-1ghz,period_ns,1
windlass_sre-1ghz,power_mw,369.946
windlass_sre-1ghz,setup_slack_ns,0.093804
windlass_sre-1ghz,synth_cells,498
windlass_sre-1ghz,timed_endpoints,5968
windlass_sre-1ghz,wire_length_um,123004
windlass_sre-1ghz-lp,bench_latency_cycles,9
windlass_sre-1ghz-lp,bench_records_per_kcycle,1000
windlass_sre-1ghz-lp,cell_area_um2,367.999
windlass_sre-1ghz-lp,core_area_um2,77315.5
windlass_sre-1ghz-lp,die_area_um2,77315.5
windlass_sre-1ghz-lp,excepted_endpoints,250
windlass_sre-1ghz-lp,exceptions,8
windlass_sre-1ghz-lp,hold_slack_ns,0.014224
windlass_sre-1ghz-lp,max_delays_ns,1
windlass_sre-1ghz-lp,multicycles,11
windlass_sre-1ghz-lp,period_ns,1
windlass_sre-1ghz-lp,power_mw,194.674
windlass_sre-1ghz-lp,setup_slack_ns,0.085657
windlass_sre-1ghz-lp,synth_cells,498
windlass_sre-1ghz-lp,timed_endpoints,5968
windlass_sre-1ghz-lp,wire_length_um,123518
windlass_sre-eco,bench_latency_cycles,9
windlass_sre-eco,bench_records_per_kcycle,1000
windlass_sre-eco,cell_area_um2,412.847
windlass_sre-eco,core_area_um2,77315.5
windlass_sre-eco,die_area_um2,77315.5
windlass_sre-eco,excepted_endpoints,250
windlass_sre-eco,exceptions,8
windlass_sre-eco,hold_slack_ns,0.012758
windlass_sre-eco,max_delays_ns,1.25
windlass_sre-eco,multicycles,9
windlass_sre-eco,period_ns,1.25
windlass_sre-eco,power_mw,297.595
windlass_sre-eco,setup_slack_ns,0.161404
windlass_sre-eco,synth_cells,501
windlass_sre-eco,timed_endpoints,5968
windlass_sre-eco,wire_length_um,125769
windlass_sre-metal,bench_latency_cycles,9
windlass_sre-metal,bench_records_per_kcycle,1000
windlass_sre-metal,cell_area_um2,412.847
windlass_sre-metal,core_area_um2,77315.5
windlass_sre-metal,die_area_um2,77315.5
windlass_sre-metal,excepted_endpoints,250
windlass_sre-metal,exceptions,8
windlass_sre-metal,hold_slack_ns,0.012568
windlass_sre-metal,max_delays_ns,1.25
windlass_sre-metal,multicycles,9
windlass_sre-metal,period_ns,1.25
windlass_sre-metal,power_mw,297.596
windlass_sre-metal,setup_slack_ns,0.161404
windlass_sre-metal,synth_cells,501
windlass_sre-metal,timed_endpoints,5968
windlass_sre-metal,wire_length_um,125769
