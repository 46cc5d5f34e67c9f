name,figure,value
helvite_dpd,bench_arm_samples_per_cycle,8
helvite_dpd,bench_loop_latency_ns,10
helvite_dpd,cell_area_um2,11156.6
helvite_dpd,core_area_um2,40419
helvite_dpd,die_area_um2,42768.2
helvite_dpd,excepted_endpoints,27060
helvite_dpd,exceptions,19
helvite_dpd,hold_slack_ns,-0.035716
helvite_dpd,max_delays_ns,2
helvite_dpd,period_ns,1
helvite_dpd,power_mw,89.5248
helvite_dpd,setup_slack_ns,-0.238576
helvite_dpd,synth_cells,61177
helvite_dpd,timed_endpoints,57488
helvite_dpd,wire_length_um,555898
