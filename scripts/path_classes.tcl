# Failing setup endpoints of a saved layout stage at the slow corner, each with its worst path's
# start and end, for grouping by unit (scripts/path_classes.py). Judges an idea at placement or
# global route before the tree and routes are built on it.
#
# Environment: CLASSES_DB (a stage's database), CLASSES_SDC, CLASSES_LIBS (slow corner),
# CLASSES_OUT (a file), CLASSES_MARGIN_PS (endpoints under this slack are listed); for a stage
# after the tree, CLASSES_SPEF (extracted wires) or CLASSES_PROPAGATED=1 (wires estimated from the
# global routes), with the clocks propagated.

foreach lib $::env(CLASSES_LIBS) {
  read_liberty $lib
}
read_db $::env(CLASSES_DB)
set after_tree [expr {[info exists ::env(CLASSES_SPEF)] || [info exists ::env(CLASSES_PROPAGATED)]}]
if { $after_tree } {
  set ::clock_tree_built 1
}
source $::env(CLASSES_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(CLASSES_SPEF)] } {
  read_spef $::env(CLASSES_SPEF)
} elseif { $after_tree } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if { $after_tree } {
  set_propagated_clock [all_clocks]
}
set margin $::env(CLASSES_MARGIN_PS)
set out [open $::env(CLASSES_OUT) w]
puts $out [format "wns %.1f tns %.1f" [worst_slack -max] [total_negative_slack -max]]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set points [get_property $path points]
  puts $out [format "%.1f\t%d\t%s\t%s" [get_property $path slack] [llength $points] $start $end]
}
close $out
