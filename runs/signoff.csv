name,figure,value
wab_slice,bench_cycles_per_write,2
wab_slice,bench_destage_pages,17
wab_slice,bench_read_latency_cycles,7
wab_slice,bench_write_latency_cycles,7
wab_slice,cell_area_um2,2843.54
wab_slice,core_area_um2,10707.4
wab_slice,die_area_um2,11164.5
wab_slice,excepted_endpoints,0
wab_slice,exceptions,2
wab_slice,hold_slack_ns,0.008758
wab_slice,period_ns,1.176
wab_slice,power_mw,79.8503
wab_slice,setup_slack_ns,0.072915
wab_slice,synth_cells,13769
wab_slice,timed_endpoints,19816
wab_slice,wire_length_um,196435
wab_top,bench_cycles_per_write,2
wab_top,bench_destage_pages,17
wab_top,bench_read_latency_cycles,7
wab_top,bench_write_latency_cycles,7
wab_top,cell_area_um2,4519.74
wab_top,core_area_um2,13479.4
wab_top,die_area_um2,59489.6
wab_top,excepted_endpoints,446
wab_top,exceptions,6
wab_top,hold_slack_ns,0.011068
wab_top,max_delays_ns,5
wab_top,period_ns,1.176
wab_top,power_mw,357.085
wab_top,setup_slack_ns,0.060509
wab_top,synth_cells,18887
wab_top,timed_endpoints,34598
wab_top,wire_length_um,333067
wab_top_eco,bench_cycles_per_write,2
wab_top_eco,bench_destage_pages,17
wab_top_eco,bench_read_latency_cycles,7
wab_top_eco,bench_write_latency_cycles,7
wab_top_eco,cell_area_um2,4611.35
wab_top_eco,core_area_um2,13479.4
wab_top_eco,die_area_um2,59489.6
wab_top_eco,excepted_endpoints,446
wab_top_eco,exceptions,6
wab_top_eco,hold_slack_ns,0.001556
wab_top_eco,max_delays_ns,5
wab_top_eco,period_ns,1.176
wab_top_eco,power_mw,356.701
wab_top_eco,setup_slack_ns,0.020914
wab_top_eco,synth_cells,18909
wab_top_eco,timed_endpoints,34598
wab_top_eco,wire_length_um,316680
wab_top_se,bench_cycles_per_write,2
wab_top_se,bench_destage_pages,17
wab_top_se,bench_read_latency_cycles,7
wab_top_se,bench_write_latency_cycles,7
wab_top_se,cell_area_um2,4497.62
wab_top_se,core_area_um2,13479.4
wab_top_se,die_area_um2,59489.6
wab_top_se,excepted_endpoints,446
wab_top_se,exceptions,6
wab_top_se,hold_slack_ns,0.00953
wab_top_se,max_delays_ns,5
wab_top_se,period_ns,1.176
wab_top_se,power_mw,356.876
wab_top_se,setup_slack_ns,0.055525
wab_top_se,synth_cells,18887
wab_top_se,timed_endpoints,34598
wab_top_se,wire_length_um,323668
wab_slice_1ghz,bench_cycles_per_write,2
wab_slice_1ghz,bench_destage_pages,17
wab_slice_1ghz,bench_read_latency_cycles,7
wab_slice_1ghz,bench_write_latency_cycles,7
wab_slice_1ghz,cell_area_um2,2755.85
wab_slice_1ghz,core_area_um2,10707.4
wab_slice_1ghz,die_area_um2,11164.5
wab_slice_1ghz,excepted_endpoints,0
wab_slice_1ghz,exceptions,2
wab_slice_1ghz,hold_slack_ns,0.010638
wab_slice_1ghz,period_ns,1
wab_slice_1ghz,power_mw,94.4147
wab_slice_1ghz,setup_slack_ns,0.032098
wab_slice_1ghz,synth_cells,13786
wab_slice_1ghz,timed_endpoints,19816
wab_slice_1ghz,wire_length_um,164277
wab_top_1ghz,bench_cycles_per_write,2
wab_top_1ghz,bench_destage_pages,17
wab_top_1ghz,bench_read_latency_cycles,7
wab_top_1ghz,bench_write_latency_cycles,7
wab_top_1ghz,cell_area_um2,4475.21
wab_top_1ghz,core_area_um2,13479.4
wab_top_1ghz,die_area_um2,59489.6
wab_top_1ghz,excepted_endpoints,446
wab_top_1ghz,exceptions,6
wab_top_1ghz,hold_slack_ns,0.011257
wab_top_1ghz,max_delays_ns,5
wab_top_1ghz,period_ns,1
wab_top_1ghz,power_mw,421.519
wab_top_1ghz,setup_slack_ns,0.042414
wab_top_1ghz,synth_cells,18878
wab_top_1ghz,timed_endpoints,34598
wab_top_1ghz,wire_length_um,328127
wab_top_se_1ghz,bench_cycles_per_write,2
wab_top_se_1ghz,bench_destage_pages,17
wab_top_se_1ghz,bench_read_latency_cycles,7
wab_top_se_1ghz,bench_write_latency_cycles,7
wab_top_se_1ghz,cell_area_um2,4485.36
wab_top_se_1ghz,core_area_um2,13479.4
wab_top_se_1ghz,die_area_um2,59489.6
wab_top_se_1ghz,excepted_endpoints,446
wab_top_se_1ghz,exceptions,6
wab_top_se_1ghz,hold_slack_ns,0.01108
wab_top_se_1ghz,max_delays_ns,5
wab_top_se_1ghz,period_ns,1
wab_top_se_1ghz,power_mw,421.776
wab_top_se_1ghz,setup_slack_ns,0.067489
wab_top_se_1ghz,synth_cells,18878
wab_top_se_1ghz,timed_endpoints,34598
wab_top_se_1ghz,wire_length_um,310257
