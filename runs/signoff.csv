name,figure,value
fit_engine,cell_area_um2,214162
fit_engine,core_area_um2,437945
fit_engine,die_area_um2,452534
fit_engine,excepted_endpoints,0
fit_engine,exceptions,2
fit_engine,hold_slack_ns,0.090865
fit_engine,period_ns,12.5
fit_engine,power_mw,23.609
fit_engine,setup_slack_ns,0.395592
fit_engine,synth_cells,16172
fit_engine,timed_endpoints,17850
fit_engine,wire_length_um,633125
