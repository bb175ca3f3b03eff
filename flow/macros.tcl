# Macro placement from the data flow, west to east

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]
set core_width [expr { $core_x1 - $core_x0 }]
set core_height [expr { $core_y1 - $core_y0 }]

# Strip east of the header queue for the east output flops, and the channel between the two halves
# of the header log, whose pins face each other across it.
set east_strip $::env(RXC_EAST_STRIP)
set log_channel $::env(RXC_LOG_CHANNEL)

# macros by master, ordered by their generate index
proc rxc_macros { master_name scope } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $master_name } {
      continue
    }
    set name [$inst getName]
    if { ![string match "*${scope}*" $name] } {
      continue
    }
    if { ![regexp {g_[a-z]+\\?\[(\d+)\\?\]} $name -> index] } {
      error "macros: no generate index in $name"
    }
    lappend found [list $index $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Column bases snap to 2.16 um, where the rows meet the M4 tracks, and the macros' heights keep
# every pin of a column on an M4 track. x snaps to the site grid.
proc rxc_base { y } {
  return [expr { floor($y / 2.16 + 1e-6) * 2.16 }]
}

proc rxc_put { inst x y orient } {
  set x [expr { round($x / 0.054) * 0.054 }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
}

set buffer_rams [rxc_macros fakeregfile_128x64 u_data_buffer]
set queue_banks [rxc_macros fakeram7_64x256 u_header_queue]
set log_halves [rxc_macros fakeram7_64x256 u_header_log]
if { [llength $buffer_rams] != 8 || [llength $queue_banks] != 4 || [llength $log_halves] != 2 } {
  error "macros: expected 8 buffer, 4 queue and 2 log macros, found [llength $buffer_rams], [llength $queue_banks] and [llength $log_halves]"
}
set ram_master [[lindex $buffer_rams 0] getMaster]
set ram_width [expr { double([$ram_master getWidth]) / $dbu }]
set ram_height [expr { double([$ram_master getHeight]) / $dbu }]
set bank_master [[lindex $queue_banks 0] getMaster]
set bank_width [expr { double([$bank_master getWidth]) / $dbu }]
set bank_height [expr { double([$bank_master getHeight]) / $dbu }]

# header log: north edge, two halves facing each other across the log channel
set log_y [rxc_base [expr { $core_y1 - $bank_height }]]
set log_east_x [expr { $core_x1 - $east_strip - $bank_width }]
set log_west_x [expr { $log_east_x - $log_channel - $bank_width }]
rxc_put [lindex $log_halves 0] $log_west_x $log_y MY
rxc_put [lindex $log_halves 1] $log_east_x $log_y R0

# header queue: one column under the log, pins facing west toward the parser
set free_height [expr { $log_y - $core_y0 - 4 * $bank_height - 3 * 2.16 }]
if { $free_height < 4.32 } {
  error "macros: the core is [format %.1f $core_height] um tall, too short for the header queue under the log"
}
set queue_y [rxc_base [expr { $core_y0 + $free_height / 2 }]]
# Banks stand one 2.16 um step apart, which keeps their pins on M4 tracks. Abutted banks left the router
# no legal way into the pins next to the joint.
set bank_gap 2.16
set bank 0
foreach inst $queue_banks {
  rxc_put $inst $log_east_x [expr { $queue_y + $bank * ($bank_height + $bank_gap) }] R0
  incr bank
}

# data buffer: two columns back to back, the west one's pins facing west and the east one's facing
# east, at RXC_BUFFER_CENTRE of the core's width, centred between the south edge and the log
# The macro width is off the site grid, so columns snapped to it came 10 nm apart and their
# obstructions broke the spacing rules. The west column now stands at least two sites off.
set site 0.054
set buffer_x [expr { round(($core_x0 + $core_width * $::env(RXC_BUFFER_CENTRE)) / $site) * $site }]
set west_x [expr { floor(($buffer_x - 2 * $site - $ram_width) / $site) * $site }]
set buffer_y [rxc_base [expr { $core_y0 + ($log_y - $core_y0 - 4 * $ram_height) / 2 }]]
set index 0
foreach inst $buffer_rams {
  set row [expr { $index / 2 }]
  set y [expr { $buffer_y + $row * $ram_height }]
  if { $index % 2 == 0 } {
    rxc_put $inst $west_x $y R0
  } else {
    rxc_put $inst $buffer_x $y MY
  }
  incr index
}

# The west third holds capture, CRC, parser and ECRC and takes no macro.
foreach inst [concat $buffer_rams $queue_banks $log_halves] {
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] + $core_width / 3 * $dbu } {
    error "macros: [$inst getName] reaches into the west third"
  }
  puts [format "macro %-48s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]]
}
