# Insertion delay and skew of core_clk by group, failing on a macro clock pin or port register off the flops' mean
# CLOCK_DEF=<DEF> CLOCK_REPORT=<file> [CLOCK_WINDOW=ps] [CLOCK_EXTRACT=1] openroad -exit -no_init scripts/clock_report.tcl

set window 30.0
if { [info exists ::env(CLOCK_WINDOW)] } {
  set window $::env(CLOCK_WINDOW)
}
set def_file $::env(CLOCK_DEF)
set report_file $::env(CLOCK_REPORT)
set platform [file join [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }] platforms asap7]

proc fail { message } {
  puts stderr "clock report: FAIL: $message"
  exit 1
}

# libraries and layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*]] {
      read_liberty -corner $corner $file
    }
  }
  foreach macro {fakeregfile_128x64 fakeram7_64x256} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_def $def_file

# constraints against the built tree, as the flow reads them after the tree
set ::clock_tree_built 1
source constraints/fast/rxc_func.sdc
set_propagated_clock [all_clocks]

# parasitics: extracted for a routed layout, else estimated from placement
if { [info exists ::env(CLOCK_EXTRACT)] && $::env(CLOCK_EXTRACT) } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  # The timer sees the extracted wires only once they are read back as SPEF.
  set spef_file [file rootname $report_file].spef
  write_spef $spef_file
  read_spef $spef_file
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Mid-point of the early and late rising core_clk arrival at a pin in ps, or empty where it does not
# arrive. report_arrival prints past any capture, so the timer's paths at the pin are read instead.
proc arrival { pin scene } {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop} [$path tag] -> corner] && $corner eq $scene } {
        lappend times [expr { [$path arrival] * 1e12 }]
      }
    }
    $paths finish
  }
  if { ![llength $times] } {
    return ""
  }
  return [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 }]
}

# Clock gates count as neither flops nor buffers.
proc cell_kind { master_name } {
  if { [regexp {^(BUF|INV|HB)} $master_name] } {
    return buffer
  }
  if { [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master_name] } {
    return flop
  }
  return other
}

set block [ord::get_db_block]

# layout instances by the timer's names, which carry no escapes
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ ""} [$inst getName]] $inst
}

# Port registers: flops reached from a phy_*, dl_* or sw_* port through buffers alone, in either
# direction. A port that reaches no flop that way is listed, since it has logic in front.
set port_flops [dict create]
set unreached {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^(phy_|dl_|sw_)} $name] || [$bterm getNet] eq "NULL" } {
    continue
  }
  set found 0
  set pending [list [$bterm getNet]]
  set seen {}
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [$net getName] in $seen } {
      continue
    }
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set kind [cell_kind [[$inst getMaster] getName]]
      if { [$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] } {
        if { $kind eq "flop" } {
          dict set port_flops [string map {\\ ""} [$inst getName]] 1
          set found 1
        } elseif { $kind eq "buffer" } {
          foreach out [$inst getITerms] {
            if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
              lappend pending [$out getNet]
            }
          }
        }
      } elseif { [$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] } {
        if { $kind eq "flop" } {
          dict set port_flops [string map {\\ ""} [$inst getName]] 1
          set found 1
        } elseif { $kind eq "buffer" } {
          foreach in [$inst getITerms] {
            if { [$in isInputSignal] && [$in getNet] ne "NULL" } {
              lappend pending [$in getNet]
            }
          }
        }
      }
    }
  }
  if { !$found } {
    lappend unreached $name
  }
}

