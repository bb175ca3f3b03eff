# Hold budgets that a repair step adds to the sign-off constraints. The step takes them off again by
# sourcing the constraints anew.

# Input ports: the minimum input delays are tightened by a margin. The caller has sourced the
# functional constraints in its own scope, which gives the port groups and the clock edges.
proc rxc_tighten_port_hold { margin } {
  foreach name {core_edge ring_edge phy_in dl_in sw_in ring_in scan_core_in} {
    upvar 1 $name $name
    if { ![info exists $name] } {
      error "hold budgets: $name is not set; source the functional constraints first"
    }
  }
  set_input_delay {*}$core_edge -min [expr { -$margin }] [concat $phy_in $dl_in $sw_in $scan_core_in]
  set_input_delay {*}$ring_edge -min [expr { -$margin }] [concat $ring_in [get_ports {scan_in[16]}]]
  puts "hold budgets: input ports' minimum delays tightened by $margin ps"
}

# The kit's hold buffers at LVT, which the platform's dont-use list bars along with every cell of
# fractional drive. They give more delay per um2 than BUFx2.
proc rxc_free_hold_cells { } {
  set cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  if { [llength $cells] == 0 } {
    error "hold budgets: no HB cell in the libraries"
  }
  unset_dont_use $cells
  puts "hold budgets: [llength $cells] hold buffer cells free for repair"
}

# Macro inputs: a hold uncertainty above the clock's 10 ps at the macros' clock pins, which sets the
# uncertainty of every check at their inputs.
proc rxc_macro_hold_margin { margin } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if { [get_property $pin is_clock] } {
        lappend pins $pin
      }
    }
  }
  if { [llength $pins] == 0 } {
    error "hold budgets: no macro clock pin found"
  }
  set_clock_uncertainty -hold [expr { 10 + $margin }] $pins
  puts "hold budgets: hold uncertainty [expr { 10 + $margin }] ps at [llength $pins] macro clock pins"
}
