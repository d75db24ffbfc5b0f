name,figure,value
pif,bench_mapper_latency_cycles,10
pif,bench_passthrough_cycles,2
pif,bench_payload_per_superframe,3906
pif,cell_area_um2,5153.07
pif,core_area_um2,16378.9
pif,die_area_um2,17503.3
pif,excepted_endpoints,178
pif,exceptions,15
pif,hold_slack_ns,0.006828
pif,max_delays_ns,0.8889
pif,period_ns,0.8889
pif,power_mw,43.3581
pif,setup_slack_ns,0.037163
pif,synth_cells,33861
pif,timed_endpoints,24234
pif,wire_length_um,444118
