name,figure,value
lane_partition,bench_latency_cycles,7
lane_partition,bench_tuples_per_cycle_uniform,3.808
lane_partition,bench_tuples_per_cycle_zipf,3.749
lane_partition,cell_area_um2,2859.39
lane_partition,core_area_um2,4367
lane_partition,die_area_um2,4665.6
lane_partition,excepted_endpoints,0
lane_partition,exceptions,2
lane_partition,hold_slack_ns,0.007683
lane_partition,period_ns,1.176
lane_partition,power_mw,5.4019
lane_partition,setup_slack_ns,0.006552
lane_partition,synth_cells,12542
lane_partition,timed_endpoints,16998
lane_partition,wire_length_um,98023.2
sketch_partition,bench_latency_cycles,7
sketch_partition,bench_tuples_per_cycle_uniform,3.808
sketch_partition,bench_tuples_per_cycle_zipf,3.749
sketch_partition,cell_area_um2,13442.3
sketch_partition,core_area_um2,32472.6
sketch_partition,die_area_um2,33475.7
sketch_partition,excepted_endpoints,0
sketch_partition,exceptions,2
sketch_partition,hold_slack_ns,0.003107
sketch_partition,period_ns,1.176
sketch_partition,power_mw,168.647
sketch_partition,setup_slack_ns,0.003771
sketch_partition,synth_cells,77620
sketch_partition,timed_endpoints,53962
sketch_partition,wire_length_um,829036
skew_partitioner,bench_latency_cycles,7
skew_partitioner,bench_tuples_per_cycle_uniform,3.808
skew_partitioner,bench_tuples_per_cycle_zipf,3.749
skew_partitioner,cell_area_um2,4256.08
skew_partitioner,core_area_um2,70387.1
skew_partitioner,die_area_um2,71621.6
skew_partitioner,excepted_endpoints,639
skew_partitioner,exceptions,18
skew_partitioner,hold_slack_ns,0.002888
skew_partitioner,max_delays_ns,13.602
skew_partitioner,period_ns,1.176
skew_partitioner,power_mw,197.51
skew_partitioner,setup_slack_ns,0.00293
skew_partitioner,synth_cells,22693
skew_partitioner,timed_endpoints,21345
skew_partitioner,wire_length_um,365107
