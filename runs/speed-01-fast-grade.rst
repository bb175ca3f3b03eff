Baseline of the 1.1 GHz grade on release 2.2
=============================================

The 1.1 GHz grade is the same block, pins and outline with the core clock at 909 ps at SS 0.63 V
100 C, and every other clock, mode, uncertainty and port budget as the specification's. Before its
job starts we timed release 2.2's routed block, unchanged, at that period, and measured its power
and drop there. Nothing in the block was changed for this record. The SRAM views are typical only,
so every figure that touches a macro is an estimate.

What ran, all on the ECO's layout of run eco-02 as the build of release 2.2 left it, with the
grade's configuration ``signoff/rxc_fast.toml``:

* ``signoff run signoff/rxc_fast.toml --only timing`` (four jobs, 37 minutes), twice: first with
  the grade's design file of commit 95c0d38, then with that of commit 2b8c7eb, which names the
  grade's constraints as its flow's (``--out build/signoff-fast-timing2``). Both gave the same
  figures, and the tables below come from the second;
* ``signoff run signoff/rxc_fast.toml --only power,ir`` (two jobs, 17 minutes) at commit 051234f,
  which runs the workload at the grade's period; the bench of that commit rounded the core clock to
  910 ps in the simulation that gives the activity;
* ``make routed-timing-fast``, the flow's own extraction at the grade's period;
* ``make speed-baseline SPEED_SIGNOFF=build/signoff-fast-timing2``, which reads the sign-off
  command's layout and parasitics and writes the tables below (``scripts/timing_paths.tcl``, one
  corner a session, and ``scripts/speed_baseline.py``);
* the bench at several periods, in the simulator and under the sign-off command (last section).

Sign-off at 909 ps
------------------

The sign-off command fails the grade on setup at SS alone. Every other timing check passes, the
port budgets, clocks, exceptions and electrical limits included::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.07183 ns (at least 0), u_tlp_parser.u_stream.ec_open$_DFF_P_/QN
            to u_ecrc.ecrc_bad[0]$_DFF_P_/D; 548 of 37722 endpoints miss, by 11.98 ns in all
    PASS  corners      11 of 11 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    figures: period_ns=0.909 setup_slack_ns=-0.07183 hold_slack_ns=0.004039 timed_endpoints=77204

.. list-table:: Slack of release 2.2 at 909 ps against its own at 1.0 ns (run signoff-08)
   :header-rows: 1

   * - Check, func mode
     - SS
     - TT
     - FF
     - At 1.0 ns (SS, TT, FF)
   * - setup
     - −71.8 ps, 548 endpoints, TNS −11.98 ns
     - +65.4 ps (``dl_tx_next_seq[0]``)
     - +106.9 ps (``dl_tx_next_seq[0]``)
     - +19.2, +156.4, +197.8 ps
   * - output setup
     - +15.8 ps (``sw_hdr[114]``)
     - +111.3 ps
     - +137.7 ps
     -
   * - hold
     - +15.0 ps
     - +9.9 ps
     - +4.0 ps
     - +15.0, +9.9, +4.0 ps

Shift mode keeps its 10 ns clocks and is unchanged. The flow's own extraction (``make
routed-timing-fast``) reads −78.5 ps and −17.54 ns at SS and +106.1 ps at FF, hold +13.9 and
+6.1 ps, and every input port meets hold at FF by 18.5 ps or more (``phy_rx_data[340]``), as at
1.0 ns. The 91 ps taken off the cycle costs 91 ps of setup slack on every path, and the worst path
of release 2.2 had 19.2 ps, so the grade misses by 71.8 ps.

The failing paths
-----------------

``make speed-baseline`` reproduces the sign-off command's totals from its parasitics (WNS −71.8 ps,
TNS −11,983 ps, 548 failing endpoints at SS; hold +4.0 ps at FF) and takes each failing endpoint's
worst path apart. Depth counts the gates after the launch register's output (or the input port),
and the cell share is their part of the data path's delay after the clock-to-output. The tree skew
is the capture register's clock arrival less the launch register's, both at their late arrival, so
the late derate is on both and no reconvergence credit is taken. A clock gate's enable is checked at
the gate, which sits ahead of the leaf buffers, so those paths have a class of their own and no
skew.

.. list-table:: Failing endpoints at SS by slack
   :header-rows: 1

   * - Slack (ps)
     - Endpoints
     - TNS (ps)
   * - 0 to −10
     - 203
     - −1,059
   * - −10 to −20
     - 102
     - −1,442
   * - −20 to −40
     - 127
     - −3,905
   * - −40 to −60
     - 109
     - −5,123
   * - below −60
     - 7
     - −454

