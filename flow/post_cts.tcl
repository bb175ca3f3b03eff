# After the tree: macro clock leaves, trunk rule, constraints against the built tree, then repair
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(RXC_SDC_FILE)

source $::env(RXC_FLOW_DIR)/macro_clock.tcl
source $::env(RXC_FLOW_DIR)/clock_trunk.tcl

# Port budgets follow the mean arrival, which the macro leaves moved a little.
source $::env(RXC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The built tree before any repair, for the hold record
write_db $::env(RESULTS_DIR)/4_1_cts_pre_repair.odb
source $::env(RXC_FLOW_DIR)/stage_timing.tcl
rxc_stage_timing cts_pre_repair

# Repair against the flow's hold budgets (specification, Clock tree and hold repair): no margin on
# register paths, whose estimates here read close to extraction, margins on the input ports and macro
# inputs, whose estimates read optimistic, and no padding of endpoints that meet their budget.
source $::env(RXC_FLOW_DIR)/hold_budgets.tcl
rxc_tighten_port_hold $::env(RXC_PORT_HOLD_MARGIN)
rxc_macro_hold_margin $::env(RXC_MACRO_HOLD_MARGIN)
if { ![info exists ::env(RXC_HOLD_REPAIR_TCL)] } {
  error "hold repair: no repair options script is named"
}
source $::env(RXC_HOLD_REPAIR_TCL)
repair_timing_helper -setup
set masters [rxc_masters]
rxc_free_hold_cells
repair_timing_helper -hold {*}$::rxc_hold_repair_args
rxc_bar_hold_cells
rxc_note_hold_resizes $masters cts
rxc_clear_macro_hold_margin

# sign-off budgets again
source $::env(RXC_SDC_FILE)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(RXC_FLOW_DIR)/stage_timing.tcl
rxc_stage_timing cts
write_def $::env(RESULTS_DIR)/4_cts.def
