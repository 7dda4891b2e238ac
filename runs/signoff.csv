name,figure,value
sata_pm,bench_collision_host_commands_failed,1
sata_pm,bench_data_hold_host_commands_failed,3
sata_pm,bench_hold_latency_cycles,7
sata_pm,bench_hold_watchdog_cycles,65775
sata_pm,bench_host_down_pct,97.07
sata_pm,bench_host_up_pct,97.73
sata_pm,bench_host_write_gap_slots_mean,61.9
sata_pm,bench_host_write_gap_slots_worst,65
sata_pm,bench_turnaround_cycles,10
sata_pm,bench_virus_down0_end_ns,24042
sata_pm,bench_virus_down0_start_ns,4042
sata_pm,bench_virus_down1_end_ns,53702
sata_pm,bench_virus_down1_start_ns,33702
sata_pm,bench_virus_down2_end_ns,83362
sata_pm,bench_virus_down2_start_ns,63362
sata_pm,bench_virus_down3_end_ns,113022
sata_pm,bench_virus_down3_start_ns,93022
sata_pm,bench_virus_end_ns,497202
sata_pm,bench_virus_start_ns,457202
sata_pm,bench_virus_up0_end_ns,142462
sata_pm,bench_virus_up0_start_ns,122462
sata_pm,bench_virus_up1_end_ns,172102
sata_pm,bench_virus_up1_start_ns,152102
sata_pm,bench_virus_up2_end_ns,201722
sata_pm,bench_virus_up2_start_ns,181722
sata_pm,bench_virus_up3_end_ns,231342
sata_pm,bench_virus_up3_start_ns,211342
sata_pm,cell_area_um2,948438
sata_pm,core_area_um2,3.95302e+06
sata_pm,die_area_um2,7.557e+06
sata_pm,excepted_endpoints,7968
sata_pm,exceptions,19
sata_pm,hold_slack_ns,0.048276
sata_pm,max_delays_ns,42.6057
sata_pm,multicycles,3
sata_pm,period_ns,40
sata_pm,power_mw,113.614
sata_pm,setup_slack_ns,0.507057
sata_pm,synth_cells,32708
sata_pm,timed_endpoints,73877
sata_pm,wire_length_um,3.92887e+06
sata_pm_eco,bench_collision_host_commands_failed,1
sata_pm_eco,bench_data_hold_host_commands_failed,3
sata_pm_eco,bench_hold_latency_cycles,7
sata_pm_eco,bench_hold_watchdog_cycles,65773
sata_pm_eco,bench_host_down_pct,97.07
sata_pm_eco,bench_host_up_pct,97.77
sata_pm_eco,bench_host_write_gap_slots_mean,61.9
sata_pm_eco,bench_host_write_gap_slots_worst,65
sata_pm_eco,bench_turnaround_cycles,10
sata_pm_eco,bench_virus_down0_end_ns,24042
sata_pm_eco,bench_virus_down0_start_ns,4042
sata_pm_eco,bench_virus_down1_end_ns,53702
sata_pm_eco,bench_virus_down1_start_ns,33702
sata_pm_eco,bench_virus_down2_end_ns,83362
sata_pm_eco,bench_virus_down2_start_ns,63362
sata_pm_eco,bench_virus_down3_end_ns,113022
sata_pm_eco,bench_virus_down3_start_ns,93022
sata_pm_eco,bench_virus_end_ns,497202
sata_pm_eco,bench_virus_start_ns,457202
sata_pm_eco,bench_virus_up0_end_ns,142462
sata_pm_eco,bench_virus_up0_start_ns,122462
sata_pm_eco,bench_virus_up1_end_ns,172102
sata_pm_eco,bench_virus_up1_start_ns,152102
sata_pm_eco,bench_virus_up2_end_ns,201722
sata_pm_eco,bench_virus_up2_start_ns,181722
sata_pm_eco,bench_virus_up3_end_ns,231342
sata_pm_eco,bench_virus_up3_start_ns,211342
sata_pm_eco,cell_area_um2,1.07549e+06
sata_pm_eco,core_area_um2,3.95302e+06
sata_pm_eco,die_area_um2,7.557e+06
sata_pm_eco,excepted_endpoints,8438
sata_pm_eco,exceptions,19
sata_pm_eco,hold_slack_ns,0.09051
sata_pm_eco,max_delays_ns,42.6057
sata_pm_eco,multicycles,3
sata_pm_eco,period_ns,40
sata_pm_eco,power_mw,126.381
sata_pm_eco,setup_slack_ns,0.599507
sata_pm_eco,synth_cells,39123
sata_pm_eco,timed_endpoints,78824
sata_pm_eco,wire_length_um,3.80719e+06
