# Port arcs of the routed block against its hand-off Liberty model, one side and corner a run
# VIEW_SIDE=block: VIEW_CORNER VIEW_LIBS VIEW_LEFS VIEW_DEF VIEW_SPEF VIEW_DIR
# VIEW_SIDE=model: VIEW_CORNER VIEW_LIBS VIEW_MODEL VIEW_DIR [VIEW_LABEL]

# Largest difference in ps that a model may show on any arc. Table interpolation and the lumped pin
# capacitance that stands for each port's net cost well under 1 ps, while the west inputs hold by a
# few ps only, so a larger error could turn a hold verdict at the top.
set tolerance 5.0

set side $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set figures $out/block_$corner.txt

proc fail { message } {
  puts stderr "compare views: FAIL: $message"
  exit 1
}

# The constrained path with the least slack from or to a port, timed by the given clock alone.
proc port_path { port check clock } {
  global corner side
  set delay [expr { $check eq "setup" ? "max" : "min" }]
  set from [expr { [get_property [get_ports $port] direction] eq "input" ? "-from" : "-to" }]
  set paths [find_timing_paths $from [get_ports $port] -path_delay $delay -group_path_count 1]
  if { [llength $paths] == 0 } {
    fail "$corner $side: no $check path $from $port"
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint_clock]
  set end [get_property $path endpoint_clock]
  if { $start eq "" || $end eq "" || [get_name $start] ne $clock || [get_name $end] ne $clock } {
    fail "$corner $side: the $check path $from $port is not timed by $clock alone"
  }
  return $path
}

proc port_slack { port check clock } {
  get_property [port_path $port $check $clock] slack
}

# cell libraries of the corner
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# block or wrapper
if { $side eq "block" } {
  foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
  }
  read_def $::env(VIEW_DEF)
} else {
  read_liberty $::env(VIEW_MODEL)
  set cells [get_lib_cells -quiet */rxc_top]
  if { [llength $cells] != 1 } {
    fail "$::env(VIEW_MODEL) has no single cell rxc_top"
  }

  # One instance of the model with every pin on a port of the same name.
  set buses {}
  foreach pin [get_lib_pins -of_objects $cells] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if { [regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit] } {
      if { [dict exists $buses $bus] } {
        lassign [dict get $buses $bus] direction low high
        set low [expr { min($low, $bit) }]
        set high [expr { max($high, $bit) }]
      } else {
        set low $bit
        set high $bit
      }
      dict set buses $bus [list $direction $low $high]
    } else {
      dict set buses $name [list $direction]
    }
  }
  set wrapper $out/rxc_wrapper_$corner.v
  set file [open $wrapper w]
  puts $file "module rxc_wrapper ([join [dict keys $buses] {, }]);"
  dict for {name range} $buses {
    lassign $range direction low high
    if { $low eq "" } {
      puts $file "  $direction $name;"
    } else {
      puts $file "  $direction \[$high:$low\] $name;"
    }
  }
  puts $file "  rxc_top u_rxc ([join [lmap name [dict keys $buses] { string cat . $name ( $name ) }] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design rxc_wrapper
}

# constraints
# Both sides count the port budgets from the clock at the port, because the model has no registers
# to take a mean arrival from. With no tree built, rxc_ports.tcl sets them that way.
source constraints/rxc_views.sdc
set ::clock_tree_built 0
set core_period_bound $core_period
set scan_budget 500
source constraints/rxc_ports.tcl

# Drive and load as the port budgets give them. The clock ports stay undriven, so the clock edge
# reaches the model's pins at zero.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5.0 [all_outputs]

# The wrapper keeps the propagated clocks of rxc_views.sdc, which arrive at the model's pins at zero
# and leave the model's own insertion in its arcs. Declared ideal, the timer would place the edge at
# the model's registers instead and take the insertion back out.
foreach clock [all_clocks] {
  if { ![get_property $clock is_propagated] } {
    fail "$corner $side: [get_name $clock] is not propagated"
  }
}

