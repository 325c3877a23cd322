name,figure,value
rpe_bank,bench_flood_end_ns,4178
rpe_bank,bench_flood_start_ns,626
rpe_bank,bench_latency_cycles,14
rpe_bank,bench_verdicts_per_cycle,1
rpe_bank,cell_area_um2,2963.47
rpe_bank,core_area_um2,5587.38
rpe_bank,die_area_um2,9135.54
rpe_bank,excepted_endpoints,0
rpe_bank,exceptions,4
rpe_bank,hold_slack_ns,0.005395
rpe_bank,period_ns,0.8888
rpe_bank,power_mw,28.3524
rpe_bank,setup_slack_ns,0.039687
rpe_bank,synth_cells,16129
rpe_bank,timed_endpoints,24717
rpe_bank,wire_length_um,141535
