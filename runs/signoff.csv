name,figure,value
dsrc,bench_out_bits_per_kcycle,969
dsrc,bench_workload_end_ns,1.68922e+06
dsrc,bench_workload_start_ns,1.22846e+06
dsrc,cell_area_um2,814595
dsrc,core_area_um2,3.27171e+06
dsrc,die_area_um2,3.35352e+06
dsrc,excepted_endpoints,552
dsrc,exceptions,13
dsrc,hold_slack_ns,0.047393
dsrc,max_delays_ns,7.272
dsrc,period_ns,7.272
dsrc,power_mw,24.3836
dsrc,setup_slack_ns,0.966229
dsrc,synth_cells,33232
dsrc,timed_endpoints,36738
dsrc,wire_length_um,2.6228e+06
dsrc_160,bench_out_bits_per_kcycle,969
dsrc_160,bench_workload_end_ns,1.61322e+06
dsrc_160,bench_workload_start_ns,1.21722e+06
dsrc_160,cell_area_um2,831783
dsrc_160,core_area_um2,3.27171e+06
dsrc_160,die_area_um2,3.35352e+06
dsrc_160,excepted_endpoints,552
dsrc_160,exceptions,13
dsrc_160,hold_slack_ns,0.098254
dsrc_160,max_delays_ns,6.25
dsrc_160,period_ns,6.25
dsrc_160,power_mw,26.6748
dsrc_160,setup_slack_ns,0.12037
dsrc_160,synth_cells,34079
dsrc_160,timed_endpoints,36738
dsrc_160,wire_length_um,2.85951e+06
dsrc_compact,bench_out_bits_per_kcycle,969
dsrc_compact,bench_workload_end_ns,1.68922e+06
dsrc_compact,bench_workload_start_ns,1.22846e+06
dsrc_compact,cell_area_um2,861288
dsrc_compact,core_area_um2,2.13392e+06
dsrc_compact,die_area_um2,2.19625e+06
dsrc_compact,excepted_endpoints,616
dsrc_compact,exceptions,13
dsrc_compact,hold_slack_ns,0.092818
dsrc_compact,max_delays_ns,7.272
dsrc_compact,period_ns,7.272
dsrc_compact,power_mw,26.165
dsrc_compact,setup_slack_ns,0.285305
dsrc_compact,synth_cells,33368
dsrc_compact,timed_endpoints,36927
dsrc_compact,wire_length_um,3.10615e+06
dsrc_compact_lp,bench_out_bits_per_kcycle,969
dsrc_compact_lp,bench_workload_end_ns,1.68922e+06
dsrc_compact_lp,bench_workload_start_ns,1.22846e+06
dsrc_compact_lp,cell_area_um2,866479
dsrc_compact_lp,core_area_um2,2.13392e+06
dsrc_compact_lp,die_area_um2,2.19625e+06
dsrc_compact_lp,excepted_endpoints,616
dsrc_compact_lp,exceptions,13
dsrc_compact_lp,hold_slack_ns,0.089515
dsrc_compact_lp,max_delays_ns,7.272
dsrc_compact_lp,period_ns,7.272
dsrc_compact_lp,power_mw,22.8469
dsrc_compact_lp,setup_slack_ns,0.484159
dsrc_compact_lp,synth_cells,32572
dsrc_compact_lp,timed_endpoints,37224
dsrc_compact_lp,wire_length_um,3.13534e+06
dsrc_revb,bench_out_bits_per_kcycle,969
dsrc_revb,bench_workload_end_ns,1.68922e+06
dsrc_revb,bench_workload_start_ns,1.22846e+06
dsrc_revb,cell_area_um2,814595
dsrc_revb,core_area_um2,2.95929e+06
dsrc_revb,die_area_um2,3.01816e+06
dsrc_revb,excepted_endpoints,552
dsrc_revb,exceptions,13
dsrc_revb,hold_slack_ns,0.047393
dsrc_revb,max_delays_ns,7.272
dsrc_revb,moved_cell_share,0
dsrc_revb,period_ns,7.272
dsrc_revb,power_mw,24.3827
dsrc_revb,setup_slack_ns,0.966229
dsrc_revb,synth_cells,33232
dsrc_revb,timed_endpoints,36738
dsrc_revb,wire_length_um,2.62018e+06
dsrc_revc,added_cell_share,0.00433431
dsrc_revc,bench_out_bits_per_kcycle,969
dsrc_revc,bench_workload_end_ns,1.68922e+06
dsrc_revc,bench_workload_start_ns,1.22846e+06
dsrc_revc,cell_area_um2,817169
dsrc_revc,core_area_um2,2.95929e+06
dsrc_revc,die_area_um2,3.01816e+06
dsrc_revc,excepted_endpoints,616
dsrc_revc,exceptions,13
dsrc_revc,hold_slack_ns,0.047549
dsrc_revc,max_delays_ns,7.272
dsrc_revc,moved_cell_share,0
dsrc_revc,period_ns,7.272
dsrc_revc,power_mw,24.4992
dsrc_revc,setup_slack_ns,0.96603
dsrc_revc,synth_cells,33493
dsrc_revc,timed_endpoints,36927
dsrc_revc,wire_length_um,2.67012e+06
dsrc_revd,bench_out_bits_per_kcycle,969
dsrc_revd,bench_workload_end_ns,1.68922e+06
dsrc_revd,bench_workload_start_ns,1.22846e+06
dsrc_revd,cell_area_um2,827854
dsrc_revd,core_area_um2,2.95929e+06
dsrc_revd,die_area_um2,3.01816e+06
dsrc_revd,excepted_endpoints,616
dsrc_revd,exceptions,13
dsrc_revd,hold_slack_ns,0.047549
dsrc_revd,max_delays_ns,7.272
dsrc_revd,period_ns,7.272
dsrc_revd,power_mw,24.5021
dsrc_revd,setup_slack_ns,0.966045
dsrc_revd,synth_cells,33493
dsrc_revd,timed_endpoints,36927
dsrc_revd,wire_length_um,2.67709e+06
dsrc_revd1,bench_out_bits_per_kcycle,969
dsrc_revd1,bench_workload_end_ns,1.68922e+06
dsrc_revd1,bench_workload_start_ns,1.22846e+06
dsrc_revd1,cell_area_um2,827854
dsrc_revd1,core_area_um2,2.95929e+06
dsrc_revd1,die_area_um2,3.01816e+06
dsrc_revd1,excepted_endpoints,616
dsrc_revd1,exceptions,13
dsrc_revd1,hold_slack_ns,0.047549
dsrc_revd1,max_delays_ns,7.272
dsrc_revd1,period_ns,7.272
dsrc_revd1,power_mw,24.5035
dsrc_revd1,setup_slack_ns,0.966045
dsrc_revd1,synth_cells,33368
dsrc_revd1,timed_endpoints,36927
dsrc_revd1,wire_length_um,2.6788e+06
