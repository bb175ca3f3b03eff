# Hold record of one saved stage at the fast corner: every timed endpoint's hold slack with the class
# of its worst hold path, and every hold repair cell with the class of the path that it sits on.
#
# Environment: HOLD_DB (the stage's database), HOLD_LIBS (fast corner Liberty), HOLD_MODE (func or
# shift), HOLD_PARASITICS (placement, global_route or the path of a SPEF file), HOLD_OUT (a prefix
# for the two tables), HOLD_STAGE (a label).
#
# Path classes, tried in this order:
#   input    the path starts at an input port
#   macro    the path ends at a macro pin
#   scan     the path ends at a scan flop's scan input (SI)
#   direct   flop to flop with nothing but buffers, inverters and hold cells between
#   other    everything else (logic between, output ports)
# A hold cell gets its class from the connectivity around it: the driver found by walking back
# through buffers and inverters, and the loads found by walking forward through them.

set mode $::env(HOLD_MODE)
set parasitics $::env(HOLD_PARASITICS)
set out $::env(HOLD_OUT)
set stage $::env(HOLD_STAGE)

define_corners fast
foreach lib $::env(HOLD_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(HOLD_DB)

set ::clock_tree_built 1
source constraints/rxc_$mode.sdc
set_propagated_clock [all_clocks]

if { $parasitics eq "placement" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif { $parasitics eq "global_route" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M6-M7
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  read_spef -corner fast $parasitics
}

set buffer_re {^(BUF|HB|INV)}
set hold_re {^hold[0-9]}

proc rxc_master { inst } {
  return [[$inst getMaster] getName]
}

proc rxc_is_passing { inst } {
  global buffer_re
  return [regexp $buffer_re [rxc_master $inst]]
}

# endpoint table
set table [open ${out}_endpoints.tsv w]
puts $table "stage\tmode\tendpoint\tclass\tstartpoint\tslack_ps\thold_cells"
set paths [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 1e6]
set counts [dict create]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set slack [get_property $path slack]
  set points [get_property $path points]
  set inner {}
  set holds 0
  foreach point [lrange $points 1 end-1] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] } continue
    set inst [get_property $pin instance]
    set cell [get_property $inst ref_name]
    lappend inner $cell
    if { [regexp $hold_re [get_full_name $inst]] && [get_property $pin direction] eq "input" } {
      incr holds
    }
  }
  set end_is_port [get_property $end is_port]
  set end_macro 0
  if { !$end_is_port } {
    set end_inst [[ord::get_db_block] findInst [get_full_name [get_property $end instance]]]
    set end_macro [[$end_inst getMaster] isBlock]
  }
  if { [get_property $start is_port] } {
    set class input
  } elseif { $end_macro } {
    set class macro
  } elseif { !$end_is_port && [get_property $end lib_pin_name] eq "SI" } {
    set class scan
  } else {
    set class direct
    if { $end_is_port } {
      set class other
    }
    foreach cell $inner {
      if { ![regexp $buffer_re $cell] } {
        set class other
        break
      }
    }
  }
  dict incr counts $class
  puts $table [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%d" $stage $mode $end_name $class $start_name $slack $holds]
}
close $table
puts "hold record: $stage $mode [llength $paths] endpoints: $counts"
if { [llength $paths] == 0 } {
  error "hold record: no hold path found"
}

# hold cell table: driver and loads through buffers and inverters
proc rxc_driver { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } { return "none" }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } { return "port" }
  }
  foreach other [$net getITerms] {
    if { ![$other isOutputSignal] } continue
    set inst [$other getInst]
    if { [rxc_is_passing $inst] } {
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } { return [rxc_driver $input] }
      }
    }
    if { [[$inst getMaster] isBlock] } { return "macro" }
    if { [regexp {^(DFF|SDF)} [rxc_master $inst]] } { return "flop" }
    return "logic"
  }
  return "none"
}

proc rxc_loads { iterm depth } {
  set loads {}
  set net [$iterm getNet]
  if { $net eq "NULL" || $depth > 64 } { return $loads }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } { lappend loads port }
  }
  foreach other [$net getITerms] {
    if { ![$other isInputSignal] } continue
    set inst [$other getInst]
    if { [rxc_is_passing $inst] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } { lappend loads {*}[rxc_loads $output [expr { $depth + 1 }]] }
      }
      continue
    }
    if { [[$inst getMaster] isBlock] } {
      lappend loads macro
    } elseif { [regexp {^(DFF|SDF)} [rxc_master $inst]] } {
      if { [[$other getMTerm] getName] eq "SI" } {
        lappend loads si
      } else {
        lappend loads d
      }
    } else {
      lappend loads logic
    }
  }
  return $loads
}

set cells [open ${out}_hold_cells.tsv w]
puts $cells "stage\tcell\tmaster\tarea_um2\tclass\tdriver\tloads"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_counts [dict create]
foreach inst [$block getInsts] {
  if { ![regexp $hold_re [$inst getName]] } continue
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } { set input $iterm }
    if { [$iterm isOutputSignal] } { set output $iterm }
  }
  if { $input eq "" || $output eq "" } continue
  set driver [rxc_driver $input]
  set loads [lsort -unique [rxc_loads $output 0]]
  if { $driver eq "port" } {
    set class input
  } elseif { "macro" in $loads } {
    set class macro
  } elseif { $loads eq "si" } {
    set class scan
  } elseif { $driver eq "flop" && "logic" ni $loads && "port" ni $loads && [llength $loads] > 0 } {
    set class direct
  } else {
    set class other
  }
  dict incr cell_counts $class
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  puts $cells [format "%s\t%s\t%s\t%.5f\t%s\t%s\t%s" $stage [$inst getName] [$master getName] $area $class $driver \
    [join $loads ,]]
}
close $cells
puts "hold record: $stage hold cells: $cell_counts"
