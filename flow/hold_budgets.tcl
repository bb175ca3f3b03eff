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
# fractional drive. They give more delay per um2 than BUFx2, but their weak drive must not reach
# general logic or the ports, so they are free for the hold repair alone.
proc rxc_hold_cells { } {
  set cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  if { [llength $cells] == 0 } {
    error "hold budgets: no HB cell in the libraries"
  }
  return $cells
}

proc rxc_free_hold_cells { } {
  unset_dont_use [rxc_hold_cells]
  puts "hold budgets: hold buffer cells free for the hold repair"
}

proc rxc_bar_hold_cells { } {
  set_dont_use [rxc_hold_cells]
}

# Macro inputs: a hold uncertainty above the clock's 10 ps at the macros' clock pins, which sets the
# uncertainty of every check at their inputs. Sourcing the constraints again does not clear a pin's
# uncertainty, so the repair step clears it.
proc rxc_macro_clock_pins { } {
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
  return $pins
}

proc rxc_macro_hold_margin { margin } {
  set pins [rxc_macro_clock_pins]
  set_clock_uncertainty -hold [expr { 10 + $margin }] $pins
  puts "hold budgets: hold uncertainty [expr { 10 + $margin }] ps at [llength $pins] macro clock pins"
}

proc rxc_clear_macro_hold_margin { } {
  unset_clock_uncertainty -hold [rxc_macro_clock_pins]
}

# Cells that a hold repair resized to a hold buffer, into a list of the stage's results, so that the
# hold cell check can tell them from hold buffers that another repair left
proc rxc_masters { } {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc rxc_note_hold_resizes { before stage } {
  set path $::env(RESULTS_DIR)/rxc_hold_resized_$stage.txt
  set out [open $path w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { [dict exists $before $name] && [dict get $before $name] ne $master && [regexp {^HB[0-9]} $master] } {
      puts $out "$name [dict get $before $name] $master"
      incr count
    }
  }
  close $out
  puts "hold budgets: $count cells resized to hold buffers by the hold repair ($path)"
}
