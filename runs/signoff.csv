name,figure,value
fst_tile,bench_perm_cycles,190
fst_tile,cell_area_um2,9585.96
fst_tile,core_area_um2,15116.5
fst_tile,die_area_um2,15685.7
fst_tile,excepted_endpoints,0
fst_tile,exceptions,4
fst_tile,hold_slack_ns,0.006042
fst_tile,period_ns,0.941
fst_tile,power_mw,20.7889
fst_tile,setup_slack_ns,0.018712
fst_tile,synth_cells,65958
fst_tile,timed_endpoints,34426
fst_tile,wire_length_um,375661
monal_fst,bench_grind_end_ns,25102.9
monal_fst,bench_grind_start_ns,4895.1
monal_fst,bench_idle_end_ns,28870.9
monal_fst,bench_idle_start_ns,25102.9
monal_fst,bench_nonce_cycles,11.875
monal_fst,cell_area_um2,1546.52
monal_fst,core_area_um2,276912
monal_fst,die_area_um2,278125
monal_fst,excepted_endpoints,1864
monal_fst,exceptions,16
monal_fst,hold_slack_ns,0.019263
monal_fst,max_delays_ns,4.941
monal_fst,period_ns,0.941
monal_fst,power_mw,337.436
monal_fst,setup_slack_ns,0.006706
monal_fst,synth_cells,8367
monal_fst,timed_endpoints,9678
monal_fst,wire_length_um,190453
