name,figure,value
oarlock,bench_cycles,17020
oarlock,bench_dispatch_per_cycle,0.9998
oarlock,bench_release_latency_cycles,6
oarlock,cell_area_um2,12937.4
oarlock,core_area_um2,42998.2
oarlock,die_area_um2,45256.3
oarlock,excepted_endpoints,336
oarlock,exceptions,10
oarlock,hold_slack_ns,-0.008675
oarlock,max_delays_ns,1.06667
oarlock,period_ns,1.06667
oarlock,power_mw,107.406
oarlock,setup_slack_ns,-0.021909
oarlock,synth_cells,72508
oarlock,timed_endpoints,57036
oarlock,wire_length_um,959869
