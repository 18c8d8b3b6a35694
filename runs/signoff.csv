name,figure,value
basalt_ipf,bench_cycles,4349
basalt_ipf,bench_hit_gbps,300.8
basalt_ipf,bench_hit_latency_cycles,7
basalt_ipf,cell_area_um2,19740.2
basalt_ipf,core_area_um2,193223
basalt_ipf,die_area_um2,199169
basalt_ipf,excepted_endpoints,480
basalt_ipf,exceptions,5
basalt_ipf,hold_slack_ns,0.010131
basalt_ipf,max_delays_ns,10.851
basalt_ipf,period_ns,0.851
basalt_ipf,power_mw,234.88
basalt_ipf,setup_slack_ns,0.032177
basalt_ipf,synth_cells,87810
basalt_ipf,timed_endpoints,116071
basalt_ipf,wire_length_um,2.312e+06
ipf_bank,bench_cycles,4349
ipf_bank,bench_hit_gbps,300.8
ipf_bank,bench_hit_latency_cycles,7
ipf_bank,cell_area_um2,9090.83
ipf_bank,core_area_um2,22326.8
ipf_bank,die_area_um2,22977.1
ipf_bank,excepted_endpoints,0
ipf_bank,exceptions,1
ipf_bank,hold_slack_ns,0.007544
ipf_bank,period_ns,0.851
ipf_bank,power_mw,46.135
ipf_bank,setup_slack_ns,0.010103
ipf_bank,synth_cells,44965
ipf_bank,timed_endpoints,67441
ipf_bank,wire_length_um,487011
