name,figure,value
rbn_core,bench_bist_march_us,244
rbn_core,bench_bridge_wait_states,8
rbn_core,bench_bypass_latency_cycles,3
rbn_core,bench_bypass_return_cycles,5
rbn_core,bench_bypass_stall_cycles,0
rbn_core,bench_fabric_reset_longest_stall,0
rbn_core,bench_lane_samples_per_cycle,0.9814
rbn_core,bench_out_samples_per_cycle,0.9814
rbn_core,bench_power_down_hclk_cycles,11
rbn_core,bench_power_loss_longest_stall,0
rbn_core,bench_steady_end_ns,543524
rbn_core,bench_steady_start_ns,334841
rbn_core,bench_sustained_stall_cycles,0
rbn_core,bench_timeout_request_cycles,41
rbn_core,cell_area_um2,931656
rbn_core,core_area_um2,1.2492e+07
rbn_core,die_area_um2,1.25453e+07
rbn_core,excepted_endpoints,25004
rbn_core,exceptions,21
rbn_core,hold_slack_ns,0.028629
rbn_core,max_delays_ns,92.111
rbn_core,period_ns,11.111
rbn_core,power_mw,76.6872
rbn_core,setup_slack_ns,0.062459
rbn_core,synth_cells,36498
rbn_core,timed_endpoints,67609
rbn_core,wire_length_um,4.27775e+06
rbn_core-eco,bench_bist_march_us,244
rbn_core-eco,bench_bridge_wait_states,8
rbn_core-eco,bench_bypass_latency_cycles,3
rbn_core-eco,bench_bypass_return_cycles,5
rbn_core-eco,bench_bypass_stall_cycles,0
rbn_core-eco,bench_fabric_reset_longest_stall,0
rbn_core-eco,bench_lane_samples_per_cycle,0.9814
rbn_core-eco,bench_out_samples_per_cycle,0.9814
rbn_core-eco,bench_power_down_hclk_cycles,11
rbn_core-eco,bench_power_loss_longest_stall,0
rbn_core-eco,bench_steady_end_ns,543524
rbn_core-eco,bench_steady_start_ns,334841
rbn_core-eco,bench_sustained_stall_cycles,0
rbn_core-eco,bench_timeout_request_cycles,41
rbn_core-eco,cell_area_um2,926707
rbn_core-eco,core_area_um2,1.2492e+07
rbn_core-eco,die_area_um2,1.25453e+07
rbn_core-eco,excepted_endpoints,24990
rbn_core-eco,exceptions,21
rbn_core-eco,hold_slack_ns,0.030129
rbn_core-eco,max_delays_ns,92.111
rbn_core-eco,period_ns,11.111
rbn_core-eco,power_mw,76.5994
rbn_core-eco,setup_slack_ns,0.063554
rbn_core-eco,synth_cells,36462
rbn_core-eco,timed_endpoints,67602
rbn_core-eco,wire_length_um,4.23426e+06
triglav_rbn,bench_bist_march_us,244
triglav_rbn,bench_bridge_wait_states,8
triglav_rbn,bench_bypass_latency_cycles,3
triglav_rbn,bench_bypass_return_cycles,5
triglav_rbn,bench_bypass_stall_cycles,0
triglav_rbn,bench_fabric_reset_longest_stall,0
triglav_rbn,bench_lane_samples_per_cycle,0.9814
triglav_rbn,bench_out_samples_per_cycle,0.9814
triglav_rbn,bench_power_down_hclk_cycles,11
triglav_rbn,bench_power_loss_longest_stall,0
triglav_rbn,bench_steady_end_ns,543524
triglav_rbn,bench_steady_start_ns,334841
triglav_rbn,bench_sustained_stall_cycles,0
triglav_rbn,bench_timeout_request_cycles,41
triglav_rbn,cell_area_um2,86292.9
triglav_rbn,core_area_um2,1.32746e+07
triglav_rbn,die_area_um2,1.33549e+07
triglav_rbn,excepted_endpoints,2568
triglav_rbn,exceptions,36
triglav_rbn,hold_slack_ns,0.108202
triglav_rbn,max_delays_ns,94.444
triglav_rbn,period_ns,11.111
triglav_rbn,power_mw,83.246
triglav_rbn,setup_slack_ns,1.48295
triglav_rbn,synth_cells,3531
triglav_rbn,timed_endpoints,7439
triglav_rbn,wire_length_um,466178
triglav_rbn-eco,bench_bist_march_us,244
triglav_rbn-eco,bench_bridge_wait_states,8
triglav_rbn-eco,bench_bypass_latency_cycles,3
triglav_rbn-eco,bench_bypass_return_cycles,5
triglav_rbn-eco,bench_bypass_stall_cycles,0
triglav_rbn-eco,bench_fabric_reset_longest_stall,0
triglav_rbn-eco,bench_lane_samples_per_cycle,0.9814
triglav_rbn-eco,bench_out_samples_per_cycle,0.9814
triglav_rbn-eco,bench_power_down_hclk_cycles,11
triglav_rbn-eco,bench_power_loss_longest_stall,0
triglav_rbn-eco,bench_steady_end_ns,543524
triglav_rbn-eco,bench_steady_start_ns,334841
triglav_rbn-eco,bench_sustained_stall_cycles,0
triglav_rbn-eco,bench_timeout_request_cycles,41
triglav_rbn-eco,cell_area_um2,87352.5
triglav_rbn-eco,core_area_um2,1.32746e+07
triglav_rbn-eco,die_area_um2,1.33549e+07
triglav_rbn-eco,excepted_endpoints,2473
triglav_rbn-eco,exceptions,36
triglav_rbn-eco,hold_slack_ns,0.12636
triglav_rbn-eco,max_delays_ns,94.444
triglav_rbn-eco,period_ns,11.111
triglav_rbn-eco,power_mw,82.7668
triglav_rbn-eco,setup_slack_ns,1.56863
triglav_rbn-eco,synth_cells,3535
triglav_rbn-eco,timed_endpoints,7449
triglav_rbn-eco,wire_length_um,471214
