name,figure,value
prach,bench_cycles,955282
prach,bench_drain_cycles,57954
prach,cell_area_um2,15771.3
prach,core_area_um2,78043.1
prach,die_area_um2,80493.7
prach,die_aspect,1.2739
prach,excepted_endpoints,73615
prach,exceptions,10
prach,hold_slack_ns,0.009727
prach,max_delays_ns,10.9042
prach,period_ns,0.9042
prach,power_mw,75.93
prach,setup_slack_ns,0.003663
prach,synth_cells,82745
prach,timed_endpoints,123108
prach,wire_length_um,653532
prach_overload,bench_cycles,955282
prach_overload,bench_drain_cycles,57954
prach_overload,cell_area_um2,15460.2
prach_overload,core_area_um2,77766
prach_overload,die_area_um2,80212.4
prach_overload,die_aspect,1.27492
prach_overload,excepted_endpoints,73424
prach_overload,exceptions,9
prach_overload,hold_slack_ns,0.011371
prach_overload,max_delays_ns,10.9042
prach_overload,period_ns,0.9042
prach_overload,power_mw,72.2455
prach_overload,setup_slack_ns,0.008979
prach_overload,synth_cells,82402
prach_overload,timed_endpoints,122798
prach_overload,wire_length_um,622025
