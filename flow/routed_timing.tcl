# Setup and hold of the routed block in one mode at the slow and fast corners, on its extracted wires,
# and the thinnest hold from the input ports of each edge at the fast corner against its floor

set mode $::env(ROUTED_MODE)
set report_file $::env(ROUTED_TIMING_REPORT)
set hold_floor $::env(PORT_HOLD_FLOOR_PS)

define_corners slow fast
foreach lib $::env(ROUTED_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ROUTED_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ROUTED_DB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ROUTED_SPEF)
}

# constraints against the built tree, from another folder for a speed grade
set sdc_dir constraints
if { [info exists ::env(ROUTED_SDC_DIR)] } {
  set sdc_dir $::env(ROUTED_SDC_DIR)
}
set ::clock_tree_built 1
source $sdc_dir/rxc_$mode.sdc
set_propagated_clock [all_clocks]

set report [open $report_file w]
foreach corner {slow fast} {
  puts $report [format "%s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $mode $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

# thinnest hold from the input ports of each edge at the fast corner
set worst [dict create]
foreach port [all_inputs] {
  set paths [find_timing_paths -from $port -path_delay min -corner fast -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    continue
  }
  set name [get_full_name $port]
  set slack [get_property [lindex $paths 0] slack]
  foreach group [list all [lindex [split $name _] 0]] {
    if { ![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0] } {
      dict set worst $group [list $slack $name]
    }
  }
}
if { [dict size $worst] == 0 } {
  close $report
  error "routed timing: no path from an input port"
}
foreach group [lsort [dict keys $worst]] {
  puts $report [format "%s fast input_hold_%s %.1f %s" $mode $group {*}[dict get $worst $group]]
}
set thinnest [lindex [dict get $worst all] 0]
if { $thinnest < $hold_floor } {
  puts $report [format "FAIL: hold at an input port %.1f ps, floor %s ps" $thinnest $hold_floor]
} else {
  puts $report [format "PASS: hold at every input port %.1f ps or more, floor %s ps" $thinnest $hold_floor]
}
close $report
puts [exec cat $report_file]

report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1 > [file rootname $report_file]_slow_setup.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1 > [file rootname $report_file]_fast_hold.rpt
if { $thinnest < $hold_floor } {
  error "routed timing: input port hold below its floor"
}
