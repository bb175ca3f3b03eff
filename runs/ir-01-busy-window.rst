Power and IR over the workload's busiest window
===============================================

The sign-off command takes the block's power from the bench's workload run, averaged over the
whole run. That run spends about 1,770 of its 5,868 ns in reset, in the register set-up over the
ring and in the slower cases after its stream, so the average understates the block at full
rate. We gave the power check a window over the stream and ran power and IR twice on the same
layout, once over the whole run and once over the window.

Inputs
------

The layout is the routed block built from commit c5877c1 (``final.def`` sha256 cb03b5e1...,
synthesized netlist 26017c05...). The sign-off command ran at commit e53c0d4, whose RTL,
constraints and case files of the workload, ringreset and stalls runs equal those of c5877c1, and
whose bench differs only in a check of message timing. The hold repair after detailed routing
(commit a186d2f) is not in this layout, so the window run was repeated on the released layout
(section Released layout).

``signoff/rxc_busy.toml`` includes the project configuration and adds only the window::

    [power]
    from_ns = 150
    to_ns = 4150

``signoff validate`` accepts it, ``signoff lock`` passes, and its own run of the lock check passes,
because it reaches the locked limits through ``signoff/rxc.toml``.

The window
----------

The bench releases both resets at 10 ns and raises ``dl_link_up`` at 16 ns. Two register writes
over the ring follow, and the stream of 1,024 back-to-back payload flits then drives a valid west
beat in every cycle from 111 ns to 4,207 ns, while ``sw_data`` forwards one in every cycle from
128 ns to 4,224 ns. These times come from a simulation of the bench on the RTL, and the command's
own run of the netlist has the same length (5,868 ns). The window from 150 ns to 4,150 ns lies
inside the stream at both ports, with 22 ns and 57 ns of margin.

``scripts/workload_activity.py`` reads the case files and gives the figures of the stream (it only
prints figures and judges nothing, and it stops with an error on a missing file or a line that is
not hex, as a corrupted copy of ``beats.hex`` showed)::

    workload, line-rate section: 1024 sends, 4096 beats over 4096 cycles (100.0 % valid), longest run 4096
      phy_rx_data toggle between valid beats 49.9 % (chunks of 512 beats: 49.7 to 50.3 %)
      sw_data toggle between forwarded beats 49.9 % over 4096 beats
      TLPs: 902, MWr 503 (55.8 %), CplD 305 (33.8 %), MRd 56 (6.2 %), MsgD 38 (4.2 %)
      TLP DWs of payload flits: header 5.5 %, payload 93.9 %, digest 0.5 %, NOP and padding 0.1 %

Results
-------

Both runs passed. The whole run::

    pass total: 179.7 mW on the run test=workload, mode func, corner TT
    pass drop/VDD: 1.02 % (at most 3), 7.14 mV at u_data_buffer.g_ram[2].u_ram.u_macro (94.414, 115.344)
    pass drop/VSS: 1.0307 % (at most 3), 7.21 mV at u_data_buffer.g_ram[4].u_ram.u_macro (94.414, 148.56)

The window::

    pass total: 192.8 mW on the run test=workload, mode func, corner TT
    note: activity is counted from 150 to 4150 ns of the run's 5868
    pass drop/VDD: 1.0249 % (at most 3), 7.17 mV at u_data_buffer.g_ram[2].u_ram.u_macro (94.414, 115.344)
    pass drop/VSS: 1.0373 % (at most 3), 7.26 mV at u_data_buffer.g_ram[4].u_ram.u_macro (94.414, 148.56)

.. list-table:: Workload run, whole run against the window (estimates, abstract macro models)
   :header-rows: 1

   * - Figure
     - Whole run
     - Window
   * - workload_ns
     - 5,868
     - 4,000
   * - power_mw
     - 179.7
     - 192.8
   * - Cells (power_mw less macro_power_mw)
     - 75.8 mW
     - 88.7 mW
   * - macro_power_mw (Liberty 61.9 mW and 3 mW for each of 14)
     - 103.9
     - 104.2
   * - switching_power_mw
     - 28.0
     - 34.5
   * - clock_power_mw
     - 11.9
     - 11.9
   * - VDD drop
     - 7.14 mV (1.02 %)
     - 7.17 mV (1.02 %)
   * - VSS drop
     - 7.21 mV (1.03 %)
     - 7.26 mV (1.04 %)
   * - Mean drop over all VDD pins, read from ir/VDD.voltage.csv
     - 0.57 mV
     - 0.65 mV

The window raises the cells' power by 17 %, but the worst drop on both rails sits at the data
buffer's macros, whose 104 mW barely moves, so the worst drop rises by less than 1 %.

Other runs
----------

The workload's stream is the longest full-rate case, but it is not the one that draws the most
power. Two runs of the power check with the workload set to another run's burst, from
configurations kept outside the repository that include ``signoff/rxc.toml`` and set
``[power] workload``, ``from_ns`` and ``to_ns``, gave these figures:

.. list-table:: Bursts of other runs on the same layout (estimates)
   :header-rows: 1

   * - Run and window
     - power_mw
     - Cells
     - VDD / VSS drop
   * - ringreset, 130 to 990 ns (880-cycle burst at full west rate)
     - 197.6
     - 93.4 mW
     - 7.17 / 7.25 mV (1.0241 / 1.0359 %)
   * - stalls, 160 to 1,340 ns (1,200-cycle burst at full west rate)
     - 181.7
     - 78.0 mW
     - not run

The ringreset burst packs TLPs of 1 to 32 DW, 4.8 to a flit, so its header path (parser, header
queue and ``sw_hdr``) runs more than five times as busy as in the workload's stream, while its
512-bit paths run at the same rate. It draws 4.8 mW (2.5 %) more than the workload's window, but its worst
drop is no higher. The configuration's workload was left as it is.

Released layout
---------------

The window run was repeated on the routed block after the hold ECO (run layout-09), the layout of
run signoff-03, with ``signoff run signoff/rxc_busy.toml --only power,ir``::

    note: activity is counted from 150 to 4150 ns of the run's 5868
    pass drop/VDD: 1.0249 % (at most 3), 7.17 mV at u_data_buffer.g_ram[2].u_ram.u_macro (94.414, 115.344)
    pass drop/VSS: 1.0373 % (at most 3), 7.26 mV at u_data_buffer.g_ram[4].u_ram.u_macro (94.414, 148.56)
    figures: power_mw=192.72

The whole-run figures on that layout come from run signoff-03: 179.6 mW, 7.14 mV (1.02 %) on VDD
and 7.21 mV (1.03 %) on VSS. Both agree with the layout above to 0.1 mW and 0.01 mV. The bursts of
the other runs were not repeated on it.

Not checked
-----------

Only the power and ir checks ran. The drop is static, and dynamic drop and current density were not
judged. Glitch power is not counted. The bursts of the other runs were measured only on the layout
before the hold ECO. The toggle rates are those of
the ports, and the script's beat shares for runs with holds count a hold as no cycles, so for those
runs they are upper bounds.
