# After the grid builder: the M6 and M7 straps with their V5, V6 and V7 cuts, then the reserved tracks and
# a check that the grid keeps off them
#
# The kit asks 0.072 um beside any M6 or M7 shape wider than 0.033 um, and every legal width above the
# minimum is wider than that, so only minimum-width straps leave the reserved tracks on both sides usable
# by a minimum-width wire. A group of three such straps fills the three free tracks between two reserved
# tracks. The grid builder draws no via from a minimum-width strap and no staggered cut pattern, so the
# straps and cuts are drawn here from the straps that the grid builder left on M5 and M8. The plan is
# that of release 1.1.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]

# database units of a length in nm
proc rxc_nm { value } {
  return [expr { round($value * [[ord::get_db_tech] getDbUnitsPerMicron] / 1000.0) }]
}

proc rxc_um { value } {
  return [expr { round($value * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

# Centres of the strap groups on a layer, as {net centre} pairs from the low core edge up. A group's centre
# is the middle one of the three free tracks between two reserved tracks, and the reserved tracks are every
# fourth from the track grid's origin. Groups alternate between the nets at half the group pitch. A group
# whose centre lies less than a minimum width inside the core is not made.
proc rxc_strap_groups { layer core_low core_high } {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if { [$layer getDirection] eq "HORIZONTAL" } {
    lassign [$grid getGridPatternY 0] origin lines step
  } else {
    lassign [$grid getGridPatternX 0] origin lines step
  }
  set width [$layer getWidth]
  set period [expr { 4 * $step }]
  set half_pitch [expr { [rxc_um $::rxc_pdn(group_pitch)] / 2 }]
  if { [rxc_um $::rxc_pdn(group_pitch)] % (2 * $period) != 0 } {
    error "power grid: group pitch $::rxc_pdn(group_pitch) um is no even number of reserved-track periods on [$layer getName]"
  }
  set centre [expr { $origin + 2 * $step }]
  while { $centre - $width < $core_low } {
    incr centre $period
  }
  set groups {}
  set index 0
  while { $centre + $width <= $core_high } {
    lappend groups [list [lindex $::rxc_pdn(group_nets) [expr { $index % 2 }]] $centre]
    incr centre $half_pitch
    incr index
  }
  return [list $step $groups]
}

# The routing-layer boxes of a via, bottom then top, as offsets from its origin
proc rxc_via_landings { via } {
  set bottom ""
  set top ""
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if { $layer eq "NULL" || [$layer getType] ne "ROUTING" } {
      continue
    }
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { [$layer getName] eq [[$via getBottomLayer] getName] } {
      set bottom $rect
    } else {
      set top $rect
    }
  }
  return [list $bottom $top]
}

# whether a landing at (x, y) lies inside a rectangle
proc rxc_inside { landing x y rect } {
  lassign $landing x0 y0 x1 y1
  lassign $rect left bottom right top
  return [expr { $x + $x0 >= $left && $y + $y0 >= $bottom && $x + $x1 <= $right && $y + $y1 <= $top }]
}

# The straps of a net on M5 or M8 as rectangles, each run of pieces on one line lengthened so that it
# reaches from low to high along the strap, and the count of pieces lengthened. A lengthened piece is
# drawn anew.
proc rxc_extend_straps { net layer_name low high } {
  set vertical [expr { [[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "VERTICAL" }]
  set lines [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne $layer_name } {
        continue
      }
      if { $vertical } {
        dict lappend lines [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax] $box]
      } else {
        dict lappend lines [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax] $box]
      }
    }
  }
  set rects {}
  set lengthened 0
  dict for { across pieces } $lines {
    set pieces [lsort -integer -index 0 $pieces]
    set first [lindex $pieces 0 0]
    set last [lindex [lsort -integer -index 1 $pieces] end 1]
    foreach piece $pieces {
      lassign $piece start end box
      set new_start [expr { $start == $first ? min($start, $low) : $start }]
      set new_end [expr { $end == $last ? max($end, $high) : $end }]
      if { $vertical } {
        set rect [list [lindex $across 0] $new_start [lindex $across 1] $new_end]
      } else {
        set rect [list $new_start [lindex $across 0] $new_end [lindex $across 1]]
      }
      if { $new_start != $start || $new_end != $end } {
        set swire [$box getSWire]
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer_name] {*}$rect $type
        incr lengthened
      }
      lappend rects $rect
    }
  }
  return [list $rects $lengthened]
}

