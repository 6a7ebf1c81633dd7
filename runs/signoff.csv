name,figure,value
sfa_tile,bench_cycles,77258
sfa_tile,bench_latency_cycles,37055
sfa_tile,bench_subfields_per_second,213004
sfa_tile,bench_tile_period_cycles,37558
sfa_tile,cell_area_um2,10640.5
sfa_tile,core_area_um2,21156.5
sfa_tile,die_area_um2,21482.5
sfa_tile,excepted_endpoints,0
sfa_tile,exceptions,1
sfa_tile,hold_slack_ns,0.00226
sfa_tile,period_ns,1
sfa_tile,power_mw,13.9346
sfa_tile,setup_slack_ns,0.006729
sfa_tile,synth_cells,72301
sfa_tile,timed_endpoints,46037
sfa_tile,wire_length_um,516147
