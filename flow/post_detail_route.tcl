# Hold ECO on the routed block: input ports on extracted wires

# Input ports must keep 12 ps of hold at the fast corner on the wires that sign-off extracts. The
# global-route estimate read up to 24 ps more hold on some west input nets than extraction does, so
# the margin of the earlier repairs does not reach the ports. The port budgets are tightened by the
# margin for this repair alone and put back afterwards.
set port_hold_margin 12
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

set core_inputs [concat $phy_in $dl_in $sw_in]
set_input_delay {*}$core_edge -min [expr { -$port_hold_margin }] $core_inputs
set_input_delay {*}$ring_edge -min [expr { -$port_hold_margin }] $ring_in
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
