name,figure,value
prc_slice,bench_latency_cycles,20
prc_slice,bench_subcarriers_per_us,138.24
prc_slice,cell_area_um2,3235.97
prc_slice,core_area_um2,10695.7
prc_slice,die_area_um2,10920.3
prc_slice,excepted_endpoints,0
prc_slice,exceptions,2
prc_slice,hold_slack_ns,0.013208
prc_slice,period_ns,0.9042
prc_slice,power_mw,25.9724
prc_slice,setup_slack_ns,0.015924
prc_slice,synth_cells,21686
prc_slice,timed_endpoints,8178
prc_slice,wire_length_um,126774
prc_top,bench_latency_cycles,20
prc_top,bench_subcarriers_per_us,138.24
prc_top,cell_area_um2,4723.19
prc_top,core_area_um2,120314
prc_top,die_area_um2,121088
prc_top,excepted_endpoints,1732
prc_top,exceptions,10
prc_top,hold_slack_ns,0.011617
prc_top,max_delays_ns,0.9
prc_top,period_ns,0.9042
prc_top,power_mw,221.479
prc_top,setup_slack_ns,0.005427
prc_top,synth_cells,28660
prc_top,timed_endpoints,23104
prc_top,wire_length_um,326072
prc_top-eco,bench_latency_cycles,20
prc_top-eco,bench_subcarriers_per_us,138.24
prc_top-eco,cell_area_um2,4923.62
prc_top-eco,core_area_um2,120314
prc_top-eco,die_area_um2,121088
prc_top-eco,excepted_endpoints,1988
prc_top-eco,exceptions,10
prc_top-eco,hold_slack_ns,0.006816
prc_top-eco,max_delays_ns,0.9
prc_top-eco,period_ns,0.9042
prc_top-eco,power_mw,221.523
prc_top-eco,setup_slack_ns,0.008499
prc_top-eco,synth_cells,29621
prc_top-eco,timed_endpoints,23896
prc_top-eco,wire_length_um,357852