# groups of clock pins
set groups [dict create ports {} macros {} flops {}]
foreach pin [all_registers -clock_pins] {
  set inst_name [get_full_name [get_cells -of_objects $pin]]
  if { ![dict exists $instances $inst_name] } {
    fail "no layout instance for [get_full_name $pin]"
  }
  set inst [dict get $instances $inst_name]
  if { [[$inst getMaster] isBlock] } {
    continue
  } elseif { [cell_kind [[$inst getMaster] getName]] eq "flop" } {
    if { [dict exists $port_flops $inst_name] } {
      dict lappend groups ports $pin
    } else {
      dict lappend groups flops $pin
    }
  }
}
# Macro clock pins by name, since a macro clock pin without a timing check is no register pin.
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if { ![string match "*clk" $pin_name] } {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/$pin_name"]
    if { $pin eq "" } {
      fail "no timing pin for [$inst getName]/$pin_name"
    }
    dict lappend groups macros $pin
  }
}
if { [llength [dict get $groups macros]] != 22 } {
  fail "expected 22 macro clock pins, found [llength [dict get $groups macros]]"
}
if { [llength [dict get $groups ports]] == 0 } {
  fail "no port register found"
}

# A full timing update first, since the paths at a pin are read only where arrivals exist.
report_worst_slack -max
report_worst_slack -min

# arrivals by scene and group; pins that the rising core clock does not reach are left out
set failures {}
set out [open $report_file w]
puts $out "core_clk insertion delay and skew (ps, mid-point of early and late arrival), window $window ps"
puts $out "layout: $def_file"
puts $out "parasitics: [expr { [info exists ::env(CLOCK_EXTRACT)] && $::env(CLOCK_EXTRACT) ? {extracted} : {placement estimate} }]"
puts $out ""
puts $out [format "%-6s %-7s %6s %8s %8s %8s %7s %9s" corner group pins min mean max skew "off mean"]
foreach scene {slow fast} {
  set times [dict create]
  foreach group {ports macros flops} {
    dict set times $group {}
    foreach pin [dict get $groups $group] {
      set time [arrival $pin $scene]
      if { $time ne "" } {
        dict lappend times $group [list $time [get_full_name $pin]]
      }
    }
  }
  if { [llength [dict get $times macros]] != 22 } {
    lappend failures "$scene: core_clk reaches [llength [dict get $times macros]] of 22 macro clock pins"
  }
  set flop_times {}
  foreach group {ports flops} {
    foreach entry [dict get $times $group] {
      lappend flop_times [lindex $entry 0]
    }
  }
  if { ![llength $flop_times] } {
    fail "$scene: core_clk reaches no flop"
  }
  set mean [expr { [tcl::mathop::+ {*}$flop_times] / [llength $flop_times] }]
  foreach group {ports macros flops} {
    set values [lmap entry [dict get $times $group] { lindex $entry 0 }]
    if { ![llength $values] } {
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set group_mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    set off [expr { max(abs($low - $mean), abs($high - $mean)) }]
    puts $out [format "%-6s %-7s %6d %8.1f %8.1f %8.1f %7.1f %9.1f" $scene $group [llength $values] \
      $low $group_mean $high [expr { $high - $low }] $off]
    if { $group ne "flops" } {
      foreach entry [dict get $times $group] {
        lassign $entry time name
        if { abs($time - $mean) > $window } {
          lappend failures [format "%s: %s at %.1f ps, %+.1f ps from the flops' mean of %.1f" \
            $scene $name $time [expr { $time - $mean }] $mean]
        }
      }
    }
  }
  puts $out [format "%-6s flops' mean %.1f ps over %d flops" $scene $mean [llength $flop_times]]
}

puts $out ""
puts $out "port registers: [llength [dict get $groups ports]] flops on phy_*, dl_* and sw_* ports"
if { [llength $unreached] } {
  puts $out "ports with logic between them and their flops (not grouped): [llength $unreached]"
  foreach name [lrange $unreached 0 19] {
    puts $out "  $name"
  }
}
puts $out ""
if { [llength $failures] } {
  puts $out "FAIL: [llength $failures] clock pins outside the window"
  foreach line [lrange $failures 0 49] {
    puts $out "  $line"
  }
} else {
  puts $out "PASS: every port register and macro clock pin within $window ps of the flops' mean at both corners"
}
close $out
puts [exec cat $report_file]
if { [llength $failures] } {
  exit 1
}
exit 0
