name,figure,value
slc_part,bench_quiet_end_ns,42335.5
slc_part,bench_quiet_start_ns,37620.5
slc_part,bench_slice_cycles,5292
slc_part,cell_area_um2,7522.86
slc_part,core_area_um2,22973.5
slc_part,die_area_um2,23656.4
slc_part,excepted_endpoints,0
slc_part,exceptions,2
slc_part,hold_slack_ns,0.009814
slc_part,period_ns,0.943
slc_part,power_mw,35.8294
slc_part,setup_slack_ns,0.005882
slc_part,synth_cells,50182
slc_part,timed_endpoints,37142
slc_part,wire_length_um,355045
slc_part-eco7,bench_quiet_end_ns,42335.5
slc_part-eco7,bench_quiet_start_ns,37620.5
slc_part-eco7,bench_slice_cycles,5292
slc_part-eco7,cell_area_um2,7520.2
slc_part-eco7,core_area_um2,22973.5
slc_part-eco7,die_area_um2,23656.4
slc_part-eco7,excepted_endpoints,0
slc_part-eco7,exceptions,2
slc_part-eco7,hold_slack_ns,0.010149
slc_part-eco7,period_ns,0.943
slc_part-eco7,power_mw,35.8228
slc_part-eco7,setup_slack_ns,0.010019
slc_part-eco7,synth_cells,50182
slc_part-eco7,timed_endpoints,37142
slc_part-eco7,wire_length_um,354636
slc_part-eco8,bench_quiet_end_ns,42335.5
slc_part-eco8,bench_quiet_start_ns,37620.5
slc_part-eco8,bench_slice_cycles,5292
slc_part-eco8,cell_area_um2,7522.86
slc_part-eco8,core_area_um2,22973.5
slc_part-eco8,die_area_um2,23656.4
slc_part-eco8,excepted_endpoints,0
slc_part-eco8,exceptions,2
slc_part-eco8,hold_slack_ns,0.009814
slc_part-eco8,period_ns,0.943
slc_part-eco8,power_mw,35.8294
slc_part-eco8,setup_slack_ns,0.005882
slc_part-eco8,synth_cells,50182
slc_part-eco8,timed_endpoints,37142
slc_part-eco8,wire_length_um,355045
slc_part-ecop,bench_quiet_end_ns,42335.5
slc_part-ecop,bench_quiet_start_ns,37620.5
slc_part-ecop,bench_slice_cycles,5292
slc_part-ecop,cell_area_um2,7520.2
slc_part-ecop,core_area_um2,22973.5
slc_part-ecop,die_area_um2,23656.4
slc_part-ecop,excepted_endpoints,0
slc_part-ecop,exceptions,2
slc_part-ecop,hold_slack_ns,0.010149
slc_part-ecop,period_ns,0.943
slc_part-ecop,power_mw,35.8229
slc_part-ecop,setup_slack_ns,0.010022
slc_part-ecop,synth_cells,50182
slc_part-ecop,timed_endpoints,37142
slc_part-ecop,wire_length_um,354634
slc_top,bench_quiet_end_ns,42335.5
slc_top,bench_quiet_start_ns,37620.5
slc_top,bench_slice_cycles,5292
slc_top,cell_area_um2,8038.44
slc_top,core_area_um2,255639
slc_top,die_area_um2,260388
slc_top,excepted_endpoints,384
slc_top,exceptions,17
slc_top,hold_slack_ns,0.008438
slc_top,max_delays_ns,0.943
slc_top,period_ns,0.943
slc_top,power_mw,294.012
slc_top,setup_slack_ns,0.002494
slc_top,synth_cells,46735
slc_top,timed_endpoints,47313
slc_top,wire_length_um,917272
