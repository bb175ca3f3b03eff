# Release 2.2 ECO session on release 2.1's routed block: the functional change and the SRAM input
# repair, legal places for the new cells, the changed nets routed, and hold repaired on extracted
# wires as the flow does after detailed routing

set platform $::env(PLATFORM_DIR)
set extraction_rules $platform/rcx_patterns.rules

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT_DB)
source $platform/setRC.tcl
set ::clock_tree_built 1
source $::env(RXC_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# placements before the change, to find the cells that legalization moves
set start_places [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# the routed block's extraction, for the macro inputs, by the script that the make include names
set ::rxc_extraction_rules $extraction_rules
if { ![info exists ::env(RXC_ECO_EXTRACT_TCL)] } {
  error "eco: no extraction script is named"
}
source $::env(RXC_ECO_EXTRACT_TCL)
source eco/macro_inputs.tcl
source eco/functional.tcl

# legal places, with the padding that the manufacturability rules ask, and the clock trunks held to
# M6 and M7 for the routing, as before the flow's routing
source $::env(RXC_FLOW_DIR)/pre_route.tcl
detailed_placement
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_places $name] } {
    continue
  }
  if { [dict get $start_places $name] ne [$inst getLocation] } {
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "eco: $moved cells of release 2.1 moved by legalization"
check_placement

global_route -end_incremental
set ::all_args [list -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1]
detailed_route {*}$::all_args

# pins over their slew limits on the routed ECO before its routed repair, for the run record
source $::env(RXC_ECO_EXTRACT_TCL)
report_check_types -max_slew -violators

# hold on extracted wires, as after the flow's detailed routing
set ::env(RESULTS_DIR) $::env(ECO_RESULTS)
source $::env(RXC_FLOW_DIR)/post_detail_route.tcl

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT_DB)
