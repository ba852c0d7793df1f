name,figure,value
rdm_part,bench_drain_latency_cycles,10
rdm_part,bench_ingest_llr_per_kcycle,7998
rdm_part,cell_area_um2,4222.03
rdm_part,core_area_um2,12028.3
rdm_part,die_area_um2,12028.3
rdm_part,excepted_endpoints,0
rdm_part,exceptions,4
rdm_part,hold_slack_ns,0.006
rdm_part,period_ns,0.941
rdm_part,power_mw,74.9391
rdm_part,setup_slack_ns,0.153558
rdm_part,synth_cells,22460
rdm_part,timed_endpoints,25526
rdm_part,wire_length_um,172066
rdm_part_fast,bench_drain_latency_cycles,10
rdm_part_fast,bench_ingest_llr_per_kcycle,7998
rdm_part_fast,cell_area_um2,4222.03
rdm_part_fast,core_area_um2,12028.3
rdm_part_fast,die_area_um2,12028.3
rdm_part_fast,excepted_endpoints,0
rdm_part_fast,exceptions,4
rdm_part_fast,hold_slack_ns,0.006
rdm_part_fast,period_ns,0.842
rdm_part_fast,power_mw,83.6506
rdm_part_fast,setup_slack_ns,0.063431
rdm_part_fast,synth_cells,22460
rdm_part_fast,timed_endpoints,25526
rdm_part_fast,wire_length_um,172066
rdm_top,bench_drain_latency_cycles,10
rdm_top,bench_ingest_llr_per_kcycle,7998
rdm_top,cell_area_um2,9411.13
rdm_top,core_area_um2,17072.8
rdm_top,die_area_um2,68732.9
rdm_top,excepted_endpoints,9895
rdm_top,exceptions,60
rdm_top,hold_slack_ns,0.006776
rdm_top,max_delays_ns,0.941
rdm_top,period_ns,0.941
rdm_top,power_mw,319.116
rdm_top,setup_slack_ns,0.144178
rdm_top,synth_cells,47183
rdm_top,timed_endpoints,60850
rdm_top,wire_length_um,415785
rdm_top_fast,bench_drain_latency_cycles,10
rdm_top_fast,bench_ingest_llr_per_kcycle,7998
rdm_top_fast,cell_area_um2,9411.13
rdm_top_fast,core_area_um2,17072.8
rdm_top_fast,die_area_um2,68732.9
rdm_top_fast,excepted_endpoints,9895
rdm_top_fast,exceptions,60
rdm_top_fast,hold_slack_ns,0.006776
rdm_top_fast,max_delays_ns,0.842
rdm_top_fast,period_ns,0.842
rdm_top_fast,power_mw,356.122
rdm_top_fast,setup_slack_ns,0.045178
rdm_top_fast,synth_cells,47183
rdm_top_fast,timed_endpoints,60850
rdm_top_fast,wire_length_um,415785
