name,figure,value
bti,bench_remote_miss_interval,10.93
bti,bench_remote_miss_interval_shared,11.33
bti,bench_resident_dihedral_interval,4
bti,bench_resident_dispatch_latency,10
bti,cell_area_um2,10056.9
bti,core_area_um2,28741.8
bti,die_area_um2,29524.5
bti,excepted_endpoints,386
bti,exceptions,13
bti,hold_slack_ns,0.007226
bti,max_delays_ns,1
bti,period_ns,1.111
bti,power_mw,56.7143
bti,setup_slack_ns,0.073678
bti,synth_cells,47677
bti,timed_endpoints,79014
bti,wire_length_um,499908
bti_eco,bench_remote_miss_interval,10.93
bti_eco,bench_remote_miss_interval_shared,11.33
bti_eco,bench_resident_dihedral_interval,4
bti_eco,bench_resident_dispatch_latency,10
bti_eco,cell_area_um2,10108.5
bti_eco,core_area_um2,28741.8
bti_eco,die_area_um2,29524.5
bti_eco,excepted_endpoints,386
bti_eco,exceptions,13
bti_eco,hold_slack_ns,0.009791
bti_eco,max_delays_ns,1
bti_eco,period_ns,1.111
bti_eco,power_mw,56.8344
bti_eco,setup_slack_ns,0.038615
bti_eco,synth_cells,47677
bti_eco,timed_endpoints,79014
bti_eco,wire_length_um,500976
bti_r1p1,bench_remote_miss_interval,8.51
bti_r1p1,bench_remote_miss_interval_shared,9.93
bti_r1p1,bench_resident_dihedral_interval,4
bti_r1p1,bench_resident_dispatch_latency,10
bti_r1p1,bench_sustained_miss_interval,8.51
bti_r1p1,bench_sustained_miss_interval_shared,10.07
bti_r1p1,bench_sustained_miss_interval_slow_atoms,8.8
bti_r1p1,cell_area_um2,10188.7
bti_r1p1,core_area_um2,28741.8
bti_r1p1,die_area_um2,29524.5
bti_r1p1,excepted_endpoints,386
bti_r1p1,exceptions,13
bti_r1p1,hold_slack_ns,0.004635
bti_r1p1,max_delays_ns,1
bti_r1p1,period_ns,1.111
bti_r1p1,power_mw,56.8454
bti_r1p1,setup_slack_ns,0.063091
bti_r1p1,synth_cells,47531
bti_r1p1,timed_endpoints,80624
bti_r1p1,wire_length_um,500171
bti_r1p2,bench_remote_miss_interval,7.66
bti_r1p2,bench_remote_miss_interval_shared,9.62
bti_r1p2,bench_resident_dihedral_interval,4
bti_r1p2,bench_resident_dispatch_latency,10
bti_r1p2,bench_sustained_miss_interval,7.66
bti_r1p2,bench_sustained_miss_interval_shared,9.65
bti_r1p2,bench_sustained_miss_interval_slow_atoms,23.08
bti_r1p2,cell_area_um2,10754.7
bti_r1p2,core_area_um2,28741.8
bti_r1p2,die_area_um2,29524.5
bti_r1p2,excepted_endpoints,386
bti_r1p2,exceptions,13
bti_r1p2,hold_slack_ns,0.011268
bti_r1p2,max_delays_ns,1
bti_r1p2,period_ns,1
bti_r1p2,power_mw,63.9872
bti_r1p2,setup_slack_ns,0.061808
bti_r1p2,synth_cells,49978
bti_r1p2,timed_endpoints,84830
bti_r1p2,wire_length_um,563603
bti_r1p2_eco,bench_remote_miss_interval,7.66
bti_r1p2_eco,bench_remote_miss_interval_shared,9.62
bti_r1p2_eco,bench_resident_dihedral_interval,4
bti_r1p2_eco,bench_resident_dispatch_latency,10
bti_r1p2_eco,bench_sustained_miss_interval,7.66
bti_r1p2_eco,bench_sustained_miss_interval_444,8.48
bti_r1p2_eco,bench_sustained_miss_interval_shared,9.65
bti_r1p2_eco,bench_sustained_miss_interval_slow_atoms,7.92
bti_r1p2_eco,bench_sustained_miss_interval_slow_atoms_444,8.78
bti_r1p2_eco,cell_area_um2,11031.3
bti_r1p2_eco,core_area_um2,28741.8
bti_r1p2_eco,die_area_um2,29524.5
bti_r1p2_eco,eco_nets_rerouted,2433
bti_r1p2_eco,excepted_endpoints,386
bti_r1p2_eco,exceptions,13
bti_r1p2_eco,hold_slack_ns,0.011243
bti_r1p2_eco,max_delays_ns,1
bti_r1p2_eco,period_ns,1
bti_r1p2_eco,power_mw,64.1669
bti_r1p2_eco,setup_slack_ns,0.045058
bti_r1p2_eco,slow_atom_cost,1.03394
bti_r1p2_eco,slow_atom_cost_444,1.03538
bti_r1p2_eco,synth_cells,51972
bti_r1p2_eco,timed_endpoints,86990
bti_r1p2_eco,wire_length_um,631735
