name,figure,value
rxc,bench_acknak_latency_cycles,5
rxc,bench_cycles,5868
rxc,bench_hdr_drain_pct,100
rxc,bench_line_rate_pct,100
rxc,cell_area_um2,18409.1
rxc,core_area_um2,59698.1
rxc,die_area_um2,61886.5
rxc,excepted_endpoints,340
rxc,exceptions,8
rxc,hold_slack_ns,0.015479
rxc,max_delays_ns,11
rxc,period_ns,1
rxc,power_mw,179.588
rxc,setup_slack_ns,0.028876
rxc,synth_cells,88237
rxc,timed_endpoints,95322
rxc,wire_length_um,1.18628e+06
