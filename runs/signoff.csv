name,figure,value
trc,bench_cycles,147657
trc,bench_ring_records_per_kcycle,4000
trc,bench_workload_from_ns,525
trc,bench_workload_to_ns,797
trc,cell_area_um2,8245.81
trc,core_area_um2,29116.8
trc,die_area_um2,29890.7
trc,excepted_endpoints,336
trc,exceptions,10
trc,hold_slack_ns,0.008931
trc,max_delays_ns,1
trc,period_ns,1
trc,power_mw,62.6063
trc,setup_slack_ns,0.006227
trc,synth_cells,52947
trc,timed_endpoints,39730
trc,wire_length_um,467473
