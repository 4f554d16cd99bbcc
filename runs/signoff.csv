name,figure,value
wab_slice,bench_cycles_per_write,2
wab_slice,bench_destage_pages,17
wab_slice,bench_read_latency_cycles,7
wab_slice,bench_write_latency_cycles,7
wab_slice,cell_area_um2,2829.41
wab_slice,core_area_um2,10707.4
wab_slice,die_area_um2,11164.5
wab_slice,excepted_endpoints,0
wab_slice,exceptions,2
wab_slice,hold_slack_ns,0.007326
wab_slice,period_ns,1.176
wab_slice,power_mw,79.8028
wab_slice,setup_slack_ns,0.068495
wab_slice,synth_cells,13737
wab_slice,timed_endpoints,19760
wab_slice,wire_length_um,185973
wab_top,bench_cycles_per_write,2
wab_top,bench_destage_pages,17
wab_top,bench_read_latency_cycles,7
wab_top,bench_write_latency_cycles,7
wab_top,cell_area_um2,4756.2
wab_top,core_area_um2,13479.4
wab_top,die_area_um2,59489.6
wab_top,excepted_endpoints,446
wab_top,exceptions,6
wab_top,hold_slack_ns,0.005813
wab_top,max_delays_ns,5
wab_top,period_ns,1.176
wab_top,power_mw,356.962
wab_top,setup_slack_ns,0.057129
wab_top,synth_cells,18501
wab_top,timed_endpoints,34466
wab_top,wire_length_um,319220
