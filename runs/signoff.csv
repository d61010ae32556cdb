name,figure,value
rana_tnr,bench_tile_cycles,128
rana_tnr,bench_tile_latency,272
rana_tnr,cell_area_um2,1.18408e+06
rana_tnr,core_area_um2,3.35366e+06
rana_tnr,die_area_um2,3.45984e+06
rana_tnr,excepted_endpoints,3278
rana_tnr,exceptions,8
rana_tnr,hold_slack_ns,0.069195
rana_tnr,max_delays_ns,8.333
rana_tnr,period_ns,8.333
rana_tnr,power_mw,66.9876
rana_tnr,setup_slack_ns,0.190758
rana_tnr,synth_cells,62074
rana_tnr,timed_endpoints,45572
rana_tnr,wire_length_um,3.30339e+06
rana_tnr-compact,bench_tile_cycles,128
rana_tnr-compact,bench_tile_latency,272
rana_tnr-compact,cell_area_um2,1.09154e+06
rana_tnr-compact,core_area_um2,3.21489e+06
rana_tnr-compact,die_area_um2,3.31887e+06
rana_tnr-compact,excepted_endpoints,3278
rana_tnr-compact,exceptions,8
rana_tnr-compact,hold_slack_ns,0.054246
rana_tnr-compact,max_delays_ns,8.333
rana_tnr-compact,period_ns,8.333
rana_tnr-compact,power_mw,65.5312
rana_tnr-compact,setup_slack_ns,0.451945
rana_tnr-compact,synth_cells,53904
rana_tnr-compact,timed_endpoints,45572
rana_tnr-compact,wire_length_um,3.04726e+06
rana_tnr-id,bench_tile_cycles,128
rana_tnr-id,bench_tile_latency,272
rana_tnr-id,cell_area_um2,1.18465e+06
rana_tnr-id,core_area_um2,3.35366e+06
rana_tnr-id,die_area_um2,3.45984e+06
rana_tnr-id,excepted_endpoints,3278
rana_tnr-id,exceptions,8
rana_tnr-id,hold_slack_ns,0.069195
rana_tnr-id,max_delays_ns,8.333
rana_tnr-id,period_ns,8.333
rana_tnr-id,power_mw,66.9885
rana_tnr-id,setup_slack_ns,0.190758
rana_tnr-id,synth_cells,62142
rana_tnr-id,timed_endpoints,45572
rana_tnr-id,wire_length_um,3.30477e+06
rana_tnr_133,bench_tile_cycles,128
rana_tnr_133,bench_tile_latency,271
rana_tnr_133,cell_area_um2,1.12302e+06
rana_tnr_133,core_area_um2,3.26667e+06
rana_tnr_133,die_area_um2,3.37147e+06
rana_tnr_133,excepted_endpoints,4064
rana_tnr_133,exceptions,10
rana_tnr_133,hold_slack_ns,0.052676
rana_tnr_133,max_delays_ns,7.5
rana_tnr_133,multicycles,3
rana_tnr_133,period_ns,7.5
rana_tnr_133,power_mw,72.2625
rana_tnr_133,setup_slack_ns,0.236732
rana_tnr_133,synth_cells,55434
rana_tnr_133,timed_endpoints,45704
rana_tnr_133,wire_length_um,3.2136e+06
