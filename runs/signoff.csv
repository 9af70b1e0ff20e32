name,figure,value
feldspar_dpd,bench_latency_cycles,13
feldspar_dpd,bench_throughput_msps,491.521
feldspar_dpd,bench_update_cycles,53164
feldspar_dpd,cell_area_um2,8508.35
feldspar_dpd,core_area_um2,19866
feldspar_dpd,die_area_um2,21292.5
feldspar_dpd,excepted_endpoints,176
feldspar_dpd,exceptions,16
feldspar_dpd,hold_slack_ns,0.006521
feldspar_dpd,max_delays_ns,1
feldspar_dpd,period_ns,1
feldspar_dpd,power_mw,53.0334
feldspar_dpd,setup_slack_ns,0.059895
feldspar_dpd,synth_cells,48958
feldspar_dpd,timed_endpoints,35352
feldspar_dpd,wire_length_um,273816
feldspar_dpd_compact,bench_latency_cycles,13
feldspar_dpd_compact,bench_throughput_msps,491.521
feldspar_dpd_compact,bench_update_cycles,53164
feldspar_dpd_compact,cell_area_um2,8677.24
feldspar_dpd_compact,core_area_um2,17837.8
feldspar_dpd_compact,die_area_um2,19190.9
feldspar_dpd_compact,excepted_endpoints,176
feldspar_dpd_compact,exceptions,16
feldspar_dpd_compact,hold_slack_ns,0.011639
feldspar_dpd_compact,max_delays_ns,1
feldspar_dpd_compact,period_ns,1
feldspar_dpd_compact,power_mw,52.6856
feldspar_dpd_compact,setup_slack_ns,0.064864
feldspar_dpd_compact,synth_cells,48869
feldspar_dpd_compact,timed_endpoints,35356
feldspar_dpd_compact,wire_length_um,268200
feldspar_dpd_eco,bench_latency_cycles,13
feldspar_dpd_eco,bench_throughput_msps,491.521
feldspar_dpd_eco,bench_update_cycles,53164
feldspar_dpd_eco,cell_area_um2,8508.39
feldspar_dpd_eco,core_area_um2,19866
feldspar_dpd_eco,die_area_um2,21292.5
feldspar_dpd_eco,excepted_endpoints,176
feldspar_dpd_eco,exceptions,16
feldspar_dpd_eco,hold_slack_ns,0.006572
feldspar_dpd_eco,max_delays_ns,1
feldspar_dpd_eco,period_ns,1
feldspar_dpd_eco,power_mw,53.1837
feldspar_dpd_eco,setup_slack_ns,0.049504
feldspar_dpd_eco,synth_cells,48962
feldspar_dpd_eco,timed_endpoints,35352
feldspar_dpd_eco,wire_length_um,273818
feldspar_dpd_eco2,bench_latency_cycles,13
feldspar_dpd_eco2,bench_throughput_msps,491.521
feldspar_dpd_eco2,bench_update_cycles,53164
feldspar_dpd_eco2,cell_area_um2,8510.65
feldspar_dpd_eco2,core_area_um2,19866
feldspar_dpd_eco2,die_area_um2,21292.5
feldspar_dpd_eco2,excepted_endpoints,176
feldspar_dpd_eco2,exceptions,16
feldspar_dpd_eco2,hold_slack_ns,0.006572
feldspar_dpd_eco2,max_delays_ns,1
feldspar_dpd_eco2,period_ns,1
feldspar_dpd_eco2,power_mw,53.1874
feldspar_dpd_eco2,setup_slack_ns,0.049731
feldspar_dpd_eco2,synth_cells,48869
feldspar_dpd_eco2,timed_endpoints,35356
feldspar_dpd_eco2,wire_length_um,274141
feldspar_dpd_fast,bench_latency_cycles,13
feldspar_dpd_fast,bench_throughput_msps,613.337
feldspar_dpd_fast,bench_update_cycles,53022
feldspar_dpd_fast,cell_area_um2,8808.9
feldspar_dpd_fast,core_area_um2,17837.8
feldspar_dpd_fast,die_area_um2,19190.9
feldspar_dpd_fast,excepted_endpoints,176
feldspar_dpd_fast,exceptions,16
feldspar_dpd_fast,hold_slack_ns,0.012017
feldspar_dpd_fast,max_delays_ns,1.8138
feldspar_dpd_fast,period_ns,0.8138
feldspar_dpd_fast,power_mw,62.592
feldspar_dpd_fast,setup_slack_ns,0.04473
feldspar_dpd_fast,synth_cells,48921
feldspar_dpd_fast,timed_endpoints,36116
feldspar_dpd_fast,wire_length_um,295844
feldspar_dpd_metal,bench_latency_cycles,13
feldspar_dpd_metal,bench_throughput_msps,491.521
feldspar_dpd_metal,bench_update_cycles,53164
feldspar_dpd_metal,cell_area_um2,8620.26
feldspar_dpd_metal,core_area_um2,17837.8
feldspar_dpd_metal,die_area_um2,19190.9
feldspar_dpd_metal,excepted_endpoints,176
feldspar_dpd_metal,exceptions,16
feldspar_dpd_metal,hold_slack_ns,0.011524
feldspar_dpd_metal,max_delays_ns,1
feldspar_dpd_metal,period_ns,1
feldspar_dpd_metal,power_mw,53.2398
feldspar_dpd_metal,setup_slack_ns,0.061072
feldspar_dpd_metal,synth_cells,47947
feldspar_dpd_metal,timed_endpoints,35588
feldspar_dpd_metal,wire_length_um,291442
feldspar_dpd_queue,bench_latency_cycles,13
feldspar_dpd_queue,bench_throughput_msps,491.521
feldspar_dpd_queue,bench_update_cycles,53164
feldspar_dpd_queue,cell_area_um2,8814.56
feldspar_dpd_queue,core_area_um2,17837.8
feldspar_dpd_queue,die_area_um2,19190.9
feldspar_dpd_queue,excepted_endpoints,176
feldspar_dpd_queue,exceptions,16
feldspar_dpd_queue,hold_slack_ns,0.011647
feldspar_dpd_queue,max_delays_ns,1
feldspar_dpd_queue,period_ns,1
feldspar_dpd_queue,power_mw,53.3928
feldspar_dpd_queue,setup_slack_ns,0.072381
feldspar_dpd_queue,synth_cells,49158
feldspar_dpd_queue,timed_endpoints,36116
feldspar_dpd_queue,wire_length_um,298090
feldspar_dpd_spare,bench_latency_cycles,13
feldspar_dpd_spare,bench_throughput_msps,491.521
feldspar_dpd_spare,bench_update_cycles,53164
feldspar_dpd_spare,cell_area_um2,8620.26
feldspar_dpd_spare,core_area_um2,17837.8
feldspar_dpd_spare,die_area_um2,19190.9
feldspar_dpd_spare,excepted_endpoints,176
feldspar_dpd_spare,exceptions,16
feldspar_dpd_spare,hold_slack_ns,0.01181
feldspar_dpd_spare,max_delays_ns,1
feldspar_dpd_spare,period_ns,1
feldspar_dpd_spare,power_mw,53.2383
feldspar_dpd_spare,setup_slack_ns,0.061072
feldspar_dpd_spare,synth_cells,48000
feldspar_dpd_spare,timed_endpoints,35588
feldspar_dpd_spare,wire_length_um,291375
