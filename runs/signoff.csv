name,figure,value
eepp,bench_block_latency_cycles,23
eepp,bench_positions_per_cycle,4
eepp,cell_area_um2,12433.9
eepp,core_area_um2,22103.7
eepp,die_area_um2,22764.4
eepp,excepted_endpoints,296
eepp,exceptions,8
eepp,hold_slack_ns,0.004342
eepp,max_delays_ns,0.889
eepp,period_ns,0.889
eepp,power_mw,56.8056
eepp,setup_slack_ns,0.003376
eepp,synth_cells,85494
eepp,timed_endpoints,42826
eepp,wire_length_um,462549
