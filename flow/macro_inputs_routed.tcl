# SRAM inputs over the repair threshold on the routed block
#
# The placed stage repairs the macro nets on the placement estimate, but some of the header queue's
# write data nets come out slower once routed. This session reads the routed block with the macro
# views that carry the input limit, opens only the nets whose worst macro input is over the threshold
# on extracted wires at either corner, holds every other net, legalizes the new cells and routes the
# changed nets again, as release 2.2's ECO did.

define_corners slow fast
foreach lib $::env(MACRO_INPUTS_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(MACRO_INPUTS_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(MACRO_INPUTS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(RXC_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# places before the repair, to find the cells that legalization moves
set start_places [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}

global_route -start_incremental

# extraction by the script that the make include names
set ::rxc_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
if { ![info exists ::env(RXC_ROUTED_EXTRACT_TCL)] } {
  error "macro inputs: no extraction script is named"
}
source $::env(RXC_ROUTED_EXTRACT_TCL)

proc macro_input_nets { threshold } {
  set nets [dict create]
  set worst 0.0
  foreach inst [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if { $slew > $worst } {
        set worst $slew
      }
      if { $slew <= $threshold } {
        continue
      }
      set net [get_nets -of_objects $pin]
      if { [llength [get_pins -of_objects $net -filter "is_clock"]] > 0 } {
        error "macro inputs: clock pin [get_full_name $pin] is over the threshold at [format %.1f $slew] ps"
      }
      dict set nets [get_full_name $net] 1
    }
  }
  return [list $worst $nets]
}

set threshold $::env(MACRO_INPUTS_THRESHOLD_PS)
lassign [macro_input_nets $threshold] worst repair_nets
puts [format "macro inputs: worst %.1f ps on the routed block, %d nets over %s ps" $worst [dict size $repair_nets] $threshold]

if { [dict size $repair_nets] > 0 } {
  set held {}
  foreach net [get_nets *] {
    if { ![dict exists $repair_nets [get_full_name $net]] } {
      lappend held $net
    }
  }
  set_dont_touch $held
  set cells_before [llength [get_cells *]]
  repair_design
  unset_dont_touch $held
  puts "macro inputs: the repair added [expr { [llength [get_cells *]] - $cells_before }] cells"

  # legal places with the padding of the manufacturability rules, and the trunks held to M6 and M7
  source $::env(RXC_FLOW_DIR)/pre_route.tcl
  detailed_placement
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $start_places $name] || [dict get $start_places $name] eq [$inst getLocation] } {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "macro inputs: $moved cells moved by legalization"
  check_placement
}

global_route -end_incremental
if { [dict size $repair_nets] > 0 } {
  detailed_route -output_drc $::env(MACRO_INPUTS_DRC_REPORT) -or_seed 1 -droute_end_iter 64 -verbose 1
  source $::env(RXC_ROUTED_EXTRACT_TCL)
  lassign [macro_input_nets $threshold] worst left
  puts [format "macro inputs: worst %.1f ps after the repair, %d nets over %s ps" $worst [dict size $left] $threshold]
  if { $worst > $::env(MACRO_INPUTS_LIMIT_PS) } {
    error [format "macro inputs: %.1f ps is left over the limit of %s ps" $worst $::env(MACRO_INPUTS_LIMIT_PS)]
  }
}

write_db $::env(MACRO_INPUTS_OUTPUT_DB)
