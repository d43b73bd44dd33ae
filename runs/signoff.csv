name,figure,value
sfm_chip,bench_cycles_per_update,8
sfm_chip,bench_latency_cycles,67
sfm_chip,bench_sustained_end_ns,355122
sfm_chip,bench_sustained_start_ns,307126
sfm_chip,cell_area_um2,964439
sfm_chip,core_area_um2,2.75886e+06
sfm_chip,die_area_um2,5.88392e+06
sfm_chip,excepted_endpoints,2443
sfm_chip,exceptions,33
sfm_chip,hold_slack_ns,0.099029
sfm_chip,max_delays_ns,146.95
sfm_chip,period_ns,8.695
sfm_chip,power_mw,73.4144
sfm_chip,setup_slack_ns,0.43629
sfm_chip,synth_cells,37729
sfm_chip,timed_endpoints,36687
sfm_chip,wire_length_um,3.7857e+06
sfm_chip_eco,bench_cycles_per_update,8
sfm_chip_eco,bench_latency_cycles,67
sfm_chip_eco,bench_sustained_end_ns,355122
sfm_chip_eco,bench_sustained_start_ns,307126
sfm_chip_eco,cell_area_um2,964439
sfm_chip_eco,core_area_um2,2.75886e+06
sfm_chip_eco,die_area_um2,5.88392e+06
sfm_chip_eco,excepted_endpoints,2445
sfm_chip_eco,exceptions,33
sfm_chip_eco,hold_slack_ns,0.099029
sfm_chip_eco,max_delays_ns,146.95
sfm_chip_eco,period_ns,8.695
sfm_chip_eco,power_mw,73.4398
sfm_chip_eco,setup_slack_ns,0.425616
sfm_chip_eco,synth_cells,37770
sfm_chip_eco,timed_endpoints,36694
sfm_chip_eco,wire_length_um,3.7888e+06
sfm_chip_rev3,bench_cycles_per_update,8
sfm_chip_rev3,bench_latency_cycles,67
sfm_chip_rev3,bench_sustained_end_ns,355122
sfm_chip_rev3,bench_sustained_start_ns,307126
sfm_chip_rev3,cell_area_um2,964439
sfm_chip_rev3,core_area_um2,2.75886e+06
sfm_chip_rev3,die_area_um2,5.88392e+06
sfm_chip_rev3,excepted_endpoints,2445
sfm_chip_rev3,exceptions,33
sfm_chip_rev3,hold_slack_ns,0.099029
sfm_chip_rev3,max_delays_ns,146.95
sfm_chip_rev3,period_ns,8.695
sfm_chip_rev3,power_mw,73.4407
sfm_chip_rev3,setup_slack_ns,0.422512
sfm_chip_rev3,synth_cells,37786
sfm_chip_rev3,timed_endpoints,36694
sfm_chip_rev3,wire_length_um,3.78915e+06
sfm_chip_rev3_120,bench_cycles_per_update,8
sfm_chip_rev3_120,bench_latency_cycles,67
sfm_chip_rev3_120,bench_sustained_end_ns,340671
sfm_chip_rev3_120,bench_sustained_start_ns,294473
sfm_chip_rev3_120,cell_area_um2,964439
sfm_chip_rev3_120,core_area_um2,2.75886e+06
sfm_chip_rev3_120,die_area_um2,5.88392e+06
sfm_chip_rev3_120,excepted_endpoints,2445
sfm_chip_rev3_120,exceptions,33
sfm_chip_rev3_120,hold_slack_ns,0.099029
sfm_chip_rev3_120,max_delays_ns,152.025
sfm_chip_rev3_120,period_ns,8.333
sfm_chip_rev3_120,power_mw,76.637
sfm_chip_rev3_120,setup_slack_ns,0.25552
sfm_chip_rev3_120,synth_cells,37786
sfm_chip_rev3_120,timed_endpoints,36694
sfm_chip_rev3_120,wire_length_um,3.78915e+06
sfm_chip_rev4,bench_cycles_per_update,8
sfm_chip_rev4,bench_latency_cycles,67
sfm_chip_rev4,bench_sustained_end_ns,355122
sfm_chip_rev4,bench_sustained_start_ns,307126
sfm_chip_rev4,cell_area_um2,964439
sfm_chip_rev4,core_area_um2,2.75886e+06
sfm_chip_rev4,die_area_um2,5.88392e+06
sfm_chip_rev4,excepted_endpoints,2445
sfm_chip_rev4,exceptions,33
sfm_chip_rev4,hold_slack_ns,0.099029
sfm_chip_rev4,max_delays_ns,146.95
sfm_chip_rev4,period_ns,8.695
sfm_chip_rev4,power_mw,73.4518
sfm_chip_rev4,setup_slack_ns,0.419399
sfm_chip_rev4,synth_cells,37744
sfm_chip_rev4,timed_endpoints,36697
sfm_chip_rev4,wire_length_um,3.79092e+06
sfm_chip_rev4_120,bench_cycles_per_update,8
sfm_chip_rev4_120,bench_latency_cycles,67
sfm_chip_rev4_120,bench_sustained_end_ns,340671
sfm_chip_rev4_120,bench_sustained_start_ns,294473
sfm_chip_rev4_120,cell_area_um2,964439
sfm_chip_rev4_120,core_area_um2,2.75886e+06
sfm_chip_rev4_120,die_area_um2,5.88392e+06
sfm_chip_rev4_120,excepted_endpoints,2445
sfm_chip_rev4_120,exceptions,33
sfm_chip_rev4_120,hold_slack_ns,0.099029
sfm_chip_rev4_120,max_delays_ns,152.025
sfm_chip_rev4_120,period_ns,8.333
sfm_chip_rev4_120,power_mw,76.6485
sfm_chip_rev4_120,setup_slack_ns,0.255522
sfm_chip_rev4_120,synth_cells,37744
sfm_chip_rev4_120,timed_endpoints,36697
sfm_chip_rev4_120,wire_length_um,3.79092e+06
