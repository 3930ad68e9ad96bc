name,figure,value
prx_rx,bench_correction_cycles_per_position,69.03
prx_rx,bench_cycles,50908
prx_rx,bench_full_end_ns,32575.8
prx_rx,bench_full_start_ns,28086.6
prx_rx,bench_idle_end_ns,34315.8
prx_rx,bench_idle_start_ns,32706.3
prx_rx,bench_updates_per_cycle,4
prx_rx,cell_area_um2,373451
prx_rx,core_area_um2,571536
prx_rx,die_area_um2,607651
prx_rx,excepted_endpoints,0
prx_rx,exceptions,2
prx_rx,hold_slack_ns,0.077696
prx_rx,period_ns,8.7
prx_rx,power_mw,4.28083
prx_rx,setup_slack_ns,0.613306
prx_rx,synth_cells,20550
prx_rx,timed_endpoints,13568
prx_rx,wire_length_um,745780
prx_top,bench_correction_cycles_per_position,69.03
prx_top,bench_cycles,50908
prx_top,bench_full_end_ns,32575.8
prx_top,bench_full_start_ns,28086.6
prx_top,bench_idle_end_ns,34315.8
prx_top,bench_idle_start_ns,32706.3
prx_top,bench_updates_per_cycle,4
prx_top,cell_area_um2,940541
prx_top,core_area_um2,1.06275e+07
prx_top,die_area_um2,1.09041e+07
prx_top,excepted_endpoints,1098
prx_top,exceptions,9
prx_top,hold_slack_ns,0.084389
prx_top,max_delays_ns,8.7
prx_top,period_ns,8.7
prx_top,power_mw,59.3474
prx_top,setup_slack_ns,0.05276
prx_top,synth_cells,30073
prx_top,timed_endpoints,26575
prx_top,wire_length_um,6.29139e+06
