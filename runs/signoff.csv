name,figure,value
rxc,bench_acknak_latency_cycles,5
rxc,bench_cycles,5868
rxc,bench_hdr_drain_pct,100
rxc,bench_line_rate_pct,100
rxc,cell_area_um2,14811.3
rxc,cell_power_mw,58.8478
rxc,core_area_um2,54992.4
rxc,die_area_um2,57093.5
rxc,excepted_endpoints,340
rxc,exceptions,8
rxc,hold_slack_ns,0.003571
rxc,max_delays_ns,11
rxc,period_ns,1
rxc,power_mw,162.536
rxc,setup_slack_ns,0.09579
rxc,synth_cells,79066
rxc,timed_endpoints,77204
rxc,wire_length_um,1.0883e+06
rxc_fast,bench_acknak_latency_cycles,5
rxc_fast,bench_cycles,5931
rxc_fast,bench_hdr_drain_pct,100
rxc_fast,bench_line_rate_pct,100
rxc_fast,cell_area_um2,14811.3
rxc_fast,cell_power_mw,64.3375
rxc_fast,core_area_um2,54992.4
rxc_fast,die_area_um2,57093.5
rxc_fast,excepted_endpoints,340
rxc_fast,exceptions,8
rxc_fast,hold_slack_ns,0.003571
rxc_fast,max_delays_ns,10.909
rxc_fast,period_ns,0.909
rxc_fast,power_mw,174.012
rxc_fast,setup_slack_ns,0.00479
rxc_fast,synth_cells,79066
rxc_fast,timed_endpoints,77204
rxc_fast,wire_length_um,1.0883e+06
