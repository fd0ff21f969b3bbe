name,figure,value
orsay_hxe,bench_clover_lanes,2
orsay_hxe,bench_clover_site_cycles,36
orsay_hxe,bench_cycles,3386
orsay_hxe,bench_egress_latency_cycles,6
orsay_hxe,cell_area_um2,9859.91
orsay_hxe,clover_mac_cycles,72
orsay_hxe,core_area_um2,36085.2
orsay_hxe,die_area_um2,44181.4
orsay_hxe,excepted_endpoints,202
orsay_hxe,exceptions,15
orsay_hxe,hold_slack_ns,0.004571
orsay_hxe,max_delays_ns,1.142
orsay_hxe,period_ns,1.142
orsay_hxe,power_mw,76.1142
orsay_hxe,setup_slack_ns,0.073263
orsay_hxe,synth_cells,51161
orsay_hxe,timed_endpoints,65643
orsay_hxe,wire_length_um,523415
orsay_hxe_1g,bench_clover_lanes,2
orsay_hxe_1g,bench_clover_site_cycles,36
orsay_hxe_1g,bench_cycles,3426
orsay_hxe_1g,bench_egress_latency_cycles,6
orsay_hxe_1g,cell_area_um2,10083.4
orsay_hxe_1g,clover_mac_cycles,72
orsay_hxe_1g,core_area_um2,36085.2
orsay_hxe_1g,die_area_um2,44181.4
orsay_hxe_1g,excepted_endpoints,204
orsay_hxe_1g,exceptions,15
orsay_hxe_1g,hold_slack_ns,0.003711
orsay_hxe_1g,max_delays_ns,1
orsay_hxe_1g,period_ns,1
orsay_hxe_1g,power_mw,87.0454
orsay_hxe_1g,setup_slack_ns,0.030765
orsay_hxe_1g,synth_cells,50970
orsay_hxe_1g,timed_endpoints,65655
orsay_hxe_1g,wire_length_um,531649
orsay_hxe_1g_eco2,bench_clover_lanes,2
orsay_hxe_1g_eco2,bench_clover_site_cycles,36
orsay_hxe_1g_eco2,bench_cycles,3426
orsay_hxe_1g_eco2,bench_egress_latency_cycles,6
orsay_hxe_1g_eco2,cell_area_um2,10083.4
orsay_hxe_1g_eco2,clover_mac_cycles,72
orsay_hxe_1g_eco2,core_area_um2,36085.2
orsay_hxe_1g_eco2,die_area_um2,44181.4
orsay_hxe_1g_eco2,excepted_endpoints,204
orsay_hxe_1g_eco2,exceptions,15
orsay_hxe_1g_eco2,hold_slack_ns,0.003589
orsay_hxe_1g_eco2,max_delays_ns,1
orsay_hxe_1g_eco2,period_ns,1
orsay_hxe_1g_eco2,power_mw,87.0455
orsay_hxe_1g_eco2,setup_slack_ns,0.030765
orsay_hxe_1g_eco2,synth_cells,51147
orsay_hxe_1g_eco2,timed_endpoints,65655
orsay_hxe_1g_eco2,wire_length_um,531825
orsay_hxe_1g_halo256,bench_clover_lanes,2
orsay_hxe_1g_halo256,bench_clover_site_cycles,36
orsay_hxe_1g_halo256,bench_cycles,3426
orsay_hxe_1g_halo256,bench_egress_latency_cycles,6
orsay_hxe_1g_halo256,cell_area_um2,10104.7
orsay_hxe_1g_halo256,clover_mac_cycles,72
orsay_hxe_1g_halo256,core_area_um2,32980
orsay_hxe_1g_halo256,die_area_um2,44181.4
orsay_hxe_1g_halo256,excepted_endpoints,204
orsay_hxe_1g_halo256,exceptions,15
orsay_hxe_1g_halo256,hold_slack_ns,0.002834
orsay_hxe_1g_halo256,max_delays_ns,1
orsay_hxe_1g_halo256,period_ns,1
orsay_hxe_1g_halo256,power_mw,78.4109
orsay_hxe_1g_halo256,setup_slack_ns,0.041397
orsay_hxe_1g_halo256,synth_cells,51094
orsay_hxe_1g_halo256,timed_endpoints,65598
orsay_hxe_1g_halo256,wire_length_um,531577
orsay_hxe_1g_halo256_lp,bench_clover_lanes,2
orsay_hxe_1g_halo256_lp,bench_clover_site_cycles,36
orsay_hxe_1g_halo256_lp,bench_cycles,3426
orsay_hxe_1g_halo256_lp,bench_egress_latency_cycles,6
orsay_hxe_1g_halo256_lp,cell_area_um2,9961.16
orsay_hxe_1g_halo256_lp,clover_mac_cycles,72
orsay_hxe_1g_halo256_lp,core_area_um2,32980
orsay_hxe_1g_halo256_lp,die_area_um2,44181.4
orsay_hxe_1g_halo256_lp,excepted_endpoints,204
orsay_hxe_1g_halo256_lp,exceptions,15
orsay_hxe_1g_halo256_lp,hold_slack_ns,0.002316
orsay_hxe_1g_halo256_lp,max_delays_ns,1
orsay_hxe_1g_halo256_lp,period_ns,1
orsay_hxe_1g_halo256_lp,power_mw,75.7596
orsay_hxe_1g_halo256_lp,setup_slack_ns,0.043207
orsay_hxe_1g_halo256_lp,synth_cells,49717
orsay_hxe_1g_halo256_lp,timed_endpoints,65656
orsay_hxe_1g_halo256_lp,wire_length_um,521682
orsay_hxe_eco1,bench_clover_lanes,2
orsay_hxe_eco1,bench_clover_site_cycles,36
orsay_hxe_eco1,bench_cycles,3386
orsay_hxe_eco1,bench_egress_latency_cycles,6
orsay_hxe_eco1,cell_area_um2,9863.52
orsay_hxe_eco1,clover_mac_cycles,72
orsay_hxe_eco1,core_area_um2,36085.2
orsay_hxe_eco1,die_area_um2,44181.4
orsay_hxe_eco1,excepted_endpoints,204
orsay_hxe_eco1,exceptions,15
orsay_hxe_eco1,hold_slack_ns,0.004571
orsay_hxe_eco1,max_delays_ns,1.142
orsay_hxe_eco1,period_ns,1.142
orsay_hxe_eco1,power_mw,76.1171
orsay_hxe_eco1,setup_slack_ns,0.073286
orsay_hxe_eco1,synth_cells,50525
orsay_hxe_eco1,timed_endpoints,65655
orsay_hxe_eco1,wire_length_um,523684
