ECO scripts and patches of earlier releases
===========================================

Release 3.0's layout is built from the RTL by the flow, so it needs no ECO. The ECOs that made
earlier releases are kept here as they stood at the commit at which they run. The Makefile
includes none of them, and neither the build nor the landing checks run them. Each runs from a
checkout of its own commit, where its files sit at the paths given below and its make targets
exist.

Release 1.1, commit 767ec60
---------------------------

A metal-only ECO on release 1.0's routed block: every 0.16 um M6 and M7 supply strap became three
minimum-width straps on the same tracks, with new via arrays, and the block was timed again in
both modes at both corners (runs/release-1.1.rst). Each file here, then its path at 767ec60:

- ``release-1.1/power_straps.tcl`` (``eco/power_straps.tcl``): the strap change on the routed
  database;
- ``release-1.1/timing.tcl`` (``eco/timing.tcl``): setup and hold of the ECO's layout;
- ``release-1.1/rxc_eco.toml`` (``signoff/rxc_eco.toml``): the ECO's sign-off configuration;
- ``release-1.1/rxc_eco_busy.toml`` (``signoff/rxc_eco_busy.toml``): its busiest-window
  configuration;
- ``tools/eco/release-1.1.mk`` (``tools/eco.mk``): the make include that runs the steps.

Release 2.2, commit 79fbf71
---------------------------

A functional ECO on release 2.1's routed block: the RTL patch for the two faults that run meets
found, the matching netlist edit, the repair of SRAM inputs near the slew limit, and the routed
changes with hold repair (runs/release-2.2.rst). ``rtl/`` carries the patch since release 3.0.
``make release-2.2`` builds this ECO's routed block from commit 79fbf71 in a work tree of its own,
for the frozen pins and outline that release 3.0's sign-off reads. Each file here, then its path
at 79fbf71:

- ``release-2.2/rtl.patch`` (``eco/rtl.patch``): the RTL change;
- ``release-2.2/functional.tcl`` (``eco/functional.tcl``): the netlist edit on the routed
  database;
- ``release-2.2/macro_inputs.tcl`` (``eco/macro_inputs.tcl``): the SRAM input repair;
- ``release-2.2/layout.tcl`` (``eco/layout.tcl``): placement, routing and hold repair of the
  changes;
- ``release-2.2/eco_design.py`` (``scripts/eco_design.py``): the design file of the ECO's
  sign-off;
- ``tools/eco/release-2.2.mk`` (``tools/eco.mk``) and ``tools/eco/release-2.2_extract.tcl``
  (``tools/eco_extract.tcl``): the make include that runs the steps, and its extraction script.
