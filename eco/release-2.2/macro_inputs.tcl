# SRAM inputs near the slew limit on the routed block
#
# The macro views that this session reads carry the input limit (specification, Macro input slew).
# A repair of every net in the block aims the inputs of blocks at 60 % of their limit and would buffer
# about 900 macro nets that meet it (run layout-15). Only the nets whose worst macro input, on this
# extraction at either corner, is over the repair threshold are opened to the repair; every other
# net is held for it.

set threshold $::env(ECO_MACRO_SLEW_THRESHOLD_PS)
set repair_nets {}
set worst_before 0.0
foreach inst [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if { $slew > $worst_before } {
      set worst_before $slew
    }
    if { $slew <= $threshold } {
      continue
    }
    set net [get_nets -of_objects $pin]
    if { [llength [get_pins -of_objects $net -filter "is_clock"]] > 0 } {
      error "eco: clock pin [get_full_name $pin] is over the threshold at [format %.1f $slew] ps"
    }
    dict set repair_nets [get_full_name $net] 1
  }
}
puts [format "eco: worst macro input %.1f ps, %d nets over %s ps" $worst_before [dict size $repair_nets] $threshold]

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
  puts "eco: macro input repair added [expr { [llength [get_cells *]] - $cells_before }] cells"
}