# Cut patterns of release 1.1, in nm from the crossing's centre, one list a track (lower, middle, upper).
# V5 (0.024 x 0.032 cuts, 0.034 apart): three cuts on the outer M6 tracks, two on the middle one, staggered so
# that diagonal neighbours stay 0.035 apart, along the M6 track across the M5 strap.
set v5_cuts [list [list -76 0 76] [list -38 38] [list -76 0 76]]
# V6 (0.032 cuts, 0.045 apart by the kit's deck): the corners and the centre of the 3 x 3 crossing, as the M7
# tracks (-1, 0, 1) that each M6 track takes.
set v6_tracks [list [list -1 1] [list 0] [list -1 1]]
# V7 (0.032 cuts, 0.046 apart): 0.132 um pitch along each M7 track inside the M8 strap, the middle track
# shifted by half a pitch so that diagonal neighbours stay 0.047 apart.
set outer {}
for { set step -5 } { $step <= 5 } { incr step } {
  lappend outer [expr { $step * 132 }]
}
set middle {}
for { set step -6 } { $step <= 5 } { incr step } {
  lappend middle [expr { 66 + $step * 132 }]
}
set v7_cuts [list $outer $middle $outer]
set v5_cuts [lmap positions $v5_cuts { lmap position $positions { rxc_nm $position } }]
set v7_cuts [lmap positions $v7_cuts { lmap position $positions { rxc_nm $position } }]

set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
foreach via [list $via56 $via67 $via78] name {VIA56 VIA67 VIA78} {
  if { $via eq "NULL" } {
    error "power grid: no $name in the technology"
  }
}
lassign [rxc_via_landings $via56] v5_low v5_high
lassign [rxc_via_landings $via67] v6_low v6_high
lassign [rxc_via_landings $via78] v7_low v7_high

lassign [rxc_strap_groups $m6 [$core yMin] [$core yMax]] m6_step m6_groups
lassign [rxc_strap_groups $m7 [$core xMin] [$core xMax]] m7_step m7_groups
set strap_width [$m6 getWidth]
if { [$m7 getWidth] != $strap_width } {
  error "power grid: M6 and M7 have different minimum widths"
}
# half the width of a group, from its centre to the outer straps' far edges
set m6_half [expr { $m6_step + $strap_width / 2 }]
set m7_half [expr { $m7_step + $strap_width / 2 }]

