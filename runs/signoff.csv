name,figure,value
feldspar_dpd,bench_latency_cycles,13
feldspar_dpd,bench_throughput_msps,491.521
feldspar_dpd,bench_update_cycles,53164
feldspar_dpd,cell_area_um2,8517.07
feldspar_dpd,core_area_um2,19866
feldspar_dpd,die_area_um2,21112.9
feldspar_dpd,excepted_endpoints,176
feldspar_dpd,exceptions,16
feldspar_dpd,hold_slack_ns,0.005185
feldspar_dpd,max_delays_ns,1
feldspar_dpd,period_ns,1
feldspar_dpd,power_mw,52.677
feldspar_dpd,setup_slack_ns,0.068111
feldspar_dpd,synth_cells,48958
feldspar_dpd,timed_endpoints,35352
feldspar_dpd,wire_length_um,276955
