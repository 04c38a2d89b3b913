name,figure,value
iolite_svd,bench_symbol_cycles,9489
iolite_svd,bench_update_cycles,8296
iolite_svd,cell_area_um2,20296.9
iolite_svd,core_area_um2,59934.8
iolite_svd,die_area_um2,61043
iolite_svd,excepted_endpoints,344
iolite_svd,exceptions,14
iolite_svd,floorplan_utilization_pct,63.1568
iolite_svd,hold_slack_ns,0.010304
iolite_svd,max_delays_ns,10.714
iolite_svd,period_ns,0.714
iolite_svd,power_mw,95.2965
iolite_svd,setup_slack_ns,0.00921
iolite_svd,synth_cells,115058
iolite_svd,timed_endpoints,79962
iolite_svd,wire_length_um,1.05704e+06
