name,figure,value
rdm_part,bench_drain_latency_cycles,10
rdm_part,bench_ingest_llr_per_kcycle,7998
rdm_part,cell_area_um2,4460.01
rdm_part,core_area_um2,12028.3
rdm_part,die_area_um2,12028.3
rdm_part,excepted_endpoints,0
rdm_part,exceptions,4
rdm_part,hold_slack_ns,0.007375
rdm_part,period_ns,0.941
rdm_part,power_mw,76.3614
rdm_part,setup_slack_ns,0.024895
rdm_part,synth_cells,22542
rdm_part,timed_endpoints,25526
rdm_part,wire_length_um,422143
rdm_top,bench_drain_latency_cycles,10
rdm_top,bench_ingest_llr_per_kcycle,7998
rdm_top,cell_area_um2,9230.15
rdm_top,core_area_um2,17072.8
rdm_top,die_area_um2,68732.9
rdm_top,excepted_endpoints,5984
rdm_top,exceptions,56
rdm_top,hold_slack_ns,0.007165
rdm_top,max_delays_ns,0.941
rdm_top,period_ns,0.941
rdm_top,power_mw,324.774
rdm_top,setup_slack_ns,0.079863
rdm_top,synth_cells,45848
rdm_top,timed_endpoints,60250
rdm_top,wire_length_um,420044
