name,figure,value
helvite_dpd,bench_arm_samples_per_cycle,8
helvite_dpd,bench_loop_latency_ns,10
helvite_dpd,cell_area_um2,10143.9
helvite_dpd,core_area_um2,40391.6
helvite_dpd,die_area_um2,42768
helvite_dpd,die_aspect,4.98659
helvite_dpd,excepted_endpoints,4848
helvite_dpd,exceptions,17
helvite_dpd,hold_slack_ns,0.004106
helvite_dpd,max_delays_ns,2
helvite_dpd,period_ns,1
helvite_dpd,power_mw,87.278
helvite_dpd,setup_slack_ns,0.119914
helvite_dpd,synth_cells,61175
helvite_dpd,timed_endpoints,57526
helvite_dpd,wire_length_um,652655
helvite_dpd_clip_guard,bench_arm_samples_per_cycle,8
helvite_dpd_clip_guard,bench_loop_latency_ns,10
helvite_dpd_clip_guard,cell_area_um2,10113
helvite_dpd_clip_guard,core_area_um2,40419
helvite_dpd_clip_guard,die_area_um2,42768.2
helvite_dpd_clip_guard,excepted_endpoints,4844
helvite_dpd_clip_guard,exceptions,17
helvite_dpd_clip_guard,hold_slack_ns,0.00252
helvite_dpd_clip_guard,max_delays_ns,2
helvite_dpd_clip_guard,period_ns,1
helvite_dpd_clip_guard,power_mw,87.2642
helvite_dpd_clip_guard,setup_slack_ns,0.072465
helvite_dpd_clip_guard,synth_cells,60908
helvite_dpd_clip_guard,timed_endpoints,57513
helvite_dpd_clip_guard,wire_length_um,651963
