# SRAM inputs over the repair threshold on the placed block
#
# The views that this session reads carry the macro input limit (specification, Macro input slew).
# The router's repair aims the inputs of blocks at 60 % of their limit, so given the limit in its own
# stages it would buffer about 900 macro nets that meet it (run layout-15). Here only the nets whose
# worst macro input is over the threshold on the placement estimate, at either corner, are opened
# to the repair; every other net is held. The other stages read the kit's views. The clock pins
# are left to the tree, which is not built yet.

define_corners slow fast
foreach lib $::env(MACRO_INPUTS_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(MACRO_INPUTS_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(MACRO_INPUTS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(RXC_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(RXC_FLOW_DIR)/padding.tcl
estimate_parasitics -placement

# nets over the threshold
proc macro_input_nets { threshold } {
  set nets [dict create]
  set worst 0.0
  foreach inst [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if { [get_property $pin is_clock] } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { $slew > $worst } {
        set worst $slew
      }
      if { $slew <= $threshold } {
        continue
      }
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] 1
    }
  }
  return [list $worst $nets]
}

set threshold $::env(MACRO_INPUTS_THRESHOLD_PS)
lassign [macro_input_nets $threshold] worst repair_nets
puts [format "macro inputs: worst %.1f ps on the placement estimate, %d nets over %s ps" $worst [dict size $repair_nets] $threshold]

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
  detailed_placement
  check_placement
  estimate_parasitics -placement
  lassign [macro_input_nets $threshold] worst left
  puts [format "macro inputs: worst %.1f ps after the repair, %d nets over %s ps" $worst [dict size $left] $threshold]
  if { $worst > $::env(MACRO_INPUTS_LIMIT_PS) } {
    error [format "macro inputs: %.1f ps is left over the limit of %s ps" $worst $::env(MACRO_INPUTS_LIMIT_PS)]
  }
}

write_db $::env(MACRO_INPUTS_OUTPUT_DB)
write_def $::env(MACRO_INPUTS_OUTPUT_DEF)
