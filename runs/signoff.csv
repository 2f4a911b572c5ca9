name,figure,value
wexford_dmd-base,bench_block_cycles,10829
wexford_dmd-base,bench_idle_from_ns,470687
wexford_dmd-base,bench_idle_to_ns,490943
wexford_dmd-base,bench_load_from_ns,303681
wexford_dmd-base,bench_load_to_ns,331488
wexford_dmd-base,bench_pass_cycles,2170
wexford_dmd-base,cell_area_um2,1.02706e+06
wexford_dmd-base,core_area_um2,8.16727e+06
wexford_dmd-base,die_area_um2,8.29216e+06
wexford_dmd-base,excepted_endpoints,250
wexford_dmd-base,exceptions,17
wexford_dmd-base,hold_slack_ns,0.046158
wexford_dmd-base,max_delays_ns,38.46
wexford_dmd-base,period_ns,12.82
wexford_dmd-base,power_mw,192.375
wexford_dmd-base,setup_slack_ns,0.049537
wexford_dmd-base,synth_cells,94960
wexford_dmd-base,throughput_mbps,14.7515
wexford_dmd-base,timed_endpoints,47759
wexford_dmd-base,wire_length_um,5.15649e+06
wexford_dmd-eco,bench_block_cycles,10829
wexford_dmd-eco,bench_idle_from_ns,470687
wexford_dmd-eco,bench_idle_to_ns,490943
wexford_dmd-eco,bench_load_from_ns,303681
wexford_dmd-eco,bench_load_to_ns,331488
wexford_dmd-eco,bench_pass_cycles,2170
wexford_dmd-eco,cell_area_um2,1.02859e+06
wexford_dmd-eco,core_area_um2,8.16727e+06
wexford_dmd-eco,die_area_um2,8.29216e+06
wexford_dmd-eco,eco_changed_pct,0.202409
wexford_dmd-eco,excepted_endpoints,250
wexford_dmd-eco,exceptions,17
wexford_dmd-eco,hold_slack_ns,0.046158
wexford_dmd-eco,max_delays_ns,38.46
wexford_dmd-eco,period_ns,12.82
wexford_dmd-eco,power_mw,192.699
wexford_dmd-eco,setup_slack_ns,0.049349
wexford_dmd-eco,synth_cells,94960
wexford_dmd-eco,throughput_mbps,14.7515
wexford_dmd-eco,timed_endpoints,47759
wexford_dmd-eco,wire_length_um,5.19173e+06
