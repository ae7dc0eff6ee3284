name,figure,value
ssm_engine,bench_steady_end_ns,2181.9
ssm_engine,bench_steady_start_ns,421.9
ssm_engine,bench_updates_per_cycle,32
ssm_engine,cell_area_um2,4373.49
ssm_engine,core_area_um2,54273.8
ssm_engine,die_area_um2,61069.1
ssm_engine,excepted_endpoints,2340
ssm_engine,exceptions,16
ssm_engine,hold_slack_ns,0.005643
ssm_engine,max_delays_ns,1.25
ssm_engine,period_ns,1.25
ssm_engine,power_mw,106.322
ssm_engine,setup_slack_ns,0.092306
ssm_engine,synth_cells,20903
ssm_engine,timed_endpoints,42023
ssm_engine,wire_length_um,645025
ssm_tile,bench_steady_end_ns,2181.9
ssm_tile,bench_steady_start_ns,421.9
ssm_tile,bench_updates_per_cycle,32
ssm_tile,cell_area_um2,1529.62
ssm_tile,core_area_um2,2498.43
ssm_tile,die_area_um2,2653.56
ssm_tile,excepted_endpoints,0
ssm_tile,exceptions,2
ssm_tile,hold_slack_ns,0.008837
ssm_tile,period_ns,1.25
ssm_tile,power_mw,4.72494
ssm_tile,setup_slack_ns,0.034845
ssm_tile,synth_cells,8942
ssm_tile,timed_endpoints,8395
ssm_tile,wire_length_um,36384.7
