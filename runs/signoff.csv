name,figure,value
agg_bank,bench_cycles,12184
agg_bank,bench_evict_records_per_kcycle,1000
agg_bank,bench_ingest_samples_per_kcycle,2014
agg_bank,bench_watermark_wait_cycles,0
agg_bank,cell_area_um2,2826.6
agg_bank,core_area_um2,26994.1
agg_bank,die_area_um2,27136.9
agg_bank,excepted_endpoints,8
agg_bank,exceptions,4
agg_bank,hold_slack_ns,0.01142
agg_bank,max_delays_ns,1
agg_bank,period_ns,1
agg_bank,power_mw,66.4876
agg_bank,setup_slack_ns,0.032171
agg_bank,synth_cells,13453
agg_bank,timed_endpoints,21710
agg_bank,wire_length_um,205725
agg_bank_1100,bench_cycles,12257
agg_bank_1100,bench_evict_records_per_kcycle,1000
agg_bank_1100,bench_ingest_samples_per_kcycle,2014
agg_bank_1100,bench_watermark_wait_cycles,0
agg_bank_1100,cell_area_um2,2816.16
agg_bank_1100,core_area_um2,26994.1
agg_bank_1100,die_area_um2,27136.9
agg_bank_1100,excepted_endpoints,8
agg_bank_1100,exceptions,4
agg_bank_1100,hold_slack_ns,0.005753
agg_bank_1100,max_delays_ns,0.909
agg_bank_1100,period_ns,0.909
agg_bank_1100,power_mw,72.9496
agg_bank_1100,setup_slack_ns,0.032331
agg_bank_1100,synth_cells,13478
agg_bank_1100,timed_endpoints,21710
agg_bank_1100,wire_length_um,201556
agg_bank_1100_revb,bench_cycles,12257
agg_bank_1100_revb,bench_evict_records_per_kcycle,1000
agg_bank_1100_revb,bench_ingest_samples_per_kcycle,2014
agg_bank_1100_revb,bench_watermark_wait_cycles,0
agg_bank_1100_revb,cell_area_um2,2816.16
agg_bank_1100_revb,core_area_um2,26994.1
agg_bank_1100_revb,die_area_um2,27136.9
agg_bank_1100_revb,excepted_endpoints,8
agg_bank_1100_revb,exceptions,4
agg_bank_1100_revb,hold_slack_ns,0.005572
agg_bank_1100_revb,max_delays_ns,0.909
agg_bank_1100_revb,period_ns,0.909
agg_bank_1100_revb,power_mw,72.9474
agg_bank_1100_revb,setup_slack_ns,0.02882
agg_bank_1100_revb,synth_cells,13519
agg_bank_1100_revb,timed_endpoints,21712
agg_bank_1100_revb,wire_length_um,202431
agg_bank_revb,bench_cycles,12184
agg_bank_revb,bench_evict_records_per_kcycle,1000
agg_bank_revb,bench_ingest_samples_per_kcycle,2014
agg_bank_revb,bench_watermark_wait_cycles,0
agg_bank_revb,cell_area_um2,2826.6
agg_bank_revb,core_area_um2,26994.1
agg_bank_revb,die_area_um2,27136.9
agg_bank_revb,excepted_endpoints,8
agg_bank_revb,exceptions,4
agg_bank_revb,hold_slack_ns,0.011426
agg_bank_revb,max_delays_ns,1
agg_bank_revb,period_ns,1
agg_bank_revb,power_mw,66.4843
agg_bank_revb,setup_slack_ns,0.004647
agg_bank_revb,synth_cells,13469
agg_bank_revb,timed_endpoints,21712
agg_bank_revb,wire_length_um,206761
agg_cluster,bench_cycles,12184
agg_cluster,bench_evict_records_per_kcycle,1000
agg_cluster,bench_ingest_samples_per_kcycle,2014
agg_cluster,bench_watermark_wait_cycles,0
agg_cluster,cell_area_um2,3161.88
agg_cluster,core_area_um2,86268.8
agg_cluster,die_area_um2,142266
agg_cluster,excepted_endpoints,1320
agg_cluster,exceptions,8
agg_cluster,hold_slack_ns,0.010486
agg_cluster,max_delays_ns,1
agg_cluster,period_ns,1
agg_cluster,power_mw,298.323
agg_cluster,setup_slack_ns,0.031645
agg_cluster,synth_cells,11620
agg_cluster,timed_endpoints,22416
agg_cluster,wire_length_um,432488
agg_cluster_1100,bench_cycles,12257
agg_cluster_1100,bench_evict_records_per_kcycle,1000
agg_cluster_1100,bench_ingest_samples_per_kcycle,2014
agg_cluster_1100,bench_watermark_wait_cycles,0
agg_cluster_1100,cell_area_um2,3161.22
agg_cluster_1100,core_area_um2,86268.8
agg_cluster_1100,die_area_um2,142266
agg_cluster_1100,excepted_endpoints,1320
agg_cluster_1100,exceptions,8
agg_cluster_1100,hold_slack_ns,0.011038
agg_cluster_1100,max_delays_ns,0.909
agg_cluster_1100,period_ns,0.909
agg_cluster_1100,power_mw,327.334
agg_cluster_1100,setup_slack_ns,0.031891
agg_cluster_1100,synth_cells,11764
agg_cluster_1100,timed_endpoints,22416
agg_cluster_1100,wire_length_um,435124
agg_cluster_1100_revb,bench_cycles,12257
agg_cluster_1100_revb,bench_evict_records_per_kcycle,1000
agg_cluster_1100_revb,bench_ingest_samples_per_kcycle,2014
agg_cluster_1100_revb,bench_watermark_wait_cycles,0
agg_cluster_1100_revb,cell_area_um2,3161.22
agg_cluster_1100_revb,core_area_um2,86268.8
agg_cluster_1100_revb,die_area_um2,142266
agg_cluster_1100_revb,excepted_endpoints,1324
agg_cluster_1100_revb,exceptions,8
agg_cluster_1100_revb,hold_slack_ns,0.011038
agg_cluster_1100_revb,max_delays_ns,0.909
agg_cluster_1100_revb,period_ns,0.909
agg_cluster_1100_revb,power_mw,327.349
agg_cluster_1100_revb,setup_slack_ns,0.030059
agg_cluster_1100_revb,synth_cells,11561
agg_cluster_1100_revb,timed_endpoints,22442
agg_cluster_1100_revb,wire_length_um,436463
agg_cluster_revb,bench_cycles,12184
agg_cluster_revb,bench_evict_records_per_kcycle,1000
agg_cluster_revb,bench_ingest_samples_per_kcycle,2014
agg_cluster_revb,bench_watermark_wait_cycles,0
agg_cluster_revb,cell_area_um2,3161.88
agg_cluster_revb,core_area_um2,86268.8
agg_cluster_revb,die_area_um2,142266
agg_cluster_revb,excepted_endpoints,1324
agg_cluster_revb,exceptions,8
agg_cluster_revb,hold_slack_ns,0.010486
agg_cluster_revb,max_delays_ns,1
agg_cluster_revb,period_ns,1
agg_cluster_revb,power_mw,298.334
agg_cluster_revb,setup_slack_ns,0.031527
agg_cluster_revb,synth_cells,11592
agg_cluster_revb,timed_endpoints,22442
agg_cluster_revb,wire_length_um,434082
