name,figure,value
fprs,bench_drain_uops_per_cycle,2
fprs,bench_sustained_uops_per_cycle,1
fprs,cell_area_um2,7510.06
fprs,core_area_um2,14975.2
fprs,die_area_um2,15519.8
fprs,excepted_endpoints,8
fprs,exceptions,6
fprs,hold_slack_ns,0.025879
fprs,max_delays_ns,1.111
fprs,period_ns,1.111
fprs,power_mw,26.8555
fprs,setup_slack_ns,0.068101
fprs,synth_cells,45351
fprs,timed_endpoints,33382
fprs,wire_length_um,449464
