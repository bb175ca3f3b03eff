# Functional ECO of release 2.2 on release 2.1's routed block (specification, Release 2.2 ECO)
#
# 1. ECRC Check Enable reaches the parser's decode through two new flops, so that a TLP is checked
#    by the enable as it stood when its start was served.
# 2. The header log's room register keeps the room with Multiple Header Recording Enable set, and the
#    room with the enable clear is formed in the cycle from the counts.
# 3. The SRAM inputs whose slew on the routed block comes near the views' limit get buffers.
#
# The cells and nets below are release 2.1's, which make rebuilds with the same names. Every one is
# checked before it is changed, so the script stops on any other database.

set block [ord::get_db_block]
set db [ord::get_db]

proc eco_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    error "eco: no net $name"
  }
  return $net
}

proc eco_pin_net { inst_name pin } {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if { $iterm eq "NULL" } {
    error "eco: no pin $inst_name/$pin"
  }
  return [$iterm getNet]
}

# Moves a pin to another net, after checking the net it is on.
proc eco_move { inst_name pin from to } {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" || [$net getName] ne $from } {
    error "eco: $inst_name/$pin is not on $from"
  }
  $iterm disconnect
  $iterm connect [eco_net $to]
  incr ::eco_moved_pins
}

# A new cell at a point in um, joined by pin and net name.
proc eco_cell { name master_name x y connections } {
  set master [$::db findMaster $master_name]
  if { $master eq "NULL" } {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  set scale [$::block getDbUnitsPerMicron]
  $inst setLocation [expr { round($x * $scale) }] [expr { round($y * $scale) }]
  $inst setPlacementStatus PLACED
  foreach { pin net_name } $connections {
    set net [$::block findNet $net_name]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $::block $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
  lappend ::eco_new_cells $name
  return $inst
}

proc eco_location { inst_name } {
  set box [[eco_inst $inst_name] getBBox]
  set scale [$::block getDbUnitsPerMicron]
  return [list [expr { [$box xMin] / double($scale) }] [expr { [$box yMin] / double($scale) }]]
}

set ::eco_new_cells {}
set ::eco_moved_pins 0

# 1. ECRC Check Enable, two cycles late to the decode
#
# The enable flop's inverted output is inverted again by _090015_. Its net feeds the enable flop's own
# hold mux and, through rebuffer8371, the checked flags of the parser's lanes and park alone.
set enable_net [[eco_pin_net _090015_ Y] getName]
if { [[eco_pin_net {u_registers.cfg_ecrc_en$_DFFE_PP_} QN] getName] ne [[eco_pin_net _090015_ A] getName] } {
  error "eco: _090015_ is not behind the ECRC Check Enable flop"
}
#
# The two flops stand beside rebuffer8371 and the enable flop. They are scan flops on the free core
# clock: they take the clock leaf of cor_status_q[1], the nearest flop on an ungated core_clk leaf
# (6 um away), and join its chain ahead of it on its scan enable. Their names escape the brackets as
# the database's register names do.
set chain_flop {u_classifier.cor_status_q[1]$_DFF_P_}
lassign [eco_location rebuffer8371] x y
set parser_clock [[eco_pin_net $chain_flop CLK] getName]
if { ![string match clknet_leaf_*_core_clk $parser_clock] } {
  error "eco: $chain_flop is not on an ungated core_clk leaf"
}
set scan_enable [[eco_pin_net $chain_flop SE] getName]
set scan_in [[eco_pin_net $chain_flop SI] getName]
eco_cell {u_tlp_parser.u_back.ecrc_en_history\[0\]$_DFF_P_} SDFHx1_ASAP7_75t_L $x $y \
  [list CLK $parser_clock D $enable_net SE $scan_enable SI $scan_in QN eco_ecrc_en_history_0_n]
eco_cell eco_ecrc_history_inv0 INVx1_ASAP7_75t_L $x $y \
  [list A eco_ecrc_en_history_0_n Y eco_ecrc_en_history_0]
eco_cell {u_tlp_parser.u_back.ecrc_en_history\[1\]$_DFF_P_} SDFHx1_ASAP7_75t_L $x $y \
  [list CLK $parser_clock D eco_ecrc_en_history_0 SE $scan_enable SI eco_ecrc_en_history_0_n \
    QN eco_ecrc_en_history_1_n]
eco_cell eco_ecrc_history_inv1 INVx1_ASAP7_75t_L $x $y \
  [list A eco_ecrc_en_history_1_n Y eco_ecrc_en_at_serve]
eco_move rebuffer8371 A $enable_net eco_ecrc_en_at_serve
eco_move $chain_flop SI $scan_in eco_ecrc_en_history_1_n
set chain_file [open $::env(ECO_CHAIN_EDITS) w]
puts $chain_file [join [list before $chain_flop {u_tlp_parser.u_back.ecrc_en_history\[0\]$_DFF_P_} \
  {u_tlp_parser.u_back.ecrc_en_history\[1\]$_DFF_P_}] \t]
close $chain_file

# 2. Header log room
#
# The room flops' next state sees the enable held at 1: its pins that reach no other register are tied
# high, and the loads of its inverter rebuffer4415 that reach only the room are tied low. The
# enable's other loads (overflow, its own hold mux, the register read) stay.
set mhr_enable [[eco_pin_net _090016_ Y] getName]
set mhr_enable_n [[eco_pin_net {u_registers.cfg_mhr_en$_DFFE_PP_} QN] getName]
if { $mhr_enable_n ne [[eco_pin_net _090016_ A] getName] } {
  error "eco: _090016_ is not behind the Multiple Header Recording Enable flop"
}
lassign [eco_location {u_header_log.room[0]$_DFF_P_}] x y
eco_cell eco_room_tie_high TIEHIx1_ASAP7_75t_L $x $y [list H eco_room_enable_high]
eco_cell eco_room_tie_low TIELOx1_ASAP7_75t_L $x $y [list L eco_room_enable_low]
foreach { inst pin } {
  _111442_ A1 _111442_ B1 _111445_ A1 _111445_ B1 _121326_ A1 _121326_ B1 _121333_ A _121335_ A
  _121374_ A3 _121387_ A1 _121387_ B1 _127418_ A1 _127418_ B1
} {
  eco_move $inst $pin $mhr_enable eco_room_enable_high
}
set mhr_enable_inverted [[eco_pin_net rebuffer4415 Y] getName]
foreach { inst pin } { _102343_ B _102345_ C1 _102346_ B _102548_ B _121030_ B } {
  eco_move $inst $pin $mhr_enable_inverted eco_room_enable_low
}

# Room in the cycle, inverted as the room flops' outputs are: with the enable set the flops' own,
# with it clear 1 for bit 0 if the staging queue and the log RAM are both empty, and 0 above.
proc flop_output { name } {
  return [[eco_pin_net $name QN] getName]
}
set ram_count_n {}
for { set bit 0 } { $bit < 7 } { incr bit } {
  lappend ram_count_n [flop_output "u_header_log.ram_count\[$bit\]\$_DFF_P_"]
}
set stage_count_n {}
for { set bit 0 } { $bit < 3 } { incr bit } {
  lappend stage_count_n [flop_output "u_header_log.stage_count\[$bit\]\$_DFF_P_"]
}
set room_n {}
for { set bit 0 } { $bit < 3 } { incr bit } {
  lappend room_n [flop_output "u_header_log.room\[$bit\]\$_DFF_P_"]
}
eco_cell eco_log_empty_low_and AND4x1_ASAP7_75t_L $x $y \
  [list A [lindex $ram_count_n 0] B [lindex $ram_count_n 1] C [lindex $ram_count_n 2] D [lindex $ram_count_n 3] \
    Y eco_log_empty_low]
eco_cell eco_log_empty_high_and AND3x1_ASAP7_75t_L $x $y \
  [list A [lindex $ram_count_n 4] B [lindex $ram_count_n 5] C [lindex $ram_count_n 6] Y eco_log_empty_high]
eco_cell eco_stage_empty_and AND3x1_ASAP7_75t_L $x $y \
  [list A [lindex $stage_count_n 0] B [lindex $stage_count_n 1] C [lindex $stage_count_n 2] Y eco_stage_empty]
eco_cell eco_log_held_nand NAND3x1_ASAP7_75t_L $x $y \
  [list A eco_log_empty_low B eco_log_empty_high C eco_stage_empty Y eco_log_held]
eco_cell eco_room_now_0 AO22x1_ASAP7_75t_L $x $y \
  [list A1 $mhr_enable A2 [lindex $room_n 0] B1 $mhr_enable_n B2 eco_log_held Y eco_room_now_n_0]
eco_cell eco_room_now_1 OR2x2_ASAP7_75t_L $x $y \
  [list A $mhr_enable_n B [lindex $room_n 1] Y eco_room_now_n_1]
eco_cell eco_room_now_2 OR2x2_ASAP7_75t_L $x $y \
  [list A $mhr_enable_n B [lindex $room_n 2] Y eco_room_now_n_2]

# Every load of a room flop but the scan chain moves to the room in the cycle.
for { set bit 0 } { $bit < 3 } { incr bit } {
  set net [eco_net [lindex $room_n $bit]]
  set moves {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"
         || [string match eco_room_now_* [[$iterm getInst] getName]] } {
      continue
    }
    lappend moves [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }
  if { [llength $moves] == 0 } {
    error "eco: room bit $bit has no load"
  }
  foreach { inst pin } $moves {
    eco_move $inst $pin [lindex $room_n $bit] eco_room_now_n_$bit
  }
}

puts "eco: [llength $::eco_new_cells] cells added, $::eco_moved_pins pins moved by the functional change"
