# Integration trial, its top: two copies of the block's abstract, with one chip net on every reserved
# M6 track across each copy and one on every reserved M7 track through both.

set out $::env(TRIAL_DIR)
set config $::env(TRIAL_CONFIG)

read_lef $::env(TRIAL_TECH_LEF)
read_lef $::env(TRIAL_BLOCK_LEF)

# placements
# Each copy is {instance orientation x y}, with the lower-left corner of the placed copy in um. R0
# copies sit on multiples of 0.768 um, which puts the reserved tracks on the chip's reserved set and
# every pin on the chip's M4 and M5 tracks. An MX copy needs y = 0.038 um (mod 0.256 um) instead.
# Both copies carry pins on the edges that face each other, so they cannot abut. The channel between
# them is 12.294 um (12.332 um for the mirrored pair): in the mirrored pair both north edges face it
# with 110 pins each, and 220 M4 tracks (10.56 um) let every one of those nets leave on its own
# track, with about 0.9 um to spare on each side for the pin stubs and the turns.
set configs {
  stacked {{u_south R0 3.072 3.072} {u_north R0 3.072 316.416}}
  mirrored {{u_south R0 3.072 3.072} {u_north MX 3.072 316.454}}
}
set die_um {195.792 620.544}
# TRIAL_COPIES replaces the configuration's placements, for trials of other locations
if { [info exists ::env(TRIAL_COPIES)] && $::env(TRIAL_COPIES) ne "" } {
  set copies $::env(TRIAL_COPIES)
} else {
  set copies [dict get $configs $config]
}

# top
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster rxc_top]
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] trial_$config]
lassign [lmap value $die_um { expr { round($value * $dbu) } }] die_width die_height
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
foreach copy $copies {
  lassign $copy name orient x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
}
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# chip nets on the reserved set
# The chip counts its reserved tracks as every fourth track from its first, on the same pattern from
# its origin as the block's. A net runs from pin to pin at the track's coordinate, and the pins are
# minimum-width stubs 0.08 um long (long enough for the minimum area) on the die edge.
proc add_pin { net name layer x0 y0 x1 y1 } {
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
}

set stub [expr { round(0.08 * $dbu) }]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set half [expr { [$m6 getWidth] / 2 }]
lassign [[$block findTrackGrid $m6] getGridPatternY 0] origin lines step
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set count 0
  for { set track 0 } { $track < $lines } { incr track 4 } {
    set y [expr { $origin + $track * $step }]
    if { $y <= [$box yMin] || $y >= [$box yMax] } {
      continue
    }
    set net [odb::dbNet_create $block [format "m6_%s_%04d" [$inst getName] $count]]
    add_pin $net "[$net getName]_w" $m6 0 [expr { $y - $half }] $stub [expr { $y + $half }]
    add_pin $net "[$net getName]_e" $m6 [expr { $die_width - $stub }] [expr { $y - $half }] $die_width [expr { $y + $half }]
    incr count
  }
  puts "trial: $count M6 chip nets across [$inst getName]"
}

set half [expr { [$m7 getWidth] / 2 }]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin lines step
set count 0
for { set track 0 } { $track < $lines } { incr track 4 } {
  set x [expr { $origin + $track * $step }]
  set across 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { $x > [$box xMin] && $x < [$box xMax] } {
      incr across
    }
  }
  if { $across == 0 } {
    continue
  }
  set net [odb::dbNet_create $block [format "m7_%04d" $count]]
  add_pin $net "[$net getName]_s" $m7 [expr { $x - $half }] 0 [expr { $x + $half }] $stub
  add_pin $net "[$net getName]_n" $m7 [expr { $x - $half }] [expr { $die_height - $stub }] [expr { $x + $half }] $die_height
  incr count
}
puts "trial: $count M7 chip nets"
write_def $out/top.def
