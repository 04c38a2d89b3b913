name,figure,value
iolite_svd,bench_symbol_cycles,17649
iolite_svd,bench_update_cycles,16456
iolite_svd,cell_area_um2,13000
iolite_svd,core_area_um2,48339
iolite_svd,die_area_um2,49334.8
iolite_svd,excepted_endpoints,344
iolite_svd,exceptions,14
iolite_svd,hold_slack_ns,0.009758
iolite_svd,max_delays_ns,10.714
iolite_svd,period_ns,0.714
iolite_svd,power_mw,93.2266
iolite_svd,setup_slack_ns,0.01169
iolite_svd,synth_cells,68246
iolite_svd,timed_endpoints,58380
iolite_svd,wire_length_um,775740
