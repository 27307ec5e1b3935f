name,figure,value
cunene_fic,bench_branch_cycles_per_check,1
cunene_fic,bench_branch_latency,4
cunene_fic,bench_fill_cycles_per_line,4
cunene_fic,bench_fill_latency,11
cunene_fic,cell_area_um2,6412.3
cunene_fic,core_area_um2,43099.9
cunene_fic,die_area_um2,44026.2
cunene_fic,excepted_endpoints,908
cunene_fic,exceptions,14
cunene_fic,hold_slack_ns,0.005998
cunene_fic,max_delays_ns,8.667
cunene_fic,period_ns,0.889
cunene_fic,power_mw,77.0316
cunene_fic,setup_slack_ns,0.085258
cunene_fic,synth_cells,40275
cunene_fic,timed_endpoints,26404
cunene_fic,wire_length_um,412106
cunene_fic_1333,bench_branch_cycles_per_check,1
cunene_fic_1333,bench_branch_latency,4
cunene_fic_1333,bench_fill_cycles_per_line,4
cunene_fic_1333,bench_fill_latency,11
cunene_fic_1333,cell_area_um2,6482.92
cunene_fic_1333,core_area_um2,43099.9
cunene_fic_1333,die_area_um2,44026.2
cunene_fic_1333,excepted_endpoints,912
cunene_fic_1333,exceptions,14
cunene_fic_1333,hold_slack_ns,0.009623
cunene_fic_1333,max_delays_ns,8.25
cunene_fic_1333,period_ns,0.75
cunene_fic_1333,power_mw,89.9879
cunene_fic_1333,setup_slack_ns,0.068258
cunene_fic_1333,synth_cells,40798
cunene_fic_1333,timed_endpoints,26416
cunene_fic_1333,wire_length_um,425608
cunene_fic_compact,bench_branch_cycles_per_check,1
cunene_fic_compact,bench_branch_latency,4
cunene_fic_compact,bench_fill_cycles_per_line,4
cunene_fic_compact,bench_fill_latency,11
cunene_fic_compact,cell_area_um2,6421.29
cunene_fic_compact,core_area_um2,34359.2
cunene_fic_compact,die_area_um2,35187.4
cunene_fic_compact,excepted_endpoints,912
cunene_fic_compact,exceptions,14
cunene_fic_compact,hold_slack_ns,0.009397
cunene_fic_compact,max_delays_ns,8.667
cunene_fic_compact,period_ns,0.889
cunene_fic_compact,power_mw,76.8755
cunene_fic_compact,setup_slack_ns,0.127718
cunene_fic_compact,synth_cells,40276
cunene_fic_compact,timed_endpoints,26416
cunene_fic_compact,wire_length_um,404121
cunene_fic_ident,bench_branch_cycles_per_check,1
cunene_fic_ident,bench_branch_latency,4
cunene_fic_ident,bench_fill_cycles_per_line,4
cunene_fic_ident,bench_fill_latency,11
cunene_fic_ident,cell_area_um2,6502.21
cunene_fic_ident,core_area_um2,43099.9
cunene_fic_ident,die_area_um2,44026.2
cunene_fic_ident,excepted_endpoints,912
cunene_fic_ident,exceptions,14
cunene_fic_ident,hold_slack_ns,0.00586
cunene_fic_ident,max_delays_ns,8.667
cunene_fic_ident,period_ns,0.889
cunene_fic_ident,power_mw,76.9152
cunene_fic_ident,setup_slack_ns,0.085776
cunene_fic_ident,synth_cells,40395
cunene_fic_ident,timed_endpoints,26416
cunene_fic_ident,wire_length_um,414841
cunene_fic_spare,bench_branch_cycles_per_check,1
cunene_fic_spare,bench_branch_latency,4
cunene_fic_spare,bench_fill_cycles_per_line,4
cunene_fic_spare,bench_fill_latency,11
cunene_fic_spare,cell_area_um2,6502.21
cunene_fic_spare,core_area_um2,43099.9
cunene_fic_spare,die_area_um2,44026.2
cunene_fic_spare,excepted_endpoints,912
cunene_fic_spare,exceptions,14
cunene_fic_spare,hold_slack_ns,0.006669
cunene_fic_spare,max_delays_ns,8.667
cunene_fic_spare,period_ns,0.889
cunene_fic_spare,power_mw,76.9144
cunene_fic_spare,setup_slack_ns,0.085639
cunene_fic_spare,synth_cells,40276
cunene_fic_spare,timed_endpoints,26416
cunene_fic_spare,wire_length_um,413384
cunene_fic_strict,bench_branch_cycles_per_check,1
cunene_fic_strict,bench_branch_latency,4
cunene_fic_strict,bench_fill_cycles_per_line,4
cunene_fic_strict,bench_fill_latency,11
cunene_fic_strict,cell_area_um2,6415.23
cunene_fic_strict,core_area_um2,43099.9
cunene_fic_strict,die_area_um2,44026.2
cunene_fic_strict,eco_cells_changed,44
cunene_fic_strict,excepted_endpoints,912
cunene_fic_strict,exceptions,14
cunene_fic_strict,hold_slack_ns,0.006446
cunene_fic_strict,max_delays_ns,8.667
cunene_fic_strict,period_ns,0.889
cunene_fic_strict,power_mw,76.9132
cunene_fic_strict,setup_slack_ns,0.085724
cunene_fic_strict,synth_cells,40276
cunene_fic_strict,timed_endpoints,26416
cunene_fic_strict,wire_length_um,412895
cunene_fic_wide,bench_branch_cycles_per_check,1
cunene_fic_wide,bench_branch_latency,4
cunene_fic_wide,bench_fill_cycles_per_line,4
cunene_fic_wide,bench_fill_latency,11
cunene_fic_wide,cell_area_um2,6630.28
cunene_fic_wide,core_area_um2,43099.9
cunene_fic_wide,die_area_um2,44026.2
cunene_fic_wide,excepted_endpoints,912
cunene_fic_wide,exceptions,14
cunene_fic_wide,hold_slack_ns,0.009246
cunene_fic_wide,max_delays_ns,8.667
cunene_fic_wide,period_ns,0.889
cunene_fic_wide,power_mw,80.7095
cunene_fic_wide,setup_slack_ns,0.084715
cunene_fic_wide,synth_cells,40788
cunene_fic_wide,timed_endpoints,25852
cunene_fic_wide,wire_length_um,409056
