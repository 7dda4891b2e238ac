name,figure,value
sata_pm,bench_hold_latency_cycles,7
sata_pm,bench_host_down_pct,97.07
sata_pm,bench_host_up_pct,97.77
sata_pm,bench_virus_end_ns,497202
sata_pm,bench_virus_start_ns,457202
sata_pm,cell_area_um2,1.08935e+06
sata_pm,core_area_um2,3.95302e+06
sata_pm,die_area_um2,7.557e+06
sata_pm,excepted_endpoints,8208
sata_pm,exceptions,19
sata_pm,hold_slack_ns,0.132035
sata_pm,max_delays_ns,42.6057
sata_pm,multicycles,3
sata_pm,period_ns,40
sata_pm,power_mw,124.998
sata_pm,setup_slack_ns,0.566755
sata_pm,synth_cells,38381
sata_pm,timed_endpoints,77198
sata_pm,wire_length_um,3.77859e+06
