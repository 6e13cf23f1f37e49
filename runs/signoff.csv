name,figure,value
shrimp_upe,bench_posted_write_ns,25.1
shrimp_upe,bench_res_per_kcycle,2000
shrimp_upe,bench_writeback_latency_cycles,9
shrimp_upe,cell_area_um2,5825.35
shrimp_upe,core_area_um2,118097
shrimp_upe,die_area_um2,119678
shrimp_upe,excepted_endpoints,404
shrimp_upe,exceptions,8
shrimp_upe,hold_slack_ns,0.008277
shrimp_upe,max_delays_ns,10.909
shrimp_upe,period_ns,0.909
shrimp_upe,power_mw,262.584
shrimp_upe,setup_slack_ns,0.005064
shrimp_upe,synth_cells,23885
shrimp_upe,timed_endpoints,26682
shrimp_upe,wire_length_um,713595
upe_carrier,bench_posted_write_ns,25.1
upe_carrier,bench_res_per_kcycle,2000
upe_carrier,bench_writeback_latency_cycles,9
upe_carrier,cell_area_um2,3771.54
upe_carrier,core_area_um2,10505.1
upe_carrier,die_area_um2,11065.4
upe_carrier,excepted_endpoints,8
upe_carrier,exceptions,4
upe_carrier,hold_slack_ns,0.012156
upe_carrier,max_delays_ns,4.3636
upe_carrier,period_ns,0.909
upe_carrier,power_mw,30.9473
upe_carrier,setup_slack_ns,0.001683
upe_carrier,synth_cells,27465
upe_carrier,timed_endpoints,11412
upe_carrier,wire_length_um,186858
