name,figure,value
sorrento_xtc,bench_bins_per_cycle,1
sorrento_xtc,bench_latency_cycles,17
sorrento_xtc,cell_area_um2,142405
sorrento_xtc,core_area_um2,6.65008e+06
sorrento_xtc,die_area_um2,6.69069e+06
sorrento_xtc,excepted_endpoints,3598
sorrento_xtc,exceptions,9
sorrento_xtc,hold_slack_ns,0.087032
sorrento_xtc,max_delays_ns,7.5
sorrento_xtc,period_ns,7.5
sorrento_xtc,power_mw,79.8954
sorrento_xtc,setup_slack_ns,1.46653
sorrento_xtc,synth_cells,3414
sorrento_xtc,timed_endpoints,9288
sorrento_xtc,wire_length_um,985994
sorrento_xtc_eco1,bench_bins_per_cycle,1
sorrento_xtc_eco1,bench_latency_cycles,17
sorrento_xtc_eco1,cell_area_um2,142405
sorrento_xtc_eco1,core_area_um2,6.65008e+06
sorrento_xtc_eco1,die_area_um2,6.69069e+06
sorrento_xtc_eco1,excepted_endpoints,3598
sorrento_xtc_eco1,exceptions,9
sorrento_xtc_eco1,hold_slack_ns,0.087032
sorrento_xtc_eco1,max_delays_ns,7.5
sorrento_xtc_eco1,period_ns,7.5
sorrento_xtc_eco1,power_mw,79.8958
sorrento_xtc_eco1,setup_slack_ns,1.46653
sorrento_xtc_eco1,synth_cells,3426
sorrento_xtc_eco1,timed_endpoints,9288
sorrento_xtc_eco1,wire_length_um,986381
xtc_partition,bench_bins_per_cycle,1
xtc_partition,bench_latency_cycles,17
xtc_partition,cell_area_um2,364302
xtc_partition,core_area_um2,936470
xtc_partition,die_area_um2,966525
xtc_partition,excepted_endpoints,6622
xtc_partition,exceptions,9
xtc_partition,hold_slack_ns,0.076681
xtc_partition,max_delays_ns,12.5
xtc_partition,period_ns,7.5
xtc_partition,power_mw,17.7621
xtc_partition,setup_slack_ns,0.263231
xtc_partition,synth_cells,16935
xtc_partition,timed_endpoints,18112
xtc_partition,wire_length_um,1.05862e+06