.. list-table:: Failing endpoints by path class
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - TNS (ps)
     - Depth (min, median, max)
     - Cell share
     - Mean tree skew (ps)
   * - register to register
     - 511
     - −71.8
     - −11,513
     - 9, 33, 38
     - 97 %
     - +1.2
   * - register to clock gate enable
     - 4
     - −50.0
     - −142
     - 18, 18, 19
     - 99 %
     - (at the gate)
   * - input port to register
     - 20
     - −15.0
     - −192
     - 3, 3, 3
     - 99 %
     - (port budget)
   * - register to macro
     - 13
     - −31.6
     - −136
     - 9, 12, 13
     - 87 %
     - −2.3

No path from a macro, no output port path and no crossing misses. Wires are under 3 % of the
failing register paths' delay and the tree adds no skew on average, so the grade is missed in the
logic: these are deep cones, not long wires or a skewed tree.

.. list-table:: Failing endpoints by unit pair (the ten with the most negative slack)
   :header-rows: 1

   * - From, to
     - Endpoints
     - Worst (ps)
     - TNS (ps)
     - Depth (median)
     - What the cone is
   * - start finder stage to the next (``u_chain.s5`` to ``s8``)
     - 98
     - −62.1
     - −4,511
     - 20
     - ECRC terms, three DWs a stage: XOR trees of 20 to 22 levels, 627 of the cone's 863 cells XOR
       or XNOR, 39 of them SLVT
   * - credit check to its counters (``request_class`` to ``available_*``)
     - 91
     - −47.0
     - −2,291
     - 35
     - the four slots' credit decisions in series, each a 12-bit compare, then the counter update;
       354 of 513 cells already SLVT
   * - credit check to the parser's descriptor words and flags (``request_class`` to ``u_back.q_word``)
     - 181
     - −47.1
     - −1,533
     - 34
     - the same decision chain, then the grant selects the descriptor words
   * - start finder stage 8 to the ECRC's term register (``s8`` to ``u_ecrc.t1``)
     - 33
     - −53.6
     - −1,293
     - 21
     - ECRC terms of DWs 9 to 11, XOR trees
   * - parser front to back (``slot_header`` to ``park_entry``)
     - 63
     - −36.2
     - −660
     - 19
     - the slot offset and length adds, ripple full adders, 2 of 51 cells SLVT
   * - parser back to header queue (``q_desc`` to ``result_pointer``, ``wd_in``)
     - 20
     - −43.2
     - −441
     - 13
     - a majority-gate ripple to the result pointer; the write data to bank 0 crosses the gap to
       the queue through four BUFx6f (109 ps of wire, the worst macro input, ``wd_in[216]``)
   * - open TLP's compare to the ECRC result (``u_stream.ec_open`` to ``u_ecrc.ecrc_bad``)
     - 4
     - −71.8
     - −268
     - 26
     - the carried CRC register moved over 1, 2, 4 and 8 DWs in series and added to the kept
       compare
   * - parser back to header log (``q_bit`` to ``room``, ``stage_count`` and a staging gate's enable)
     - 8
     - −50.0
     - −250
     - 20
     - the room and count adders; four staging clock gates' enables, whose gates sit 118 to 139 ps
       ahead of the launch registers in the tree
   * - parser front to credit check (``slot_header`` to ``request_sum``)
     - 10
     - −35.9
     - −208
     - 24
     - the subset sums, ripple full adders
   * - south inputs to the Ack/Nak unit (``dl_tx_next_seq``, ``dl_tx_ackd_seq``)
     - 20
     - −15.0
     - −192
     - 3
     - input buffer and two HB4xp67 hold buffers of the input hold repair (183.4 ps of cells) against
       the 229 ps that the 650 ps budget leaves of the 909 ps cycle after 30 ps of uncertainty; the
       capture register's clock comes 40.8 ps before the registers' mean arrival (240.9 against
       281.7 ps), from which the budget counts, and its setup takes 17.1 ps

The 2,667 distinct cells on the failing paths hold 568 SLVT cells, 900 XOR or XNOR gates, 108 full
adders or majority gates and 169 buffers and hold buffers, 60 of them on the south inputs.

The worst 20 endpoints are all register to register at depth 20 to 26 with 99 to 100 % of the delay
in cells and tree skew within −8.1 and +7.8 ps: four are the ECRC compare of the open TLP (``ec_open`` to
``ecrc_bad[0..3]``, −71.8 to −62.3 ps), fourteen are start finder stage pairs (``s7`` to ``s8``,
``s5`` to ``s6``, ``s6`` to ``s7``, −62.1 to −53.1 ps), and two are ``s8`` to the ECRC's
``t1`` register (−53.6 and −52.8 ps). The worst path in the sign-off command's report:

::

    u_tlp_parser.u_stream.ec_open$_DFF_P_/CLK (SDFHx1)      launch 273.9 ps, QN at 369.5 ps
    then 26 gates: INV, AO32, XNOR2 x2, INV, AO32, AND2, AO21, XOR2 x2, NOR2/AO21 x4, ..., AO331, AO32
    u_ecrc.ecrc_bad[0]$_DFF_P_/D                             arrival 1194.1 ps
    capture clock 1148.6, uncertainty −30.0, reconvergence +19.7, setup −15.9: required 1122.3 ps
    slack −71.8 ps

Port groups
-----------

A port's budget counts from the registers' mean clock arrival. What is left inside is the cycle
less the budget outside and the setup uncertainty.

.. list-table:: Worst slack through each port group at 909 ps
   :header-rows: 1

   * - Group
     - Outside (ps)
     - Inside (ps)
     - Setup at SS (ps)
     - Worst port
     - Hold at FF (ps)
   * - west inputs (``phy_*``)
     - 400 of 909
     - 479
     - +138.4
     - ``phy_rx_data[425]``
     - +15.5
   * - south inputs (``dl_*``)
     - 650 of 909
     - 229
     - **−15.0**
     - ``dl_tx_next_seq[0]``
     - +23.0
   * - south outputs
     - 650 of 909
     - 229
     - +62.1
     - ``dl_fc_data[3]``
     - +37.9
   * - east inputs (``sw_*``)
     - 500 of 909
     - 379
     - +96.2
     - ``sw_hdr_ready``
     - +18.3
   * - east outputs
     - 500 of 909
     - 379
     - +15.8
     - ``sw_hdr[114]``
     - +39.5
   * - ring inputs
     - 1,100 of 2,500
     - 1,325
     - +938.0
     - ``ring_node_id[4]``
     - +22.4
   * - ring outputs
     - 1,100 of 2,500
     - 1,325
     - +1,189.5
     - ``ring_out_data[5]``
     - +40.2
   * - scan inputs (func mode)
     - 500 of 909
     - 379
     - +154.0
     - ``scan_in[8]``
     - +19.4
   * - scan outputs (func mode)
     - 500 of 909
     - 379
     - +188.5
     - ``scan_out[6]``
     - +46.4

Macros: 13 macro inputs miss, all on header queue bank 0's write data (worst ``wd_in[216]``,
−31.6 ps), and 98 are under 50 ps. No macro output path misses. Hold at FF is the 1.0 ns block's
(+4.0 ps), with 19,881 endpoints under 20 ps.

