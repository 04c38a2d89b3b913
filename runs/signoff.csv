name,figure,value
iolite_svd,bench_symbol_cycles,9489
iolite_svd,bench_update_cycles,8296
iolite_svd,cell_area_um2,19864.4
iolite_svd,core_area_um2,59934.8
iolite_svd,die_area_um2,61043
iolite_svd,excepted_endpoints,344
iolite_svd,exceptions,14
iolite_svd,floorplan_utilization_pct,62.4351
iolite_svd,hold_slack_ns,0.007794
iolite_svd,max_delays_ns,10.714
iolite_svd,period_ns,0.714
iolite_svd,power_mw,95.2362
iolite_svd,setup_slack_ns,0.019497
iolite_svd,synth_cells,115058
iolite_svd,timed_endpoints,79962
iolite_svd,wire_length_um,1.07448e+06
