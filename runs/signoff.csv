name,figure,value
rtr_core,bench_latency_margin_cycles,2
rtr_core,bench_min_flits_per_kcycle,1000
rtr_core,bench_shared_lanes_flits_per_kcycle,1000
rtr_core,bench_starved_lane_flits_per_kcycle,1000
rtr_core,cell_area_um2,18486.7
rtr_core,core_area_um2,62484.4
rtr_core,die_area_um2,68596.5
rtr_core,excepted_endpoints,8
rtr_core,exceptions,7
rtr_core,hold_slack_ns,0.012214
rtr_core,max_delays_ns,3
rtr_core,period_ns,1
rtr_core,power_mw,90.371
rtr_core,setup_slack_ns,0.07363
rtr_core,synth_cells,83570
rtr_core,timed_endpoints,134728
rtr_core,wire_length_um,1.62077e+06
rtr_core-credit,bench_axi_compared_cycles,3182
rtr_core-credit,bench_latency_margin_cycles,2
rtr_core-credit,bench_min_flits_per_kcycle,1000
rtr_core-credit,bench_shared_lanes_flits_per_kcycle,1000
rtr_core-credit,bench_starved_lane_flits_per_kcycle,1000
rtr_core-credit,cell_area_um2,18505.6
rtr_core-credit,core_area_um2,62484.4
rtr_core-credit,die_area_um2,68596.5
rtr_core-credit,eco_cells_added_or_moved,269
rtr_core-credit,excepted_endpoints,8
rtr_core-credit,exceptions,7
rtr_core-credit,hold_slack_ns,0.012215
rtr_core-credit,max_delays_ns,3
rtr_core-credit,period_ns,1
rtr_core-credit,power_mw,90.4126
rtr_core-credit,setup_slack_ns,0.021227
rtr_core-credit,synth_cells,83551
rtr_core-credit,timed_endpoints,134792
rtr_core-credit,wire_length_um,1.62427e+06
rtr_core-eco,bench_latency_margin_cycles,2
rtr_core-eco,bench_min_flits_per_kcycle,1000
rtr_core-eco,bench_shared_lanes_flits_per_kcycle,1000
rtr_core-eco,bench_starved_lane_flits_per_kcycle,1000
rtr_core-eco,cell_area_um2,18492.8
rtr_core-eco,core_area_um2,62484.4
rtr_core-eco,die_area_um2,68596.5
rtr_core-eco,eco_cells_added_or_moved,206
rtr_core-eco,excepted_endpoints,8
rtr_core-eco,exceptions,7
rtr_core-eco,hold_slack_ns,0.01221
rtr_core-eco,max_delays_ns,3
rtr_core-eco,period_ns,1
rtr_core-eco,power_mw,90.0682
rtr_core-eco,setup_slack_ns,0.030804
rtr_core-eco,synth_cells,83046
rtr_core-eco,timed_endpoints,134732
rtr_core-eco,wire_length_um,1.62326e+06
rtr_core-eco-credit,bench_axi_compared_cycles,3227
rtr_core-eco-credit,bench_latency_margin_cycles,2
rtr_core-eco-credit,bench_min_flits_per_kcycle,1000
rtr_core-eco-credit,bench_shared_lanes_flits_per_kcycle,1000
rtr_core-eco-credit,bench_starved_lane_flits_per_kcycle,1000
rtr_core-eco-credit,cell_area_um2,18511.7
rtr_core-eco-credit,core_area_um2,62484.4
rtr_core-eco-credit,die_area_um2,68596.5
rtr_core-eco-credit,eco_cells_added_or_moved,266
rtr_core-eco-credit,excepted_endpoints,8
rtr_core-eco-credit,exceptions,7
rtr_core-eco-credit,hold_slack_ns,0.012186
rtr_core-eco-credit,max_delays_ns,3
rtr_core-eco-credit,period_ns,1
rtr_core-eco-credit,power_mw,90.1108
rtr_core-eco-credit,setup_slack_ns,0.020116
rtr_core-eco-credit,synth_cells,83309
rtr_core-eco-credit,timed_endpoints,134796
rtr_core-eco-credit,wire_length_um,1.62676e+06
rtr_core-eco-repair,bench_axi_compared_cycles,3193
rtr_core-eco-repair,bench_latency_margin_cycles,2
rtr_core-eco-repair,bench_min_flits_per_kcycle,1000
rtr_core-eco-repair,bench_shared_lanes_flits_per_kcycle,1000
rtr_core-eco-repair,bench_shared_link_vc0_cycles,66
rtr_core-eco-repair,bench_starved_lane_flits_per_kcycle,1000
rtr_core-eco-repair,bench_turn_queue_vc0_cycles,266
rtr_core-eco-repair,cell_area_um2,18095.6
rtr_core-eco-repair,core_area_um2,62484.4
rtr_core-eco-repair,die_area_um2,68596.5
rtr_core-eco-repair,eco_cells_added_or_moved,120
rtr_core-eco-repair,excepted_endpoints,16
rtr_core-eco-repair,exceptions,7
rtr_core-eco-repair,hold_slack_ns,0.012151
rtr_core-eco-repair,max_delays_ns,3
rtr_core-eco-repair,period_ns,1
rtr_core-eco-repair,power_mw,88.7948
rtr_core-eco-repair,setup_slack_ns,0.013251
rtr_core-eco-repair,synth_cells,84046
rtr_core-eco-repair,timed_endpoints,134828
rtr_core-eco-repair,wire_length_um,1.58615e+06
rtr_core-repair,bench_axi_compared_cycles,3198
rtr_core-repair,bench_latency_margin_cycles,2
rtr_core-repair,bench_min_flits_per_kcycle,1000
rtr_core-repair,bench_shared_lanes_flits_per_kcycle,1000
rtr_core-repair,bench_shared_link_vc0_cycles,66
rtr_core-repair,bench_starved_lane_flits_per_kcycle,1000
rtr_core-repair,bench_turn_queue_vc0_cycles,266
rtr_core-repair,cell_area_um2,18091.1
rtr_core-repair,core_area_um2,62484.4
rtr_core-repair,die_area_um2,68596.5
rtr_core-repair,excepted_endpoints,16
rtr_core-repair,exceptions,7
rtr_core-repair,hold_slack_ns,0.012151
rtr_core-repair,max_delays_ns,3
rtr_core-repair,period_ns,1
rtr_core-repair,power_mw,88.8845
rtr_core-repair,setup_slack_ns,0.03537
rtr_core-repair,synth_cells,84063
rtr_core-repair,timed_endpoints,134824
rtr_core-repair,wire_length_um,1.58508e+06
