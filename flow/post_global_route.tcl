# Repair on the global routes, here instead of in the flow's own step (SKIP_INCREMENTAL_REPAIR = 1),
# so that it repairs against the flow's hold budgets with the hold cells of the specification's
# Clock tree and hold repair section; then global-route timing at both corners, for the decision to
# route in detail.
set ::clock_tree_built 1
source $::env(RXC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# slew, capacitance and fanout, as the flow's step would repair them
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# setup, and hold against the flow's budgets
estimate_parasitics -global_routing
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
rxc_note_hold_resizes $masters grt
rxc_clear_macro_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# sign-off budgets again, and the routes that detailed routing follows
source $::env(RXC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

source $::env(RXC_FLOW_DIR)/stage_timing.tcl
rxc_stage_timing grt
