# Hand-off views of the routed block at one corner: Liberty timing model, and at the slow corner
# also the LEF abstract, SPEF, netlist and pin order.
# A session holds one corner, because a model written with two loaded takes delays from both.

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set platform $::env(PLATFORM_DIR)

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_sdc $::env(HANDOFF_SDC)

# extraction
# The platform has one set of extraction rules, so the slow session's SPEF is the hand-off one and
# the fast session's copy only feeds its own timer.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $out/rxc.spef
if { $corner != "slow" } {
  set spef $out/timing_$corner.spef
}
write_spef $spef
read_spef $spef
if { $corner != "slow" } {
  file delete $spef
}

# timing model
write_timing_model -library_name rxc_$corner -cell_name rxc_top $out/rxc_$corner.lib
report_checks -path_delay min_max -format end > $out/rxc_$corner.timing.rpt

if { $corner != "slow" } {
  exit
}

# abstract and netlist
write_abstract_lef -bloat_occupied_layers $out/rxc.lef
write_verilog $out/rxc.v

# pin order, by edge and position along it
set block [ord::get_db_block]
set die [$block getDieArea]
set margin [$block getDbUnitsPerMicron]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[$box getTechLayer] getName]
    if { $x <= [$die xMin] + $margin } {
      set edge west
      set along $y
    } elseif { $x >= [$die xMax] - $margin } {
      set edge east
      set along $y
    } elseif { $y <= [$die yMin] + $margin } {
      set edge south
      set along $x
    } else {
      set edge north
      set along $x
    }
    lappend pins [list $edge $along [$bterm getName] $layer $x $y]
  }
}
set file [open $out/rxc_pins.csv w]
puts $file "edge,order,pin,layer,x_um,y_um"
foreach edge {west east south north} {
  set order 0
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge along name layer x y
    puts $file [format "%s,%d,%s,%s,%.3f,%.3f" $edge $order $name $layer \
      [expr {double($x) / $margin}] [expr {double($y) / $margin}]]
    incr order
  }
}
close $file
