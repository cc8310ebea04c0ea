name,figure,value
caracara_nmci,bench_cycles,45328
caracara_nmci,bench_host_latency_cycles,12
caracara_nmci,bench_idle_pc_latency_cycles,31
caracara_nmci,bench_idle_uops_per_kcycle,3980
caracara_nmci,bench_mixed_fill_pct,18
caracara_nmci,bench_pc_column_per_kcycle,140
caracara_nmci,bench_pc_column_random_group_per_kcycle,198
caracara_nmci,cell_area_um2,3478.42
caracara_nmci,core_area_um2,152882
caracara_nmci,die_area_um2,154679
caracara_nmci,excepted_endpoints,5690
caracara_nmci,exceptions,20
caracara_nmci,hold_slack_ns,0.021262
caracara_nmci,max_delays_ns,6.727
caracara_nmci,multicycles,19
caracara_nmci,period_ns,0.909
caracara_nmci,power_mw,323.571
caracara_nmci,setup_slack_ns,0.021278
caracara_nmci,synth_cells,14793
caracara_nmci,timed_endpoints,18750
caracara_nmci,wire_length_um,413842
nmci_partition,bench_cycles,3484
nmci_partition,bench_host_latency_cycles,12
nmci_partition,cell_area_um2,14558.5
nmci_partition,core_area_um2,26240.3
nmci_partition,die_area_um2,27010.3
nmci_partition,excepted_endpoints,0
nmci_partition,exceptions,2
nmci_partition,hold_slack_ns,0.021676
nmci_partition,period_ns,0.909
nmci_partition,power_mw,63.2309
nmci_partition,setup_slack_ns,0.011538
nmci_partition,synth_cells,93884
nmci_partition,timed_endpoints,56614
nmci_partition,wire_length_um,660633
