# Setup and hold of the ECO's layout in one mode at the slow and fast corners, on its extracted wires

set mode $::env(ECO_MODE)
set report_file $::env(ECO_TIMING_REPORT)

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# constraints against the built tree
set ::clock_tree_built 1
source constraints/rxc_$mode.sdc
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
foreach group [lsort [dict keys $worst]] {
  puts $report [format "%s fast input_hold_%s %.1f %s" $mode $group {*}[dict get $worst $group]]
}
close $report
puts [exec cat $report_file]

report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1 > [file rootname $report_file]_slow_setup.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1 > [file rootname $report_file]_fast_hold.rpt
