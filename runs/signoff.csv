name,figure,value
fieldfare_hpf-base,bench_clusters_per_kcycle,1000
fieldfare_hpf-base,bench_latency_cycles,12
fieldfare_hpf-base,cell_area_um2,519097
fieldfare_hpf-base,core_area_um2,3.54952e+06
fieldfare_hpf-base,die_area_um2,3.63175e+06
fieldfare_hpf-base,excepted_endpoints,214
fieldfare_hpf-base,exceptions,14
fieldfare_hpf-base,hold_slack_ns,0.045518
fieldfare_hpf-base,max_delays_ns,12.475
fieldfare_hpf-base,period_ns,12.475
fieldfare_hpf-base,power_mw,110.282
fieldfare_hpf-base,setup_slack_ns,0.421657
fieldfare_hpf-base,synth_cells,32056
fieldfare_hpf-base,timed_endpoints,40469
fieldfare_hpf-base,wire_length_um,2.38912e+06
fieldfare_hpf-reduced,bench_clusters_per_kcycle,1000
fieldfare_hpf-reduced,bench_latency_cycles,12
fieldfare_hpf-reduced,cell_area_um2,521828
fieldfare_hpf-reduced,core_area_um2,3.36338e+06
fieldfare_hpf-reduced,die_area_um2,3.44401e+06
fieldfare_hpf-reduced,excepted_endpoints,214
fieldfare_hpf-reduced,exceptions,14
fieldfare_hpf-reduced,hold_slack_ns,0.055013
fieldfare_hpf-reduced,max_delays_ns,12.475
fieldfare_hpf-reduced,period_ns,12.475
fieldfare_hpf-reduced,power_mw,110.831
fieldfare_hpf-reduced,setup_slack_ns,0.10535
fieldfare_hpf-reduced,synth_cells,30048
fieldfare_hpf-reduced,timed_endpoints,40469
fieldfare_hpf-reduced,wire_length_um,2.44215e+06
