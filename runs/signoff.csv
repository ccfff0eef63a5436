name,figure,value
sorrento_xtc,bench_bins_per_cycle,1
sorrento_xtc,bench_latency_cycles,17
sorrento_xtc,cell_area_um2,137853
sorrento_xtc,core_area_um2,6.57422e+06
sorrento_xtc,die_area_um2,6.61466e+06
sorrento_xtc,excepted_endpoints,3506
sorrento_xtc,exceptions,9
sorrento_xtc,hold_slack_ns,0.084591
sorrento_xtc,max_delays_ns,7.5
sorrento_xtc,period_ns,7.5
sorrento_xtc,power_mw,88.8538
sorrento_xtc,setup_slack_ns,0.911316
sorrento_xtc,synth_cells,3363
sorrento_xtc,timed_endpoints,9122
sorrento_xtc,wire_length_um,966662
xtc_partition,bench_bins_per_cycle,1
xtc_partition,bench_latency_cycles,17
xtc_partition,cell_area_um2,373095
xtc_partition,core_area_um2,924909
xtc_partition,die_area_um2,954786
xtc_partition,excepted_endpoints,6530
xtc_partition,exceptions,9
xtc_partition,hold_slack_ns,0.067977
xtc_partition,max_delays_ns,12.5
xtc_partition,period_ns,7.5
xtc_partition,power_mw,20.0978
xtc_partition,setup_slack_ns,0.156266
xtc_partition,synth_cells,17427
xtc_partition,timed_endpoints,17962
xtc_partition,wire_length_um,1.01762e+06
