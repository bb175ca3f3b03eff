run,commit_or_note,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
layout-01-standin-density55,stand-in netlist (not committed); PLACE_DENSITY 0.55; log channel 10 um; halo 2.16 um,placed,0.058,0.000,-0.016,281,not routed,38537
layout-01-standin-density35,stand-in netlist; PLACE_DENSITY 0.35; log channel 10 um; halo 2.16 um,placed,0.055,0.000,-0.016,348,not routed,38537
layout-01-standin-density35-channel16,stand-in netlist; PLACE_DENSITY 0.35; log channel 16 um; halo 2.16 um,placed,0.032,0.000,-0.016,264,not routed,38537
layout-02-halo216,synthesized netlist md5 6089697b (89504 cells); density addon 0.12; log channel 16 um; halo 2.16 um,placed,-0.030,-0.366,-0.014,331,not routed,59817
layout-02-halo432,synthesized netlist md5 6089697b (89504 cells); density addon 0.12; log channel 16 um; side halo 4.32 um,placed,-0.058,-2.030,-0.015,134,not routed,59817
layout-03-frozen-rtl,commit 1437445 (88246 cells); flow as layout-02,placed,-0.010,-0.016,-0.015,61,not routed,59697
layout-04-run1,netlist of layout-02 (89504 cells); tree skew bound 40 ps; hold margin 10 ps; buffer columns 10 nm apart,routed,0.017,0.000,-0.008,108,51,59817
layout-04-run2,commit 1437445 (88246 cells) on the frozen outline; columns two sites apart; queue banks 2.16 um apart; trunk layer range in detailed routing; hold margin 20 ps,routed,0.031,0.000,0.004,64,0,59697
layout-06-grid,commit 1437445 (88246 cells); M6/M7 straps 0.16 um; M5 0.216 um every 2.7 um; M8/M9 every 6 um,routed,0.028,0.000,0.006,176,0,59698
layout-07-m5-pitch,commit 1437445 (88246 cells); layout-06 grid with M5 straps every 1.35 um,routed,0.026,0.000,0.007,685,0,59698
signoff-full3,commit c00d06e (RTL 1437445); sign-off command on the routed layout of layout-07,signed off in part,0.034,0.000,0.0075,685,not judged,59698
layout-08-run1,commit f71c8a9 (reset synchronizers and east input flops; 88139 cells); flow as layout-07,routed,0.022,0.000,not read,not read,0,59698
layout-08-run2,commit 7135148 (run 1 plus the header log room table; 88251 cells); flow as layout-07,routed,0.017,0.000,0.0005,720,0,59698
signoff-02,commit 7135148; sign-off command on the routed layout of layout-08 run 2,signed off,0.0289,0.000,0.0029,720,0,59698
layout-09,flow of commit a186d2f (hold ECO after detailed routing) on the RTL of 7135148,routed,0.0289,0.000,0.0155,not read,0,59698
signoff-03,flow a186d2f with the bench of 5ac318b; sign-off command with --record on the layout of layout-09,signed off,0.0289,0.000,0.0155,not read,0,59698
ir-01,power and ir over the workload's window 150-4150 ns on the layout of layout-09,power and ir,not read,not read,not read,not read,not read,59698
release-1.0,commit 0c40933 from a clean clone: make signoff (14 of 14 steps) then signoff --release,signed off (release),0.0289,0.000,0.0155,not read,0,59698
signoff-04,first strap ECO (commit c15713b) on the layout of release 1.0; whole sign-off of signoff/rxc_eco.toml,sign-off failed (frozen: M5 and M8 held; drc: 94 M5.AUX.3 and 191 M8.L.1 at edge cuts),0.0289,0.000,0.0155,not read,285,59698
signoff-05,strap ECO with the landing rule (commit cc62bd8); signoff/rxc_eco.toml --only drc frozen lvs ir grid routing goals,drc frozen lvs ir grid routing passed; goals erred on figures of checks left out,not read,not read,not read,not read,0,59698
ir-02,power and ir over the workload's window 150-4150 ns on the layout of signoff-05 (signoff/rxc_eco_busy.toml),power and ir,not read,not read,not read,not read,not read,59698
release-1.1,commit 767ec60 from a clean clone: make signoff (17 of 17 steps; release 1.0 and ECO signed off) then signoff run signoff/rxc_eco.toml --release,signed off (release),0.0289,0.000,0.0155,not read,0,59698
layout-10-grid-straps,flow of this change on release 1.1's netlist (md5 b7fe3a55) and frozen outline; M6/M7 straps and V5-V7 cuts drawn in flow/post_pdn.tcl; grid equal to release 1.1's ECO layout on M5-M8 and V5-V7 (0 differences); smaller outline 185.328 x 296.46 also built (347 M6 and 218 M7 straps),floorplan,not run,not run,not run,not run,not run,59698
layout-11-centred,release 2.0 netlist (commit 38de6e6); buffer columns centred and 10 um east strip as in release 1.1; release 1.1's grid,routed (trial),0.021,0.000,0.006,4244,0,54992
layout-11-west,release 2.0 netlist (commit 38de6e6); buffer columns at 45 % and 7 um east strip; placement estimate 662 tracks over capacity (3749 centred),placed,0.0113,0.000,-0.0137,not run,not routed,54992
layout-12-m5-1.35,layout-11-west floorplan with the new M6/M7 straps; M5 every 1.35 um,global route,0.0170,0.000,0.0176,1382,not routed,54992
layout-12-m5-2.7,layout-11-west floorplan with the new M6/M7 straps; M5 every 2.7 um; sign-off slack/power/ir: setup +32.0 ps hold +14.4 ps IR 1.37 % cell power 62.0 mW,routed,0.0320,0.000,0.0144,51,0,54992
signoff-06,commit 4b735d4 layout of run layout-13 (RTL 7ec3b74 flow a65cc8c); whole sign-off with --record and release 2.0 goals,signed off,0.0319,0.000,0.0146,73,0,54992
release-2.0,commit ec7b242 from a clean clone: make signoff (16 of 16 steps; SIGNOFF PASS 29 with lock and record; busiest window 72.9 mW 1.37 %) then signoff run signoff/rxc.toml --release,signed off (release),0.0319,0.000,0.0146,73,0,54992
hold-01,release 2.0's layout from commit ec7b242 and its tree stage before repair; make hold-record (hold cells by stage and class; slack before repair; estimates against extraction),hold record,0.0319,0.000,0.0146,73,0,54992
layout-14-trial1,release 2.0's placement; no hold margin before routing on register paths; ports tightened 20 ps; hold buffers after the tree; routed margin 3 ps; 8629 hold cells,routed (trial),not read,0.000,0.0061,122,0,54992
layout-14-trial2,trial 1 with no cells at endpoints that meet their budget; repair on global routes in the hook; macro margin 10 ps; 4266 hold cells; sign-off slack/power: setup +37.2 ps hold +1.2 ps cell power 57.01 mW,routed (trial),0.0372,0.000,0.0012,85,0,54992
layout-14-trial3,trial 2 with routed margin 6 ps and exact extraction; 5380 hold cells; sign-off setup +37.4 ps hold +4.0 ps cell power 57.11 mW; review found hold buffers on 535 output ports,routed (trial),0.0374,0.000,0.0040,85,0,54992
layout-14,trial 4 (commit 36ba9c2): hold buffers for hold repair alone; macro uncertainty cleared; 5733 hold cells; 91691 placed cells,routed,0.0192,0.000,0.0042,82,0,54992
signoff-07,commit 00d7dff layout of run layout-14; whole sign-off with --record and release 2.1 goals,signed off,0.0192,0.000,0.0042,82,0,54992
release-2.1,commit 00d7dff from a clean clone: make signoff (19 of 19 steps; SIGNOFF PASS 29 with lock and record; busiest window 67.3 mW 1.37 %) then signoff run signoff/rxc.toml --release,signed off (release),0.0192,0.000,0.0042,82,0,54992
layout-15-trial1,macro input limit of 217 ps in every stage from placement (not committed); 93196 placed cells (+1505); worst macro input 105.7 ps at SS,routed (trial),0.0147,0.000,,,,54992
layout-15-trial2,the limit from resizing on (not committed); resizing inserted 959 buffers in 913 nets; stopped in detailed routing,stopped,,,,,,54992
eco-02,release 2.2 ECO on release 2.1's routed block: RTL patch for run meets' two faults; 103 macro nets over 200 ps repaired; 92295 placed cells (+604),routed (eco),0.0192,0.000,0.0040,,0,54992
trial-01,integration trial on the hand-off views: guided routes put all 2352 M6 and 741 M7 chip nets on their reserved tracks with no marker; global router's plan leaves 29 M6 and 25 M7 off track (stacked),routed (trial top),,,,,0,
signoff-08,release 2.2 layout (run eco-02) with the flow of commit 6f884dc; whole sign-off with --record; SIGNOFF PASS 29; slowest macro input 130.9 ps at SS,signed off,0.0192,0.000,0.0040,,0,54992
speed-01,release 2.2 layout (run eco-02) timed at the 1.1 GHz grade (909 ps; signoff/rxc_fast.toml); 548 endpoints miss at SS; cell power 63.0 mW; drop 1.45 %,timed at 909 ps (sign-off fails setup at SS),-0.0718,-11.983,0.0040,,,54992
speed-02,release 2.2's RTL synthesized and built at 909 ps by the flow of commit 5563022 (scratch copy; not committed); sign-off slack +11.3 ps setup +4.2 ps hold; 43 SRAM inputs over 217 ps at SS,routed (trial),0.0113,0.000,0.0042,,0,54992
synth-02,release 3.0's RTL freeze (credit decisions in parallel and the start finder's closed form) synthesized at 909 ps: 79080 cells; 17970 registers; scan netlist 13430.5 um2 (45.49 %),synthesized,-0.1518,-12.598,,,,54992
speed-03,release 2.2's RTL in release 3.0's flow (placed and routed SRAM input stages): no macro input over 217 ps; flow setup +3.2 ps at SS and hold +6.0 ps at FF; south inputs +2.8 ps through two hold cells; sign-off slack and electrical pass,routed (trial),0.0032,0.000,0.0060,,0,54992
speed-04,release 3.0's RTL (run synth-02) laid out at 909 ps by release 3.0's flow: placed +17.5 ps before repair; routed flow setup +3.4 ps and hold +6.1 ps; 94109 cells; 7.21 % SLVT; no macro input over 217 ps,routed,0.0034,0.000,0.0061,0,0,54992
signoff-09,release 3.0's layout (run speed-04); signoff run of both grades with --record; SIGNOFF PASS rxc_fast (setup +4.79 ps) and rxc (setup +95.79 ps); cell power 64.3 and 58.8 mW,signed off,0.0048,0.000,0.0036,,0,54992
release-3.0,commit fb1310c from a clean clone: make signoff (26 of 26 steps; SIGNOFF PASS rxc_fast 30 and rxc 30 with the release bars and the record; busiest windows 75.9 and 69.0 mW),signed off (release),0.0048,0.000,0.0036,,0,54992
bench-01,run dropedges (link drops at the first to third edge after a flit's beat 3): on release 3.0's RTL the start finder's verdict check fails in the three drops at the second edge at 1.0 and 0.909 ns with every compared value right; after the mend BENCH PASS at both; synthesis and layout of the mended RTL give run speed-04's netlist and DEF byte for byte,bench,,,,,,
release-3.0.1,commit 450316a from a clean clone: make signoff (28 of 28 steps; SIGNOFF PASS rxc_fast 30 and rxc 30 with the release bars and the record of signoff-09; netlist and DEF of speed-04 byte for byte; busiest windows 75.9 and 69.0 mW); make drc-unread on its build fails on 8 LIG.SDT.S.8 markers inside the 8 DFFASRHQNx1 cells,signed off (release),0.0048,0.000,0.0036,,0,54992
