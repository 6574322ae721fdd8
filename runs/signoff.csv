name,figure,value
woldgate_tap,bench_deskew_spread_cycles,1.439
woldgate_tap,bench_latency_max_cycles,38
woldgate_tap,bench_latency_min_cycles,38
woldgate_tap,bench_tapped_gbps,64.01
woldgate_tap,cell_area_um2,22964.5
woldgate_tap,core_area_um2,45867.5
woldgate_tap,die_area_um2,46805.3
woldgate_tap,die_aspect,1.29545
woldgate_tap,excepted_endpoints,5512
woldgate_tap,exceptions,10
woldgate_tap,hold_slack_ns,0.009635
woldgate_tap,latency_variation_cycles,0
woldgate_tap,max_delays_ns,0.678
woldgate_tap,period_ns,0.6779
woldgate_tap,power_mw,91.0083
woldgate_tap,setup_slack_ns,0.039365
woldgate_tap,standard_cell_power_mw,39.6782
woldgate_tap,synth_cells,137523
woldgate_tap,timed_endpoints,92218
woldgate_tap,wire_length_um,863440
woldgate_tap-eco,bench_deskew_spread_cycles,1.439
woldgate_tap-eco,bench_latency_max_cycles,38
woldgate_tap-eco,bench_latency_min_cycles,38
woldgate_tap-eco,bench_tapped_gbps,64.01
woldgate_tap-eco,cell_area_um2,22826
woldgate_tap-eco,core_area_um2,45867.5
woldgate_tap-eco,die_area_um2,46805.3
woldgate_tap-eco,die_aspect,1.29545
woldgate_tap-eco,excepted_endpoints,5500
woldgate_tap-eco,exceptions,10
woldgate_tap-eco,hold_slack_ns,0.011074
woldgate_tap-eco,latency_variation_cycles,0
woldgate_tap-eco,max_delays_ns,0.678
woldgate_tap-eco,period_ns,0.6779
woldgate_tap-eco,power_mw,90.1096
woldgate_tap-eco,setup_slack_ns,0.014081
woldgate_tap-eco,standard_cell_power_mw,38.9122
woldgate_tap-eco,synth_cells,139223
woldgate_tap-eco,timed_endpoints,91926
woldgate_tap-eco,wire_length_um,850837
