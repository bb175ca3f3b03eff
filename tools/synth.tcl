# Synthesis of rxc_top for gatesyn: LVT and SLVT at the slow corner, registers kept by name.
# Usage: gatesyn tools/synth.tcl OUT_DIR THREADS FILE...

set out_dir [lindex $argv 0]
set threads [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM

# libraries
set libs {}
foreach vt {L SL} {
    set tag [expr {$vt eq "L" ? "LVT" : "SLVT"}]
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
}
lappend libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram7_64x256.lib

# DFFHQx4 has no scan twin, and the kit's weakest drive strengths are barred as in the platform.
# ICG and scan flops are never inferred; the clock gates are instantiated by their wrapper.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFHQNx3* DHLx* DLLx*}
set_thread_count $threads
read_liberty -dont_use $barred {*}$libs

# design
set_keep_registers
set_register_policy keep
set_design_rules -same_polarity
read_slang -top rxc_top {*}$rtl_files
# The flow's netlist is flat. With UNIT_COUNTS set the units keep their ports as written, so their
# cells can be counted and each unit proved against its RTL on its own.
# UNIT_COUNTS=parts keeps the parser's four parts apart as well, for the area and power records.
if {[info exists ::env(UNIT_COUNTS)]} {
    set units {rxc_capture rxc_flit_crc rxc_flit_check rxc_acknak rxc_tlp_parser rxc_ecrc rxc_credit rxc_data_buffer rxc_header_queue rxc_classifier rxc_header_log rxc_registers rxc_ring_node}
    if {$::env(UNIT_COUNTS) eq "parts"} {
        lappend units rxc_tlp_parser_chain rxc_tlp_parser_front rxc_tlp_parser_back rxc_tlp_parser_stream
    }
    set_keep_hierarchy -ports $units
}
link_design rxc_top

# constraints
# the 1.1 GHz grade's period, at which the layout is built
read_sdc -read_dir constraints -read_dir /opt/signoff constraints/fast/rxc_func.sdc

# build
synthesize -effort high -stages $out_dir/stages
report_results
report_checks -path_count 5 > $out_dir/timing.rpt
report_cell_usage > $out_dir/cell_usage.rpt
stat > $out_dir/stat.rpt
write_netlist -flat -paths $out_dir/rxc_synth.v
if {[info exists ::env(UNIT_COUNTS)]} {
    write_netlist $out_dir/rxc_synth_hier.v
}
