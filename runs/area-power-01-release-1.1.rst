Area, cells and power by unit: release 1.1
==========================================

This run measures where release 1.1's standard-cell area, placed cells and power go, by unit and,
for five units, by register group. The figures were made on release 1.1's build of commit 767ec60
with ``scripts/unit_breakdown.py``. That build holds the synthesis, the layout and the ECO's
sign-off run. Release 1.1 changed only supply metal, so its cells are release 1.0's.
``build/layout/final.def``, the ECO's ``build/eco/final.def`` and ``build/layout/final.v`` give the
same tables to the cell. The ECO's power table names every placed cell, each with the same master
as in the DEF. All power figures are estimates, because the SRAM views are typical only.

Inputs
------

* ``build/meas/synth/``: a synthesis of release 1.1's RTL in which each unit, and each of the
  parser's four parts, is kept as its own module (``make unit-synth``, in a checkout of 767ec60
  with that target added). The flat netlist ``rxc_synth.v`` carries each cell's unit in the cell's name, and its
  per-unit figures equal ``stat.rpt``'s module by module.
* ``build/synth/rxc_synth.v``: the release's own flat synthesized netlist (88,251 cells).
* ``build/layout/final.def``: the routed block (349,965 components).
* ``build/signoff-eco/power/instances.tsv``: per-instance power of the ECO's routed block at TT
  over the whole workload run, as the sign-off command computed it.

Commands
--------

Each command ran in 5 to 25 s on one core::

    lefs=""
    for lef in asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a \
               asap7sc7p5t_28_SRAM_1x_220121a fakeregfile_128x64 fakeram7_64x256; do
        lefs="$lefs --lef /opt/orfs/flow/platforms/asap7/lef/$lef.lef"
    done
    # kept units by name, and the register groups
    python3 scripts/unit_breakdown.py --netlist build/meas/synth/rxc_synth.v $lefs --unit-names \
        --groups u_tlp_parser --groups u_ecrc --groups u_capture --groups u_header_queue \
        --groups u_header_log --format rst
    # the same netlist by the walk, to hold the walk against the names
    python3 scripts/unit_breakdown.py --netlist build/meas/synth/rxc_synth.v $lefs --format rst
    # the release's synthesized netlist by the walk
    python3 scripts/unit_breakdown.py --netlist build/synth/rxc_synth.v $lefs --format rst
    # the routed block, with power
    python3 scripts/unit_breakdown.py --def build/layout/final.def $lefs \
        --power build/signoff-eco/power/instances.tsv --format rst
    # cross-checks, the same tables apart from the DEF's physical cells
    python3 scripts/unit_breakdown.py --def build/eco/final.def $lefs \
        --power build/signoff-eco/power/instances.tsv --format rst
    python3 scripts/unit_breakdown.py --netlist build/layout/final.v $lefs \
        --power build/signoff-eco/power/instances.tsv --format rst

The tables below are the script's output, unchanged. A few tables of each command are left out
(the attribution counts, and the rows apart from the units of the kept synthesis). Their figures
are quoted in the text.

How cells are attributed
------------------------

* Registers (DFF*, SDF*), the ten clock gates and the 14 macros go to the unit in their
  hierarchical name. Hierarchical names outside the units, which are the four reset
  synchronizers, go to ``top``.
* Every other cell is attributed by a walk. This covers the logic of a synthesized netlist, and
  the logic and the repair and hold buffers of a layout. The walk goes forward from the cell
  through combinational cells and buffers until it reaches registers, clock gates, macro input
  pins or output ports. The cell goes to the unit that owns the most of those endpoints. Each
  register or clock gate counts once, and each macro input pin counts once.
* Where two units own the same number of endpoints, the first unit in the tables' order takes the
  cell. There were 3,971 such cells in the layout and 1,497 in the release netlist (table of
  ties). The largest group is 962 header bits that are written both to the header queue's four
  banks and to the header log's four stages. These go to the header queue.
* A cell whose walk reaches only output ports is left unattributed. There are 598 such cells in
  the release netlist and 1,614 in the layout (854 output port buffers and 147 setup repair
  buffers among them), or 1.3 % of placed cells and 0.62 mW.
