name,figure,value
fit_engine,cell_area_um2,218054
fit_engine,core_area_um2,437945
fit_engine,die_area_um2,452534
fit_engine,excepted_endpoints,0
fit_engine,exceptions,2
fit_engine,hold_slack_ns,0.14887
fit_engine,period_ns,12.5
fit_engine,power_mw,23.8977
fit_engine,setup_slack_ns,0.731762
fit_engine,synth_cells,16135
fit_engine,timed_endpoints,17850
fit_engine,wire_length_um,634539
segment_finder,bench_cycles_per_window,5.92
segment_finder,bench_traffic_end_ns,64425.2
segment_finder,bench_traffic_start_ns,54895
segment_finder,cell_area_um2,163176
segment_finder,core_area_um2,4.9211e+06
segment_finder,die_area_um2,4.98635e+06
segment_finder,excepted_endpoints,492
segment_finder,exceptions,14
segment_finder,hold_slack_ns,0.132065
segment_finder,max_delays_ns,12.5
segment_finder,period_ns,12.5
segment_finder,power_mw,159.635
segment_finder,setup_slack_ns,2.05906
segment_finder,synth_cells,8316
segment_finder,timed_endpoints,16359
segment_finder,wire_length_um,766478
