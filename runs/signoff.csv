name,figure,value
sorrento_xtc,bench_bins_per_cycle,1
sorrento_xtc,bench_latency_cycles,18
sorrento_xtc,cell_area_um2,143192
sorrento_xtc,core_area_um2,6.65008e+06
sorrento_xtc,die_area_um2,6.69069e+06
sorrento_xtc,excepted_endpoints,3406
sorrento_xtc,exceptions,9
sorrento_xtc,hold_slack_ns,0.093376
sorrento_xtc,max_delays_ns,7.5
sorrento_xtc,period_ns,7.5
sorrento_xtc,power_mw,82.7777
sorrento_xtc,setup_slack_ns,1.26931
sorrento_xtc,synth_cells,3407
sorrento_xtc,timed_endpoints,9077
sorrento_xtc,wire_length_um,1.03025e+06
sorrento_xtc_150mhz,bench_bins_per_cycle,1
sorrento_xtc_150mhz,bench_latency_cycles,18
sorrento_xtc_150mhz,cell_area_um2,143192
sorrento_xtc_150mhz,core_area_um2,6.65008e+06
sorrento_xtc_150mhz,die_area_um2,6.69069e+06
sorrento_xtc_150mhz,excepted_endpoints,3406
sorrento_xtc_150mhz,exceptions,9
sorrento_xtc_150mhz,hold_slack_ns,0.093376
sorrento_xtc_150mhz,max_delays_ns,14.166
sorrento_xtc_150mhz,period_ns,6.666
sorrento_xtc_150mhz,power_mw,93.033
sorrento_xtc_150mhz,setup_slack_ns,1.11649
sorrento_xtc_150mhz,synth_cells,3407
sorrento_xtc_150mhz,timed_endpoints,9077
sorrento_xtc_150mhz,wire_length_um,1.03025e+06
sorrento_xtc_150mhz_eco2,bench_bins_per_cycle,1
sorrento_xtc_150mhz_eco2,bench_latency_cycles,18
sorrento_xtc_150mhz_eco2,cell_area_um2,143192
sorrento_xtc_150mhz_eco2,core_area_um2,6.65008e+06
sorrento_xtc_150mhz_eco2,die_area_um2,6.69069e+06
sorrento_xtc_150mhz_eco2,excepted_endpoints,3406
sorrento_xtc_150mhz_eco2,exceptions,9
sorrento_xtc_150mhz_eco2,hold_slack_ns,0.093376
sorrento_xtc_150mhz_eco2,max_delays_ns,14.166
sorrento_xtc_150mhz_eco2,period_ns,6.666
sorrento_xtc_150mhz_eco2,power_mw,93.2685
sorrento_xtc_150mhz_eco2,setup_slack_ns,1.11649
sorrento_xtc_150mhz_eco2,synth_cells,3407
sorrento_xtc_150mhz_eco2,timed_endpoints,9077
sorrento_xtc_150mhz_eco2,wire_length_um,1.03025e+06
sorrento_xtc_eco2,bench_bins_per_cycle,1
sorrento_xtc_eco2,bench_latency_cycles,18
sorrento_xtc_eco2,cell_area_um2,143192
sorrento_xtc_eco2,core_area_um2,6.65008e+06
sorrento_xtc_eco2,die_area_um2,6.69069e+06
sorrento_xtc_eco2,excepted_endpoints,3406
sorrento_xtc_eco2,exceptions,9
sorrento_xtc_eco2,hold_slack_ns,0.093376
sorrento_xtc_eco2,max_delays_ns,7.5
sorrento_xtc_eco2,period_ns,7.5
sorrento_xtc_eco2,power_mw,82.9871
sorrento_xtc_eco2,setup_slack_ns,1.26931
sorrento_xtc_eco2,synth_cells,3407
sorrento_xtc_eco2,timed_endpoints,9077
sorrento_xtc_eco2,wire_length_um,1.03025e+06
xtc_partition,bench_bins_per_cycle,1
xtc_partition,bench_latency_cycles,18
xtc_partition,cell_area_um2,368764
xtc_partition,core_area_um2,936470
xtc_partition,die_area_um2,966525
xtc_partition,excepted_endpoints,6856
xtc_partition,exceptions,9
xtc_partition,hold_slack_ns,0.081427
xtc_partition,max_delays_ns,12.5
xtc_partition,period_ns,7.5
xtc_partition,power_mw,18.493
xtc_partition,setup_slack_ns,0.571938
xtc_partition,synth_cells,16983
xtc_partition,timed_endpoints,18814
xtc_partition,wire_length_um,1.05255e+06
xtc_partition_150mhz,bench_bins_per_cycle,1
xtc_partition_150mhz,bench_latency_cycles,18
xtc_partition_150mhz,cell_area_um2,368764
xtc_partition_150mhz,core_area_um2,936470
xtc_partition_150mhz,die_area_um2,966525
xtc_partition_150mhz,excepted_endpoints,6856
xtc_partition_150mhz,exceptions,9
xtc_partition_150mhz,hold_slack_ns,0.081427
xtc_partition_150mhz,max_delays_ns,11.666
xtc_partition_150mhz,period_ns,6.666
xtc_partition_150mhz,power_mw,20.7906
xtc_partition_150mhz,setup_slack_ns,0.37451
xtc_partition_150mhz,synth_cells,16983
xtc_partition_150mhz,timed_endpoints,18814
xtc_partition_150mhz,wire_length_um,1.05255e+06
xtc_partition_150mhz_eco2,bench_bins_per_cycle,1
xtc_partition_150mhz_eco2,bench_latency_cycles,18
xtc_partition_150mhz_eco2,cell_area_um2,369272
xtc_partition_150mhz_eco2,core_area_um2,936470
xtc_partition_150mhz_eco2,die_area_um2,966525
xtc_partition_150mhz_eco2,excepted_endpoints,6860
xtc_partition_150mhz_eco2,exceptions,9
xtc_partition_150mhz_eco2,hold_slack_ns,0.081573
xtc_partition_150mhz_eco2,max_delays_ns,11.666
xtc_partition_150mhz_eco2,period_ns,6.666
xtc_partition_150mhz_eco2,power_mw,20.8498
xtc_partition_150mhz_eco2,setup_slack_ns,0.37392
xtc_partition_150mhz_eco2,synth_cells,17095
xtc_partition_150mhz_eco2,timed_endpoints,18826
xtc_partition_150mhz_eco2,wire_length_um,1.0574e+06
xtc_partition_eco2,bench_bins_per_cycle,1
xtc_partition_eco2,bench_latency_cycles,18
xtc_partition_eco2,cell_area_um2,369272
xtc_partition_eco2,core_area_um2,936470
xtc_partition_eco2,die_area_um2,966525
xtc_partition_eco2,excepted_endpoints,6860
xtc_partition_eco2,exceptions,9
xtc_partition_eco2,hold_slack_ns,0.081573
xtc_partition_eco2,max_delays_ns,12.5
xtc_partition_eco2,period_ns,7.5
xtc_partition_eco2,power_mw,18.5457
xtc_partition_eco2,setup_slack_ns,0.571348
xtc_partition_eco2,synth_cells,17095
xtc_partition_eco2,timed_endpoints,18826
xtc_partition_eco2,wire_length_um,1.0574e+06