* The script recognises the cells that the layout flow added by their instance names in the DEF:

  * ``FILLER_*``, ``TAP_*`` and ``PHY_*`` are physical cells, and ``clkbuf_*`` and
    ``rxc_macro_clkbuf*`` are clock tree buffers.
  * ``scan_en_leaf_*``, ``scan_en_trunk_*`` and ``scan_out_buffer_*`` are scan buffers, and
    ``hold*`` are hold buffers.
  * ``rebuffer*``, ``load_slew*``, ``input*`` and ``output*`` are repair buffers. The script also
    knows ``split*``, ``wire*``, ``max_length*`` and ``place*``, but none occur.
  * ``remap*`` names 426 logic cells that setup repair rebuilt. They are counted as logic.

  Tie cells are recognised by their master. The flow names a tie cell after its load (for
  example ``u_data_buffer.g_ram[2].u_ram.u_macro_5``), so their names look like a unit's. Clock
  tree buffers, scan buffers and tie cells get rows of their own. The walk attributes repair and
  hold buffers, which get columns of their own.
* "Area with scan flops" follows the flow's scan swap (``flow/scan_rules.tcl``). DFFHQNx1 to x3
  take their SDFH twin, 0.0729 um2 larger. The synchronizer stages and the DFFASRHQN flops stay
  plain. This gives the 15,233.1 um2 of the flow's outline for the release netlist.

Synthesis by unit
-----------------

The kept synthesis, by the names of its units:

.. list-table:: Cells by unit: build/meas/synth/rxc_synth.v
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area um2
     - Area with scan flops um2
   * - u_capture
     - 3,118
     - 1,551
     - 522.0
     - 635.0
   * - u_flit_crc
     - 8,286
     - 390
     - 1,234.1
     - 1,262.5
   * - u_flit_check
     - 573
     - 123
     - 78.3
     - 87.3
   * - u_acknak
     - 210
     - 65
     - 30.3
     - 35.0
   * - u_tlp_parser (four parts together)
     - 44,431
     - 12,761
     - 6,618.4
     - 7,548.7
   * - u_tlp_parser.u_chain
     - 17,656
     - 5,630
     - 2,650.7
     - 3,061.2
   * - u_tlp_parser.u_front
     - 11,126
     - 2,190
     - 1,595.4
     - 1,755.0
   * - u_tlp_parser.u_back
     - 9,972
     - 2,688
     - 1,489.8
     - 1,685.7
   * - u_tlp_parser.u_stream
     - 5,677
     - 2,253
     - 882.5
     - 1,046.8
   * - u_ecrc
     - 12,520
     - 3,222
     - 2,059.3
     - 2,294.2
   * - u_credit
     - 3,195
     - 492
     - 434.8
     - 470.7
   * - u_data_buffer
     - 2,260
     - 803
     - 353.0
     - 411.5
   * - u_header_queue
     - 6,911
     - 1,605
     - 1,036.9
     - 1,153.9
   * - u_classifier
     - 2,007
     - 33
     - 157.3
     - 159.7
   * - u_header_log
     - 5,565
     - 1,178
     - 921.7
     - 1,007.6
   * - u_registers
     - 565
     - 100
     - 78.7
     - 85.8
   * - u_ring_node
     - 497
     - 165
     - 75.4
     - 87.3
   * - top
     - 47
     - 16
     - 7.2
     - 7.2
   * - units together
     - 90,185
     - 22,504
     - 13,607.5
     - 15,246.6

Both synthesized netlists have 14 macros besides these cells. The release's own netlist, by the
walk:

