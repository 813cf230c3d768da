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
eepp_compact,bench_block_latency_cycles,23
eepp_compact,bench_positions_per_cycle,4
eepp_compact,cell_area_um2,13156.4
eepp_compact,core_area_um2,20555.6
eepp_compact,die_area_um2,21192.6
eepp_compact,excepted_endpoints,34782
eepp_compact,exceptions,12
eepp_compact,hold_slack_ns,0.004243
eepp_compact,max_delays_ns,10.889
eepp_compact,multicycles,3
eepp_compact,period_ns,0.889
eepp_compact,power_mw,57.7494
eepp_compact,setup_slack_ns,0.009821
eepp_compact,synth_cells,91838
eepp_compact,timed_endpoints,55550
eepp_compact,wire_length_um,490022
eepp_eco1,bench_block_latency_cycles,23
eepp_eco1,bench_positions_per_cycle,4
eepp_eco1,cell_area_um2,13170.1
eepp_eco1,core_area_um2,23024.5
eepp_eco1,die_area_um2,23698.4
eepp_eco1,excepted_endpoints,34756
eepp_eco1,exceptions,12
eepp_eco1,hold_slack_ns,0.003078
eepp_eco1,max_delays_ns,10.889
eepp_eco1,multicycles,3
eepp_eco1,period_ns,0.889
eepp_eco1,power_mw,57.8135
eepp_eco1,setup_slack_ns,0.007391
eepp_eco1,synth_cells,91378
eepp_eco1,timed_endpoints,55520
eepp_eco1,wire_length_um,520622
eepp_full,bench_block_latency_cycles,23
eepp_full,bench_positions_per_cycle,4
eepp_full,cell_area_um2,13170.9
eepp_full,core_area_um2,23024.5
eepp_full,die_area_um2,23698.4
eepp_full,excepted_endpoints,34782
eepp_full,exceptions,12
eepp_full,hold_slack_ns,0.005015
eepp_full,max_delays_ns,10.889
eepp_full,multicycles,3
eepp_full,period_ns,0.889
eepp_full,power_mw,57.9016
eepp_full,setup_slack_ns,0.012044
eepp_full,synth_cells,91838
eepp_full,timed_endpoints,55550
eepp_full,wire_length_um,505584
