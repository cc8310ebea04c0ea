name,figure,value
caracara_nmci,bench_cycles,5706
caracara_nmci,bench_host_latency_cycles,12
caracara_nmci,bench_idle_pc_latency_cycles,10
caracara_nmci,bench_idle_uops_per_kcycle,4000
caracara_nmci,bench_mixed_fill_pct,36
caracara_nmci,bench_pc_column_per_kcycle,500
caracara_nmci,bench_pc_column_random_group_per_kcycle,494
caracara_nmci,cell_area_um2,3590.88
caracara_nmci,core_area_um2,152882
caracara_nmci,die_area_um2,154679
caracara_nmci,excepted_endpoints,5656
caracara_nmci,exceptions,18
caracara_nmci,hold_slack_ns,0.019221
caracara_nmci,max_delays_ns,6.727
caracara_nmci,period_ns,0.909
caracara_nmci,power_mw,694.751
caracara_nmci,setup_slack_ns,0.024104
caracara_nmci,synth_cells,14648
caracara_nmci,timed_endpoints,18528
caracara_nmci,wire_length_um,398201
nmci_partition,bench_cycles,3484
nmci_partition,bench_host_latency_cycles,12
nmci_partition,cell_area_um2,14353.3
nmci_partition,core_area_um2,26240.3
nmci_partition,die_area_um2,27010.3
nmci_partition,excepted_endpoints,0
nmci_partition,exceptions,2
nmci_partition,hold_slack_ns,0.002786
nmci_partition,period_ns,0.909
nmci_partition,power_mw,156.135
nmci_partition,setup_slack_ns,0.015656
nmci_partition,synth_cells,93454
nmci_partition,timed_endpoints,56510
nmci_partition,wire_length_um,649161