.. list-table:: Cells by unit: build/synth/rxc_synth.v
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area um2
     - Area with scan flops um2
   * - u_capture
     - 1,567
     - 1,551
     - 453.9
     - 566.9
   * - u_flit_crc
     - 9,840
     - 390
     - 1,427.4
     - 1,455.8
   * - u_flit_check
     - 592
     - 108
     - 81.1
     - 89.0
   * - u_acknak
     - 187
     - 65
     - 30.4
     - 35.2
   * - u_tlp_parser (four parts together)
     - 42,160
     - 12,742
     - 6,448.3
     - 7,377.1
   * - u_tlp_parser.u_chain
     - 17,960
     - 5,615
     - 2,660.6
     - 3,069.9
   * - u_tlp_parser.u_front
     - 10,196
     - 2,190
     - 1,561.5
     - 1,721.1
   * - u_tlp_parser.u_back
     - 8,694
     - 2,684
     - 1,351.2
     - 1,546.9
   * - u_tlp_parser.u_stream
     - 5,310
     - 2,253
     - 875.0
     - 1,039.2
   * - u_ecrc
     - 13,527
     - 3,222
     - 2,178.2
     - 2,413.1
   * - u_credit
     - 3,139
     - 492
     - 421.0
     - 456.8
   * - u_data_buffer
     - 2,279
     - 803
     - 354.0
     - 412.5
   * - u_header_queue
     - 8,513
     - 1,605
     - 1,208.0
     - 1,325.0
   * - u_classifier
     - 173
     - 33
     - 22.0
     - 24.4
   * - u_header_log
     - 4,718
     - 1,178
     - 796.0
     - 881.8
   * - u_registers
     - 457
     - 100
     - 69.5
     - 76.7
   * - u_ring_node
     - 463
     - 165
     - 74.4
     - 86.3
   * - top
     - 24
     - 16
     - 5.7
     - 5.7
   * - units together
     - 87,639
     - 22,470
     - 13,569.8
     - 15,206.4

.. list-table:: Cells apart from the units, and the count
   :header-rows: 1

   * - Cells
     - Count
     - Area um2
     - Area with scan flops um2
   * - unattributed logic, ports only
     - 598
     - 26.7
     - 26.7
   * - macros (not standard cells)
     - 14
     - 11,583.8
     - 11,583.8
   * - standard cells (units and rows above, without macros and fillers)
     - 88,237
     - 13,596.5
     - 15,233.1
   * - cells in the input
     - 88,251
     - 25,180.3
     -

Keeping the units apart costs 1,948 cells (90,185 against 88,237) but only 11.0 um2 (13.5 um2 with
scan flops). The extra cells are small cells at the unit ports: in the kept synthesis, 1,549 of the
capture's 1,567 logic cells are inverters. The kept synthesis also has 34 more registers than the
release netlist (15 in the flit check and 19 in the parser).

The walk against the names
--------------------------

In the kept synthesis every logic cell's name carries the unit that synthesis built it in. The walk
puts 57,749 of those 67,640 cells (85.4 %) in the same unit. It gives logic that computes values
for another unit's registers to that other unit:

.. list-table:: Logic cells by the names of the kept units against the walk
   :header-rows: 1

   * - Unit
     - By name
     - By the walk
     - Both
     - Agreement %
   * - u_capture
     - 1,567
     - 17
     - 17
     - 1.1
   * - u_flit_crc
     - 7,896
     - 8,354
     - 7,840
     - 99.3
   * - u_flit_check
     - 450
     - 531
     - 442
     - 98.2
   * - u_acknak
     - 145
     - 106
     - 103
     - 71.0
   * - u_tlp_parser.u_chain
     - 12,026
     - 12,438
     - 11,924
     - 99.2
   * - u_tlp_parser.u_front
     - 8,936
     - 8,021
     - 7,919
     - 88.6
   * - u_tlp_parser.u_back
     - 7,284
     - 6,216
     - 4,627
     - 63.5
   * - u_tlp_parser.u_stream
     - 3,424
     - 2,976
     - 2,840
     - 82.9
   * - u_ecrc
     - 9,298
     - 9,842
     - 9,258
     - 99.6
   * - u_credit
     - 2,703
     - 2,347
     - 2,064
     - 76.4
   * - u_data_buffer
     - 1,457
     - 1,462
     - 943
     - 64.7
   * - u_header_queue
     - 5,302
     - 7,115
     - 4,814
     - 90.8
   * - u_classifier
     - 1,974
     - 157
     - 133
     - 6.7
   * - u_header_log
     - 4,382
     - 6,347
     - 4,141
     - 94.5
   * - u_registers
     - 464
     - 824
     - 417
     - 89.9
   * - u_ring_node
     - 332
     - 269
     - 267
     - 80.4

Every column that comes from the walk carries this lean: the release netlist, the placed cells and
the power. It understates the capture, the classifier, the data buffer and the parser's back end,
and overstates the units that load them, chiefly the header log and the header queue.

