name,figure,value
sorrento_xtc,bench_bins_per_cycle,1
sorrento_xtc,bench_latency_cycles,18
sorrento_xtc,cell_area_um2,146438
sorrento_xtc,core_area_um2,6.65008e+06
sorrento_xtc,die_area_um2,6.69069e+06
sorrento_xtc,excepted_endpoints,3406
sorrento_xtc,exceptions,9
sorrento_xtc,hold_slack_ns,0.098164
sorrento_xtc,max_delays_ns,7.5
sorrento_xtc,period_ns,7.5
sorrento_xtc,power_mw,83.199
sorrento_xtc,setup_slack_ns,2.06308
sorrento_xtc,synth_cells,3422
sorrento_xtc,timed_endpoints,9077
sorrento_xtc,wire_length_um,1.01783e+06
sorrento_xtc_150mhz,bench_bins_per_cycle,1
sorrento_xtc_150mhz,bench_latency_cycles,18
sorrento_xtc_150mhz,cell_area_um2,146438
sorrento_xtc_150mhz,core_area_um2,6.65008e+06
sorrento_xtc_150mhz,die_area_um2,6.69069e+06
sorrento_xtc_150mhz,excepted_endpoints,3406
sorrento_xtc_150mhz,exceptions,9
sorrento_xtc_150mhz,hold_slack_ns,0.098164
sorrento_xtc_150mhz,max_delays_ns,14.166
sorrento_xtc_150mhz,period_ns,6.666
sorrento_xtc_150mhz,power_mw,93.5053
sorrento_xtc_150mhz,setup_slack_ns,1.25408
sorrento_xtc_150mhz,synth_cells,3422
sorrento_xtc_150mhz,timed_endpoints,9077
sorrento_xtc_150mhz,wire_length_um,1.01783e+06
xtc_partition,bench_bins_per_cycle,1
xtc_partition,bench_latency_cycles,18
xtc_partition,cell_area_um2,374329
xtc_partition,core_area_um2,936470
xtc_partition,die_area_um2,966525
xtc_partition,excepted_endpoints,6880
xtc_partition,exceptions,9
xtc_partition,hold_slack_ns,0.068159
xtc_partition,max_delays_ns,12.5
xtc_partition,period_ns,7.5
xtc_partition,power_mw,18.6034
xtc_partition,setup_slack_ns,0.563974
xtc_partition,synth_cells,17344
xtc_partition,timed_endpoints,18886
xtc_partition,wire_length_um,1.08411e+06
xtc_partition_150mhz,bench_bins_per_cycle,1
xtc_partition_150mhz,bench_latency_cycles,18
xtc_partition_150mhz,cell_area_um2,374329
xtc_partition_150mhz,core_area_um2,936470
xtc_partition_150mhz,die_area_um2,966525
xtc_partition_150mhz,excepted_endpoints,6880
xtc_partition_150mhz,exceptions,9
xtc_partition_150mhz,hold_slack_ns,0.068159
xtc_partition_150mhz,max_delays_ns,11.666
xtc_partition_150mhz,period_ns,6.666
xtc_partition_150mhz,power_mw,20.9131
xtc_partition_150mhz,setup_slack_ns,0.396649
xtc_partition_150mhz,synth_cells,17344
xtc_partition_150mhz,timed_endpoints,18886
xtc_partition_150mhz,wire_length_um,1.08411e+06
