name,figure,value
mie,bench_cycles,6443
mie,bench_lanes,3
mie,bench_sectors_per_kcycle,750
mie,cell_area_um2,8719.77
mie,core_area_um2,24504.6
mie,die_area_um2,24848.7
mie,excepted_endpoints,0
mie,exceptions,1
mie,hold_slack_ns,0.005076
mie,period_ns,0.889
mie,power_mw,73.6435
mie,sectors_per_kcycle_at_4_lanes,1000
mie,setup_slack_ns,0.012012
mie,synth_cells,49562
mie,timed_endpoints,46236
mie,wire_length_um,418020
mie_boundary,bench_cycles,6443
mie_boundary,bench_lanes,3
mie_boundary,bench_sectors_per_kcycle,750
mie_boundary,cell_area_um2,8720.91
mie_boundary,core_area_um2,24504.6
mie_boundary,die_area_um2,24848.7
mie_boundary,excepted_endpoints,0
mie_boundary,exceptions,1
mie_boundary,hold_slack_ns,0.005299
mie_boundary,period_ns,0.889
mie_boundary,power_mw,73.6812
mie_boundary,sectors_per_kcycle_at_4_lanes,1000
mie_boundary,setup_slack_ns,0.012227
mie_boundary,synth_cells,49562
mie_boundary,timed_endpoints,46236
mie_boundary,wire_length_um,418059
mie_l4,bench_cycles,6447
mie_l4,bench_lanes,4
mie_l4,bench_sectors_per_kcycle,1000
mie_l4,cell_area_um2,9583.46
mie_l4,core_area_um2,26545.8
mie_l4,die_area_um2,26903.9
mie_l4,excepted_endpoints,0
mie_l4,exceptions,1
mie_l4,hold_slack_ns,0.004269
mie_l4,period_ns,0.889
mie_l4,power_mw,75.4283
mie_l4,setup_slack_ns,0.00915
mie_l4,synth_cells,56507
mie_l4,timed_endpoints,46914
mie_l4,wire_length_um,464804
