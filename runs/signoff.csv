name,figure,value
lsu,bench_cycles,5630
lsu,bench_load_to_use_cycles,8
lsu,bench_loads_per_cycle,2
lsu,bench_offset_loads_per_cycle,1.6
lsu,bench_stores_per_cycle,1
lsu,bench_stream_from_ns,1703.2
lsu,bench_stream_to_ns,3936.3
lsu,cell_area_um2,9415.11
lsu,core_area_um2,53857.4
lsu,die_area_um2,55922.6
lsu,excepted_endpoints,0
lsu,exceptions,2
lsu,hold_slack_ns,0.00423
lsu,period_ns,1.111
lsu,power_mw,159.866
lsu,setup_slack_ns,0.021362
lsu,synth_cells,49512
lsu,timed_endpoints,52150
lsu,wire_length_um,893054
lsu_975,bench_cycles,5630
lsu_975,bench_load_to_use_cycles,8
lsu_975,bench_loads_per_cycle,2
lsu_975,bench_offset_loads_per_cycle,1.6
lsu_975,bench_stores_per_cycle,1
lsu_975,bench_stream_from_ns,1572.9
lsu_975,bench_stream_to_ns,3635.1
lsu_975,cell_area_um2,9483.87
lsu_975,core_area_um2,53857.4
lsu_975,die_area_um2,55922.6
lsu_975,excepted_endpoints,0
lsu_975,exceptions,2
lsu_975,hold_slack_ns,0.006504
lsu_975,period_ns,1.0256
lsu_975,power_mw,173.47
lsu_975,setup_slack_ns,0.015377
lsu_975,synth_cells,49658
lsu_975,timed_endpoints,52150
lsu_975,wire_length_um,903553
lsu_compact,bench_cycles,5630
lsu_compact,bench_load_to_use_cycles,8
lsu_compact,bench_loads_per_cycle,2
lsu_compact,bench_offset_loads_per_cycle,1.6
lsu_compact,bench_stores_per_cycle,1
lsu_compact,bench_stream_from_ns,1703.2
lsu_compact,bench_stream_to_ns,3936.3
lsu_compact,cell_area_um2,9529.08
lsu_compact,core_area_um2,42869.2
lsu_compact,die_area_um2,44715.1
lsu_compact,die_aspect,1.49937
lsu_compact,excepted_endpoints,0
lsu_compact,exceptions,2
lsu_compact,hold_slack_ns,0.00702
lsu_compact,period_ns,1.111
lsu_compact,power_mw,160.356
lsu_compact,setup_slack_ns,0.017481
lsu_compact,synth_cells,51089
lsu_compact,timed_endpoints,52150
lsu_compact,wire_length_um,917654
lsu_eco,bench_cycles,5630
lsu_eco,bench_load_to_use_cycles,8
lsu_eco,bench_loads_per_cycle,2
lsu_eco,bench_offset_loads_per_cycle,1.6
lsu_eco,bench_stores_per_cycle,1
lsu_eco,bench_stream_from_ns,1703.2
lsu_eco,bench_stream_to_ns,3936.3
lsu_eco,cell_area_um2,9415.3
lsu_eco,core_area_um2,53857.4
lsu_eco,die_area_um2,55922.6
lsu_eco,excepted_endpoints,0
lsu_eco,exceptions,2
lsu_eco,hold_slack_ns,0.004402
lsu_eco,period_ns,1.111
lsu_eco,power_mw,159.866
lsu_eco,setup_slack_ns,0.021362
lsu_eco,synth_cells,49109
lsu_eco,timed_endpoints,52150
lsu_eco,wire_length_um,893084
