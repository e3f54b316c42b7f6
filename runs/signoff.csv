name,figure,value
moguer_sce,bench_eval_latency,19
moguer_sce,bench_multipliers,4
moguer_sce,bench_slice_cycles,64834
moguer_sce,cell_area_um2,9159.33
moguer_sce,core_area_um2,74915.9
moguer_sce,die_area_um2,78137.5
moguer_sce,excepted_endpoints,397
moguer_sce,exceptions,14
moguer_sce,hold_slack_ns,0.01606
moguer_sce,max_delays_ns,15.943
moguer_sce,period_ns,0.943
moguer_sce,power_mw,167.973
moguer_sce,setup_slack_ns,0.066872
moguer_sce,slice_cycles_at_four_multipliers,64834
moguer_sce,synth_cells,51711
moguer_sce,timed_endpoints,57301
moguer_sce,wire_length_um,939338
moguer_sce_1g2,bench_eval_latency,19
moguer_sce_1g2,bench_multipliers,4
moguer_sce_1g2,bench_slice_cycles,64834
moguer_sce_1g2,cell_area_um2,9364.17
moguer_sce_1g2,core_area_um2,74915.9
moguer_sce_1g2,die_area_um2,78137.5
moguer_sce_1g2,excepted_endpoints,385
moguer_sce_1g2,exceptions,14
moguer_sce_1g2,hold_slack_ns,0.01077
moguer_sce_1g2,max_delays_ns,15.833
moguer_sce_1g2,period_ns,0.833
moguer_sce_1g2,power_mw,182.27
moguer_sce_1g2,setup_slack_ns,0.051223
moguer_sce_1g2,slice_cycles_at_four_multipliers,64834
moguer_sce_1g2,synth_cells,52037
moguer_sce_1g2,timed_endpoints,57301
moguer_sce_1g2,wire_length_um,933012
moguer_sce_1g2_rev2,bench_eval_latency,20
moguer_sce_1g2_rev2,bench_multipliers,4
moguer_sce_1g2_rev2,bench_slice_cycles,64834
moguer_sce_1g2_rev2,cell_area_um2,9366.18
moguer_sce_1g2_rev2,core_area_um2,74915.9
moguer_sce_1g2_rev2,die_area_um2,78137.5
moguer_sce_1g2_rev2,excepted_endpoints,390
moguer_sce_1g2_rev2,exceptions,14
moguer_sce_1g2_rev2,hold_slack_ns,0.010897
moguer_sce_1g2_rev2,max_delays_ns,15.833
moguer_sce_1g2_rev2,period_ns,0.833
moguer_sce_1g2_rev2,power_mw,182.271
moguer_sce_1g2_rev2,setup_slack_ns,0.051223
moguer_sce_1g2_rev2,slice_cycles_at_four_multipliers,64834
moguer_sce_1g2_rev2,synth_cells,51273
moguer_sce_1g2_rev2,timed_endpoints,57311
moguer_sce_1g2_rev2,wire_length_um,933753
moguer_sce_1g2_rev3,bench_eval_latency,20
moguer_sce_1g2_rev3,bench_multipliers,4
moguer_sce_1g2_rev3,bench_slice_cycles,64834
moguer_sce_1g2_rev3,cell_area_um2,9368.83
moguer_sce_1g2_rev3,core_area_um2,74915.9
moguer_sce_1g2_rev3,die_area_um2,78137.5
moguer_sce_1g2_rev3,excepted_endpoints,395
moguer_sce_1g2_rev3,exceptions,14
moguer_sce_1g2_rev3,hold_slack_ns,0.010897
moguer_sce_1g2_rev3,max_delays_ns,15.833
moguer_sce_1g2_rev3,period_ns,0.833
moguer_sce_1g2_rev3,power_mw,182.273
moguer_sce_1g2_rev3,setup_slack_ns,0.051223
moguer_sce_1g2_rev3,slice_cycles_at_four_multipliers,64834
moguer_sce_1g2_rev3,synth_cells,52160
moguer_sce_1g2_rev3,timed_endpoints,57326
moguer_sce_1g2_rev3,wire_length_um,933908
moguer_sce_compact,bench_eval_latency,20
moguer_sce_compact,bench_multipliers,4
moguer_sce_compact,bench_slice_cycles,64834
moguer_sce_compact,cell_area_um2,9161.94
moguer_sce_compact,core_area_um2,64712.2
moguer_sce_compact,die_area_um2,67709.9
moguer_sce_compact,excepted_endpoints,378
moguer_sce_compact,exceptions,14
moguer_sce_compact,hold_slack_ns,0.016053
moguer_sce_compact,max_delays_ns,15.943
moguer_sce_compact,period_ns,0.943
moguer_sce_compact,power_mw,168.838
moguer_sce_compact,setup_slack_ns,0.054251
moguer_sce_compact,slice_cycles_at_four_multipliers,64834
moguer_sce_compact,synth_cells,50283
moguer_sce_compact,timed_endpoints,57311
moguer_sce_compact,wire_length_um,1.02665e+06
moguer_sce_compact_rev3,bench_eval_latency,20
moguer_sce_compact_rev3,bench_multipliers,4
moguer_sce_compact_rev3,bench_slice_cycles,64834
moguer_sce_compact_rev3,cell_area_um2,9165.4
moguer_sce_compact_rev3,core_area_um2,64712.2
moguer_sce_compact_rev3,die_area_um2,67709.9
moguer_sce_compact_rev3,excepted_endpoints,382
moguer_sce_compact_rev3,exceptions,14
moguer_sce_compact_rev3,hold_slack_ns,0.010369
moguer_sce_compact_rev3,max_delays_ns,15.943
moguer_sce_compact_rev3,period_ns,0.943
moguer_sce_compact_rev3,power_mw,168.839
moguer_sce_compact_rev3,setup_slack_ns,0.054251
moguer_sce_compact_rev3,slice_cycles_at_four_multipliers,64834
moguer_sce_compact_rev3,synth_cells,50431
moguer_sce_compact_rev3,timed_endpoints,57326
moguer_sce_compact_rev3,wire_length_um,1.02684e+06
moguer_sce_lowpower,bench_eval_latency,20
moguer_sce_lowpower,bench_multipliers,4
moguer_sce_lowpower,bench_slice_cycles,64834
moguer_sce_lowpower,cell_area_um2,9060.86
moguer_sce_lowpower,core_area_um2,74915.9
moguer_sce_lowpower,die_area_um2,78137.5
moguer_sce_lowpower,excepted_endpoints,390
moguer_sce_lowpower,exceptions,14
moguer_sce_lowpower,hold_slack_ns,0.016045
moguer_sce_lowpower,max_delays_ns,15.943
moguer_sce_lowpower,period_ns,0.943
moguer_sce_lowpower,power_mw,105.106
moguer_sce_lowpower,setup_slack_ns,0.055598
moguer_sce_lowpower,slice_cycles_at_four_multipliers,64834
moguer_sce_lowpower,synth_cells,50378
moguer_sce_lowpower,timed_endpoints,57380
moguer_sce_lowpower,wire_length_um,933367
moguer_sce_lowpower_rev3,bench_eval_latency,20
moguer_sce_lowpower_rev3,bench_multipliers,4
moguer_sce_lowpower_rev3,bench_slice_cycles,64834
moguer_sce_lowpower_rev3,cell_area_um2,9064.39
moguer_sce_lowpower_rev3,core_area_um2,74915.9
moguer_sce_lowpower_rev3,die_area_um2,78137.5
moguer_sce_lowpower_rev3,excepted_endpoints,395
moguer_sce_lowpower_rev3,exceptions,14
moguer_sce_lowpower_rev3,hold_slack_ns,0.014709
moguer_sce_lowpower_rev3,max_delays_ns,15.943
moguer_sce_lowpower_rev3,period_ns,0.943
moguer_sce_lowpower_rev3,power_mw,105.107
moguer_sce_lowpower_rev3,setup_slack_ns,0.055598
moguer_sce_lowpower_rev3,slice_cycles_at_four_multipliers,64834
moguer_sce_lowpower_rev3,synth_cells,50485
moguer_sce_lowpower_rev3,timed_endpoints,57395
moguer_sce_lowpower_rev3,wire_length_um,933756
moguer_sce_rev2,bench_eval_latency,20
moguer_sce_rev2,bench_multipliers,4
moguer_sce_rev2,bench_slice_cycles,64834
moguer_sce_rev2,cell_area_um2,9161.34
moguer_sce_rev2,core_area_um2,74915.9
moguer_sce_rev2,die_area_um2,78137.5
moguer_sce_rev2,excepted_endpoints,402
moguer_sce_rev2,exceptions,14
moguer_sce_rev2,hold_slack_ns,0.01606
moguer_sce_rev2,max_delays_ns,15.943
moguer_sce_rev2,period_ns,0.943
moguer_sce_rev2,power_mw,167.975
moguer_sce_rev2,setup_slack_ns,0.066872
moguer_sce_rev2,slice_cycles_at_four_multipliers,64834
moguer_sce_rev2,synth_cells,50283
moguer_sce_rev2,timed_endpoints,57311
moguer_sce_rev2,wire_length_um,940100
moguer_sce_rev3,bench_eval_latency,20
moguer_sce_rev3,bench_multipliers,4
moguer_sce_rev3,bench_slice_cycles,64834
moguer_sce_rev3,cell_area_um2,9164.1
moguer_sce_rev3,core_area_um2,74915.9
moguer_sce_rev3,die_area_um2,78137.5
moguer_sce_rev3,excepted_endpoints,407
moguer_sce_rev3,exceptions,14
moguer_sce_rev3,hold_slack_ns,0.011947
moguer_sce_rev3,max_delays_ns,15.943
moguer_sce_rev3,period_ns,0.943
moguer_sce_rev3,power_mw,167.976
moguer_sce_rev3,setup_slack_ns,0.066872
moguer_sce_rev3,slice_cycles_at_four_multipliers,64834
moguer_sce_rev3,synth_cells,50431
moguer_sce_rev3,timed_endpoints,57326
moguer_sce_rev3,wire_length_um,940223
moguer_sce_wide,bench_eval_latency,20
moguer_sce_wide,bench_multipliers,4
moguer_sce_wide,bench_slice_cycles,64834
moguer_sce_wide,cell_area_um2,9262.28
moguer_sce_wide,core_area_um2,74915.9
moguer_sce_wide,die_area_um2,78137.5
moguer_sce_wide,excepted_endpoints,393
moguer_sce_wide,exceptions,14
moguer_sce_wide,hold_slack_ns,0.016052
moguer_sce_wide,max_delays_ns,15.943
moguer_sce_wide,period_ns,0.943
moguer_sce_wide,power_mw,121.077
moguer_sce_wide,setup_slack_ns,0.056161
moguer_sce_wide,slice_cycles_at_four_multipliers,64834
moguer_sce_wide,synth_cells,52498
moguer_sce_wide,timed_endpoints,58465
moguer_sce_wide,wire_length_um,949539
moguer_sce_wide_rev3,bench_eval_latency,20
moguer_sce_wide_rev3,bench_multipliers,4
moguer_sce_wide_rev3,bench_slice_cycles,64834
moguer_sce_wide_rev3,cell_area_um2,9265.74
moguer_sce_wide_rev3,core_area_um2,74915.9
moguer_sce_wide_rev3,die_area_um2,78137.5
moguer_sce_wide_rev3,excepted_endpoints,401
moguer_sce_wide_rev3,exceptions,14
moguer_sce_wide_rev3,hold_slack_ns,0.013332
moguer_sce_wide_rev3,max_delays_ns,15.943
moguer_sce_wide_rev3,period_ns,0.943
moguer_sce_wide_rev3,power_mw,121.078
moguer_sce_wide_rev3,setup_slack_ns,0.056161
moguer_sce_wide_rev3,slice_cycles_at_four_multipliers,64834
moguer_sce_wide_rev3,synth_cells,51339
moguer_sce_wide_rev3,timed_endpoints,58480
moguer_sce_wide_rev3,wire_length_um,949830