The register crossing
---------------------

The interface counts a ring access from the moment its request toggle reaches the first
synchronizer flop, Δ after the ring edge that flips it, against the core clock at that flop
(interface, When an access takes effect). ``make speed-baseline`` reads both clocks' arrivals and
the toggle's at that flop, late and early, at SS and FF:

.. list-table:: The request toggle at the first synchronizer flop, from the clock pins
   :header-rows: 1

   * - Corner
     - Ring clock at the toggle flop (ps)
     - Toggle path (ps)
     - Core clock at the synchronizer (ps)
     - Δ (ps)
   * - SS
     - 72.6 to 86.3
     - 81.4 to 98.5
     - 239.9 to 279.5
     - −125.5 to −55.1
   * - FF
     - 41.5 to 48.5
     - 43.0 to 50.4
     - 154.4 to 178.3
     - −93.8 to −55.5

The core clock's deeper tree puts the toggle at the flop up to 126 ps before the pin-level edge count
would have it. With the synchronizer flop's setup and hold (at most 36 and 52 ps in the kit's SS
tables) a write on this layout applies from cycle 11 or 12 after its last ring word at 1.0 and 0.95 ns,
and from cycle 12 or 13 at 909 ps, with the ring at 2.5 ns. These figures bound the layout as built;
the constraints bound the toggle's path only to one core period.

Power, drop and area
--------------------

