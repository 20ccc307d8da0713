name,figure,value
agg_bank,bench_cycles,12184
agg_bank,bench_evict_records_per_kcycle,1000
agg_bank,bench_ingest_samples_per_kcycle,2014
agg_bank,bench_watermark_wait_cycles,0
agg_bank,cell_area_um2,2837.98
agg_bank,core_area_um2,26994.1
agg_bank,die_area_um2,27136.9
agg_bank,excepted_endpoints,8
agg_bank,exceptions,4
agg_bank,hold_slack_ns,0.011237
agg_bank,max_delays_ns,1
agg_bank,period_ns,1
agg_bank,power_mw,66.449
agg_bank,setup_slack_ns,0.088663
agg_bank,synth_cells,13453
agg_bank,timed_endpoints,21710
agg_bank,wire_length_um,200895
agg_bank_revb,bench_cycles,12184
agg_bank_revb,bench_evict_records_per_kcycle,1000
agg_bank_revb,bench_ingest_samples_per_kcycle,2014
agg_bank_revb,bench_watermark_wait_cycles,0
agg_bank_revb,cell_area_um2,2837.98
agg_bank_revb,core_area_um2,26994.1
agg_bank_revb,die_area_um2,27136.9
agg_bank_revb,excepted_endpoints,8
agg_bank_revb,exceptions,4
agg_bank_revb,hold_slack_ns,0.011242
agg_bank_revb,max_delays_ns,1
agg_bank_revb,period_ns,1
agg_bank_revb,power_mw,66.4401
agg_bank_revb,setup_slack_ns,0.043662
agg_bank_revb,synth_cells,13469
agg_bank_revb,timed_endpoints,21712
agg_bank_revb,wire_length_um,201563
agg_cluster,bench_cycles,12184
agg_cluster,bench_evict_records_per_kcycle,1000
agg_cluster,bench_ingest_samples_per_kcycle,2014
agg_cluster,bench_watermark_wait_cycles,0
agg_cluster,cell_area_um2,3135.91
agg_cluster,core_area_um2,86268.8
agg_cluster,die_area_um2,142266
agg_cluster,excepted_endpoints,1320
agg_cluster,exceptions,8
agg_cluster,hold_slack_ns,0.011094
agg_cluster,max_delays_ns,1
agg_cluster,period_ns,1
agg_cluster,power_mw,298.162
agg_cluster,setup_slack_ns,0.035079
agg_cluster,synth_cells,11486
agg_cluster,timed_endpoints,22354
agg_cluster,wire_length_um,434535
agg_cluster_revb,bench_cycles,12184
agg_cluster_revb,bench_evict_records_per_kcycle,1000
agg_cluster_revb,bench_ingest_samples_per_kcycle,2014
agg_cluster_revb,bench_watermark_wait_cycles,0
agg_cluster_revb,cell_area_um2,3135.91
agg_cluster_revb,core_area_um2,86268.8
agg_cluster_revb,die_area_um2,142266
agg_cluster_revb,excepted_endpoints,1324
agg_cluster_revb,exceptions,8
agg_cluster_revb,hold_slack_ns,0.011192
agg_cluster_revb,max_delays_ns,1
agg_cluster_revb,period_ns,1
agg_cluster_revb,power_mw,298.147
agg_cluster_revb,setup_slack_ns,0.037952
agg_cluster_revb,synth_cells,11522
agg_cluster_revb,timed_endpoints,22380
agg_cluster_revb,wire_length_um,436113
