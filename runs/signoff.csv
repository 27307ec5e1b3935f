name,figure,value
cunene_fic,bench_branch_cycles_per_check,1
cunene_fic,bench_branch_latency,4
cunene_fic,bench_fill_cycles_per_line,4
cunene_fic,bench_fill_latency,11
cunene_fic,cell_area_um2,6425.51
cunene_fic,core_area_um2,43099.9
cunene_fic,die_area_um2,44026.2
cunene_fic,excepted_endpoints,908
cunene_fic,exceptions,14
cunene_fic,hold_slack_ns,0.008961
cunene_fic,max_delays_ns,8.667
cunene_fic,period_ns,0.889
cunene_fic,power_mw,77.0441
cunene_fic,setup_slack_ns,0.142673
cunene_fic,synth_cells,40437
cunene_fic,timed_endpoints,26404
cunene_fic,wire_length_um,411012
cunene_fic_1333,bench_branch_cycles_per_check,1
cunene_fic_1333,bench_branch_latency,4
cunene_fic_1333,bench_fill_cycles_per_line,4
cunene_fic_1333,bench_fill_latency,11
cunene_fic_1333,cell_area_um2,6476.29
cunene_fic_1333,core_area_um2,43099.9
cunene_fic_1333,die_area_um2,44026.2
cunene_fic_1333,excepted_endpoints,912
cunene_fic_1333,exceptions,14
cunene_fic_1333,hold_slack_ns,0.008436
cunene_fic_1333,max_delays_ns,8.25
cunene_fic_1333,period_ns,0.75
cunene_fic_1333,power_mw,90.0372
cunene_fic_1333,setup_slack_ns,0.082963
cunene_fic_1333,synth_cells,41481
cunene_fic_1333,timed_endpoints,26416
cunene_fic_1333,wire_length_um,432601
cunene_fic_compact,bench_branch_cycles_per_check,1
cunene_fic_compact,bench_branch_latency,4
cunene_fic_compact,bench_fill_cycles_per_line,4
cunene_fic_compact,bench_fill_latency,11
cunene_fic_compact,cell_area_um2,6531.43
cunene_fic_compact,core_area_um2,34359.2
cunene_fic_compact,die_area_um2,35187.4
cunene_fic_compact,excepted_endpoints,912
cunene_fic_compact,exceptions,14
cunene_fic_compact,hold_slack_ns,0.008899
cunene_fic_compact,max_delays_ns,8.667
cunene_fic_compact,period_ns,0.889
cunene_fic_compact,power_mw,76.8695
cunene_fic_compact,setup_slack_ns,0.091874
cunene_fic_compact,synth_cells,40416
cunene_fic_compact,timed_endpoints,26416
cunene_fic_compact,wire_length_um,413486
cunene_fic_ident,bench_branch_cycles_per_check,1
cunene_fic_ident,bench_branch_latency,4
cunene_fic_ident,bench_fill_cycles_per_line,4
cunene_fic_ident,bench_fill_latency,11
cunene_fic_ident,cell_area_um2,6506.27
cunene_fic_ident,core_area_um2,43099.9
cunene_fic_ident,die_area_um2,44026.2
cunene_fic_ident,excepted_endpoints,912
cunene_fic_ident,exceptions,14
cunene_fic_ident,hold_slack_ns,0.003207
cunene_fic_ident,max_delays_ns,8.667
cunene_fic_ident,period_ns,0.889
cunene_fic_ident,power_mw,76.9294
cunene_fic_ident,setup_slack_ns,0.14269
cunene_fic_ident,synth_cells,40334
cunene_fic_ident,timed_endpoints,26416
cunene_fic_ident,wire_length_um,414277
cunene_fic_spare,bench_branch_cycles_per_check,1
cunene_fic_spare,bench_branch_latency,4
cunene_fic_spare,bench_fill_cycles_per_line,4
cunene_fic_spare,bench_fill_latency,11
cunene_fic_spare,cell_area_um2,6506.27
cunene_fic_spare,core_area_um2,43099.9
cunene_fic_spare,die_area_um2,44026.2
cunene_fic_spare,excepted_endpoints,912
cunene_fic_spare,exceptions,14
cunene_fic_spare,hold_slack_ns,0.003115
cunene_fic_spare,max_delays_ns,8.667
cunene_fic_spare,period_ns,0.889
cunene_fic_spare,power_mw,76.9286
cunene_fic_spare,setup_slack_ns,0.142461
cunene_fic_spare,synth_cells,40416
cunene_fic_spare,timed_endpoints,26416
cunene_fic_spare,wire_length_um,412419
cunene_fic_strict,bench_branch_cycles_per_check,1
cunene_fic_strict,bench_branch_latency,4
cunene_fic_strict,bench_fill_cycles_per_line,4
cunene_fic_strict,bench_fill_latency,11
cunene_fic_strict,cell_area_um2,6428.44
cunene_fic_strict,core_area_um2,43099.9
cunene_fic_strict,die_area_um2,44026.2
cunene_fic_strict,eco_cells_changed,46
cunene_fic_strict,excepted_endpoints,912
cunene_fic_strict,exceptions,14
cunene_fic_strict,hold_slack_ns,0.003118
cunene_fic_strict,max_delays_ns,8.667
cunene_fic_strict,period_ns,0.889
cunene_fic_strict,power_mw,76.9276
cunene_fic_strict,setup_slack_ns,0.142798
cunene_fic_strict,synth_cells,40416
cunene_fic_strict,timed_endpoints,26416
cunene_fic_strict,wire_length_um,411984
cunene_fic_wide,bench_branch_cycles_per_check,1
cunene_fic_wide,bench_branch_latency,4
cunene_fic_wide,bench_fill_cycles_per_line,4
cunene_fic_wide,bench_fill_latency,11
cunene_fic_wide,cell_area_um2,6666.06
cunene_fic_wide,core_area_um2,43099.9
cunene_fic_wide,die_area_um2,44026.2
cunene_fic_wide,excepted_endpoints,912
cunene_fic_wide,exceptions,14
cunene_fic_wide,hold_slack_ns,0.009162
cunene_fic_wide,max_delays_ns,8.667
cunene_fic_wide,period_ns,0.889
cunene_fic_wide,power_mw,80.7969
cunene_fic_wide,setup_slack_ns,0.067299
cunene_fic_wide,synth_cells,40847
cunene_fic_wide,timed_endpoints,25852
cunene_fic_wide,wire_length_um,423624
