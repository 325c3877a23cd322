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
rpe_bank,power_mw,34.2482
rpe_bank,setup_slack_ns,0.039687
rpe_bank,synth_cells,16129
rpe_bank,timed_endpoints,24717
rpe_bank,wire_length_um,141535
rpe_bank_1250mhz,bench_flood_end_ns,4178
rpe_bank_1250mhz,bench_flood_start_ns,626
rpe_bank_1250mhz,bench_latency_cycles,14
rpe_bank_1250mhz,bench_verdicts_per_cycle,1
rpe_bank_1250mhz,cell_area_um2,3121.74
rpe_bank_1250mhz,core_area_um2,5587.38
rpe_bank_1250mhz,die_area_um2,9135.54
rpe_bank_1250mhz,excepted_endpoints,0
rpe_bank_1250mhz,exceptions,4
rpe_bank_1250mhz,hold_slack_ns,0.006912
rpe_bank_1250mhz,period_ns,0.8
rpe_bank_1250mhz,power_mw,38.203
rpe_bank_1250mhz,setup_slack_ns,0.028103
rpe_bank_1250mhz,synth_cells,16489
rpe_bank_1250mhz,timed_endpoints,24729
rpe_bank_1250mhz,wire_length_um,142556
rpe_bank_1250mhz_recovery,bench_flood_end_ns,4178
rpe_bank_1250mhz_recovery,bench_flood_start_ns,626
rpe_bank_1250mhz_recovery,bench_latency_cycles,14
rpe_bank_1250mhz_recovery,bench_verdicts_per_cycle,1
rpe_bank_1250mhz_recovery,cell_area_um2,3032.2
rpe_bank_1250mhz_recovery,core_area_um2,5587.38
rpe_bank_1250mhz_recovery,die_area_um2,9135.54
rpe_bank_1250mhz_recovery,excepted_endpoints,0
rpe_bank_1250mhz_recovery,exceptions,4
rpe_bank_1250mhz_recovery,hold_slack_ns,0.004059
rpe_bank_1250mhz_recovery,period_ns,0.8
rpe_bank_1250mhz_recovery,power_mw,38.0137
rpe_bank_1250mhz_recovery,setup_slack_ns,0.027177
rpe_bank_1250mhz_recovery,synth_cells,16489
rpe_bank_1250mhz_recovery,timed_endpoints,24729
rpe_bank_1250mhz_recovery,wire_length_um,141931
rpe_bank_1250mhz_tap,bench_flood_end_ns,4178
rpe_bank_1250mhz_tap,bench_flood_start_ns,626
rpe_bank_1250mhz_tap,bench_latency_cycles,14
rpe_bank_1250mhz_tap,bench_verdicts_per_cycle,1
rpe_bank_1250mhz_tap,cell_area_um2,3032.2
rpe_bank_1250mhz_tap,core_area_um2,5587.38
rpe_bank_1250mhz_tap,die_area_um2,9135.54
rpe_bank_1250mhz_tap,excepted_endpoints,0
rpe_bank_1250mhz_tap,exceptions,4
rpe_bank_1250mhz_tap,hold_slack_ns,0.004059
rpe_bank_1250mhz_tap,period_ns,0.8
rpe_bank_1250mhz_tap,power_mw,38.0137
rpe_bank_1250mhz_tap,setup_slack_ns,0.027177
rpe_bank_1250mhz_tap,synth_cells,16489
rpe_bank_1250mhz_tap,timed_endpoints,24729
rpe_bank_1250mhz_tap,wire_length_um,141931
rpe_bank_3way,bench_flood_end_ns,4178
rpe_bank_3way,bench_flood_start_ns,626
rpe_bank_3way,bench_latency_cycles,14
rpe_bank_3way,bench_verdicts_per_cycle,1
rpe_bank_3way,cell_area_um2,3884.94
rpe_bank_3way,core_area_um2,7987.59
rpe_bank_3way,die_area_um2,12440.4
rpe_bank_3way,excepted_endpoints,0
rpe_bank_3way,exceptions,4
rpe_bank_3way,hold_slack_ns,0.003794
rpe_bank_3way,period_ns,0.8888
rpe_bank_3way,power_mw,47.8853
rpe_bank_3way,setup_slack_ns,0.041799
rpe_bank_3way,synth_cells,21613
rpe_bank_3way,timed_endpoints,31776
rpe_bank_3way,wire_length_um,208462
rpe_bank_3way_tap,bench_flood_end_ns,4178
rpe_bank_3way_tap,bench_flood_start_ns,626
rpe_bank_3way_tap,bench_latency_cycles,14
rpe_bank_3way_tap,bench_verdicts_per_cycle,1
rpe_bank_3way_tap,cell_area_um2,3884.94
rpe_bank_3way_tap,core_area_um2,7987.59
rpe_bank_3way_tap,die_area_um2,12440.4
rpe_bank_3way_tap,excepted_endpoints,0
rpe_bank_3way_tap,exceptions,4
rpe_bank_3way_tap,hold_slack_ns,0.003794
rpe_bank_3way_tap,period_ns,0.8888
rpe_bank_3way_tap,power_mw,47.8853
rpe_bank_3way_tap,setup_slack_ns,0.041799
rpe_bank_3way_tap,synth_cells,21613
rpe_bank_3way_tap,timed_endpoints,31776
rpe_bank_3way_tap,wire_length_um,208462
rpe_bank_eco,bench_flood_end_ns,4178
rpe_bank_eco,bench_flood_start_ns,626
rpe_bank_eco,bench_latency_cycles,14
rpe_bank_eco,bench_verdicts_per_cycle,1
rpe_bank_eco,cell_area_um2,2989.07
rpe_bank_eco,core_area_um2,5587.38
rpe_bank_eco,die_area_um2,9135.54
rpe_bank_eco,excepted_endpoints,0
rpe_bank_eco,exceptions,4
rpe_bank_eco,hold_slack_ns,0.005981
rpe_bank_eco,period_ns,0.8888
rpe_bank_eco,power_mw,34.2833
rpe_bank_eco,setup_slack_ns,0.039407
rpe_bank_eco,synth_cells,16466
rpe_bank_eco,timed_endpoints,24747
rpe_bank_eco,wire_length_um,143136
rpe_bank_rev2,bench_flood_end_ns,4178
rpe_bank_rev2,bench_flood_start_ns,626
rpe_bank_rev2,bench_latency_cycles,14
rpe_bank_rev2,bench_verdicts_per_cycle,1
rpe_bank_rev2,cell_area_um2,3043.6
rpe_bank_rev2,core_area_um2,5587.38
rpe_bank_rev2,die_area_um2,9135.54
rpe_bank_rev2,excepted_endpoints,0
rpe_bank_rev2,exceptions,4
rpe_bank_rev2,hold_slack_ns,0.00598
rpe_bank_rev2,period_ns,0.8888
rpe_bank_rev2,power_mw,34.3158
rpe_bank_rev2,setup_slack_ns,0.039392
rpe_bank_rev2,synth_cells,16361
rpe_bank_rev2,timed_endpoints,24747
rpe_bank_rev2,wire_length_um,143668
rpe_bank_rev2_tap,bench_flood_end_ns,4178
rpe_bank_rev2_tap,bench_flood_start_ns,626
rpe_bank_rev2_tap,bench_latency_cycles,14
rpe_bank_rev2_tap,bench_verdicts_per_cycle,1
rpe_bank_rev2_tap,cell_area_um2,3043.6
rpe_bank_rev2_tap,core_area_um2,5587.38
rpe_bank_rev2_tap,die_area_um2,9135.54
rpe_bank_rev2_tap,excepted_endpoints,0
rpe_bank_rev2_tap,exceptions,4
rpe_bank_rev2_tap,hold_slack_ns,0.00598
rpe_bank_rev2_tap,period_ns,0.8888
rpe_bank_rev2_tap,power_mw,34.3158
rpe_bank_rev2_tap,setup_slack_ns,0.039392
rpe_bank_rev2_tap,synth_cells,16361
rpe_bank_rev2_tap,timed_endpoints,24747
rpe_bank_rev2_tap,wire_length_um,143668
rpe_bank_spare,bench_flood_end_ns,4178
rpe_bank_spare,bench_flood_start_ns,626
rpe_bank_spare,bench_latency_cycles,14
rpe_bank_spare,bench_verdicts_per_cycle,1
rpe_bank_spare,cell_area_um2,3043.6
rpe_bank_spare,core_area_um2,5587.38
rpe_bank_spare,die_area_um2,9135.54
rpe_bank_spare,excepted_endpoints,0
rpe_bank_spare,exceptions,4
rpe_bank_spare,hold_slack_ns,0.005981
rpe_bank_spare,period_ns,0.8888
rpe_bank_spare,power_mw,34.2848
rpe_bank_spare,setup_slack_ns,0.039342
rpe_bank_spare,synth_cells,16466
rpe_bank_spare,timed_endpoints,24747
rpe_bank_spare,wire_length_um,143669
rpe_top,bench_flood_end_ns,4178
rpe_top,bench_flood_start_ns,626
rpe_top,bench_latency_cycles,14
rpe_top,bench_verdicts_per_cycle,1
rpe_top,cell_area_um2,2143.33
rpe_top,core_area_um2,97069.9
rpe_top,die_area_um2,97069.9
rpe_top,excepted_endpoints,1873
rpe_top,exceptions,20
rpe_top,hold_slack_ns,0.004435
rpe_top,max_delays_ns,15.8888
rpe_top,period_ns,0.8888
rpe_top,power_mw,278.984
rpe_top,setup_slack_ns,0.097607
rpe_top,synth_cells,7570
rpe_top,timed_endpoints,15948
rpe_top,wire_length_um,198229
rpe_top_1250mhz,bench_flood_end_ns,4178
rpe_top_1250mhz,bench_flood_start_ns,626
rpe_top_1250mhz,bench_latency_cycles,14
rpe_top_1250mhz,bench_verdicts_per_cycle,1
rpe_top_1250mhz,cell_area_um2,2311.45
rpe_top_1250mhz,core_area_um2,97069.9
rpe_top_1250mhz,die_area_um2,97069.9
rpe_top_1250mhz,excepted_endpoints,1873
rpe_top_1250mhz,exceptions,20
rpe_top_1250mhz,hold_slack_ns,0.008754
rpe_top_1250mhz,max_delays_ns,15.8
rpe_top_1250mhz,period_ns,0.8
rpe_top_1250mhz,power_mw,311.11
rpe_top_1250mhz,setup_slack_ns,0.007358
rpe_top_1250mhz,synth_cells,7623
rpe_top_1250mhz,timed_endpoints,15948
rpe_top_1250mhz,wire_length_um,204859
rpe_top_1250mhz_recovery,bench_flood_end_ns,4178
rpe_top_1250mhz_recovery,bench_flood_start_ns,626
rpe_top_1250mhz_recovery,bench_latency_cycles,14
rpe_top_1250mhz_recovery,bench_verdicts_per_cycle,1
rpe_top_1250mhz_recovery,cell_area_um2,1675.18
rpe_top_1250mhz_recovery,core_area_um2,97069.9
rpe_top_1250mhz_recovery,die_area_um2,97069.9
rpe_top_1250mhz_recovery,excepted_endpoints,1873
rpe_top_1250mhz_recovery,exceptions,20
rpe_top_1250mhz_recovery,hold_slack_ns,0.005673
rpe_top_1250mhz_recovery,max_delays_ns,15.8
rpe_top_1250mhz_recovery,period_ns,0.8
rpe_top_1250mhz_recovery,power_mw,309.063
rpe_top_1250mhz_recovery,setup_slack_ns,0.090836
rpe_top_1250mhz_recovery,synth_cells,7623
rpe_top_1250mhz_recovery,timed_endpoints,15948
rpe_top_1250mhz_recovery,wire_length_um,196858
rpe_top_1250mhz_tap,bench_flood_end_ns,4178
rpe_top_1250mhz_tap,bench_flood_start_ns,626
rpe_top_1250mhz_tap,bench_latency_cycles,14
rpe_top_1250mhz_tap,bench_verdicts_per_cycle,1
rpe_top_1250mhz_tap,cell_area_um2,1691.94
rpe_top_1250mhz_tap,core_area_um2,97069.9
rpe_top_1250mhz_tap,die_area_um2,97069.9
rpe_top_1250mhz_tap,excepted_endpoints,1873
rpe_top_1250mhz_tap,exceptions,20
rpe_top_1250mhz_tap,hold_slack_ns,0.006803
rpe_top_1250mhz_tap,max_delays_ns,15.8
rpe_top_1250mhz_tap,period_ns,0.8
rpe_top_1250mhz_tap,power_mw,309.159
rpe_top_1250mhz_tap,setup_slack_ns,0.101611
rpe_top_1250mhz_tap,synth_cells,7698
rpe_top_1250mhz_tap,timed_endpoints,16284
rpe_top_1250mhz_tap,wire_length_um,200861
rpe_top_3way,bench_flood_end_ns,4178
rpe_top_3way,bench_flood_start_ns,626
rpe_top_3way,bench_latency_cycles,14
rpe_top_3way,bench_verdicts_per_cycle,1
rpe_top_3way,cell_area_um2,1748.78
rpe_top_3way,core_area_um2,144941
rpe_top_3way,die_area_um2,144941
rpe_top_3way,excepted_endpoints,1993
rpe_top_3way,exceptions,20
rpe_top_3way,hold_slack_ns,0.005486
rpe_top_3way,max_delays_ns,15.8888
rpe_top_3way,period_ns,0.8888
rpe_top_3way,power_mw,387.636
rpe_top_3way,setup_slack_ns,0.140519
rpe_top_3way,synth_cells,7720
rpe_top_3way,timed_endpoints,16020
rpe_top_3way,wire_length_um,233483
rpe_top_3way_tap,bench_flood_end_ns,4178
rpe_top_3way_tap,bench_flood_start_ns,626
rpe_top_3way_tap,bench_latency_cycles,14
rpe_top_3way_tap,bench_verdicts_per_cycle,1
rpe_top_3way_tap,cell_area_um2,1802.47
rpe_top_3way_tap,core_area_um2,144941
rpe_top_3way_tap,die_area_um2,144941
rpe_top_3way_tap,excepted_endpoints,1993
rpe_top_3way_tap,exceptions,20
rpe_top_3way_tap,hold_slack_ns,0.00308
rpe_top_3way_tap,max_delays_ns,15.8888
rpe_top_3way_tap,period_ns,0.8888
rpe_top_3way_tap,power_mw,387.938
rpe_top_3way_tap,setup_slack_ns,0.120056
rpe_top_3way_tap,synth_cells,8019
rpe_top_3way_tap,timed_endpoints,16500
rpe_top_3way_tap,wire_length_um,234104
rpe_top_eco,bench_flood_end_ns,4178
rpe_top_eco,bench_flood_start_ns,626
rpe_top_eco,bench_latency_cycles,14
rpe_top_eco,bench_verdicts_per_cycle,1
rpe_top_eco,cell_area_um2,2143.33
rpe_top_eco,core_area_um2,97069.9
rpe_top_eco,die_area_um2,97069.9
rpe_top_eco,excepted_endpoints,1873
rpe_top_eco,exceptions,20
rpe_top_eco,hold_slack_ns,0.004435
rpe_top_eco,max_delays_ns,15.8888
rpe_top_eco,period_ns,0.8888
rpe_top_eco,power_mw,279.266
rpe_top_eco,setup_slack_ns,0.097607
rpe_top_eco,synth_cells,7570
rpe_top_eco,timed_endpoints,15948
rpe_top_eco,wire_length_um,198229
rpe_top_rev2,bench_flood_end_ns,4178
rpe_top_rev2,bench_flood_start_ns,626
rpe_top_rev2,bench_latency_cycles,14
rpe_top_rev2,bench_verdicts_per_cycle,1
rpe_top_rev2,cell_area_um2,2209.73
rpe_top_rev2,core_area_um2,97069.9
rpe_top_rev2,die_area_um2,97069.9
rpe_top_rev2,excepted_endpoints,1873
rpe_top_rev2,exceptions,20
rpe_top_rev2,hold_slack_ns,0.004494
rpe_top_rev2,max_delays_ns,15.8888
rpe_top_rev2,period_ns,0.8888
rpe_top_rev2,power_mw,279.56
rpe_top_rev2,setup_slack_ns,0.097605
rpe_top_rev2,synth_cells,7544
rpe_top_rev2,timed_endpoints,15948
rpe_top_rev2,wire_length_um,198801
rpe_top_rev2_tap,bench_flood_end_ns,4178
rpe_top_rev2_tap,bench_flood_start_ns,626
rpe_top_rev2_tap,bench_latency_cycles,14
rpe_top_rev2_tap,bench_verdicts_per_cycle,1
rpe_top_rev2_tap,cell_area_um2,1688.03
rpe_top_rev2_tap,core_area_um2,97069.9
rpe_top_rev2_tap,die_area_um2,97069.9
rpe_top_rev2_tap,excepted_endpoints,1873
rpe_top_rev2_tap,exceptions,20
rpe_top_rev2_tap,hold_slack_ns,0.003199
rpe_top_rev2_tap,max_delays_ns,15.8888
rpe_top_rev2_tap,period_ns,0.8888
rpe_top_rev2_tap,power_mw,279.087
rpe_top_rev2_tap,setup_slack_ns,0.121757
rpe_top_rev2_tap,synth_cells,7715
rpe_top_rev2_tap,timed_endpoints,16284
rpe_top_rev2_tap,wire_length_um,199037
rpe_top_spare,bench_flood_end_ns,4178
rpe_top_spare,bench_flood_start_ns,626
rpe_top_spare,bench_latency_cycles,14
rpe_top_spare,bench_verdicts_per_cycle,1
rpe_top_spare,cell_area_um2,2209.73
rpe_top_spare,core_area_um2,97069.9
rpe_top_spare,die_area_um2,97069.9
rpe_top_spare,excepted_endpoints,1873
rpe_top_spare,exceptions,20
rpe_top_spare,hold_slack_ns,0.004477
rpe_top_spare,max_delays_ns,15.8888
rpe_top_spare,period_ns,0.8888
rpe_top_spare,power_mw,279.279
rpe_top_spare,setup_slack_ns,0.097605
rpe_top_spare,synth_cells,7570
rpe_top_spare,timed_endpoints,15948
rpe_top_spare,wire_length_um,198704
