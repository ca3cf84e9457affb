name,figure,value
kiosk_tile,bench_max_latency_cycles,303
kiosk_tile,cell_area_um2,5245.84
kiosk_tile,core_area_um2,8269.31
kiosk_tile,die_area_um2,8666.82
kiosk_tile,excepted_endpoints,0
kiosk_tile,exceptions,2
kiosk_tile,hold_slack_ns,0.011353
kiosk_tile,period_ns,1
kiosk_tile,power_mw,2.88757
kiosk_tile,setup_slack_ns,0.033253
kiosk_tile,synth_cells,27024
kiosk_tile,timed_endpoints,28654
kiosk_tile,wire_length_um,195750
kiosk_tile_1100,bench_max_latency_cycles,303
kiosk_tile_1100,cell_area_um2,5294.42
kiosk_tile_1100,core_area_um2,8269.31
kiosk_tile_1100,die_area_um2,8666.82
kiosk_tile_1100,excepted_endpoints,0
kiosk_tile_1100,exceptions,2
kiosk_tile_1100,hold_slack_ns,0.007231
kiosk_tile_1100,period_ns,0.909
kiosk_tile_1100,power_mw,3.19258
kiosk_tile_1100,setup_slack_ns,0.040554
kiosk_tile_1100,synth_cells,26605
kiosk_tile_1100,timed_endpoints,28654
kiosk_tile_1100,wire_length_um,194282
kiosk_tile_1100_lp,bench_max_latency_cycles,303
kiosk_tile_1100_lp,cell_area_um2,5524.42
kiosk_tile_1100_lp,core_area_um2,8269.31
kiosk_tile_1100_lp,die_area_um2,8666.82
kiosk_tile_1100_lp,excepted_endpoints,0
kiosk_tile_1100_lp,exceptions,2
kiosk_tile_1100_lp,hold_slack_ns,0.009785
kiosk_tile_1100_lp,period_ns,0.909
kiosk_tile_1100_lp,power_mw,2.65322
kiosk_tile_1100_lp,setup_slack_ns,0.013165
kiosk_tile_1100_lp,synth_cells,27452
kiosk_tile_1100_lp,timed_endpoints,28662
kiosk_tile_1100_lp,wire_length_um,208406
kiosk_tile_compact,bench_max_latency_cycles,303
kiosk_tile_compact,cell_area_um2,5531.94
kiosk_tile_compact,core_area_um2,7334.79
kiosk_tile_compact,die_area_um2,7709.44
kiosk_tile_compact,excepted_endpoints,0
kiosk_tile_compact,exceptions,2
kiosk_tile_compact,hold_slack_ns,0.009386
kiosk_tile_compact,period_ns,0.909
kiosk_tile_compact,power_mw,2.64701
kiosk_tile_compact,setup_slack_ns,0.023232
kiosk_tile_compact,synth_cells,27452
kiosk_tile_compact,timed_endpoints,28662
kiosk_tile_compact,wire_length_um,199766
kiosk_top,bench_max_latency_cycles,303
kiosk_top,cell_area_um2,4830.31
kiosk_top,core_area_um2,182564
kiosk_top,die_area_um2,186280
kiosk_top,excepted_endpoints,8
kiosk_top,exceptions,6
kiosk_top,hold_slack_ns,0.011055
kiosk_top,max_delays_ns,0.5
kiosk_top,period_ns,1
kiosk_top,power_mw,49.9643
kiosk_top,setup_slack_ns,0.05886
kiosk_top,synth_cells,10748
kiosk_top,timed_endpoints,26224
kiosk_top,wire_length_um,868580
kiosk_top_1100,bench_max_latency_cycles,303
kiosk_top_1100,cell_area_um2,4410.06
kiosk_top_1100,core_area_um2,182564
kiosk_top_1100,die_area_um2,186280
kiosk_top_1100,excepted_endpoints,8
kiosk_top_1100,exceptions,6
kiosk_top_1100,hold_slack_ns,0.011585
kiosk_top_1100,max_delays_ns,0.5
kiosk_top_1100,period_ns,0.909
kiosk_top_1100,power_mw,55.3017
kiosk_top_1100,setup_slack_ns,0.018383
kiosk_top_1100,synth_cells,10339
kiosk_top_1100,timed_endpoints,26224
kiosk_top_1100,wire_length_um,884790
kiosk_top_1100_lp,bench_max_latency_cycles,303
kiosk_top_1100_lp,cell_area_um2,4458.99
kiosk_top_1100_lp,core_area_um2,182564
kiosk_top_1100_lp,die_area_um2,186280
kiosk_top_1100_lp,excepted_endpoints,8
kiosk_top_1100_lp,exceptions,6
kiosk_top_1100_lp,hold_slack_ns,0.008431
kiosk_top_1100_lp,max_delays_ns,0.5
kiosk_top_1100_lp,period_ns,0.909
kiosk_top_1100_lp,power_mw,46.7576
kiosk_top_1100_lp,setup_slack_ns,0.018791
kiosk_top_1100_lp,synth_cells,10339
kiosk_top_1100_lp,timed_endpoints,26224
kiosk_top_1100_lp,wire_length_um,884863
kiosk_top_compact,bench_max_latency_cycles,303
kiosk_top_compact,cell_area_um2,3818.97
kiosk_top_compact,core_area_um2,158472
kiosk_top_compact,die_area_um2,161932
kiosk_top_compact,excepted_endpoints,8
kiosk_top_compact,exceptions,6
kiosk_top_compact,hold_slack_ns,0.00956
kiosk_top_compact,max_delays_ns,0.5
kiosk_top_compact,period_ns,0.909
kiosk_top_compact,power_mw,46.4816
kiosk_top_compact,setup_slack_ns,0.013019
kiosk_top_compact,synth_cells,10339
kiosk_top_compact,timed_endpoints,26224
kiosk_top_compact,wire_length_um,841065
kiosk_top_eco,bench_max_latency_cycles,303
kiosk_top_eco,cell_area_um2,4830.31
kiosk_top_eco,core_area_um2,182564
kiosk_top_eco,die_area_um2,186280
kiosk_top_eco,excepted_endpoints,8
kiosk_top_eco,exceptions,6
kiosk_top_eco,hold_slack_ns,0.011055
kiosk_top_eco,max_delays_ns,0.5
kiosk_top_eco,period_ns,1
kiosk_top_eco,power_mw,49.9687
kiosk_top_eco,setup_slack_ns,0.05886
kiosk_top_eco,synth_cells,10381
kiosk_top_eco,timed_endpoints,26224
kiosk_top_eco,wire_length_um,869212
