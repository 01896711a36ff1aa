name,figure,value
sterna_csc,bench_latency_cycles,28
sterna_csc,bench_pixels_per_kcycle,1000
sterna_csc,bench_request_duty_permille,349
sterna_csc,bench_window_from_ns,5741.1
sterna_csc,bench_window_to_ns,67173.6
sterna_csc,cell_area_um2,559931
sterna_csc,core_area_um2,1.98402e+06
sterna_csc,die_area_um2,2.04681e+06
sterna_csc,excepted_endpoints,1252
sterna_csc,exceptions,9
sterna_csc,hold_slack_ns,0.082796
sterna_csc,latency_spread_cycles,0
sterna_csc,max_delays_ns,7.5
sterna_csc,period_ns,7.5
sterna_csc,power_mw,45.9544
sterna_csc,setup_slack_ns,0.14722
sterna_csc,synth_cells,29016
sterna_csc,timed_endpoints,21326
sterna_csc,wire_length_um,1.98372e+06
sterna_csc_compact,bench_latency_cycles,28
sterna_csc_compact,bench_pixels_per_kcycle,1000
sterna_csc_compact,bench_request_duty_permille,349
sterna_csc_compact,bench_window_from_ns,5741.1
sterna_csc_compact,bench_window_to_ns,67173.6
sterna_csc_compact,cell_area_um2,584355
sterna_csc_compact,core_area_um2,1.62312e+06
sterna_csc_compact,die_area_um2,1.67994e+06
sterna_csc_compact,excepted_endpoints,1252
sterna_csc_compact,exceptions,9
sterna_csc_compact,hold_slack_ns,0.070357
sterna_csc_compact,latency_spread_cycles,0
sterna_csc_compact,max_delays_ns,7.5
sterna_csc_compact,period_ns,7.5
sterna_csc_compact,power_mw,46.3895
sterna_csc_compact,setup_slack_ns,0.204244
sterna_csc_compact,synth_cells,29134
sterna_csc_compact,timed_endpoints,21302
sterna_csc_compact,wire_length_um,1.73977e+06
sterna_csc_compact_trial,bench_latency_cycles,28
sterna_csc_compact_trial,bench_pixels_per_kcycle,1000
sterna_csc_compact_trial,bench_request_duty_permille,349
sterna_csc_compact_trial,bench_window_from_ns,5741.1
sterna_csc_compact_trial,bench_window_to_ns,67173.6
sterna_csc_compact_trial,cell_area_um2,560428
sterna_csc_compact_trial,core_area_um2,1.62312e+06
sterna_csc_compact_trial,die_area_um2,1.67994e+06
sterna_csc_compact_trial,excepted_endpoints,1254
sterna_csc_compact_trial,exceptions,9
sterna_csc_compact_trial,hold_slack_ns,0.068313
sterna_csc_compact_trial,latency_spread_cycles,0
sterna_csc_compact_trial,max_delays_ns,7.5
sterna_csc_compact_trial,period_ns,7.5
sterna_csc_compact_trial,power_mw,45.473
sterna_csc_compact_trial,setup_slack_ns,0.168878
sterna_csc_compact_trial,synth_cells,29134
sterna_csc_compact_trial,timed_endpoints,21305
sterna_csc_compact_trial,wire_length_um,1.98922e+06
sterna_csc_ecc,bench_latency_cycles,28
sterna_csc_ecc,bench_pixels_per_kcycle,1000
sterna_csc_ecc,bench_request_duty_permille,349
sterna_csc_ecc,bench_window_from_ns,5741.1
sterna_csc_ecc,bench_window_to_ns,67173.6
sterna_csc_ecc,cell_area_um2,669127
sterna_csc_ecc,core_area_um2,2.45062e+06
sterna_csc_ecc,die_area_um2,2.52033e+06
sterna_csc_ecc,excepted_endpoints,1716
sterna_csc_ecc,exceptions,9
sterna_csc_ecc,hold_slack_ns,0.076501
sterna_csc_ecc,latency_spread_cycles,0
sterna_csc_ecc,max_delays_ns,7.5
sterna_csc_ecc,period_ns,7.5
sterna_csc_ecc,power_mw,52.2959
sterna_csc_ecc,setup_slack_ns,0.170018
sterna_csc_ecc,synth_cells,32068
sterna_csc_ecc,timed_endpoints,24849
sterna_csc_ecc,wire_length_um,2.06455e+06
sterna_csc_eco,bench_latency_cycles,28
sterna_csc_eco,bench_pixels_per_kcycle,1000
sterna_csc_eco,bench_request_duty_permille,349
sterna_csc_eco,bench_window_from_ns,5741.1
sterna_csc_eco,bench_window_to_ns,67173.6
sterna_csc_eco,cell_area_um2,559931
sterna_csc_eco,core_area_um2,1.98402e+06
sterna_csc_eco,die_area_um2,2.04681e+06
sterna_csc_eco,excepted_endpoints,1252
sterna_csc_eco,exceptions,9
sterna_csc_eco,hold_slack_ns,0.082796
sterna_csc_eco,latency_spread_cycles,0
sterna_csc_eco,max_delays_ns,7.5
sterna_csc_eco,period_ns,7.5
sterna_csc_eco,power_mw,45.9546
sterna_csc_eco,setup_slack_ns,0.14722
sterna_csc_eco,synth_cells,29134
sterna_csc_eco,timed_endpoints,21326
sterna_csc_eco,wire_length_um,1.98716e+06
sterna_csc_f150,bench_latency_cycles,28
sterna_csc_f150,bench_pixels_per_kcycle,1000
sterna_csc_f150,bench_request_duty_permille,349
sterna_csc_f150,bench_window_from_ns,5269.4
sterna_csc_f150,bench_window_to_ns,59870.6
sterna_csc_f150,cell_area_um2,570466
sterna_csc_f150,core_area_um2,1.98402e+06
sterna_csc_f150,die_area_um2,2.04681e+06
sterna_csc_f150,excepted_endpoints,1256
sterna_csc_f150,exceptions,11
sterna_csc_f150,hold_slack_ns,0.068239
sterna_csc_f150,latency_spread_cycles,0
sterna_csc_f150,max_delays_ns,6.666
sterna_csc_f150,multicycles,3
sterna_csc_f150,period_ns,6.666
sterna_csc_f150,power_mw,52.7045
sterna_csc_f150,setup_slack_ns,0.268904
sterna_csc_f150,synth_cells,29874
sterna_csc_f150,timed_endpoints,21290
sterna_csc_f150,wire_length_um,1.91051e+06
sterna_csc_lowpower,bench_latency_cycles,28
sterna_csc_lowpower,bench_pixels_per_kcycle,1000
sterna_csc_lowpower,bench_request_duty_permille,349
sterna_csc_lowpower,bench_window_from_ns,5741.1
sterna_csc_lowpower,bench_window_to_ns,67173.6
sterna_csc_lowpower,cell_area_um2,584090
sterna_csc_lowpower,core_area_um2,1.62312e+06
sterna_csc_lowpower,die_area_um2,1.67994e+06
sterna_csc_lowpower,excepted_endpoints,1268
sterna_csc_lowpower,exceptions,9
sterna_csc_lowpower,hold_slack_ns,0.090219
sterna_csc_lowpower,latency_spread_cycles,0
sterna_csc_lowpower,max_delays_ns,7.5
sterna_csc_lowpower,period_ns,7.5
sterna_csc_lowpower,power_mw,34.7907
sterna_csc_lowpower,setup_slack_ns,0.223648
sterna_csc_lowpower,synth_cells,29218
sterna_csc_lowpower,timed_endpoints,21358
sterna_csc_lowpower,wire_length_um,1.72047e+06
