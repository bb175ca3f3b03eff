# Integration trial, its route: the chip nets of the trial's top, routed across the copies of the block.

set out $::env(TRIAL_DIR)

read_lef $::env(TRIAL_TECH_LEF)
read_lef $::env(TRIAL_BLOCK_LEF)
read_def $::env(TRIAL_TOP)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [[$block getDieArea] dx]
set die_height [[$block getDieArea] dy]

# routing
# TRIAL_ROUTE global routes the chip nets with the global router's own plan. TRIAL_ROUTE guided gives
# each chip net a guide one gcell (0.57 um, the global router's size here) across, along its own track
# on its own layer, as the chip would for a net across a block, and leaves the choice of the track
# inside it to the detailed router.
set_routing_layers -signal M2-M7
set start [clock milliseconds]
if { $::env(TRIAL_ROUTE) eq "global" } {
  global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt -verbose
  puts [format "trial: global route %.1f s" [expr { ([clock milliseconds] - $start) / 1000.0 }]]
} else {
  set gcell [expr { round(0.57 * $dbu) }]
  set gcell_grid [odb::dbGCellGrid_create $block]
  $gcell_grid addGridPatternX 0 [expr { $die_width / $gcell + 1 }] $gcell
  $gcell_grid addGridPatternY 0 [expr { $die_height / $gcell + 1 }] $gcell
  set file [open $out/route.guide w]
  foreach net [$block getNets] {
    set bpin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
    set box [$bpin getBBox]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    if { [$layer getDirection] eq "HORIZONTAL" } {
      set low [expr { ([$box yCenter] / $gcell) * $gcell }]
      set guide [list 0 $low $die_width [expr { min($low + $gcell, $die_height) }]]
    } else {
      set low [expr { ([$box xCenter] / $gcell) * $gcell }]
      set guide [list $low 0 [expr { min($low + $gcell, $die_width) }] $die_height]
    }
    puts $file "[$net getName]\n(\n$guide [$layer getName]\n)"
  }
  close $file
  read_guides $out/route.guide
}

# A placement off the reserved tracks leaves the detailed router with hundreds of thousands of
# violations and no end in sight, so its time is bounded. It then stops with the violations reported.
set start [clock milliseconds]
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
  -droute_time_limit 900
puts [format "trial: detailed route %.1f s" [expr { ([clock milliseconds] - $start) / 1000.0 }]]
write_def $out/routed.def
