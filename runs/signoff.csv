name,figure,value
eremurus_txc,bench_block_cycles,192
eremurus_txc,cell_area_um2,13661.6
eremurus_txc,core_area_um2,25218.6
eremurus_txc,die_area_um2,25923.8
eremurus_txc,excepted_endpoints,504
eremurus_txc,exceptions,18
eremurus_txc,hold_slack_ns,0.007784
eremurus_txc,max_delays_ns,1.176
eremurus_txc,period_ns,1.176
eremurus_txc,power_mw,68.6307
eremurus_txc,setup_slack_ns,0.192492
eremurus_txc,synth_cells,61623
eremurus_txc,timed_endpoints,183796
eremurus_txc,wire_length_um,542646
eremurus_txc_1g,bench_block_cycles,192
eremurus_txc_1g,cell_area_um2,13549.3
eremurus_txc_1g,core_area_um2,25218.6
eremurus_txc_1g,die_area_um2,25923.8
eremurus_txc_1g,excepted_endpoints,488
eremurus_txc_1g,exceptions,18
eremurus_txc_1g,hold_slack_ns,0.00909
eremurus_txc_1g,max_delays_ns,1
eremurus_txc_1g,period_ns,1
eremurus_txc_1g,power_mw,80.1527
eremurus_txc_1g,setup_slack_ns,0.047218
eremurus_txc_1g,synth_cells,61633
eremurus_txc_1g,timed_endpoints,183796
eremurus_txc_1g,wire_length_um,542824
eremurus_txc_1g_force_raw,bench_block_cycles,192
eremurus_txc_1g_force_raw,cell_area_um2,13700.5
eremurus_txc_1g_force_raw,core_area_um2,25218.6
eremurus_txc_1g_force_raw,die_area_um2,25923.8
eremurus_txc_1g_force_raw,excepted_endpoints,488
eremurus_txc_1g_force_raw,exceptions,18
eremurus_txc_1g_force_raw,hold_slack_ns,0.00874
eremurus_txc_1g_force_raw,max_delays_ns,1
eremurus_txc_1g_force_raw,period_ns,1
eremurus_txc_1g_force_raw,power_mw,80.5793
eremurus_txc_1g_force_raw,setup_slack_ns,0.046275
eremurus_txc_1g_force_raw,synth_cells,63473
eremurus_txc_1g_force_raw,timed_endpoints,183804
eremurus_txc_1g_force_raw,wire_length_um,549822
eremurus_txc_force_raw,bench_block_cycles,192
eremurus_txc_force_raw,cell_area_um2,13663.5
eremurus_txc_force_raw,core_area_um2,25218.6
eremurus_txc_force_raw,die_area_um2,25923.8
eremurus_txc_force_raw,excepted_endpoints,504
eremurus_txc_force_raw,exceptions,18
eremurus_txc_force_raw,hold_slack_ns,0.009139
eremurus_txc_force_raw,max_delays_ns,1.176
eremurus_txc_force_raw,period_ns,1.176
eremurus_txc_force_raw,power_mw,68.6325
eremurus_txc_force_raw,setup_slack_ns,0.192477
eremurus_txc_force_raw,synth_cells,63449
eremurus_txc_force_raw,timed_endpoints,183804
eremurus_txc_force_raw,wire_length_um,543155
