name,figure,value
upe_carrier,bench_res_per_kcycle,2000
upe_carrier,bench_writeback_latency_cycles,9
upe_carrier,cell_area_um2,3676.68
upe_carrier,core_area_um2,10505.1
upe_carrier,die_area_um2,11065.4
upe_carrier,excepted_endpoints,8
upe_carrier,exceptions,4
upe_carrier,hold_slack_ns,0.006975
upe_carrier,max_delays_ns,4.3636
upe_carrier,period_ns,0.909
upe_carrier,power_mw,30.5294
upe_carrier,setup_slack_ns,-0.110568
upe_carrier,synth_cells,26706
upe_carrier,timed_endpoints,11208
upe_carrier,wire_length_um,180101