Ties in the layout:

.. list-table:: Walked cells with a tie for the most endpoints (taken by the unit named first)
   :header-rows: 1

   * - Units tied
     - Cells
   * - u_header_queue and u_header_log
     - 962
   * - u_tlp_parser.u_chain and u_tlp_parser.u_front
     - 591
   * - u_tlp_parser.u_stream and u_ecrc
     - 588
   * - u_tlp_parser.u_chain and u_ecrc
     - 358
   * - u_capture and u_tlp_parser.u_chain
     - 311
   * - u_tlp_parser.u_chain and u_tlp_parser.u_stream
     - 309
   * - u_capture and u_data_buffer
     - 183
   * - u_tlp_parser.u_front and u_tlp_parser.u_stream
     - 137
   * - 29 other ties
     - 532

Register groups
---------------

These groups come from the kept synthesis. A group is a register name with its bit indexes
stripped; generated copies are shown as ``[*]`` and counted under "Copies". In the release's own
netlist the parser has 19 fewer bits: ``u_back.q_word`` has 1,020 bits and ``u_chain.s4`` to
``s8`` have three bits fewer each. The other groups are equal.

.. list-table:: Register groups of 150 bits or more: build/meas/synth/rxc_synth.v
   :header-rows: 1

   * - Register group
     - Bits
     - Copies
   * - u_tlp_parser.u_back.b_entry
     - 1,056
     - 1
   * - u_tlp_parser.u_back.q_word
     - 1,024
     - 1
   * - u_tlp_parser.u_front.slot_header
     - 896
     - 1
   * - u_tlp_parser.u_chain.s4
     - 680
     - 1
   * - u_tlp_parser.u_chain.s5
     - 652
     - 1
   * - u_tlp_parser.u_chain.s6
     - 624
     - 1
   * - u_tlp_parser.u_chain.s7
     - 596
     - 1
   * - u_tlp_parser.u_chain.s8
     - 573
     - 1
   * - u_tlp_parser.u_chain.s1_data
     - 512
     - 1
   * - u_tlp_parser.u_chain.s2_data
     - 512
     - 1
   * - u_tlp_parser.u_chain.s3_data
     - 512
     - 1
   * - u_tlp_parser.u_front.older_data
     - 512
     - 1
   * - u_tlp_parser.u_front.p1_data
     - 512
     - 1
   * - u_tlp_parser.u_stream.e2_data
     - 512
     - 1
   * - u_tlp_parser.u_stream.e3_data
     - 512
     - 1
   * - u_tlp_parser.u_stream.e4_data
     - 512
     - 1
   * - u_tlp_parser.u_stream.ec_data
     - 512
     - 1
   * - u_tlp_parser.u_back.park_entry
     - 264
     - 1
   * - u_tlp_parser.u_back.tail
     - 192
     - 1
   * - u_tlp_parser.u_chain.s1_over
     - 176
     - 1
   * - u_tlp_parser.u_chain.s2_over
     - 176
     - 1
   * - u_tlp_parser.u_chain.s3_over
     - 176
     - 1
   * - u_tlp_parser: 114 groups under 150 bits
     - 1,068
     -
   * - u_tlp_parser: all registers
     - 12,761
     -
   * - u_ecrc.chain_data
     - 1,792
     - 1
   * - u_ecrc.pipe_tag
     - 320
     - 1
   * - u_ecrc.pipe_mismatch
     - 288
     - 1
   * - u_ecrc.chain_state
     - 256
     - 1
   * - u_ecrc: 26 groups under 150 bits
     - 566
     -
   * - u_ecrc: all registers
     - 3,222
     -
   * - u_capture.cap_b_data
     - 512
     - 1
   * - u_capture.cap_c_data
     - 512
     - 1
   * - u_capture.cap_p_data
     - 512
     - 1
   * - u_capture: 12 groups under 150 bits
     - 15
     -
   * - u_capture: all registers
     - 1,551
     -
   * - u_header_queue.g_bank[*].reorder_data
     - 1,024
     - 4
   * - u_header_queue.ecrc_error
     - 256
     - 1
   * - u_header_queue.sw_hdr
     - 256
     - 1
   * - u_header_queue: 10 groups under 150 bits
     - 69
     -
   * - u_header_queue: all registers
     - 1,605
     -
   * - u_header_log.g_stage[*].header_q
     - 896
     - 4
   * - u_header_log.head_header
     - 224
     - 1
   * - u_header_log: 13 groups under 150 bits
     - 58
     -
   * - u_header_log: all registers
     - 1,178
     -

