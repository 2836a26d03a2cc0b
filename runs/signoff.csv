name,figure,value
fit_engine,cell_area_um2,221087
fit_engine,core_area_um2,437945
fit_engine,die_area_um2,452534
fit_engine,excepted_endpoints,0
fit_engine,exceptions,2
fit_engine,hold_slack_ns,0.146411
fit_engine,period_ns,12.5
fit_engine,power_mw,24.1627
fit_engine,setup_slack_ns,0.724707
fit_engine,synth_cells,16135
fit_engine,timed_endpoints,17850
fit_engine,wire_length_um,639460
segment_finder,bench_cycles_per_window,5.92
segment_finder,bench_traffic_end_ns,64425.2
segment_finder,bench_traffic_start_ns,54895
segment_finder,cell_area_um2,169893
segment_finder,core_area_um2,4.9211e+06
segment_finder,die_area_um2,4.98635e+06
segment_finder,excepted_endpoints,508
segment_finder,exceptions,14
segment_finder,hold_slack_ns,0.117542
segment_finder,max_delays_ns,12.5
segment_finder,period_ns,12.5
segment_finder,power_mw,162.186
segment_finder,setup_slack_ns,1.72175
segment_finder,synth_cells,8404
segment_finder,timed_endpoints,16429
segment_finder,wire_length_um,843614
