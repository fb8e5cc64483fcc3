name,figure,value
siaya_cr,bench_idle_from_ns,80896
siaya_cr,bench_idle_to_ns,130894
siaya_cr,bench_spectrum_cycles,2960
siaya_cr,bench_symbol_rate_msps,480.02
siaya_cr,cell_area_um2,586492
siaya_cr,core_area_um2,2.07372e+06
siaya_cr,die_area_um2,2.13789e+06
siaya_cr,excepted_endpoints,20
siaya_cr,exceptions,8
siaya_cr,hold_slack_ns,0.065378
siaya_cr,max_delays_ns,24.999
siaya_cr,period_ns,8.333
siaya_cr,power_mw,35.7765
siaya_cr,setup_slack_ns,0.869422
siaya_cr,synth_cells,37126
siaya_cr,timed_endpoints,16128
siaya_cr,wire_length_um,1.90131e+06
siaya_cr-eco,bench_idle_from_ns,80896
siaya_cr-eco,bench_idle_to_ns,130894
siaya_cr-eco,bench_spectrum_cycles,2960
siaya_cr-eco,bench_symbol_rate_msps,480.02
siaya_cr-eco,cell_area_um2,586918
siaya_cr-eco,core_area_um2,2.07372e+06
siaya_cr-eco,die_area_um2,2.13789e+06
siaya_cr-eco,excepted_endpoints,20
siaya_cr-eco,exceptions,8
siaya_cr-eco,hold_slack_ns,0.051947
siaya_cr-eco,max_delays_ns,24.999
siaya_cr-eco,period_ns,8.333
siaya_cr-eco,power_mw,35.8004
siaya_cr-eco,setup_slack_ns,0.869422
siaya_cr-eco,synth_cells,37141
siaya_cr-eco,timed_endpoints,16148
siaya_cr-eco,wire_length_um,1.90604e+06
