name,figure,value
downham_nfc,bench_bus_fill_pct,100
downham_nfc,bench_cpl_latency_cycles,6
downham_nfc,cell_area_um2,6455.72
downham_nfc,core_area_um2,17657
downham_nfc,die_area_um2,18580.8
downham_nfc,excepted_endpoints,926
downham_nfc,exceptions,43
downham_nfc,hold_slack_ns,0.006226
downham_nfc,max_delays_ns,5.426
downham_nfc,period_ns,1.176
downham_nfc,power_mw,78.5626
downham_nfc,setup_slack_ns,0.030596
downham_nfc,synth_cells,36511
downham_nfc,timed_endpoints,58286
downham_nfc,wire_length_um,260860
downham_nfc-eco,bench_bus_fill_pct,100
downham_nfc-eco,bench_cpl_latency_cycles,6
downham_nfc-eco,cell_area_um2,6469.35
downham_nfc-eco,core_area_um2,17657
downham_nfc-eco,die_area_um2,18580.8
downham_nfc-eco,excepted_endpoints,926
downham_nfc-eco,exceptions,43
downham_nfc-eco,hold_slack_ns,0.006567
downham_nfc-eco,max_delays_ns,5.426
downham_nfc-eco,period_ns,1.176
downham_nfc-eco,power_mw,78.5885
downham_nfc-eco,setup_slack_ns,0.026803
downham_nfc-eco,synth_cells,36926
downham_nfc-eco,timed_endpoints,58363
downham_nfc-eco,wire_length_um,265168
downham_nfc_1ghz,bench_bus_fill_pct,100
downham_nfc_1ghz,bench_cpl_latency_cycles,6
downham_nfc_1ghz,cell_area_um2,6970.45
downham_nfc_1ghz,core_area_um2,17657
downham_nfc_1ghz,die_area_um2,18580.8
downham_nfc_1ghz,excepted_endpoints,938
downham_nfc_1ghz,exceptions,43
downham_nfc_1ghz,hold_slack_ns,0.004512
downham_nfc_1ghz,max_delays_ns,5.25
downham_nfc_1ghz,period_ns,1
downham_nfc_1ghz,power_mw,87.0611
downham_nfc_1ghz,setup_slack_ns,0.004872
downham_nfc_1ghz,synth_cells,40193
downham_nfc_1ghz,timed_endpoints,62321
downham_nfc_1ghz,wire_length_um,278705
