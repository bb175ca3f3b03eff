# rxc_top on ASAP7, OpenROAD-flow-scripts settings

export RXC_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
RXC_PROJECT_DIR := $(abspath $(RXC_FLOW_DIR)/..)

# design
export DESIGN_NAME = rxc_top
export DESIGN_NICKNAME = rxc
export PLATFORM = asap7
# The layout is built at the 1.1 GHz grade's period, and the 1.0 GHz sign-off reads the same layout.
export SDC_FILE = $(RXC_PROJECT_DIR)/constraints/fast/rxc_func.sdc

# libraries
# The first Vt gives the flops, taps and fillers. SLVT is capped by the specification, so it comes second.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                    $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
# The macros have a typical view only, so both corners read it.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# repeatable runs
export NUM_CORES = 8
export OR_SEED = 1

# floorplan
# The outline is computed from the scan netlist in outline.tcl, the one place for its formula.
export PRE_FLOORPLAN_TCL = $(RXC_FLOW_DIR)/outline.tcl
export RXC_UTILIZATION = 45
export RXC_ASPECT = 1.6
export RXC_CORE_MARGIN = 2.16
# Outline frozen at the RTL freeze of release 2.0 (commit 7ec3b74): 45 % of the scan netlist's cells
# (13,137 um2) and the macros at 1.6:1 gave this core, and it never grows after freeze.
export RXC_CORE_WIDTH = 185.328
export RXC_CORE_HEIGHT = 296.730
export FOOTPRINT_TCL = $(RXC_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(RXC_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(RXC_FLOW_DIR)/macros.tcl
# The header queue's write crossbar and reorder buffer sit between the buffer columns and the queue,
# whose pins face each other there. On release 2.0's smaller outline that gap crowded (3,749 tracks over
# capacity at placement with the columns centred and a 10 um strip); the columns at 45 % of the width
# and a 7 um strip widen it to 53 um (662 tracks).
export RXC_EAST_STRIP = 7
export RXC_BUFFER_CENTRE = 0.45
export RXC_LOG_CHANNEL = 16
export MACRO_PLACE_HALO = 2 2
# The wider side halo leaves the router room at the macros' pin edges, where M6 is the only layer
# that crosses them east to west.
export MACRO_ROWS_HALO_X = 4.32
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(RXC_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(RXC_FLOW_DIR)/post_pdn.tcl

# routing layers
# Signals stay on M1 to M7, since M8 and M9 carry the power grid only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock trunks route on M6 and M7 only, so the clock layer range starts at M6.
export MIN_CLK_ROUTING_LAYER = M6

# placement
# Cells spread to a density a little above their average share of the free area. A fixed 0.55 packed
# the stand-in's logic into a third of the core and crowded the west region.
export PLACE_DENSITY_LB_ADDON = 0.12
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(RXC_FLOW_DIR)/padding.tcl
export PRE_GLOBAL_PLACE_TCL = $(RXC_FLOW_DIR)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(RXC_FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(RXC_FLOW_DIR)/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(RXC_FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(RXC_FLOW_DIR)/placed_reports.tcl

# clock tree
# Timing is repaired in the hook after the tree, once the constraints have been read against it. The
# flow clears SDC_FILE by then, so the hook reads the constraints from a name of its own.
export PRE_CTS_TCL = $(RXC_FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RXC_FLOW_DIR)/post_cts.tcl
export RXC_SDC_FILE := $(SDC_FILE)
# Hold margins (ps), from the hold record (specification, Clock tree and hold repair). Before routing
# register paths get none, the input ports' minimum delays are tightened by the 10 ps floor and the
# estimate's optimism on port nets, and the macro inputs get a margin for the optimism there. After
# detailed routing every endpoint is repaired on extracted wires to cover the gap between the flow's
# extraction and sign-off's. The macros' inputs need 50 ps of hold, which their views hold.
export HOLD_SLACK_MARGIN = 0
export RXC_PORT_HOLD_MARGIN = 20
export RXC_MACRO_HOLD_MARGIN = 10
export RXC_ROUTED_HOLD_MARGIN = 6

# routing: padding stays in force for every later legalization
export PRE_GLOBAL_ROUTE_TCL = $(RXC_FLOW_DIR)/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(RXC_FLOW_DIR)/post_global_route.tcl
# The repair on the global routes runs in the hook above, against the flow's hold budgets.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_DETAIL_ROUTE_TCL = $(RXC_FLOW_DIR)/pre_route.tcl
# Hold at the input ports is repaired once more on extracted wires after detailed routing.
export POST_DETAIL_ROUTE_TCL = $(RXC_FLOW_DIR)/post_detail_route.tcl
# The kit has no antenna rules.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# finishing
# Filler cells fill every row. Metal fill stays off, since it would put shapes on the reserved tracks.
export PRE_FINAL_REPORT_TCL = $(RXC_FLOW_DIR)/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(RXC_FLOW_DIR)/post_final_report.tcl
