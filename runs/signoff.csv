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
fprs_1ghz,bench_drain_uops_per_cycle,2
fprs_1ghz,bench_sustained_uops_per_cycle,1
fprs_1ghz,cell_area_um2,7491.31
fprs_1ghz,core_area_um2,14975.2
fprs_1ghz,die_area_um2,15519.8
fprs_1ghz,excepted_endpoints,8
fprs_1ghz,exceptions,6
fprs_1ghz,hold_slack_ns,0.026254
fprs_1ghz,max_delays_ns,1
fprs_1ghz,period_ns,1
fprs_1ghz,power_mw,30.1072
fprs_1ghz,setup_slack_ns,0.070816
fprs_1ghz,synth_cells,44337
fprs_1ghz,timed_endpoints,33382
fprs_1ghz,wire_length_um,457519
fprs_eco,bench_drain_uops_per_cycle,2
fprs_eco,bench_sustained_uops_per_cycle,1
fprs_eco,cell_area_um2,7519.29
fprs_eco,core_area_um2,14975.2
fprs_eco,die_area_um2,15519.8
fprs_eco,excepted_endpoints,8
fprs_eco,exceptions,6
fprs_eco,hold_slack_ns,0.025879
fprs_eco,max_delays_ns,1.111
fprs_eco,period_ns,1.111
fprs_eco,power_mw,26.8673
fprs_eco,setup_slack_ns,0.068101
fprs_eco,synth_cells,44668
fprs_eco,timed_endpoints,33382
fprs_eco,wire_length_um,450559
fprs_lp,bench_drain_uops_per_cycle,2
fprs_lp,bench_sustained_uops_per_cycle,1
fprs_lp,cell_area_um2,7299.37
fprs_lp,core_area_um2,14226.7
fprs_lp,die_area_um2,14757.7
fprs_lp,excepted_endpoints,8
fprs_lp,exceptions,6
fprs_lp,hold_slack_ns,0.022742
fprs_lp,max_delays_ns,1.111
fprs_lp,period_ns,1.111
fprs_lp,power_mw,21.945
fprs_lp,setup_slack_ns,0.081197
fprs_lp,synth_cells,40391
fprs_lp,timed_endpoints,34466
fprs_lp,wire_length_um,463202
fprs_metal_eco,bench_drain_uops_per_cycle,2
fprs_metal_eco,bench_sustained_uops_per_cycle,1
fprs_metal_eco,cell_area_um2,7834.21
fprs_metal_eco,core_area_um2,14975.2
fprs_metal_eco,die_area_um2,15519.8
fprs_metal_eco,excepted_endpoints,8
fprs_metal_eco,exceptions,6
fprs_metal_eco,hold_slack_ns,0.025879
fprs_metal_eco,max_delays_ns,1.111
fprs_metal_eco,period_ns,1.111
fprs_metal_eco,power_mw,26.8733
fprs_metal_eco,setup_slack_ns,0.067789
fprs_metal_eco,synth_cells,44686
fprs_metal_eco,timed_endpoints,33386
fprs_metal_eco,wire_length_um,452430
fprs_spare,bench_drain_uops_per_cycle,2
fprs_spare,bench_sustained_uops_per_cycle,1
fprs_spare,cell_area_um2,7834.21
fprs_spare,core_area_um2,14975.2
fprs_spare,die_area_um2,15519.8
fprs_spare,excepted_endpoints,8
fprs_spare,exceptions,6
fprs_spare,hold_slack_ns,0.025879
fprs_spare,max_delays_ns,1.111
fprs_spare,period_ns,1.111
fprs_spare,power_mw,26.872
fprs_spare,setup_slack_ns,0.067789
fprs_spare,synth_cells,44668
fprs_spare,timed_endpoints,33382
fprs_spare,wire_length_um,452281
