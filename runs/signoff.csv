name,figure,value
eepp,bench_block_latency_cycles,23
eepp,bench_positions_per_cycle,4
eepp,cell_area_um2,13050.2
eepp,core_area_um2,23024.5
eepp,die_area_um2,23698.4
eepp,excepted_endpoints,34596
eepp,exceptions,10
eepp,hold_slack_ns,0.004348
eepp,max_delays_ns,10.889
eepp,multicycles,3
eepp,period_ns,0.889
eepp,power_mw,58.046
eepp,setup_slack_ns,0.009978
eepp,synth_cells,90316
eepp,timed_endpoints,55520
eepp,wire_length_um,501869
