name,figure,value
oarlock,bench_cycles,26448
oarlock,bench_dispatch_per_cycle,1
oarlock,bench_dispatch_per_cycle_cold,0.9998
oarlock,bench_pool_full_dispatch_per_cycle,0.25
oarlock,bench_release_latency_cycles,6
oarlock,cell_area_um2,11569.5
oarlock,core_area_um2,39694.1
oarlock,die_area_um2,41885.7
oarlock,die_aspect,4
oarlock,excepted_endpoints,336
oarlock,exceptions,10
oarlock,hold_slack_ns,0.00736
oarlock,max_delays_ns,1.06667
oarlock,period_ns,1.06667
oarlock,power_mw,106.001
oarlock,setup_slack_ns,0.011783
oarlock,synth_cells,65413
oarlock,timed_endpoints,55138
oarlock,wire_length_um,831154
oarlock_a1,bench_cycles,26448
oarlock_a1,bench_dispatch_per_cycle,1
oarlock_a1,bench_dispatch_per_cycle_cold,1
oarlock_a1,bench_pool_full_dispatch_per_cycle,0.25
oarlock_a1,bench_release_latency_cycles,6
oarlock_a1,cell_area_um2,11569.5
oarlock_a1,core_area_um2,39694.1
oarlock_a1,die_area_um2,41885.7
oarlock_a1,die_aspect,4
oarlock_a1,excepted_endpoints,336
oarlock_a1,exceptions,10
oarlock_a1,hold_slack_ns,0.00736
oarlock_a1,max_delays_ns,1.06667
oarlock_a1,period_ns,1.06667
oarlock_a1,power_mw,106.015
oarlock_a1,setup_slack_ns,0.011738
oarlock_a1,synth_cells,64945
oarlock_a1,timed_endpoints,55148
oarlock_a1,wire_length_um,831860
oarlock_b0,bench_cycles,27861
oarlock_b0,bench_dispatch_per_cycle,1
oarlock_b0,bench_dispatch_per_cycle_cold,0.9998
oarlock_b0,bench_pool_full_dispatch_per_cycle,0.25
oarlock_b0,bench_release_latency_cycles,6
oarlock_b0,cell_area_um2,11674.5
oarlock_b0,core_area_um2,39694.1
oarlock_b0,die_area_um2,41885.7
oarlock_b0,excepted_endpoints,336
oarlock_b0,exceptions,10
oarlock_b0,hold_slack_ns,0.005613
oarlock_b0,max_delays_ns,0.9375
oarlock_b0,period_ns,0.9375
oarlock_b0,power_mw,118.438
oarlock_b0,setup_slack_ns,0.011392
oarlock_b0,synth_cells,66880
oarlock_b0,timed_endpoints,54354
oarlock_b0,wire_length_um,808950
