name,figure,value
rana_tnr,bench_tile_cycles,128
rana_tnr,bench_tile_latency,272
rana_tnr,cell_area_um2,1.16816e+06
rana_tnr,core_area_um2,3.35366e+06
rana_tnr,die_area_um2,3.45984e+06
rana_tnr,excepted_endpoints,3260
rana_tnr,exceptions,8
rana_tnr,hold_slack_ns,0.049276
rana_tnr,max_delays_ns,8.333
rana_tnr,period_ns,8.333
rana_tnr,power_mw,66.6842
rana_tnr,setup_slack_ns,0.059783
rana_tnr,synth_cells,61889
rana_tnr,timed_endpoints,45500
rana_tnr,wire_length_um,3.2728e+06
