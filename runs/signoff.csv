name,figure,value
bowline_wgc,bench_line_cycles,1150
bowline_wgc,bench_report_latency_cycles,30
bowline_wgc,cell_area_um2,1.725e+06
bowline_wgc,core_area_um2,4.15147e+06
bowline_wgc,die_area_um2,4.25015e+06
bowline_wgc,die_aspect,1.5
bowline_wgc,excepted_endpoints,0
bowline_wgc,exceptions,3
bowline_wgc,hold_slack_ns,-0.407424
bowline_wgc,period_ns,8.695
bowline_wgc,power_mw,94.7619
bowline_wgc,setup_slack_ns,-1.25111
bowline_wgc,synth_cells,158851
bowline_wgc,timed_endpoints,63667
bowline_wgc,wire_length_um,9.22343e+06
