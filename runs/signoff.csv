name,figure,value
store_mshr,bench_cycles,3273
store_mshr,bench_full_line_write_cycles,5
store_mshr,bench_miss_to_request_cycles,4
store_mshr,bench_store_gbps,28.8
store_mshr,bench_store_gbps_under_fill,28.19
store_mshr,bench_written_answer_cycles,20
store_mshr,cell_area_um2,8461.85
store_mshr,core_area_um2,22796.1
store_mshr,die_area_um2,24131.2
store_mshr,excepted_endpoints,36
store_mshr,exceptions,8
store_mshr,hold_slack_ns,0.004927
store_mshr,max_delays_ns,3.333
store_mshr,period_ns,1.111
store_mshr,power_mw,110.184
store_mshr,setup_slack_ns,0.020759
store_mshr,synth_cells,44503
store_mshr,timed_endpoints,53104
store_mshr,wire_length_um,510117
store_mshr_1ghz,bench_cycles,3273
store_mshr_1ghz,bench_full_line_write_cycles,5
store_mshr_1ghz,bench_miss_to_request_cycles,4
store_mshr_1ghz,bench_store_gbps,32
store_mshr_1ghz,bench_store_gbps_under_fill,31.32
store_mshr_1ghz,bench_written_answer_cycles,20
store_mshr_1ghz,cell_area_um2,8385.8
store_mshr_1ghz,core_area_um2,22796.1
store_mshr_1ghz,die_area_um2,24131.2
store_mshr_1ghz,excepted_endpoints,36
store_mshr_1ghz,exceptions,8
store_mshr_1ghz,hold_slack_ns,0.006638
store_mshr_1ghz,max_delays_ns,3
store_mshr_1ghz,period_ns,1
store_mshr_1ghz,power_mw,122.037
store_mshr_1ghz,setup_slack_ns,0.056648
store_mshr_1ghz,synth_cells,44783
store_mshr_1ghz,timed_endpoints,53320
store_mshr_1ghz,wire_length_um,513948
store_mshr_compact,bench_cycles,3273
store_mshr_compact,bench_full_line_write_cycles,5
store_mshr_compact,bench_miss_to_request_cycles,4
store_mshr_compact,bench_store_gbps,28.8
store_mshr_compact,bench_store_gbps_under_fill,28.19
store_mshr_compact,bench_written_answer_cycles,20
store_mshr_compact,cell_area_um2,8534.61
store_mshr_compact,core_area_um2,17937.6
store_mshr_compact,die_area_um2,19124.1
store_mshr_compact,excepted_endpoints,36
store_mshr_compact,exceptions,8
store_mshr_compact,hold_slack_ns,0.006565
store_mshr_compact,max_delays_ns,3.333
store_mshr_compact,period_ns,1.111
store_mshr_compact,power_mw,110.433
store_mshr_compact,setup_slack_ns,0.038987
store_mshr_compact,synth_cells,44641
store_mshr_compact,timed_endpoints,53380
store_mshr_compact,wire_length_um,520082
store_mshr_compact_b1,bench_cycles,3273
store_mshr_compact_b1,bench_full_line_write_cycles,5
store_mshr_compact_b1,bench_miss_to_request_cycles,4
store_mshr_compact_b1,bench_store_gbps,28.8
store_mshr_compact_b1,bench_store_gbps_under_fill,28.19
store_mshr_compact_b1,bench_written_answer_cycles,20
store_mshr_compact_b1,cell_area_um2,8534.61
store_mshr_compact_b1,core_area_um2,17937.6
store_mshr_compact_b1,die_area_um2,19124.1
store_mshr_compact_b1,eco_cells,0
store_mshr_compact_b1,excepted_endpoints,36
store_mshr_compact_b1,exceptions,8
store_mshr_compact_b1,hold_slack_ns,0.006565
store_mshr_compact_b1,max_delays_ns,3.333
store_mshr_compact_b1,period_ns,1.111
store_mshr_compact_b1,power_mw,110.435
store_mshr_compact_b1,setup_slack_ns,0.039279
store_mshr_compact_b1,synth_cells,45150
store_mshr_compact_b1,timed_endpoints,53384
store_mshr_compact_b1,wire_length_um,521118
store_mshr_e64,bench_cycles,3273
store_mshr_e64,bench_entries_in_use_long_latency,50
store_mshr_e64,bench_full_line_write_cycles,5
store_mshr_e64,bench_miss_to_request_cycles,4
store_mshr_e64,bench_store_gbps,28.8
store_mshr_e64,bench_store_gbps_long_latency,28.8
store_mshr_e64,bench_store_gbps_under_fill,28.19
store_mshr_e64,bench_written_answer_cycles,21
store_mshr_e64,cell_area_um2,10079.7
store_mshr_e64,core_area_um2,25747.7
store_mshr_e64,die_area_um2,27165.3
store_mshr_e64,excepted_endpoints,36
store_mshr_e64,exceptions,8
store_mshr_e64,hold_slack_ns,0.007288
store_mshr_e64,max_delays_ns,3.333
store_mshr_e64,period_ns,1.111
store_mshr_e64,power_mw,112.412
store_mshr_e64,setup_slack_ns,0.016258
store_mshr_e64,synth_cells,53950
store_mshr_e64,timed_endpoints,61112
store_mshr_e64,wire_length_um,608443
store_mshr_revb,bench_cycles,3273
store_mshr_revb,bench_full_line_write_cycles,5
store_mshr_revb,bench_miss_to_request_cycles,4
store_mshr_revb,bench_store_gbps,28.8
store_mshr_revb,bench_store_gbps_under_fill,28.19
store_mshr_revb,bench_written_answer_cycles,20
store_mshr_revb,cell_area_um2,8500.33
store_mshr_revb,core_area_um2,22796.1
store_mshr_revb,die_area_um2,24131.2
store_mshr_revb,eco_cells,284
store_mshr_revb,excepted_endpoints,36
store_mshr_revb,exceptions,8
store_mshr_revb,hold_slack_ns,0.004862
store_mshr_revb,max_delays_ns,3.333
store_mshr_revb,period_ns,1.111
store_mshr_revb,power_mw,110.275
store_mshr_revb,setup_slack_ns,0.020762
store_mshr_revb,synth_cells,44641
store_mshr_revb,timed_endpoints,53320
store_mshr_revb,wire_length_um,513733
