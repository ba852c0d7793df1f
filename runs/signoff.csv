name,figure,value
rdm_part,bench_drain_latency_cycles,10
rdm_part,bench_ingest_llr_per_kcycle,7998
rdm_part,cell_area_um2,4365.16
rdm_part,core_area_um2,12028.3
rdm_part,die_area_um2,12028.3
rdm_part,excepted_endpoints,0
rdm_part,exceptions,4
rdm_part,hold_slack_ns,0.007154
rdm_part,period_ns,0.941
rdm_part,power_mw,75.7075
rdm_part,setup_slack_ns,0.080532
rdm_part,synth_cells,22542
rdm_part,timed_endpoints,25526
rdm_part,wire_length_um,347112
rdm_top,bench_drain_latency_cycles,10
rdm_top,bench_ingest_llr_per_kcycle,7998
rdm_top,cell_area_um2,9161.55
rdm_top,core_area_um2,17072.8
rdm_top,die_area_um2,68732.9
rdm_top,excepted_endpoints,5984
rdm_top,exceptions,56
rdm_top,hold_slack_ns,0.006116
rdm_top,max_delays_ns,0.941
rdm_top,period_ns,0.941
rdm_top,power_mw,321.627
rdm_top,setup_slack_ns,0.095579
rdm_top,synth_cells,45886
rdm_top,timed_endpoints,60250
rdm_top,wire_length_um,408518