.. list-table:: Workload at 909 ps against 1.0 ns (run signoff-08)
   :header-rows: 1

   * - Figure
     - 909 ps
     - 1.0 ns
   * - power in all (sign-off power, TT)
     - 172.6 mW
     - 161.3 mW
   * - cell power (total less the macros' share)
     - 63.0 mW
     - 57.6 mW
   * - static drop, worst rail
     - 1.45 % (10.15 mV)
     - 1.36 % (9.55 mV)

Cell power grows with the clock rate, 9.4 % for 10 % more cycles a second, the macros' share with it, and the drop stays far
under its 3 %. Both rest on the macros' typical views and the 3 mW a macro that the limits state,
so they are estimates.

The outline is fixed. At the 45 % of the specification's outline rule the core of 54,992 um² holds
24,746 um² of cells and macros, so 13,163 um² of standard cells beside the macros' 11,584 um². The
scan netlist of the frozen RTL takes 13,137 um², which leaves 25.7 um² (0.2 %) at 45 %. The routed
block already stands at 47.41 % with repair, tree and hold cells (14,490 um², ``make
area-vt-check`` on the ECO's DEF), and SLVT cells are 4.76 % of its cells against the 35 % allowed.

What closing 1.1 GHz would need
-------------------------------

Gains are estimates from the path structure: an SLVT cell of the kit is about 19 % faster than its
LVT twin at SS (XOR2x1 34.3 against 27.8 ps, AO21x2 37.2 against 30.4 ps at the tables' middle
point) and leaks about ten times as much (XOR2x1 at TT), and a gate level costs 30 to 40 ps at SS.

.. list-table:: Changes per class of failing path
   :header-rows: 1
   :widths: 17 27 14 24 18

   * - Class (endpoints, worst)
     - Change
     - Expected gain
     - Cost
     - Not known
   * - start finder stages and ECRC terms (131, −62.1 ps)
     - Flow: SLVT on the XOR cones of the failing stage paths (863 cells, 39 SLVT now); synthesis
       at the grade's period with the XOR trees balanced
     - 120 to 150 ps on these paths (19 % of 800 ps of cells)
     - no cell added; SLVT share from 4.8 to about 5.7 %; leakage of about 800 cells times ten
     - hold at FF on the stage registers, whose scan paths hold 2,744 hold cells already
   * - credit decisions (272, −47.1 ps)
     - RTL: compare each slot's eight subset sums against the class's credits in parallel, so
       that only one-bit results pass down the four slots
     - 150 to 250 ps (the four 12-bit compares leave the serial chain)
     - 28 more 12-bit and 8-bit compares, about 1,500 cells (about 180 um², 1.4 %); no latency
     - area beyond the 45 % rule's 25.7 um²; the cells are mostly SLVT already, so no Vt gain is left
   * - open TLP's ECRC compare (4, −71.8 ps)
     - RTL: register the carried CRC after the 1- and 2-DW steps, the 4- and 8-DW steps and the
       compare a cycle later
     - about 350 ps (half of 26 levels)
     - about 70 flops; ECRC result at *R* + 8 instead of *R* + 7, so a checked descriptor can leave
       one cycle later; Ack/Nak latency unchanged (5 edges)
     - the header queue's rule that a result never comes before its descriptor holds with one
       cycle more, to be shown by the bench
   * - parser front to back, front to credit (73, −36.2 ps)
     - Synthesis: parallel-prefix adders for the slot offsets and subset sums; or SLVT on the
       ripple adders (2 of 51 cells SLVT)
     - 80 to 140 ps
     - a few hundred cells for the adders, or no cell for the swap
     - whether synthesis keeps the adders through its area recovery
   * - parser back to header queue (20, −43.2 ps; 13 macro inputs)
     - Floorplan: the descriptor register beside the queue's write port, or a register stage there
       (descriptor written at *R* + 5); SLVT on the result pointer's ripple
     - 60 to 100 ps (the 109 ps wire and four repeaters leave the path)
     - about 300 flops for a register stage, and descriptors one cycle later; no port latency beyond
       the descriptor's
     - the macro inputs' slew limit of 217 ps with the register moved; macro timing is typical only
   * - parser back to header log (8, −50.0 ps)
     - Clock tree: the staging gates at the leaf level, so the gate is not 118 to 139 ps early; RTL: the
       gate enable from registered room and pointer
     - 50 ps
     - no cell, or a few flops and one cycle of staging latency
     - the tree builder's placement of gated branches (skew of gated against free branches)
   * - south inputs (20, −15.0 ps)
     - Flow: input hold repair with the grade's setup budget in view, HB2xp67 or HB3xp67 for the
       two HB4xp67 where FF hold keeps the 10 ps floor (+23.0 ps now); or a later clock to the 20
       capture registers
     - 30 to 50 ps
     - no cell added
     - FF hold at the south inputs after the change; the 18 ps port hold margin of the flow
   * - the rest (20, −40.7 ps): the start finder's plan (``s8`` to ``plan_needs_tail``, ripple
       adders), the flit check's accept to the chain's carry, the front's ``plan_shift``, the write
       pointer to bank 1, one flit CRC term and one ECRC flag
     - SLVT on the failing cones; parallel-prefix adders for the plan
     - 60 ps or more
     - no cell added for the swap
     -

Taken together the changes add about 1,900 cells and 70 to 370 flops, and raise the utilization of
the fixed outline from 47.4 % to about 49.5 %, beyond the 45 % that the outline rule gives at RTL
freeze. Two latencies grow by one cycle, the ECRC result and, with a register at the queue, the
descriptor; the Ack/Nak latency stays at 5 edges, inside the 7 allowed, because none of these paths
lies between the flit's verdict and ``dl_acknak_*``. Cell power at 1.1 GHz is 63.0 mW before the
changes.

Not known from this record: how much of the miss the flow's own repair at 909 ps would close (the
layout was built and repaired at 1.0 ns, where the worst path had 19.2 ps); whether the extra area
routes on the fixed outline, whose placement was congestion-bound in release 2.0 (run layout-11);
hold at FF after SLVT swaps, with 19,881 endpoints already under 20 ps; leakage at SS, about seven
times that at TT; and the macros' real timing and power, since their views are typical only.

