# Metal-only ECO on the routed block of release 1.0: each 0.16 um M6 and M7 supply strap becomes three
# 0.032 um straps on the same three free tracks, with new V5, V6 and V7 arrays where the old ones stood.
#
# The kit asks 0.072 um beside any M6 or M7 shape wider than 0.033 um, and every legal width above the
# minimum (0.16, 0.288 ...) is wider than that, so only minimum-width straps leave the reserved tracks on
# either side usable at 0.032 um spacing. The three new straps cover exactly the old strap's span, so no
# signal wire or via comes closer to the supply metal than before.

read_db $::env(ECO_INPUT_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scale [expr { [$tech getDbUnitsPerMicron] / 1000.0 }]
set micron [$tech getDbUnitsPerMicron]

proc nm { value } {
  return [expr { round($value * $::scale) }]
}

set old_width [nm 160]
set new_width [nm 32]
set track_offsets [list [nm -64] 0 [nm 64]]
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
foreach via [list $via56 $via67 $via78] name {VIA56 VIA67 VIA78} {
  if { $via eq "NULL" } {
    error "eco: no $name in the technology"
  }
}

# cut positions relative to an old via's centre, one list a track
# V5 (0.024 x 0.032 cuts, 0.034 apart): three cuts on the outer tracks, two on the middle one, staggered
# so that diagonal neighbours stay 0.035 apart.
set v5_cuts [list [list [nm -76] 0 [nm 76]] [list [nm -38] [nm 38]] [list [nm -76] 0 [nm 76]]]
# V6 (0.032 cuts, 0.045 apart by the kit's deck): corners and centre of the 3 x 3 crossing, 0.045 apart
# on the diagonal.
set v6_cuts [list [list [nm -64] [nm 64]] [list 0] [list [nm -64] [nm 64]]]
# V7 (0.032 cuts, 0.046 apart): 0.132 um pitch along each M7 strap, the middle strap shifted by half a
# pitch so that diagonal neighbours stay 0.047 apart, all inside the 1.6 um M8 strap.
set outer {}
for { set step -5 } { $step <= 5 } { incr step } {
  lappend outer [nm [expr { $step * 132 }]]
}
set middle {}
for { set step -6 } { $step <= 5 } { incr step } {
  lappend middle [nm [expr { 66 + $step * 132 }]]
}
set v7_cuts [list $outer $middle $outer]

# Strap rectangles of one net and layer, filed by the micron in which their centre lies across the
# strap, so that a point finds its strap among a few.
proc file_rect { index_name layer_name rect } {
  upvar $index_name index
  lassign $rect x_min y_min x_max y_max
  if { $layer_name in {M6 M8} } {
    set key [expr { ($y_min + $y_max) / 2 / $::micron }]
  } else {
    set key [expr { ($x_min + $x_max) / 2 / $::micron }]
  }
  dict lappend index $layer_name,$key $rect
}

# The strap of the layer that holds a rectangle, or nothing
proc inside { index_name layer_name x_min y_min x_max y_max } {
  upvar $index_name index
  if { $layer_name in {M6 M8} } {
    set key [expr { ($y_min + $y_max) / 2 / $::micron }]
  } else {
    set key [expr { ($x_min + $x_max) / 2 / $::micron }]
  }
  foreach near [list [expr { $key - 1 }] $key [expr { $key + 1 }]] {
    if { ![dict exists $index $layer_name,$near] } {
      continue
    }
    foreach rect [dict get $index $layer_name,$near] {
      lassign $rect left bottom right top
      if { $x_min >= $left && $y_min >= $bottom && $x_max <= $right && $y_max <= $top } {
        return [list $layer_name {*}$rect]
      }
    }
  }
  return ""
}

# A cut goes in only where both of its via's landings lie inside straps of the net, because a
# landing that stands out of a strap's end makes a bend or a short piece of metal. The straps that
# hold the landings are returned, or nothing.
proc fits { index_name via x y } {
  upvar $index_name index
  set straps {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if { [$layer getType] ne "ROUTING" } {
      continue
    }
    set strap [inside index [$layer getName] [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
      [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
    if { $strap eq "" } {
      return ""
    }
    lappend straps $strap
  }
  return $straps
}

proc via_layers { box } {
  set via [$box getTechVia]
  if { $via eq "NULL" } {
    set via [$box getBlockVia]
  }
  return "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
}

# old straps and vias
set count [dict create]
foreach key {m6 m7 v5 v6 v7 new_m6 new_m7 new_v5 new_v6 new_v7 skipped_v5 skipped_v6 skipped_v7 unconnected} {
  dict set count $key 0
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set removed {}
  set straps {}
  set vias {}
  set target ""
  set index [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] in {M5 M8} } {
        file_rect index [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      if { [$box isVia] } {
        set layers [via_layers $box]
        switch $layers {
          M5-M6 { set cut v5 }
          M6-M7 { set cut v6 }
          M7-M8 { set cut v7 }
          default { continue }
        }
        lappend vias [list $cut {*}[$box getViaXY]]
        lappend removed $box
        dict incr count $cut
        continue
      }
      set layer_name [[$box getTechLayer] getName]
      if { $layer_name ni {M6 M7} } {
        continue
      }
      set horizontal [expr { $layer_name eq "M6" }]
      set width [expr { $horizontal ? [$box getDY] : [$box getDX] }]
      if { $width != $old_width } {
        error "eco: $net_name strap on $layer_name is [expr { $width / $scale }] nm wide, expected 160"
      }
      lappend straps [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend removed $box
      dict incr count [string tolower $layer_name]
      set target $swire
    }
  }
  if { $target eq "" } {
    error "eco: no M6 or M7 strap on $net_name"
  }
  foreach box $removed {
    odb::dbSBox_destroy $box
  }

  # three minimum-width straps in each old strap's span
  set new_straps [dict create]
  set connected [dict create]
  set v6_boxes {}
  foreach strap $straps {
    lassign $strap layer_name x_min y_min x_max y_max
    set layer [$tech findLayer $layer_name]
    foreach offset $track_offsets {
      if { $layer_name eq "M6" } {
        set centre [expr { ($y_min + $y_max) / 2 + $offset }]
        set rect [list $x_min [expr { $centre - $new_width / 2 }] $x_max [expr { $centre + $new_width / 2 }]]
      } else {
        set centre [expr { ($x_min + $x_max) / 2 + $offset }]
        set rect [list [expr { $centre - $new_width / 2 }] $y_min [expr { $centre + $new_width / 2 }] $y_max]
      }
      set box [odb::dbSBox_create $target $layer {*}$rect STRIPE]
      file_rect index $layer_name $rect
      dict set new_straps [list $layer_name {*}$rect] $box
      dict incr count new_[string tolower $layer_name]
    }
  }

  # V5 and V6 arrays run along the M6 tracks (y offsets), V7 along the M7 tracks (x offsets)
  foreach entry $vias {
    lassign $entry cut x y
    foreach offset $track_offsets positions [set ${cut}_cuts] {
      foreach position $positions {
        switch $cut {
          v5 { lassign [list $via56 [expr { $x + $position }] [expr { $y + $offset }]] via cut_x cut_y }
          v6 { lassign [list $via67 [expr { $x + $position }] [expr { $y + $offset }]] via cut_x cut_y }
          v7 { lassign [list $via78 [expr { $x + $offset }] [expr { $y + $position }]] via cut_x cut_y }
        }
        set landings [fits index $via $cut_x $cut_y]
        if { $landings ne "" } {
          set box [odb::dbSBox_create $target $via $cut_x $cut_y STRIPE]
          dict incr count new_$cut
          switch $cut {
            v5 { dict set connected [lindex $landings 1] 1 }
            v6 { lappend v6_boxes [list $box {*}$landings] }
            v7 { dict set connected [lindex $landings 0] 1 }
          }
        } else {
          dict incr count skipped_$cut
        }
      }
    }
  }

  # A strap at the grid's edge whose cuts all stand out of the straps they would land on would
  # float, so it is not kept. Straps joined by V6 to a strap with a V5 or V7 cut are kept.
  set grown 1
  while { $grown } {
    set grown 0
    foreach entry $v6_boxes {
      lassign $entry box lower upper
      if { [dict exists $connected $lower] != [dict exists $connected $upper] } {
        dict set connected $lower 1
        dict set connected $upper 1
        set grown 1
      }
    }
  }
  foreach entry $v6_boxes {
    lassign $entry box lower upper
    if { ![dict exists $connected $lower] } {
      odb::dbSBox_destroy $box
      dict incr count new_v6 -1
      dict incr count skipped_v6
    }
  }
  dict for { strap box } $new_straps {
    if { ![dict exists $connected $strap] } {
      puts [format "eco: %s strap on %s at %.3f %.3f %.3f %.3f um has no cut and is left out" $net_name \
        [lindex $strap 0] {*}[lmap value [lrange $strap 1 end] { expr { double($value) / $micron } }]]
      odb::dbSBox_destroy $box
      dict incr count new_[string tolower [lindex $strap 0]] -1
      dict incr count unconnected
    }
  }
}
puts [format "eco: removed %d M6 and %d M7 straps, %d V5, %d V6 and %d V7 arrays" \
  [dict get $count m6] [dict get $count m7] [dict get $count v5] [dict get $count v6] [dict get $count v7]]
puts [format "eco: drew %d M6 and %d M7 straps of 0.032 um, %d V5, %d V6 and %d V7 cuts" \
  [dict get $count new_m6] [dict get $count new_m7] [dict get $count new_v5] [dict get $count new_v6] \
  [dict get $count new_v7]]
puts [format "eco: left out %d V5, %d V6 and %d V7 cuts whose landings would stand out of a strap" \
  [dict get $count skipped_v5] [dict get $count skipped_v6] [dict get $count skipped_v7]]

write_db $::env(ECO_OUTPUT_DB)
