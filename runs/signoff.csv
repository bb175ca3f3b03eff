name,figure,value
rxc,bench_acknak_latency_cycles,5
rxc,bench_cycles,5868
rxc,bench_hdr_drain_pct,100
rxc,bench_line_rate_pct,100
rxc,cell_area_um2,14490.1
rxc,cell_power_mw,57.5873
rxc,core_area_um2,54992.4
rxc,die_area_um2,57093.5
rxc,excepted_endpoints,340
rxc,exceptions,8
rxc,hold_slack_ns,0.004039
rxc,max_delays_ns,11
rxc,period_ns,1
rxc,power_mw,161.265
rxc,setup_slack_ns,0.01917
rxc,synth_cells,77479
rxc,timed_endpoints,77204
rxc,wire_length_um,1.06133e+06