Bench at the grade's period
---------------------------

``signoff run signoff/rxc_fast.toml --only lock,design,bench`` (the bench runs at 0.909 ns, and its
core clock is 909 ps, as two halves of 454 and 455 ps)::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    figures: bench_line_rate_pct=100 bench_acknak_latency_cycles=5 bench_cycles=5931 bench_hdr_drain_pct=100

The same groups of ``signoff/rxc.toml`` pass at 1.0 ns, and coverage and mutants pass as before
(29 of 30 and 19 of 20; 100 % of lines, 546 of 550 branches). In the simulator all twelve runs pass on
release 2.2's RTL at 1.0, 0.95 and 0.909 ns with the ring at 2.5 ns, and run meets also at the other
core periods below:

.. list-table:: Run meets on release 2.2's RTL, ring clock at 2.5 ns unless named
   :header-rows: 1

   * - Core period
     - Result
     - Cycles
   * - 0.3 ns
     - pass
     - 152,744
   * - 0.5 ns
     - pass
     - 94,813
   * - 0.8 ns
     - pass
     - 66,918
   * - 0.909 ns
     - pass, every declared alignment reached
     - 63,679
   * - 0.95 ns
     - pass, every declared alignment reached
     - 61,542
   * - 1.0 ns
     - pass, every declared alignment reached
     - 58,798
   * - 1.1 ns
     - pass
     - 54,295
   * - 1.25 ns
     - pass
     - 51,716
   * - 2.0 ns
     - pass
     - 39,718
   * - 1.0 ns, ring at 2.0 ns
     - pass
     -
   * - 1.0 ns, ring at 3.0 and 5.0 ns
     - fail: the watchdog at 60,001 cycles (phases 76 and 47)
     -

The watchdog fires once the run has passed both 60,000 cycles and 60 us, and at 1.0 ns with a
slower ring both limits fall together, so these two runs end there. They are listed open.

Release 2.1's RTL fails run meets at 1.0 and at 0.909 ns, among its failures::

    BENCH FAIL phase 53: descriptor 307 is ...0530, expected ...0520
    BENCH FAIL phase 53: the header log (3 entries) and the TLP's ECRC verdict (1) give no common landing cycle
    BENCH FAIL phase 53: ring response data 00081000, expected 00001000 (mask ffffffff) for request 12320104

Every planted fault of ``make bench-faults``, eleven now, fails run meets at 1.0 and at 0.909 ns with
a compared value, and each of the five bad cases of ``make bench-check-cases`` makes the bench check
it aims at fail.

Gate-level simulation at both periods
-------------------------------------

The release build runs the bench on release 2.2's netlists too, so the new run meets was also run
there, at commit c8c8ba2, on a build of ``make layout eco`` from an empty ``build/`` (release 2.1's
routed DEF and the ECO's came out with the MD5 of runs signoff-07 and signoff-08,
``52268a48...`` and ``5c0a7bcf...``). ``signoff run signoff/rxc.toml --only gatesim`` and
``signoff run signoff/rxc_fast.toml --only gatesim``, each with its own ``--out`` and seven jobs,
side by side, gave at 1.0 ns and at 0.909 ns alike::

    PASS  gatesim      24 of 24 items passed, 246 s

Each of the twelve runs, meets included, passes on the synthesized and on the final netlist from
three random starts and from all ones.
