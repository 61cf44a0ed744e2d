name,figure,value
fst_tile,bench_perm_cycles,190
fst_tile,cell_area_um2,9540.85
fst_tile,core_area_um2,15116.5
fst_tile,die_area_um2,15685.7
fst_tile,excepted_endpoints,0
fst_tile,exceptions,4
fst_tile,hold_slack_ns,-0.003623
fst_tile,period_ns,0.941
fst_tile,power_mw,20.9816
fst_tile,setup_slack_ns,0.008864
fst_tile,synth_cells,65958
fst_tile,timed_endpoints,34426
fst_tile,wire_length_um,378930