What the large groups hold
--------------------------

Cycles count from *t*, the cycle in which a beat is at the west pins, and from *R*, the cycle in
which it passes the parser's verdict gate (*t* + 9 at line rate, or 5 cycles after its flit's
beat 3 if that is later).

.. list-table:: The parser's and the ECRC's large register groups
   :header-rows: 1
   :widths: 26 34 26 14

   * - Group
     - Holds
     - Read by
     - Cycle held
   * - ``u_capture.cap_p_data``
     - the beat, the parser's capture copy
     - start finder decode
     - *t* + 1
   * - ``u_chain.s1_data`` to ``s3_data``, ``s1_over`` to ``s3_over``
     - the beat with each DW's link and exit offset
     - link doubling, then the offset recurrence
     - *t* + 2 to *t* + 4
   * - ``u_chain.s4`` to ``s8``
     - the beat with the walk's starts and ranks; stages 6 to 8 hold it while the gate is closed
     - the verdict gate, then the window
     - *t* + 5 to *R*
   * - ``u_front.p1_data``, ``older_data``
     - the newest accepted beat and the one before it
     - the four header slots (16:1 DW muxes)
     - *R* + 1, *R* + 2
   * - ``u_front.slot_header``
     - four cut headers of up to 7 DW
     - DW0 decode, credit request
     - *R* + 2
   * - ``u_back.b_entry``
     - four decoded TLPs with their headers
     - descriptor build once the credit check answers
     - *R* + 3
   * - ``u_back.q_word``
     - four descriptors or error headers
     - header queue write, header log staging
     - *R* + 4
   * - ``u_stream.e2_data`` to ``e4_data``, ``ec_data``
     - the accepted beat again, delayed until the back's marks for it are complete
     - ECRC stage 1
     - *R* + 3 to *R* + 6
   * - ``u_ecrc.chain_data``
     - the DWs of the beat not yet taken, two DWs a stage
     - ECRC chain stages 2 to 8
     - *R* + 7 to *R* + 13
   * - ``u_ecrc.chain_state``, ``pipe_mismatch``, ``pipe_tag``
     - the CRC register, the first digest's compare and the tags along the chain
     - the carried register and the results
     - *R* + 7 to *R* + 17

The parser's copy of a beat is therefore held in 15 registers of 512 bits between the pins and
the ECRC: its capture copy, eight start finder stages, the two window registers and, for the ECRC
alone, four more copies, after which the ECRC copies the DWs not yet taken once more along its
chain. Of these, 13 serve the parser after the capture copy, which is the beat store that release
2.0 reduces.

Placed cells by unit
--------------------

The routed block, by the walk. "Logic cells and registers" counts the synthesized logic that the
layout kept, the 426 rebuilt cells, and the scan flops. "Area um2" is their area as placed, and
"Placed area um2" adds the buffers:

