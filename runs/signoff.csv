name,figure,value
eremurus_txc,bench_block_cycles,192
eremurus_txc,cell_area_um2,12799
eremurus_txc,core_area_um2,25218.6
eremurus_txc,die_area_um2,25923.8
eremurus_txc,excepted_endpoints,460
eremurus_txc,exceptions,18
eremurus_txc,hold_slack_ns,0.007789
eremurus_txc,logic_and_clock_power_mw,20.1251
eremurus_txc,max_delays_ns,1.176
eremurus_txc,period_ns,1.176
eremurus_txc,power_mw,64.6039
eremurus_txc,setup_slack_ns,0.182644
eremurus_txc,synth_cells,60926
eremurus_txc,timed_endpoints,178876
eremurus_txc,wire_length_um,555533
eremurus_txc_1g,bench_block_cycles,192
eremurus_txc_1g,cell_area_um2,13030
eremurus_txc_1g,core_area_um2,25218.6
eremurus_txc_1g,die_area_um2,25923.8
eremurus_txc_1g,excepted_endpoints,456
eremurus_txc_1g,exceptions,18
eremurus_txc_1g,hold_slack_ns,0.007763
eremurus_txc_1g,logic_and_clock_power_mw,24.8669
eremurus_txc_1g,max_delays_ns,1
eremurus_txc_1g,period_ns,1
eremurus_txc_1g,power_mw,76.2719
eremurus_txc_1g,setup_slack_ns,0.03217
eremurus_txc_1g,synth_cells,60187
eremurus_txc_1g,timed_endpoints,178852
eremurus_txc_1g,wire_length_um,540983
eremurus_txc_1g_force_raw,bench_block_cycles,192
eremurus_txc_1g_force_raw,cell_area_um2,13030
eremurus_txc_1g_force_raw,core_area_um2,25218.6
eremurus_txc_1g_force_raw,die_area_um2,25923.8
eremurus_txc_1g_force_raw,excepted_endpoints,456
eremurus_txc_1g_force_raw,exceptions,18
eremurus_txc_1g_force_raw,hold_slack_ns,0.007616
eremurus_txc_1g_force_raw,logic_and_clock_power_mw,24.8694
eremurus_txc_1g_force_raw,max_delays_ns,1
eremurus_txc_1g_force_raw,period_ns,1
eremurus_txc_1g_force_raw,power_mw,76.2741
eremurus_txc_1g_force_raw,setup_slack_ns,0.032419
eremurus_txc_1g_force_raw,synth_cells,62368
eremurus_txc_1g_force_raw,timed_endpoints,178860
eremurus_txc_1g_force_raw,wire_length_um,541298
eremurus_txc_compact,bench_block_cycles,192
eremurus_txc_compact,cell_area_um2,12705.7
eremurus_txc_compact,core_area_um2,22632.8
eremurus_txc_compact,die_area_um2,23328
eremurus_txc_compact,excepted_endpoints,456
eremurus_txc_compact,exceptions,18
eremurus_txc_compact,hold_slack_ns,0.007192
eremurus_txc_compact,logic_and_clock_power_mw,20.6141
eremurus_txc_compact,max_delays_ns,1.176
eremurus_txc_compact,period_ns,1.176
eremurus_txc_compact,power_mw,64.7398
eremurus_txc_compact,setup_slack_ns,0.206122
eremurus_txc_compact,synth_cells,60103
eremurus_txc_compact,timed_endpoints,178879
eremurus_txc_compact,wire_length_um,517678
eremurus_txc_compact_force_raw,bench_block_cycles,192
eremurus_txc_compact_force_raw,cell_area_um2,12770.3
eremurus_txc_compact_force_raw,core_area_um2,22632.8
eremurus_txc_compact_force_raw,die_area_um2,23328
eremurus_txc_compact_force_raw,excepted_endpoints,456
eremurus_txc_compact_force_raw,exceptions,18
eremurus_txc_compact_force_raw,hold_slack_ns,0.009053
eremurus_txc_compact_force_raw,logic_and_clock_power_mw,20.6165
eremurus_txc_compact_force_raw,max_delays_ns,1.176
eremurus_txc_compact_force_raw,period_ns,1.176
eremurus_txc_compact_force_raw,power_mw,64.7138
eremurus_txc_compact_force_raw,setup_slack_ns,0.213205
eremurus_txc_compact_force_raw,synth_cells,61963
eremurus_txc_compact_force_raw,timed_endpoints,178887
eremurus_txc_compact_force_raw,wire_length_um,522003
eremurus_txc_force_raw,bench_block_cycles,192
eremurus_txc_force_raw,cell_area_um2,12799
eremurus_txc_force_raw,core_area_um2,25218.6
eremurus_txc_force_raw,die_area_um2,25923.8
eremurus_txc_force_raw,excepted_endpoints,460
eremurus_txc_force_raw,exceptions,18
eremurus_txc_force_raw,hold_slack_ns,0.007785
eremurus_txc_force_raw,logic_and_clock_power_mw,20.1277
eremurus_txc_force_raw,max_delays_ns,1.176
eremurus_txc_force_raw,period_ns,1.176
eremurus_txc_force_raw,power_mw,64.606
eremurus_txc_force_raw,setup_slack_ns,0.182416
eremurus_txc_force_raw,synth_cells,61963
eremurus_txc_force_raw,timed_endpoints,178884
eremurus_txc_force_raw,wire_length_um,555863
