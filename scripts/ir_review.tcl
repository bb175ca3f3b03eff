# Static IR drop of the routed block per rail, typical corner, 3 mW in each macro, for finding hot spots.
# The sign-off command judges the drop against its limit; this report gives no verdict.
# IR_DEF=<routed DEF> IR_REPORT=<file> openroad -exit -no_init scripts/ir_review.tcl

set def_file $::env(IR_DEF)
set report_file $::env(IR_REPORT)
set platform [file join [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }] platforms asap7]
set supply 0.7
set macro_power 0.003

proc fail { message } {
  puts stderr "ir review: FAIL: $message"
  exit 1
}

# libraries and layout at the typical corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT SLVT} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*]] {
    read_liberty $file
  }
}
foreach macro {fakeregfile_128x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $def_file

set ::clock_tree_built 1
source constraints/fast/rxc_func.sdc
set_propagated_clock [all_clocks]

# The platform gives M8 and M9 no resistance; they get the extraction rules' values (kohm/um).
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# macro power from the specification, in place of the macros' own views
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
    incr macros
  }
}
if { $macros != 14 } {
  fail "expected 14 macros, found $macros"
}

# each rail against its own nominal voltage, from the pin voltages that the analysis writes
set out [open $report_file w]
puts $out "Static IR drop, typical corner ($supply V), [expr { $macro_power * 1000 }] mW in each of $macros macros (estimate: typical-only SRAM views)"
puts $out "layout: $def_file"
puts $out "cell activity: the timer's default propagation, not the workload run"
puts $out "total power: the analysis prints it in the log (Total power)"
puts $out ""
puts $out [format "%-4s %8s %10s %8s" rail pins "worst mV" "drop %"]
foreach {net nominal} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $nominal
  set voltage_file [file rootname $report_file].$net.csv
  file delete $voltage_file
  analyze_power_grid -net $net -voltage_file $voltage_file
  if { ![file exists $voltage_file] } {
    fail "no voltages written for $net"
  }
  set handle [open $voltage_file]
  set worst 0.0
  set pins 0
  while { [gets $handle line] >= 0 } {
    set fields [split $line ,]
    set value [string trim [lindex $fields end]]
    if { ![string is double -strict $value] } {
      continue
    }
    incr pins
    set drop [expr { abs($nominal - $value) }]
    if { $drop > $worst } {
      set worst $drop
    }
  }
  close $handle
  if { $pins == 0 } {
    fail "no pin voltages for $net"
  }
  set pct [expr { 100.0 * $worst / $supply }]
  puts $out [format "%-4s %8d %10.2f %8.2f" $net $pins [expr { $worst * 1000 }] $pct]
}
close $out
puts [exec cat $report_file]