.. list-table:: Cells by unit: build/layout/final.def
   :header-rows: 1

   * - Unit
     - Logic cells and registers
     - Registers
     - Area um2
     - Repair buffers
     - Hold buffers
     - Placed cells
     - Placed area um2
   * - u_capture
     - 1,567
     - 1,551
     - 566.9
     - 804
     - 2,531
     - 4,902
     - 833.0
   * - u_flit_crc
     - 9,824
     - 390
     - 1,472.4
     - 228
     - 190
     - 10,242
     - 1,501.1
   * - u_flit_check
     - 592
     - 108
     - 89.0
     - 26
     - 89
     - 707
     - 97.8
   * - u_acknak
     - 186
     - 65
     - 34.8
     - 27
     - 165
     - 378
     - 49.9
   * - u_tlp_parser (four parts together)
     - 41,995
     - 12,742
     - 7,365.7
     - 2,301
     - 13,991
     - 58,287
     - 8,694.3
   * - u_tlp_parser.u_chain
     - 17,930
     - 5,615
     - 3,067.4
     - 290
     - 6,461
     - 24,681
     - 3,607.5
   * - u_tlp_parser.u_front
     - 10,071
     - 2,190
     - 1,707.0
     - 1,130
     - 1,759
     - 12,960
     - 1,963.9
   * - u_tlp_parser.u_back
     - 8,685
     - 2,684
     - 1,551.6
     - 833
     - 3,154
     - 12,672
     - 1,867.8
   * - u_tlp_parser.u_stream
     - 5,309
     - 2,253
     - 1,039.7
     - 48
     - 2,617
     - 7,974
     - 1,255.1
   * - u_ecrc
     - 13,519
     - 3,222
     - 2,456.9
     - 162
     - 2,827
     - 16,508
     - 2,696.7
   * - u_credit
     - 3,098
     - 492
     - 457.5
     - 393
     - 407
     - 3,898
     - 515.1
   * - u_data_buffer
     - 2,275
     - 803
     - 415.0
     - 57
     - 2,797
     - 5,129
     - 653.1
   * - u_header_queue
     - 8,455
     - 1,605
     - 1,327.6
     - 752
     - 1,801
     - 11,008
     - 1,541.0
   * - u_classifier
     - 172
     - 33
     - 24.5
     - 33
     - 44
     - 249
     - 30.5
   * - u_header_log
     - 4,638
     - 1,178
     - 883.0
     - 580
     - 2,096
     - 7,314
     - 1,101.7
   * - u_registers
     - 479
     - 100
     - 77.7
     - 104
     - 112
     - 695
     - 92.8
   * - u_ring_node
     - 440
     - 165
     - 85.9
     - 51
     - 255
     - 746
     - 109.7
   * - top
     - 24
     - 16
     - 5.7
     - 6
     - 12
     - 42
     - 7.1
   * - units together
     - 87,264
     - 22,470
     - 15,262.8
     - 5,524
     - 27,317
     - 120,105
     - 17,923.9

.. list-table:: Cells apart from the units, and the count
   :header-rows: 1

   * - Cells
     - Count
     - Area um2
   * - clock tree buffers
     - 1,630
     - 220.9
   * - scan enable tree and scan output buffers
     - 505
     - 128.0
   * - tie cells
     - 886
     - 38.8
   * - unattributed hold buffers, ports only
     - 1
     - 0.1
   * - unattributed logic, ports only
     - 602
     - 26.6
   * - unattributed repair buffers, ports only
     - 1,011
     - 70.8
   * - filler, decap and tap cells (not placed cells)
     - 225,211
     - 25,261.0
   * - macros (not standard cells)
     - 14
     - 11,583.8
   * - placed cells (units and rows above, without macros and fillers)
     - 124,740
     - 18,409.1
   * - cells in the input
     - 349,965
     - 55,253.9

.. list-table:: Cells that the layout flow added, by instance name
   :header-rows: 1

   * - Cells
     - Count
     - Area um2
     - Attributed to a unit
     - Power mW
   * - filler and decap (FILLER_*)
     - 217,018
     - 25,022.1
     - 0
     - 0.000
   * - hold buffers (hold*)
     - 27,318
     - 2,197.5
     - 27,317
     - 6.734
   * - row end caps (PHY_*)
     - 5,526
     - 161.1
     - 0
     - 0.000
   * - setup repair buffers (rebuffer*)
     - 4,978
     - 417.9
     - 4,831
     - 2.916
   * - tap cells (TAP_*)
     - 2,667
     - 77.8
     - 0
     - 0.000
   * - clock tree buffers (clkbuf_*)
     - 1,608
     - 217.1
     - 0
     - 11.526
   * - tie cells (TIEHI*, TIELO*, named after their load)
     - 886
     - 38.8
     - 0
     - 0.000
   * - output port buffers (output*)
     - 854
     - 62.3
     - 0
     - 0.520
   * - input port buffers (input*)
     - 594
     - 44.3
     - 594
     - 0.579
   * - scan enable tree (scan_en_leaf_*, scan_en_trunk_*)
     - 488
     - 126.8
     - 0
     - 0.004
   * - logic rebuilt by setup repair (remap*), counted as logic
     - 426
     - 46.1
     - 426
     - 0.063
   * - slew repair buffers (load_slew*)
     - 109
     - 10.0
     - 99
     - 0.079
   * - macro clock buffers (rxc_macro_clkbuf*)
     - 22
     - 3.8
     - 0
     - 0.363
   * - scan output buffers (scan_out_buffer_*)
     - 17
     - 1.2
     - 0
     - 0.016

