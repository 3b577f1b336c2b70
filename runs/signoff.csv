name,figure,value
kokopu_srs,bench_pass_cycles,321
kokopu_srs,bench_quiet_step_cycles,324
kokopu_srs,cell_area_um2,17126.2
kokopu_srs,core_area_um2,43473.3
kokopu_srs,die_area_um2,44433.3
kokopu_srs,excepted_endpoints,5748
kokopu_srs,exceptions,9
kokopu_srs,hold_slack_ns,0.004691
kokopu_srs,max_delays_ns,1
kokopu_srs,period_ns,1.111
kokopu_srs,power_mw,91.3781
kokopu_srs,setup_slack_ns,0.017045
kokopu_srs,synth_cells,119677
kokopu_srs,timed_endpoints,67078
kokopu_srs,wire_length_um,850142
kokopu_srs_north,bench_pass_cycles,321
kokopu_srs_north,bench_quiet_step_cycles,324
kokopu_srs_north,cell_area_um2,17153.5
kokopu_srs_north,core_area_um2,39969.9
kokopu_srs_north,die_area_um2,40904.3
kokopu_srs_north,excepted_endpoints,5748
kokopu_srs_north,exceptions,9
kokopu_srs_north,hold_slack_ns,0.002664
kokopu_srs_north,max_delays_ns,1
kokopu_srs_north,period_ns,1.111
kokopu_srs_north,power_mw,91.7541
kokopu_srs_north,setup_slack_ns,0.003928
kokopu_srs_north,synth_cells,119677
kokopu_srs_north,timed_endpoints,67078
kokopu_srs_north,wire_length_um,1.01624e+06
kokopu_srs_north_overrun,bench_pass_cycles,321
kokopu_srs_north_overrun,bench_quiet_step_cycles,324
kokopu_srs_north_overrun,cell_area_um2,17211.4
kokopu_srs_north_overrun,core_area_um2,39969.9
kokopu_srs_north_overrun,die_area_um2,40904.3
kokopu_srs_north_overrun,excepted_endpoints,5828
kokopu_srs_north_overrun,exceptions,9
kokopu_srs_north_overrun,hold_slack_ns,0.004879
kokopu_srs_north_overrun,max_delays_ns,1
kokopu_srs_north_overrun,period_ns,1.111
kokopu_srs_north_overrun,power_mw,91.823
kokopu_srs_north_overrun,setup_slack_ns,0.002021
kokopu_srs_north_overrun,synth_cells,120255
kokopu_srs_north_overrun,timed_endpoints,67242
kokopu_srs_north_overrun,wire_length_um,1.02699e+06
kokopu_srs_north_v2,bench_pass_cycles,321
kokopu_srs_north_v2,bench_quiet_step_cycles,324
kokopu_srs_north_v2,cell_area_um2,17673.9
kokopu_srs_north_v2,core_area_um2,39969.9
kokopu_srs_north_v2,die_area_um2,40904.3
kokopu_srs_north_v2,excepted_endpoints,5830
kokopu_srs_north_v2,exceptions,9
kokopu_srs_north_v2,hold_slack_ns,0.007314
kokopu_srs_north_v2,max_delays_ns,1
kokopu_srs_north_v2,period_ns,1.111
kokopu_srs_north_v2,power_mw,92.4368
kokopu_srs_north_v2,setup_slack_ns,0.03332
kokopu_srs_north_v2,synth_cells,120423
kokopu_srs_north_v2,timed_endpoints,67246
kokopu_srs_north_v2,wire_length_um,1.03801e+06
kokopu_srs_overrun,bench_pass_cycles,321
kokopu_srs_overrun,bench_quiet_step_cycles,324
kokopu_srs_overrun,cell_area_um2,17183.1
kokopu_srs_overrun,core_area_um2,43473.3
kokopu_srs_overrun,die_area_um2,44433.3
kokopu_srs_overrun,excepted_endpoints,5828
kokopu_srs_overrun,exceptions,9
kokopu_srs_overrun,hold_slack_ns,0.004463
kokopu_srs_overrun,max_delays_ns,1
kokopu_srs_overrun,period_ns,1.111
kokopu_srs_overrun,power_mw,91.413
kokopu_srs_overrun,setup_slack_ns,0.004351
kokopu_srs_overrun,synth_cells,120255
kokopu_srs_overrun,timed_endpoints,67242
kokopu_srs_overrun,wire_length_um,861465
kokopu_srs_v2,bench_pass_cycles,321
kokopu_srs_v2,bench_quiet_step_cycles,324
kokopu_srs_v2,cell_area_um2,17513.8
kokopu_srs_v2,core_area_um2,43473.3
kokopu_srs_v2,die_area_um2,44433.3
kokopu_srs_v2,excepted_endpoints,5830
kokopu_srs_v2,exceptions,9
kokopu_srs_v2,hold_slack_ns,0.007313
kokopu_srs_v2,max_delays_ns,1
kokopu_srs_v2,period_ns,1.111
kokopu_srs_v2,power_mw,91.8044
kokopu_srs_v2,setup_slack_ns,0.019063
kokopu_srs_v2,synth_cells,120423
kokopu_srs_v2,timed_endpoints,67246
kokopu_srs_v2,wire_length_um,854236
kokopu_srs_v2_trial,bench_pass_cycles,321
kokopu_srs_v2_trial,bench_quiet_step_cycles,324
kokopu_srs_v2_trial,cell_area_um2,17513.8
kokopu_srs_v2_trial,core_area_um2,43473.3
kokopu_srs_v2_trial,die_area_um2,44433.3
kokopu_srs_v2_trial,excepted_endpoints,5830
kokopu_srs_v2_trial,exceptions,9
kokopu_srs_v2_trial,hold_slack_ns,0.007313
kokopu_srs_v2_trial,max_delays_ns,1
kokopu_srs_v2_trial,period_ns,1.111
kokopu_srs_v2_trial,power_mw,91.8045
kokopu_srs_v2_trial,setup_slack_ns,0.019063
kokopu_srs_v2_trial,synth_cells,120423
kokopu_srs_v2_trial,timed_endpoints,67246
kokopu_srs_v2_trial,wire_length_um,854237
