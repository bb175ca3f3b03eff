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
# HANDOFF_MODEL_ONLY set writes the timing model alone, for another grade's constraints.
set model_only [info exists ::env(HANDOFF_MODEL_ONLY)]
set spef $out/rxc.spef
if { $corner != "slow" || $model_only } {
  set spef $out/timing_$corner.spef
}
write_spef $spef
read_spef $spef
if { $corner != "slow" || $model_only } {
  file delete $spef
}

# timing model
write_timing_model -library_name rxc_$corner -cell_name rxc_top $out/rxc_$corner.lib
report_checks -path_delay min_max -format end > $out/rxc_$corner.timing.rpt

if { $corner != "slow" || $model_only } {
  exit
}

# abstract and netlist
# The abstract that the tool writes covers each used layer with one obstruction, M6 and M7 included.
# It is kept outside the hand-off folder as the case that the track check must reject, and rxc.lef is
# rewritten from it.
set bloated_lef $::env(HANDOFF_BLOATED_LEF)
write_abstract_lef -bloat_occupied_layers $bloated_lef
write_verilog $out/rxc.v

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Supply pins stay on M9, the top of the block's mesh, where the chip's grid lands from above. The M8
# straps lie under M9 and out of the chip's reach, so they count as obstruction. M9 holds nothing but
# the supply straps and gets no obstruction, because one would cover the pins.
set supply_layer M9
set supply_pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    lappend supply_pins [$bterm getName]
  }
}

# M6 and M7 stripes between reserved tracks
# Each reserved track keeps a minimum-width wire at minimum spacing clear, which is where the block's
# own straps and wires stop. The kit asks more spacing beside a shape wider than the minimum width, so
# a stripe that holds a supply strap keeps its real width, and the chip's router stays off the
# reserved tracks next to it. Every other stripe holds minimum-width wires only and is marked so
# (DESIGNRULEWIDTH), or the router would take it for one wide shape and use none of the tracks.
set width [expr { double([$die dx]) / $dbu }]
set height [expr { double([$die dy]) / $dbu }]
set stripes {}
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set keepout [expr { [$layer getWidth] / 2 + [$layer getSpacing] }]
  set horizontal [expr { [$layer getDirection] eq "HORIZONTAL" }]
  if { $horizontal } {
    lassign [$grid getGridPatternY 0] origin lines step
    set low [$die yMin]
    set high [$die yMax]
  } else {
    lassign [$grid getGridPatternX 0] origin lines step
    set low [$die xMin]
    set high [$die xMax]
  }
  set edges [list $low]
  for { set track 0 } { $track < $lines } { incr track 4 } {
    set centre [expr { $origin + $track * $step }]
    lappend edges [expr { $centre - $keepout }] [expr { $centre + $keepout }]
  }
  lappend edges $high

  # stripes holding a strap, counted from the one below the first reserved track
  set wide {}
  foreach pin_name $supply_pins {
    foreach swire [[$block findNet $pin_name] getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [$box getTechLayer] ne $layer } {
          continue
        }
        if { $horizontal } {
          lassign [list [$box yMin] [$box yMax]] start end
        } else {
          lassign [list [$box xMin] [$box xMax]] start end
        }
        if { $end - $start > [$layer getWidth] } {
          dict set wide [expr { (($start + $end) / 2 - $origin) / (4 * $step) + 1 }] 1
        }
      }
    }
  }

  set narrow_rects {}
  set wide_rects {}
  set index 0
  foreach { start end } $edges {
    set start [expr { double(max($start, $low) - $low) / $dbu }]
    set end [expr { double(min($end, $high) - $low) / $dbu }]
    if { $end > $start } {
      if { $horizontal } {
        set rect "      RECT 0 $start $width $end ;"
      } else {
        set rect "      RECT $start 0 $end $height ;"
      }
      if { [dict exists $wide $index] } {
        lappend wide_rects $rect
      } else {
        lappend narrow_rects $rect
      }
    }
    incr index
  }
  set rule_width [expr { double([$layer getWidth]) / $dbu }]
  lappend stripes "    LAYER $layer_name DESIGNRULEWIDTH $rule_width ;" {*}$narrow_rects
  if { [llength $wide_rects] > 0 } {
    lappend stripes "    LAYER $layer_name ;" {*}$wide_rects
  }
  puts [format "abstract: %d obstruction stripes on %s, %d of them with a strap, %.3f um clear each side of a reserved track centre" \
    [expr { [llength $narrow_rects] + [llength $wide_rects] }] $layer_name [llength $wide_rects] \
    [expr { double($keepout) / $dbu }]]
}

# rewrite of the tool's abstract
set file [open $bloated_lef]
set text [read $file]
close $file
set pin ""
set in_obs 0
set keep 1
set lines {}
foreach line [split [string trimright $text "\n"] "\n"] {
  lassign [regexp -all -inline {\S+} $line] keyword name
  if { $keyword eq "PIN" } {
    set pin $name
  } elseif { $keyword eq "OBS" } {
    set in_obs 1
  } elseif { $keyword eq "LAYER" && $pin in $supply_pins } {
    set keep [expr { $name eq $supply_layer }]
  } elseif { $keyword eq "LAYER" && $in_obs } {
    set keep [expr { $name ni [list M6 M7 $supply_layer] }]
  } elseif { $keyword eq "END" } {
    set keep 1
    if { $in_obs } {
      set lines [concat $lines $stripes]
      set in_obs 0
    }
    if { $name eq $pin } {
      set pin ""
    }
  }
  if { $keep } {
    lappend lines $line
  }
}
set file [open $out/rxc.lef w]
puts $file [join $lines "\n"]
close $file

# pin order, by edge and position along it
# The supply pins are straps across the whole block on M9 and have no place on an edge, so the file
# leaves them out.
set margin [$block getDbUnitsPerMicron]
set pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getName] in $supply_pins } {
    continue
  }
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