Power by unit
-------------

These figures are estimates. The SRAM views are typical only, the corner is TT, and the activity
is that of the whole workload run (0 to 5,868 ns) from a simulation without cell delays, so glitch
power is not counted:

.. list-table:: Power by unit, mW: build/signoff-eco/power/instances.tsv
   :header-rows: 1

   * - Unit
     - Internal
     - Switching
     - Leakage
     - Total
     - Of which repair and hold buffers
     - Share of cell power %
   * - u_capture
     - 3.419
     - 1.799
     - 0.007
     - 5.225
     - 1.954
     - 6.9
   * - u_flit_crc
     - 2.897
     - 3.295
     - 0.011
     - 6.202
     - 0.328
     - 8.2
   * - u_flit_check
     - 0.167
     - 0.054
     - 0.001
     - 0.222
     - 0.031
     - 0.3
   * - u_acknak
     - 0.088
     - 0.009
     - 0.001
     - 0.098
     - 0.004
     - 0.1
   * - u_tlp_parser (four parts together)
     - 26.344
     - 8.277
     - 0.093
     - 34.714
     - 5.620
     - 45.9
   * - u_tlp_parser.u_chain
     - 11.499
     - 2.618
     - 0.031
     - 14.147
     - 2.085
     - 18.7
   * - u_tlp_parser.u_front
     - 5.293
     - 3.627
     - 0.018
     - 8.938
     - 1.633
     - 11.8
   * - u_tlp_parser.u_back
     - 5.084
     - 1.267
     - 0.033
     - 6.384
     - 0.992
     - 8.4
   * - u_tlp_parser.u_stream
     - 4.469
     - 0.765
     - 0.011
     - 5.244
     - 0.911
     - 6.9
   * - u_ecrc
     - 7.191
     - 2.872
     - 0.021
     - 10.084
     - 0.746
     - 13.3
   * - u_credit
     - 0.795
     - 0.307
     - 0.018
     - 1.120
     - 0.162
     - 1.5
   * - u_data_buffer
     - 1.920
     - 0.946
     - 0.006
     - 2.872
     - 0.937
     - 3.8
   * - u_header_queue
     - 1.061
     - 1.188
     - 0.024
     - 2.273
     - 0.402
     - 3.0
   * - u_classifier
     - 0.042
     - 0.000
     - 0.000
     - 0.043
     - 0.001
     - 0.1
   * - u_header_log
     - 0.091
     - 0.084
     - 0.018
     - 0.194
     - 0.091
     - 0.3
   * - u_registers
     - 0.017
     - 0.002
     - 0.001
     - 0.020
     - 0.008
     - 0.0
   * - u_ring_node
     - 0.083
     - 0.001
     - 0.002
     - 0.086
     - 0.001
     - 0.1
   * - top
     - 0.014
     - 0.000
     - 0.000
     - 0.014
     - 0.000
     - 0.0
   * - units together
     - 44.130
     - 18.835
     - 0.203
     - 63.167
     - 10.285
     - 83.4
   * - clock tree buffers
     - 4.149
     - 7.737
     - 0.003
     - 11.889
     -
     - 15.7
   * - filler, decap and tap cells
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     -
     - 0.0
   * - scan enable tree and scan output buffers
     - 0.002
     - 0.015
     - 0.004
     - 0.020
     -
     - 0.0
   * - tie cells
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     -
     - 0.0
   * - unattributed logic and buffers
     - 0.143
     - 0.478
     - 0.002
     - 0.623
     -
     - 0.8
   * - cells together (power less macro power)
     - 48.423
     - 27.065
     - 0.213
     - 75.700
     -
     - 100.0
   * - macros (Liberty figures)
     - 59.191
     - 0.890
     - 1.805
     - 61.886
     -
     -
   * - all instances of the table
     - 107.614
     - 27.955
     - 2.017
     - 137.586
     -
     -

