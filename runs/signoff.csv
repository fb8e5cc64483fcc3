name,figure,value
siaya_cr,bench_idle_from_ns,80896
siaya_cr,bench_idle_to_ns,130894
siaya_cr,bench_spectrum_cycles,2960
siaya_cr,bench_symbol_rate_msps,480.02
siaya_cr,cell_area_um2,547684
siaya_cr,core_area_um2,2.07372e+06
siaya_cr,die_area_um2,2.13789e+06
siaya_cr,excepted_endpoints,24
siaya_cr,exceptions,8
siaya_cr,hold_slack_ns,0.103394
siaya_cr,max_delays_ns,24.999
siaya_cr,period_ns,8.333
siaya_cr,power_mw,32.2192
siaya_cr,setup_slack_ns,0.996776
siaya_cr,synth_cells,35450
siaya_cr,timed_endpoints,14754
siaya_cr,wire_length_um,1.80098e+06
siaya_cr-1-5,bench_idle_from_ns,80896
siaya_cr-1-5,bench_idle_to_ns,130894
siaya_cr-1-5,bench_spectrum_cycles,2960
siaya_cr-1-5,bench_symbol_rate_msps,480.02
siaya_cr-1-5,cell_area_um2,547684
siaya_cr-1-5,core_area_um2,2.07372e+06
siaya_cr-1-5,die_area_um2,2.13789e+06
siaya_cr-1-5,excepted_endpoints,24
siaya_cr-1-5,exceptions,8
siaya_cr-1-5,hold_slack_ns,0.086692
siaya_cr-1-5,max_delays_ns,24.999
siaya_cr-1-5,period_ns,8.333
siaya_cr-1-5,power_mw,32.2269
siaya_cr-1-5,setup_slack_ns,0.995856
siaya_cr-1-5,synth_cells,35520
siaya_cr-1-5,timed_endpoints,14764
siaya_cr-1-5,wire_length_um,1.81182e+06
siaya_cr-1-6,bench_idle_from_ns,80896
siaya_cr-1-6,bench_idle_to_ns,130894
siaya_cr-1-6,bench_spectrum_cycles,2960
siaya_cr-1-6,bench_symbol_rate_msps,480.02
siaya_cr-1-6,cell_area_um2,549466
siaya_cr-1-6,core_area_um2,2.07372e+06
siaya_cr-1-6,die_area_um2,2.13789e+06
siaya_cr-1-6,excepted_endpoints,24
siaya_cr-1-6,exceptions,8
siaya_cr-1-6,hold_slack_ns,0.096818
siaya_cr-1-6,max_delays_ns,24.999
siaya_cr-1-6,period_ns,8.333
siaya_cr-1-6,power_mw,31.6014
siaya_cr-1-6,setup_slack_ns,0.842921
siaya_cr-1-6,synth_cells,35619
siaya_cr-1-6,timed_endpoints,14856
siaya_cr-1-6,wire_length_um,1.81789e+06