set count [dict create]
foreach key {m6 m7 v5 v6 v7 v5_crossings v6_crossings v7_crossings v5_out v6_out v7_out m6_groups m7_groups \
  m6_complete m7_complete left_out m5_lengthened m8_lengthened} {
  dict set count $key 0
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rows {}
  foreach group $m6_groups {
    lassign $group group_net y
    if { $group_net eq $net_name } {
      lappend rows $y
    }
  }
  set columns {}
  foreach group $m7_groups {
    lassign $group group_net x
    if { $group_net eq $net_name } {
      lappend columns $x
    }
  }
  if { [llength $rows] == 0 || [llength $columns] == 0 } {
    error "power grid: no M6 or M7 group of $net_name fits in the core"
  }

  set column_low [expr { [lindex $columns 0] - $m7_half }]
  set column_high [expr { [lindex $columns end] + $m7_half }]
  set row_low [expr { [lindex $rows 0] - $m6_half }]
  set row_high [expr { [lindex $rows end] + $m6_half }]

  # The grid builder's M5 and M8 straps, run on to the far edges of the outermost groups of their net. The
  # grid builder trimmed them to the vias that it drew, and a strap runs on to its last via.
  lassign [rxc_extend_straps $net M5 $row_low $row_high] m5_rects lengthened
  dict incr count m5_lengthened $lengthened
  lassign [rxc_extend_straps $net M8 $column_low $column_high] m8_rects lengthened
  dict incr count m8_lengthened $lengthened

  # Each group spans the straps that it crosses: the M5 straps and the M7 groups for an M6 group, the M6
  # groups and the M8 straps for an M7 group.
  set row_span [dict create]
  set row_m5 [dict create]
  foreach y $rows {
    set low $column_low
    set high $column_high
    set crossed {}
    foreach rect $m5_rects {
      lassign $rect x0 y0 x1 y1
      if { $y0 < $y + $m6_half && $y1 > $y - $m6_half } {
        lappend crossed $rect
        set low [expr { min($low, $x0) }]
        set high [expr { max($high, $x1) }]
      }
    }
    dict set row_span $y [list $low $high]
    dict set row_m5 $y $crossed
  }
  set column_span [dict create]
  set column_m8 [dict create]
  foreach x $columns {
    set low $row_low
    set high $row_high
    set crossed {}
    foreach rect $m8_rects {
      lassign $rect x0 y0 x1 y1
      if { $x0 < $x + $m7_half && $x1 > $x - $m7_half } {
        lappend crossed $rect
        set low [expr { min($low, $y0) }]
        set high [expr { max($high, $y1) }]
      }
    }
    dict set column_span $x [list $low $high]
    dict set column_m8 $x $crossed
  }

  # three straps a group, keyed by layer, group centre and track (-1, 0, 1)
  set straps [dict create]
  foreach y $rows {
    lassign [dict get $row_span $y] low high
    foreach track {-1 0 1} {
      set centre [expr { $y + $track * $m6_step }]
      dict set straps [list M6 $y $track] \
        [list $low [expr { $centre - $strap_width / 2 }] $high [expr { $centre + $strap_width / 2 }]]
    }
  }
  foreach x $columns {
    lassign [dict get $column_span $x] low high
    foreach track {-1 0 1} {
      set centre [expr { $x + $track * $m7_step }]
      dict set straps [list M7 $x $track] \
        [list [expr { $centre - $strap_width / 2 }] $low [expr { $centre + $strap_width / 2 }] $high]
    }
  }

  # A cut goes in only where both landings of its via lie inside the straps that it joins, because a
  # landing that stands out of a strap's end makes a bend or a short piece of metal.
  set cuts {}
  set connected [dict create]
  set joins {}
  foreach y $rows {
    foreach rect [dict get $row_m5 $y] {
      lassign $rect x0 y0 x1 y1
      set x [expr { ($x0 + $x1) / 2 }]
      dict incr count v5_crossings
      foreach track {-1 0 1} positions $v5_cuts {
        set strap [list M6 $y $track]
        set cut_y [expr { $y + $track * $m6_step }]
        foreach position $positions {
          set cut_x [expr { $x + $position }]
          if { [rxc_inside $v5_low $cut_x $cut_y $rect] && [rxc_inside $v5_high $cut_x $cut_y [dict get $straps $strap]] } {
            lappend cuts [list $via56 $cut_x $cut_y]
            dict incr count v5
            dict set connected $strap 1
          } else {
            dict incr count v5_out
          }
        }
      }
    }
  }
  foreach x $columns {
    foreach rect [dict get $column_m8 $x] {
      lassign $rect x0 y0 x1 y1
      set y [expr { ($y0 + $y1) / 2 }]
      dict incr count v7_crossings
      foreach track {-1 0 1} positions $v7_cuts {
        set strap [list M7 $x $track]
        set cut_x [expr { $x + $track * $m7_step }]
        foreach position $positions {
          set cut_y [expr { $y + $position }]
          if { [rxc_inside $v7_low $cut_x $cut_y [dict get $straps $strap]] && [rxc_inside $v7_high $cut_x $cut_y $rect] } {
            lappend cuts [list $via78 $cut_x $cut_y]
            dict incr count v7
            dict set connected $strap 1
          } else {
            dict incr count v7_out
          }
        }
      }
    }
  }
  foreach y $rows {
    foreach x $columns {
      dict incr count v6_crossings
      foreach row_track {-1 0 1} column_tracks $v6_tracks {
        foreach column_track $column_tracks {
          set lower [list M6 $y $row_track]
          set upper [list M7 $x $column_track]
          set cut_x [expr { $x + $column_track * $m7_step }]
          set cut_y [expr { $y + $row_track * $m6_step }]
          if { [rxc_inside $v6_low $cut_x $cut_y [dict get $straps $lower]] \
            && [rxc_inside $v6_high $cut_x $cut_y [dict get $straps $upper]] } {
            lappend joins [list $lower $upper $cut_x $cut_y]
          } else {
            dict incr count v6_out
          }
        }
      }
    }
  }

  # A strap whose cuts all stand out of the straps they would land on would float, so it is not drawn.
  # Straps joined by V6 to a strap with a V5 or V7 cut are kept.
  set grown 1
  while { $grown } {
    set grown 0
    foreach join $joins {
      lassign $join lower upper
      if { [dict exists $connected $lower] != [dict exists $connected $upper] } {
        dict set connected $lower 1
        dict set connected $upper 1
        set grown 1
      }
    }
  }
  foreach join $joins {
    lassign $join lower upper cut_x cut_y
    if { [dict exists $connected $lower] } {
      lappend cuts [list $via67 $cut_x $cut_y]
      dict incr count v6
    } else {
      dict incr count v6_out
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  set kept [dict create]
  dict for { strap rect } $straps {
    lassign $strap layer_name centre track
    set layer [$tech findLayer $layer_name]
    if { ![dict exists $connected $strap] } {
      puts [format "power grid: %s strap on %s at %.3f %.3f %.3f %.3f um has no cut and is left out" $net_name \
        $layer_name {*}[lmap value $rect { expr { double($value) / $dbu } }]]
      dict incr count left_out
      continue
    }
    odb::dbSBox_create $swire $layer {*}$rect STRIPE
    dict incr count [string tolower $layer_name]
    dict incr kept [list $layer_name $centre]
  }
  dict for { group straps_kept } $kept {
    set key [string tolower [lindex $group 0]]
    dict incr count ${key}_groups
    if { $straps_kept == 3 } {
      dict incr count ${key}_complete
    }
  }
  foreach cut $cuts {
    odb::dbSBox_create $swire {*}$cut STRIPE
  }
}
puts [format "power grid: %d M6 straps in %d groups (%d with all three), %d M7 straps in %d groups (%d with all three), %d left out" \
  [dict get $count m6] [dict get $count m6_groups] [dict get $count m6_complete] \
  [dict get $count m7] [dict get $count m7_groups] [dict get $count m7_complete] [dict get $count left_out]]
puts [format "power grid: %d M5 and %d M8 straps lengthened to the outermost groups" \
  [dict get $count m5_lengthened] [dict get $count m8_lengthened]]
puts [format "power grid: %d V5, %d V6 and %d V7 cuts at %d, %d and %d crossings" \
  [dict get $count v5] [dict get $count v6] [dict get $count v7] \
  [dict get $count v5_crossings] [dict get $count v6_crossings] [dict get $count v7_crossings]]
puts [format "power grid: left out %d V5, %d V6 and %d V7 cuts whose landings would stand out of a strap" \
  [dict get $count v5_out] [dict get $count v6_out] [dict get $count v7_out]]

source $::env(RXC_FLOW_DIR)/reserved_tracks.tcl

# No grid shape on M6 or M7 may come within spacing of a reserved track.
set near 0
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr { [$layer getDirection] eq "HORIZONTAL" }]
  if { $horizontal } {
    lassign [$grid getGridPatternY 0] origin lines step
  } else {
    lassign [$grid getGridPatternX 0] origin lines step
  }
  set keep_out [expr { [$layer getWidth] / 2 + [$layer getSpacing] }]
  set period [expr { 4 * $step }]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        set shapes {}
        if { [$box isVia] } {
          lassign [$box getViaXY] via_x via_y
          set via_shapes [$box getTechVia]
          if { $via_shapes eq "NULL" } {
            set via_shapes [$box getBlockVia]
          }
          foreach via_box [$via_shapes getBoxes] {
            if { [$via_box getTechLayer] ne "NULL" && [[$via_box getTechLayer] getName] eq $layer_name } {
              lappend shapes [list [expr { [$via_box xMin] + $via_x }] [expr { [$via_box yMin] + $via_y }] \
                [expr { [$via_box xMax] + $via_x }] [expr { [$via_box yMax] + $via_y }]]
            }
          }
        } elseif { [[$box getTechLayer] getName] eq $layer_name } {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach shape $shapes {
          lassign $shape x0 y0 x1 y1
          if { $horizontal } {
            set low $y0
            set high $y1
          } else {
            set low $x0
            set high $x1
          }
          # nearest reserved track closer than the keep-out above the shape's upper edge (a track exactly
          # at the keep-out is legal)
          set track [expr { $origin + (($high + $keep_out - 1 - $origin) / $period) * $period }]
          if { $track > $low - $keep_out } {
            incr near
          }
        }
      }
    }
  }
}
if { $near } {
  error "power grid: $near shapes on M6 or M7 come within spacing of a reserved track"
}
puts "power grid: no shape on M6 or M7 near a reserved track"

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
