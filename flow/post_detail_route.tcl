# Hold repair on the routed block, on extracted wires, for every endpoint

# The flow's extraction reads hold up to 5.2 ps more than sign-off's on register paths and up to 8 ps
# more on input port paths (run layout-14). Every endpoint is therefore repaired to the routed margin
# (6 ps), and the input budgets are tightened by 12 ps on top of it for this repair alone, which
# leaves every port its 10 ps floor at sign-off.
set port_hold_margin 12
set ::rxc_hold_margin $::env(RXC_ROUTED_HOLD_MARGIN)
set platform $::env(PLATFORM_DIR)
set extraction_rules $platform/rcx_patterns.rules

extract_parasitics -ext_model_file $extraction_rules
set spef $::env(RESULTS_DIR)/5_2_route_before_eco.spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
source $::env(RXC_SDC_FILE)
set_propagated_clock [all_clocks]

proc rxc_port_hold { label } {
  set worst ""
  foreach port [all_inputs] {
    set paths [find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if { [llength $paths] == 0 } continue
    set slack [get_property [lindex $paths 0] slack]
    if { $worst eq "" || $slack < [lindex $worst 1] } {
      set worst [list [get_full_name $port] $slack]
    }
  }
  puts [format "hold eco: %s, worst input port %s at %.2f ps against the tightened budget" $label {*}$worst]
}

# The routed repair also resizes for setup and slew, so it keeps the platform's dont-use list and
# inserts the platform's buffers for hold.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(RXC_FLOW_DIR)/hold_budgets.tcl
rxc_tighten_port_hold $port_hold_margin
rxc_port_hold before

# The router's own routed repair extracts, repairs, routes the changes and extracts again. Where the
# make include names no such script, the ECO stops here, because an unrepaired block would pass this
# stage silently.
if { ![info exists ::env(RXC_ROUTED_REPAIR_TCL)] } {
  error "hold eco: no routed repair script is named"
}
set ::rxc_extraction_rules $extraction_rules
set ::rxc_route_args $::all_args
source $::env(RXC_ROUTED_REPAIR_TCL)
rxc_port_hold after

# sign-off budgets again
source $::env(RXC_SDC_FILE)
set_propagated_clock [all_clocks]
