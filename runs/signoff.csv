name,figure,value
bse_panel,bench_cycles,2347
bse_panel,bench_stall_cycles,4888
bse_panel,cell_area_um2,4339.33
bse_panel,core_area_um2,21179
bse_panel,die_area_um2,22455
bse_panel,excepted_endpoints,0
bse_panel,exceptions,4
bse_panel,hold_slack_ns,0.005401
bse_panel,period_ns,0.9042
bse_panel,power_mw,19.8904
bse_panel,setup_slack_ns,0.013151
bse_panel,synth_cells,25908
bse_panel,timed_endpoints,24468
bse_panel,wire_length_um,228788
bse_top,bench_cycles,2347
bse_top,bench_stall_cycles,4888
bse_top,cell_area_um2,6606.07
bse_top,core_area_um2,130775
bse_top,die_area_um2,132348
bse_top,excepted_endpoints,26
bse_top,exceptions,11
bse_top,hold_slack_ns,-0.010167
bse_top,max_delays_ns,0.9042
bse_top,period_ns,0.9042
bse_top,power_mw,115.577
bse_top,setup_slack_ns,-0.022868
bse_top,synth_cells,36803
bse_top,timed_endpoints,76184
bse_top,wire_length_um,711420
bse_top_eco,bench_cycles,2347
bse_top_eco,bench_stall_cycles,4888
bse_top_eco,cell_area_um2,6612.26
bse_top_eco,core_area_um2,130775
bse_top_eco,die_area_um2,132348
bse_top_eco,excepted_endpoints,26
bse_top_eco,exceptions,11
bse_top_eco,hold_slack_ns,0.002004
bse_top_eco,max_delays_ns,0.9042
bse_top_eco,period_ns,0.9042
bse_top_eco,power_mw,115.574
bse_top_eco,setup_slack_ns,-0.01429
bse_top_eco,synth_cells,36803
bse_top_eco,timed_endpoints,76184
bse_top_eco,wire_length_um,711630
bse_top_eco2,bench_cycles,2347
bse_top_eco2,bench_stall_cycles,4888
bse_top_eco2,cell_area_um2,6613.07
bse_top_eco2,core_area_um2,130775
bse_top_eco2,die_area_um2,132348
bse_top_eco2,excepted_endpoints,26
bse_top_eco2,exceptions,11
bse_top_eco2,hold_slack_ns,0.002154
bse_top_eco2,max_delays_ns,0.9042
bse_top_eco2,period_ns,0.9042
bse_top_eco2,power_mw,115.574
bse_top_eco2,setup_slack_ns,-0.014074
bse_top_eco2,synth_cells,36803
bse_top_eco2,timed_endpoints,76184
bse_top_eco2,wire_length_um,711570
