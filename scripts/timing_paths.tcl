# Path tables of a routed block at one corner for a speed grade's baseline: at the slow corner every
# setup endpoint under a margin with the structure of its worst path, at the fast corner every hold
# endpoint under a margin, and each port group's worst slack. One corner a session, as sign-off
# times them, so that the clock arrivals read at the registers are that corner's.
#
# Environment: PATHS_DB, PATHS_LIBS, PATHS_SPEF, PATHS_SDC, PATHS_CORNER (slow or fast),
# PATHS_OUT (a folder), PATHS_WORST (paths written out in full).

set out $::env(PATHS_OUT)
set corner $::env(PATHS_CORNER)

foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_DB)
read_spef $::env(PATHS_SPEF)

set ::clock_tree_built 1
source $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

set summary [open $out/summary_$corner.txt w]
puts $summary [format "%s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
flush $summary

proc pin_kind { pin } {
  if { [$pin is_top_level_port] } {
    return port
  }
  if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
    return macro
  }
  return register
}

# the kit's registers and the SRAM views name their clock pins so
proc clock_pin { pin } {
  if { [$pin is_top_level_port] } {
    return ""
  }
  foreach other [get_pins -of_objects [$pin instance]] {
    if { [lsearch -exact {CLK clk} [get_property $other lib_pin_name]] >= 0 } {
      return $other
    }
  }
  return ""
}

proc clock_arrival { pin side } {
  if { $pin eq "" } {
    return 0.0
  }
  set value [get_property $pin arrival_${side}_rise]
  if { $value eq "" || abs($value) > 1e6 } {
    return 0.0
  }
  return $value
}

# one row for the worst path of each endpoint under the margin, with the clock arrivals at the launch
# and capture registers, both late for setup and both early for hold, so that their difference is the
# tree's own skew without the derates and the reconvergence credit. A pin's arrival query can
# update the timing and so invalidate the paths found, so they are read only after every path is.
proc write_paths { file side margin } {
  set rows {}
  set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set cell_delay 0.0
    set wire_delay 0.0
    set depth 0
    set cells {}
    set instances {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if { $previous ne "" } {
        set step [expr { $arrival - $previous }]
        if { ![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output" } {
          set cell_delay [expr { $cell_delay + $step }]
          incr depth
          lappend cells [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
          lappend instances [get_full_name [$pin instance]]
        } else {
          set wire_delay [expr { $wire_delay + $step }]
        }
      }
      set previous $arrival
    }
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    lappend rows [list [get_full_name $start] [pin_kind $start] [get_full_name $end] [pin_kind $end] \
      [expr { $start_clock eq "NULL" ? "none" : [get_name $start_clock] }] \
      [expr { $end_clock eq "NULL" ? "none" : [get_name $end_clock] }] \
      [get_property $path slack] $depth $cell_delay $wire_delay [clock_pin $start] [clock_pin $end] [join $cells ,] [join $instances ,]]
  }

  set table [open $file w]
  puts $table "startpoint\tstart_kind\tendpoint\tend_kind\tstart_clock\tend_clock\tslack_ps\tdepth\tcell_ps\twire_ps\tlaunch_ps\tcapture_ps\tcells\tinstances"
  foreach row $rows {
    lassign $row start start_kind end end_kind start_clock end_clock slack depth cell_delay wire_delay \
      launch_pin capture_pin cells instances
    puts $table [format "%s\t%s\t%s\t%s\t%s\t%s\t%.2f\t%d\t%.2f\t%.2f\t%.2f\t%.2f\t%s\t%s" $start $start_kind \
      $end $end_kind $start_clock $end_clock $slack $depth $cell_delay $wire_delay \
      [clock_arrival $launch_pin $side] [clock_arrival $capture_pin $side] $cells $instances]
  }
  close $table
  return [llength $rows]
}

if { $corner eq "slow" } {
  puts $summary "setup endpoints below 0 ps: [write_paths $out/setup_slow.tsv max 0]"
  puts $summary "setup endpoints below 50 ps: [write_paths $out/setup_slow_near.tsv max 50]"
  set side max
} else {
  puts $summary "hold endpoints below 20 ps: [write_paths $out/hold_fast.tsv min 20]"
  set side min
}
flush $summary

# worst slack through each port group
set groups {
  phy_in {phy_*} input
  dl_in {dl_*} input
  dl_out {dl_*} output
  sw_in {sw_*} input
  sw_out {sw_*} output
  ring_in {ring_in_* ring_node_id*} input
  ring_out {ring_out_*} output
  scan_in {scan_in* scan_en} input
  scan_out {scan_out*} output
}
foreach {group patterns direction} $groups {
  set ports [get_ports -filter "direction == $direction" $patterns]
  set option [expr { $direction eq "input" ? "-from" : "-to" }]
  set paths [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    puts $summary "port $group $corner $side none"
    continue
  }
  set path [lindex $paths 0]
  puts $summary [format "port %s %s %s %.1f %s %s" $group $corner $side [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Offset of the register crossing's request toggle: its arrival at the first synchronizer flop against
# the core clock there, both counted from the clock pins. A pin's late and early arrivals bound it, the
# rising clock edges and either edge of the toggle.
proc pin_arrival { pin side edges } {
  set values {}
  foreach edge $edges {
    set value [get_property $pin arrival_${side}_${edge}]
    if { $value ne "" && abs($value) < 1e6 } {
      lappend values $value
    }
  }
  if { [llength $values] == 0 } {
    error "timing paths: no $side arrival at [get_full_name $pin]"
  }
  return [expr { $side eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values] }]
}
set toggle_clock [get_pins u_ring_node.ring_request_toggle*/CLK]
set sync_data [get_pins u_registers.u_request_sync.sync_stage1*/D]
set sync_clock [get_pins u_registers.u_request_sync.sync_stage1*/CLK]
if { [llength $toggle_clock] != 1 || [llength $sync_data] != 1 || [llength $sync_clock] != 1 } {
  error "timing paths: the request toggle or its synchronizer is not found"
}
puts $summary [format "crossing %s ring_clock %.1f %.1f toggle %.1f %.1f core_clock %.1f %.1f" $corner \
  [pin_arrival $toggle_clock min rise] [pin_arrival $toggle_clock max rise] [pin_arrival $sync_data min {rise fall}] \
  [pin_arrival $sync_data max {rise fall}] [pin_arrival $sync_clock min rise] [pin_arrival $sync_clock max rise]]
close $summary

# the worst paths in full, each to its own endpoint
if { $corner eq "slow" } {
  report_checks -path_delay max -group_path_count $::env(PATHS_WORST) -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $out/setup_slow_worst.rpt
} else {
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $out/hold_fast_worst.rpt
}
puts [exec cat $out/summary_$corner.txt]
