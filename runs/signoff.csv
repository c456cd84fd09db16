name,figure,value
fprs,bench_drain_uops_per_cycle,2
fprs,bench_sustained_uops_per_cycle,1
fprs,cell_area_um2,7339.48
fprs,core_area_um2,14975.2
fprs,die_area_um2,15519.8
fprs,excepted_endpoints,8
fprs,exceptions,5
fprs,hold_slack_ns,0.020459
fprs,max_delays_ns,1.111
fprs,period_ns,1.111
fprs,power_mw,26.6848
fprs,setup_slack_ns,0.059281
fprs,synth_cells,45245
fprs,timed_endpoints,41228
fprs,wire_length_um,447930
