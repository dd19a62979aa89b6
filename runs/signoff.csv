name,figure,value
trc,bench_cycles,147657
trc,bench_ring_records_per_kcycle,4000
trc,bench_workload_from_ns,525
trc,bench_workload_to_ns,797
trc,cell_area_um2,8263.73
trc,core_area_um2,29116.8
trc,die_area_um2,29890.7
trc,excepted_endpoints,336
trc,exceptions,10
trc,hold_slack_ns,0.009765
trc,max_delays_ns,1
trc,period_ns,1
trc,power_mw,62.4373
trc,setup_slack_ns,0.007202
trc,synth_cells,53035
trc,timed_endpoints,39730
trc,wire_length_um,477957
trc_eco1,bench_cycles,147657
trc_eco1,bench_ring_records_per_kcycle,4000
trc_eco1,bench_workload_from_ns,525
trc_eco1,bench_workload_to_ns,797
trc_eco1,cell_area_um2,8360.57
trc_eco1,core_area_um2,29116.8
trc_eco1,die_area_um2,29890.7
trc_eco1,excepted_endpoints,336
trc_eco1,exceptions,10
trc_eco1,hold_slack_ns,0.008029
trc_eco1,max_delays_ns,1
trc_eco1,period_ns,1
trc_eco1,power_mw,62.4707
trc_eco1,setup_slack_ns,0.000182
trc_eco1,synth_cells,53481
trc_eco1,timed_endpoints,39730
trc_eco1,wire_length_um,497109
trc_eco2,bench_cycles,147657
trc_eco2,bench_ring_records_per_kcycle,4000
trc_eco2,bench_workload_from_ns,525
trc_eco2,bench_workload_to_ns,797
trc_eco2,cell_area_um2,8364.24
trc_eco2,core_area_um2,29116.8
trc_eco2,die_area_um2,29890.7
trc_eco2,excepted_endpoints,336
trc_eco2,exceptions,10
trc_eco2,hold_slack_ns,0.008965
trc_eco2,max_delays_ns,1
trc_eco2,period_ns,1
trc_eco2,power_mw,62.4738
trc_eco2,setup_slack_ns,0.000139
trc_eco2,synth_cells,53525
trc_eco2,timed_endpoints,39738
trc_eco2,wire_length_um,498042