# parasitics
if { $side eq "block" } {
  read_spef $::env(VIEW_SPEF)
}

# arcs
if { $side eq "block" } {
  # West: the data bit with the least hold slack, and the bit in the middle by setup slack.
  set ranked {}
  foreach port [get_ports {phy_rx_data[*]}] {
    lappend ranked [list [get_name $port] [port_slack [get_name $port] hold core_clk] \
      [port_slack [get_name $port] setup core_clk]]
  }
  set west_worst [lindex [lsort -real -index 1 $ranked] 0 0]
  set west_median [lindex [lsort -real -index 2 $ranked] [expr { [llength $ranked] / 2 }] 0]

  # Other edges: the port with the least slack of its group, hold for inputs and setup for outputs.
  set picked {}
  foreach {group pattern check clock} {
    south {dl_acknak_* dl_acknak_seq[*] dl_ackd_* dl_ackd_seq[*] dl_fc_*} setup core_clk
    east {sw_data[*] sw_data_valid sw_data_sof sw_hdr[*] sw_hdr_valid sw_msg_valid sw_msg_type[*]} setup core_clk
    north_in {ring_in_data[*] ring_in_valid} hold ring_clk
    north_out {ring_out_data[*] ring_out_valid} setup ring_clk
  } {
    set worst ""
    foreach port [get_ports -quiet $pattern] {
      set slack [port_slack [get_name $port] $check $clock]
      if { $worst eq "" || $slack < [lindex $worst 1] } {
        set worst [list [get_name $port] $slack]
      }
    }
    if { $worst eq "" } {
      fail "$corner block: no port of $group"
    }
    dict set picked $group [lindex $worst 0]
  }

  set arcs [list \
    "west worst" $west_worst core_clk \
    "west median" $west_median core_clk \
    south [dict get $picked south] core_clk \
    east [dict get $picked east] core_clk \
    "north in" [dict get $picked north_in] ring_clk \
    "north out" [dict get $picked north_out] ring_clk]
  # A path that starts or ends at an SRAM rests on its typical-only view at both corners.
  set file [open $figures w]
  foreach {edge port clock} $arcs {
    foreach check {setup hold} {
      set path [port_path $port $check $clock]
      set sram no
      foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        set cell [get_cells -quiet -of_objects $pin]
        if { [llength $cell] && [get_property $cell is_macro] } {
          set sram yes
        }
      }
      puts $file [list $edge $port $clock $check [format %.2f [get_property $path slack]] $sram]
    }
  }
  close $file
  puts "compare views: $corner block figures in $figures"
  exit
}

# comparison
if { ![file readable $figures] } {
  fail "no block figures $figures"
}
set label [expr { [info exists ::env(VIEW_LABEL)] ? $::env(VIEW_LABEL) : $corner }]
set rows {}
set failed 0
set file [open $figures]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line edge port clock check block sram
  set model [port_slack $port $check $clock]
  set difference [expr { $model - $block }]
  set verdict ok
  if { abs($difference) > $tolerance } {
    set verdict FAIL
    incr failed
  }
  if { $sram } {
    append verdict ", estimate (SRAM)"
  }
  lappend rows [list $corner $edge $port $check $block [format %.2f $model] [format %+.2f $difference] $verdict]
}
close $file
if { [llength $rows] == 0 } {
  fail "no arcs in $figures"
}

set rule "======  ============  ======================  =====  =========  =========  =========  ======="
set layout "%-6s  %-12s  %-22s  %-5s  %9s  %9s  %9s  %s"
set table [list $rule [format $layout corner arc port check "block ps" "model ps" "diff ps" verdict] $rule]
foreach row $rows {
  lappend table [format $layout {*}$row]
}
lappend table $rule
set file [open $out/table_$label.rst w]
puts $file [join $table "\n"]
close $file
puts [join $table "\n"]
puts "compare views: $label: [llength $rows] arcs, $failed beyond $tolerance ps (slack, diff is model minus block)"
if { $failed } {
  exit 1
}
