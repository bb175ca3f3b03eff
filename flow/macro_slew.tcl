# Slew at every input pin of the SRAM macros in a routed block, one corner a session, on one
# extraction: a row a pin with its worst transition, the net's driver and the net's length

set corner $::env(SLEW_CORNER)
set out_file $::env(SLEW_REPORT)

foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SLEW_DB)
read_spef $::env(SLEW_SPEF)

set ::clock_tree_built 1
source constraints/fast/rxc_func.sdc
set_propagated_clock [all_clocks]

# wire length of a routed net, from its database wiring
proc net_length { net_name } {
  set net [[ord::get_db_block] findNet $net_name]
  if { $net == "NULL" } {
    return 0
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0
  }
  return [expr { [$wire getLength] / 1000.0 }]
}

set out [open $out_file w]
puts $out "corner\tmacro\tpin\tslew_ps\tdriver\tdriver_cell\tnet_length_um\tfanout"
set count 0
foreach inst [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  set inst_name [get_full_name $inst]
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    set net [get_nets -of_objects $pin]
    set driver ""
    set driver_cell ""
    set fanout 0
    if { [llength $net] > 0 } {
      foreach other [get_pins -of_objects $net -filter "direction == output"] {
        set driver [get_full_name $other]
        set driver_cell [get_property [get_cells -of_objects $other] ref_name]
      }
      set fanout [expr { [llength [get_pins -of_objects $net]] - 1 }]
    }
    set length [expr { [llength $net] > 0 ? [net_length [get_full_name $net]] : 0 }]
    puts $out [format "%s\t%s\t%s\t%.1f\t%s\t%s\t%.1f\t%d" $corner $inst_name [get_property $pin lib_pin_name] \
      $slew $driver $driver_cell $length $fanout]
    incr count
  }
}
close $out
if { $count == 0 } {
  error "macro slew: no macro input pin found"
}
puts "macro slew: $count pins at $corner"
