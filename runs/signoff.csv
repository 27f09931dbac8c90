name,figure,value
reasm_buf,bench_beats_sent,1475
reasm_buf,bench_cells_acknowledged,1030
reasm_buf,bench_full_staging_cycles,1327
reasm_buf,bench_links_checked,416
reasm_buf,bench_max_staged,7
reasm_buf,bench_reads_checked,685
reasm_buf,bench_run_cycles,3643
reasm_buf,bench_slots_freed_out_of_order,304
reasm_buf,cell_area_um2,2159.49
reasm_buf,core_area_um2,14390.1
reasm_buf,die_area_um2,14651
reasm_buf,excepted_endpoints,0
reasm_buf,exceptions,2
reasm_buf,hold_slack_ns,0.005191
reasm_buf,period_ns,1
reasm_buf,power_mw,36.7519
reasm_buf,setup_slack_ns,0.040759
reasm_buf,synth_cells,8794
reasm_buf,timed_endpoints,14052
reasm_buf,wire_length_um,149061
reasm_ctx,bench_cycles,27769
reasm_ctx,bench_fragment_cycles,4
reasm_ctx,bench_fragment_cycles_104,4
reasm_ctx,bench_fragment_cycles_96,4
reasm_ctx,bench_fragment_cycles_ihl6,4
reasm_ctx,bench_fragment_cycles_ihl8,4
reasm_ctx,bench_fragment_cycles_ihl15,4
reasm_ctx,bench_fragment_cycles_ihl15_nop,4
reasm_ctx,bench_in_rate,1
reasm_ctx,bench_out_rate,0.9957
reasm_ctx,bench_out_rate_mtu576,0.9627
reasm_ctx,bench_steady_end_ns,27477
reasm_ctx,bench_steady_start_ns,7077
reasm_ctx,cell_area_um2,4983.98
reasm_ctx,core_area_um2,25096.3
reasm_ctx,die_area_um2,25481.9
reasm_ctx,excepted_endpoints,0
reasm_ctx,exceptions,2
reasm_ctx,hold_slack_ns,0.003517
reasm_ctx,period_ns,1
reasm_ctx,power_mw,58.1451
reasm_ctx,setup_slack_ns,0.00749
reasm_ctx,synth_cells,31332
reasm_ctx,timed_endpoints,26286
reasm_ctx,wire_length_um,491233
reasm_ctx_eco,bench_cycles,27769
reasm_ctx_eco,bench_fragment_cycles,4
reasm_ctx_eco,bench_fragment_cycles_104,4
reasm_ctx_eco,bench_fragment_cycles_96,4
reasm_ctx_eco,bench_fragment_cycles_ihl6,4
reasm_ctx_eco,bench_fragment_cycles_ihl8,4
reasm_ctx_eco,bench_fragment_cycles_ihl15,4
reasm_ctx_eco,bench_fragment_cycles_ihl15_nop,4
reasm_ctx_eco,bench_in_rate,1
reasm_ctx_eco,bench_out_rate,0.9957
reasm_ctx_eco,bench_out_rate_mtu576,0.9627
reasm_ctx_eco,bench_steady_end_ns,27477
reasm_ctx_eco,bench_steady_start_ns,7077
reasm_ctx_eco,cell_area_um2,5051.2
reasm_ctx_eco,core_area_um2,25096.3
reasm_ctx_eco,die_area_um2,25481.9
reasm_ctx_eco,excepted_endpoints,0
reasm_ctx_eco,exceptions,2
reasm_ctx_eco,hold_slack_ns,0.005786
reasm_ctx_eco,period_ns,1
reasm_ctx_eco,power_mw,58.2475
reasm_ctx_eco,setup_slack_ns,0.005266
reasm_ctx_eco,synth_cells,31576
reasm_ctx_eco,timed_endpoints,26286
reasm_ctx_eco,wire_length_um,495996
