name,figure,value
fst_tile,bench_perm_cycles,190
fst_tile,cell_area_um2,9541.01
fst_tile,core_area_um2,15116.5
fst_tile,die_area_um2,15685.7
fst_tile,excepted_endpoints,0
fst_tile,exceptions,4
fst_tile,hold_slack_ns,0.004085
fst_tile,period_ns,0.941
fst_tile,power_mw,20.9904
fst_tile,setup_slack_ns,0.002699
fst_tile,synth_cells,66234
fst_tile,timed_endpoints,34426
fst_tile,wire_length_um,372166
