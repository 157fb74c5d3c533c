name,figure,value
rtr_core,bench_latency_margin_cycles,2
rtr_core,bench_min_flits_per_kcycle,1000
rtr_core,bench_shared_lanes_flits_per_kcycle,1000
rtr_core,cell_area_um2,19234.6
rtr_core,core_area_um2,62484.4
rtr_core,die_area_um2,68626.3
rtr_core,hold_slack_ns,0.007409
rtr_core,period_ns,1
rtr_core,power_mw,88.9701
rtr_core,setup_slack_ns,0.052694
rtr_core,synth_cells,83570
rtr_core,wire_length_um,1.3767e+06
