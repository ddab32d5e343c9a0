name,figure,value
slc_part,bench_quiet_end_ns,42305.3
slc_part,bench_quiet_start_ns,37590.3
slc_part,bench_slice_cycles,5292
slc_part,cell_area_um2,7522.24
slc_part,core_area_um2,22973.5
slc_part,die_area_um2,23656.4
slc_part,excepted_endpoints,0
slc_part,exceptions,2
slc_part,hold_slack_ns,0.001847
slc_part,period_ns,0.943
slc_part,power_mw,35.609
slc_part,setup_slack_ns,-0.013483
slc_part,synth_cells,50184
slc_part,timed_endpoints,37138
slc_part,wire_length_um,358561