The rows add up to 75.700 mW of cell power, which is the table's total less its 14 macros. That
is 0.100 mW (0.13 %) below the 75.8 mW quoted for release 1.1. The 75.8 mW comes from run
ir-01's table, which gives 179.7 mW less 103.9 mW, rounded, on release 1.0's layout. Release 1.1's
own sign-off report (``build/signoff-eco/report.json``) has ``power_mw`` 179.586 and
``macro_power_mw`` 103.886, which leaves 75.700 mW, the same as the sum to the last digit. The
specification gives 75.7 mW. The macros carry 61.886 mW in the table. The sign-off's
``macro_power_mw`` adds 3 mW for each of the 14 macros (42.0 mW), which the per-instance table
does not hold: 137.586 + 42.0 = 179.586 mW. The clock tree row, 11.889 mW, is within 0.005 mW of
the report's ``clock_power_mw`` (11.894).

Against the release figures
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This run
   * - Synthesized cells
     - 88,237 (22,470 registers)
     - 88,237 standard cells and 14 macros in ``build/synth/rxc_synth.v``, 22,470 registers; the
       kept synthesis has 90,185 and 22,504
   * - Standard-cell area of the scan netlist
     - 15,233 um2
     - 15,233.1 um2 (13,596.5 um2 as synthesized); the kept synthesis has 15,246.6 um2
   * - Placed cells
     - 124,740
     - 124,740; with the 14 macros and 225,211 filler, decap and tap cells, the DEF's 349,965
       components
   * - Placed standard-cell area
     - 18,409.1 um2 (sign-off ``cell_area_um2``)
     - 18,409.1 um2
   * - Cell power (power less macro power), whole workload run
     - 75.8 mW
     - 75.700 mW (estimate), see above

In each run the rows add up to the input's cell count, and the script stops if they do not.

What stands out
---------------

* The parser holds about half of the block by every measure:

  * 49.5 % of the kept synthesis's standard-cell area with scan flops (7,548.7 of 15,246.6 um2);
  * 12,761 of its 22,504 registers;
  * 58,287 of the 124,740 placed cells, by the walk;
  * 34.7 mW, or 45.9 % of cell power. The chain alone has 14.1 mW.

  Seventeen parser register groups of 512 bits or more hold 10,709 bits between them.
* There are 27,318 hold buffers. They are 21.9 % of the placed cells and 2,197.5 um2, which is
  11.9 % of the placed cell area. Their power is 6.73 mW, or 8.9 % of cell power. By the walk,
  13,991 of them are in the parser, 2,797 at the data buffer (803 registers) and 2,531 at the
  capture (1,551 registers). The repair and hold buffers that the walk attributes draw 10.3 mW
  (13.6 % of cell power).
* The clock tree's 1,630 buffers draw 11.9 mW, or 15.7 % of cell power.
* The flit CRC has 9,434 logic cells for its 390 registers. The flit CRC and the header queue are
  the only units whose switching power is above their internal power: 3.30 against 2.90 mW, and
  1.19 against 1.06 mW.
* The header log (1,178 registers) draws 0.19 mW over the workload, and the header queue (1,605
  registers) draws 2.27 mW.

Not checked
-----------

* The kept synthesis's unit figures split a different netlist from the release's (1,948 more
  cells), and no synthesis of the release's exact netlist by unit exists. The release netlist, the
  layout and the power are split by the walk, with the lean shown above.
* The walk does not weigh the endpoints by how much of a cone leads to each one. The tie rule is
  arbitrary, and 3,971 cells of the layout depend on it.
* The power table leaves out the 3 mW per macro that sign-off adds, and glitch power. No other
  corner or workload window was split.
* The script's bad inputs were tried by hand and are not in CI. Each of these stopped with exit 1
  and a message:

  * a missing netlist or LEF, and LEFs that lack masters of the netlist;
  * a netlist cut mid-statement, and one cut between statements (no ``endmodule``);
  * an empty file, and a netlist without cells;
  * the hierarchical netlist;
  * a DEF cut in COMPONENTS or in NETS;
  * a power table cut mid-line, one with rows missing, and one with an instance that is not in the
    design;
  * the power table against ``placed.def`` or the synthesized netlist, whose masters differ.
