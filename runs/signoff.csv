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
iolite_svd_eco,bench_symbol_cycles,9489
iolite_svd_eco,bench_update_cycles,8296
iolite_svd_eco,cell_area_um2,20296.9
iolite_svd_eco,core_area_um2,59934.8
iolite_svd_eco,die_area_um2,61043
iolite_svd_eco,excepted_endpoints,344
iolite_svd_eco,exceptions,14
iolite_svd_eco,floorplan_utilization_pct,63.1568
iolite_svd_eco,hold_slack_ns,0.010304
iolite_svd_eco,max_delays_ns,10.714
iolite_svd_eco,period_ns,0.714
iolite_svd_eco,power_mw,95.3119
iolite_svd_eco,setup_slack_ns,0.008941
iolite_svd_eco,synth_cells,115119
iolite_svd_eco,timed_endpoints,79974
iolite_svd_eco,wire_length_um,1.05799e+06
