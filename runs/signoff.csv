name,figure,value
iolite_svd,bench_symbol_cycles,17649
iolite_svd,bench_update_cycles,16456
iolite_svd,cell_area_um2,13016.5
iolite_svd,core_area_um2,48339
iolite_svd,die_area_um2,49334.8
iolite_svd,excepted_endpoints,344
iolite_svd,exceptions,14
iolite_svd,hold_slack_ns,0.007706
iolite_svd,max_delays_ns,10.714
iolite_svd,period_ns,0.714
iolite_svd,power_mw,147.563
iolite_svd,setup_slack_ns,0.010237
iolite_svd,synth_cells,72020
iolite_svd,timed_endpoints,58284
iolite_svd,wire_length_um,805459
