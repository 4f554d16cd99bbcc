name,figure,value
wab_slice,bench_cycles_per_write,2
wab_slice,bench_destage_pages,17
wab_slice,bench_read_latency_cycles,7
wab_slice,bench_write_latency_cycles,7
wab_slice,cell_area_um2,2834
wab_slice,core_area_um2,10707.4
wab_slice,die_area_um2,11164.5
wab_slice,excepted_endpoints,0
wab_slice,exceptions,2
wab_slice,hold_slack_ns,0.010204
wab_slice,period_ns,1.176
wab_slice,power_mw,79.8856
wab_slice,setup_slack_ns,0.06085
wab_slice,synth_cells,14067
wab_slice,timed_endpoints,19816
wab_slice,wire_length_um,167408
wab_slice_1ghz,bench_cycles_per_write,2
wab_slice_1ghz,bench_destage_pages,17
wab_slice_1ghz,bench_read_latency_cycles,7
wab_slice_1ghz,bench_write_latency_cycles,7
wab_slice_1ghz,cell_area_um2,2836.1
wab_slice_1ghz,core_area_um2,10707.4
wab_slice_1ghz,die_area_um2,11164.5
wab_slice_1ghz,excepted_endpoints,0
wab_slice_1ghz,exceptions,2
wab_slice_1ghz,hold_slack_ns,0.009141
wab_slice_1ghz,period_ns,1
wab_slice_1ghz,power_mw,94.3544
wab_slice_1ghz,setup_slack_ns,0.037891
wab_slice_1ghz,synth_cells,13934
wab_slice_1ghz,timed_endpoints,19816
wab_slice_1ghz,wire_length_um,187929
wab_top,bench_cycles_per_write,2
wab_top,bench_destage_pages,17
wab_top,bench_read_latency_cycles,7
wab_top,bench_write_latency_cycles,7
wab_top,cell_area_um2,4431.8
wab_top,core_area_um2,13479.4
wab_top,die_area_um2,59489.6
wab_top,excepted_endpoints,446
wab_top,exceptions,6
wab_top,hold_slack_ns,0.011312
wab_top,max_delays_ns,5
wab_top,period_ns,1.176
wab_top,power_mw,357.062
wab_top,setup_slack_ns,0.069771
wab_top,synth_cells,18276
wab_top,timed_endpoints,34606
wab_top,wire_length_um,334205
wab_top_1ghz,bench_cycles_per_write,2
wab_top_1ghz,bench_destage_pages,17
wab_top_1ghz,bench_read_latency_cycles,7
wab_top_1ghz,bench_write_latency_cycles,7
wab_top_1ghz,cell_area_um2,4419.3
wab_top_1ghz,core_area_um2,13479.4
wab_top_1ghz,die_area_um2,59489.6
wab_top_1ghz,excepted_endpoints,446
wab_top_1ghz,exceptions,6
wab_top_1ghz,hold_slack_ns,0.010451
wab_top_1ghz,max_delays_ns,5
wab_top_1ghz,period_ns,1
wab_top_1ghz,power_mw,421.345
wab_top_1ghz,setup_slack_ns,0.063138
wab_top_1ghz,synth_cells,18336
wab_top_1ghz,timed_endpoints,34606
wab_top_1ghz,wire_length_um,325957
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
wab_top_se,cell_area_um2,4403.2
wab_top_se,core_area_um2,13479.4
wab_top_se,die_area_um2,59489.6
wab_top_se,excepted_endpoints,446
wab_top_se,exceptions,6
wab_top_se,hold_slack_ns,0.011026
wab_top_se,max_delays_ns,5
wab_top_se,period_ns,1.176
wab_top_se,power_mw,357.241
wab_top_se,setup_slack_ns,0.027207
wab_top_se,synth_cells,18276
wab_top_se,timed_endpoints,34606
wab_top_se,wire_length_um,317875
wab_top_se_1ghz,bench_cycles_per_write,2
wab_top_se_1ghz,bench_destage_pages,17
wab_top_se_1ghz,bench_read_latency_cycles,7
wab_top_se_1ghz,bench_write_latency_cycles,7
wab_top_se_1ghz,cell_area_um2,4457.06
wab_top_se_1ghz,core_area_um2,13479.4
wab_top_se_1ghz,die_area_um2,59489.6
wab_top_se_1ghz,excepted_endpoints,446
wab_top_se_1ghz,exceptions,6
wab_top_se_1ghz,hold_slack_ns,0.010582
wab_top_se_1ghz,max_delays_ns,5
wab_top_se_1ghz,period_ns,1
wab_top_se_1ghz,power_mw,421.348
wab_top_se_1ghz,setup_slack_ns,0.05949
wab_top_se_1ghz,synth_cells,18336
wab_top_se_1ghz,timed_endpoints,34606
wab_top_se_1ghz,wire_length_um,322440
