name,figure,value
fmc_part,bench_channel_vectors_per_clock,512
fmc_part,bench_channels,128
fmc_part,bench_cycles,23973
fmc_part,bench_stream_end_ns,69680
fmc_part,bench_stream_start_ns,45930
fmc_part,cell_area_um2,346697
fmc_part,core_area_um2,1.09853e+06
fmc_part,die_area_um2,1.11584e+06
fmc_part,excepted_endpoints,0
fmc_part,exceptions,3
fmc_part,hold_slack_ns,0.082865
fmc_part,period_ns,6.25
fmc_part,power_mw,10.3305
fmc_part,setup_slack_ns,0.464873
fmc_part,synth_cells,13782
fmc_part,timed_endpoints,16994
fmc_part,vectors_per_channel_clock,4
fmc_part,wire_length_um,1.58228e+06
fmc_part_v2,bench_channel_vectors_per_clock,512
fmc_part_v2,bench_channels,128
fmc_part_v2,bench_cycles,23973
fmc_part_v2,bench_stream_end_ns,69680
fmc_part_v2,bench_stream_start_ns,45930
fmc_part_v2,cell_area_um2,354677
fmc_part_v2,core_area_um2,1.09853e+06
fmc_part_v2,die_area_um2,1.11584e+06
fmc_part_v2,excepted_endpoints,0
fmc_part_v2,exceptions,3
fmc_part_v2,hold_slack_ns,0.066017
fmc_part_v2,period_ns,6.25
fmc_part_v2,power_mw,11.1535
fmc_part_v2,setup_slack_ns,0.256288
fmc_part_v2,synth_cells,13782
fmc_part_v2,timed_endpoints,16994
fmc_part_v2,vectors_per_channel_clock,4
fmc_part_v2,wire_length_um,1.59949e+06
fmc_part_v3,bench_channel_vectors_per_clock,512
fmc_part_v3,bench_channels,128
fmc_part_v3,bench_cycles,23989
fmc_part_v3,bench_stream_end_ns,69680
fmc_part_v3,bench_stream_start_ns,45930
fmc_part_v3,cell_area_um2,369575
fmc_part_v3,core_area_um2,1.09853e+06
fmc_part_v3,die_area_um2,1.11584e+06
fmc_part_v3,excepted_endpoints,0
fmc_part_v3,exceptions,3
fmc_part_v3,hold_slack_ns,0.09631
fmc_part_v3,period_ns,6.25
fmc_part_v3,power_mw,9.50428
fmc_part_v3,setup_slack_ns,0.49047
fmc_part_v3,synth_cells,13761
fmc_part_v3,timed_endpoints,17092
fmc_part_v3,vectors_per_channel_clock,4
fmc_part_v3,wire_length_um,1.65066e+06
fmc_part_v3_eco,bench_channel_vectors_per_clock,512
fmc_part_v3_eco,bench_channels,128
fmc_part_v3_eco,bench_cycles,23989
fmc_part_v3_eco,bench_stream_end_ns,69680
fmc_part_v3_eco,bench_stream_start_ns,45930
fmc_part_v3_eco,cell_area_um2,369575
fmc_part_v3_eco,core_area_um2,1.09853e+06
fmc_part_v3_eco,die_area_um2,1.11584e+06
fmc_part_v3_eco,excepted_endpoints,0
fmc_part_v3_eco,exceptions,3
fmc_part_v3_eco,hold_slack_ns,0.095544
fmc_part_v3_eco,period_ns,6.25
fmc_part_v3_eco,power_mw,9.54117
fmc_part_v3_eco,setup_slack_ns,0.346584
fmc_part_v3_eco,synth_cells,13967
fmc_part_v3_eco,timed_endpoints,17112
fmc_part_v3_eco,vectors_per_channel_clock,4
fmc_part_v3_eco,wire_length_um,1.6537e+06
fmc_top,bench_channel_vectors_per_clock,512
fmc_top,bench_channels,128
fmc_top,bench_cycles,23973
fmc_top,bench_stream_end_ns,69680
fmc_top,bench_stream_start_ns,45930
fmc_top,cell_area_um2,131575
fmc_top,core_area_um2,5.58969e+06
fmc_top,die_area_um2,5.6305e+06
fmc_top,excepted_endpoints,352
fmc_top,exceptions,19
fmc_top,hold_slack_ns,0.089949
fmc_top,max_delays_ns,6.25
fmc_top,period_ns,6.25
fmc_top,power_mw,47.1845
fmc_top,setup_slack_ns,0.217324
fmc_top,synth_cells,2680
fmc_top,timed_endpoints,8356
fmc_top,vectors_per_channel_clock,4
fmc_top,wire_length_um,639526
fmc_top_eco,bench_channel_vectors_per_clock,512
fmc_top_eco,bench_channels,128
fmc_top_eco,bench_cycles,23989
fmc_top_eco,bench_stream_end_ns,69680
fmc_top_eco,bench_stream_start_ns,45930
fmc_top_eco,cell_area_um2,131715
fmc_top_eco,core_area_um2,5.58969e+06
fmc_top_eco,die_area_um2,5.6305e+06
fmc_top_eco,excepted_endpoints,352
fmc_top_eco,exceptions,19
fmc_top_eco,hold_slack_ns,0.089949
fmc_top_eco,max_delays_ns,6.25
fmc_top_eco,period_ns,6.25
fmc_top_eco,power_mw,47.1918
fmc_top_eco,setup_slack_ns,0.217324
fmc_top_eco,synth_cells,2663
fmc_top_eco,timed_endpoints,8361
fmc_top_eco,vectors_per_channel_clock,4
fmc_top_eco,wire_length_um,640495
fmc_top_v2,bench_channel_vectors_per_clock,512
fmc_top_v2,bench_channels,128
fmc_top_v2,bench_cycles,23989
fmc_top_v2,bench_stream_end_ns,69680
fmc_top_v2,bench_stream_start_ns,45930
fmc_top_v2,cell_area_um2,140504
fmc_top_v2,core_area_um2,5.58969e+06
fmc_top_v2,die_area_um2,5.6305e+06
fmc_top_v2,excepted_endpoints,352
fmc_top_v2,exceptions,19
fmc_top_v2,hold_slack_ns,0.081933
fmc_top_v2,max_delays_ns,6.25
fmc_top_v2,period_ns,6.25
fmc_top_v2,power_mw,51.2454
fmc_top_v2,setup_slack_ns,0.238511
fmc_top_v2,synth_cells,2665
fmc_top_v2,timed_endpoints,8365
fmc_top_v2,vectors_per_channel_clock,4
fmc_top_v2,wire_length_um,654811
fmc_top_v2_eco,bench_channel_vectors_per_clock,512
fmc_top_v2_eco,bench_channels,128
fmc_top_v2_eco,bench_cycles,23989
fmc_top_v2_eco,bench_stream_end_ns,69680
fmc_top_v2_eco,bench_stream_start_ns,45930
fmc_top_v2_eco,cell_area_um2,140504
fmc_top_v2_eco,core_area_um2,5.58969e+06
fmc_top_v2_eco,die_area_um2,5.6305e+06
fmc_top_v2_eco,excepted_endpoints,352
fmc_top_v2_eco,exceptions,19
fmc_top_v2_eco,hold_slack_ns,0.081933
fmc_top_v2_eco,max_delays_ns,6.25
fmc_top_v2_eco,period_ns,6.25
fmc_top_v2_eco,power_mw,51.2453
fmc_top_v2_eco,setup_slack_ns,0.238511
fmc_top_v2_eco,synth_cells,2707
fmc_top_v2_eco,timed_endpoints,8370
fmc_top_v2_eco,vectors_per_channel_clock,4
fmc_top_v2_eco,wire_length_um,656245
fmc_top_v3,bench_channel_vectors_per_clock,512
fmc_top_v3,bench_channels,128
fmc_top_v3,bench_cycles,23989
fmc_top_v3,bench_stream_end_ns,69680
fmc_top_v3,bench_stream_start_ns,45930
fmc_top_v3,cell_area_um2,143394
fmc_top_v3,core_area_um2,5.58969e+06
fmc_top_v3,die_area_um2,5.6305e+06
fmc_top_v3,excepted_endpoints,352
fmc_top_v3,exceptions,19
fmc_top_v3,hold_slack_ns,0.111957
fmc_top_v3,max_delays_ns,6.25
fmc_top_v3,period_ns,6.25
fmc_top_v3,power_mw,44.0251
fmc_top_v3,setup_slack_ns,0.260362
fmc_top_v3,synth_cells,2697
fmc_top_v3,timed_endpoints,8374
fmc_top_v3,vectors_per_channel_clock,4
fmc_top_v3,wire_length_um,665221
fmc_top_v3_eco,bench_channel_vectors_per_clock,512
fmc_top_v3_eco,bench_channels,128
fmc_top_v3_eco,bench_cycles,23989
fmc_top_v3_eco,bench_stream_end_ns,69680
fmc_top_v3_eco,bench_stream_start_ns,45930
fmc_top_v3_eco,cell_area_um2,143394
fmc_top_v3_eco,core_area_um2,5.58969e+06
fmc_top_v3_eco,die_area_um2,5.6305e+06
fmc_top_v3_eco,excepted_endpoints,352
fmc_top_v3_eco,exceptions,19
fmc_top_v3_eco,hold_slack_ns,0.111957
fmc_top_v3_eco,max_delays_ns,6.25
fmc_top_v3_eco,period_ns,6.25
fmc_top_v3_eco,power_mw,44.1727
fmc_top_v3_eco,setup_slack_ns,0.260362
fmc_top_v3_eco,synth_cells,2697
fmc_top_v3_eco,timed_endpoints,8374
fmc_top_v3_eco,vectors_per_channel_clock,4
fmc_top_v3_eco,wire_length_um,665221
fmc_top_v3_eco2,bench_channel_vectors_per_clock,512
fmc_top_v3_eco2,bench_channels,128
fmc_top_v3_eco2,bench_cycles,23989
fmc_top_v3_eco2,bench_stream_end_ns,69680
fmc_top_v3_eco2,bench_stream_start_ns,45930
fmc_top_v3_eco2,cell_area_um2,143394
fmc_top_v3_eco2,core_area_um2,5.58969e+06
fmc_top_v3_eco2,die_area_um2,5.6305e+06
fmc_top_v3_eco2,excepted_endpoints,352
fmc_top_v3_eco2,exceptions,19
fmc_top_v3_eco2,hold_slack_ns,0.111957
fmc_top_v3_eco2,max_delays_ns,6.25
fmc_top_v3_eco2,period_ns,6.25
fmc_top_v3_eco2,power_mw,44.1727
fmc_top_v3_eco2,setup_slack_ns,0.260362
fmc_top_v3_eco2,synth_cells,2673
fmc_top_v3_eco2,timed_endpoints,8373
fmc_top_v3_eco2,vectors_per_channel_clock,4
fmc_top_v3_eco2,wire_length_um,666328
