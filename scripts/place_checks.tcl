# Checks on the placed block that CI holds every landing to: unconstrained endpoints, constraints that
# match nothing, illegal macros and unconnected supplies. Run in openroad from the project root:
#   openroad -exit -no_init scripts/place_checks.tcl  (with PLACED_DEF and REPORT in the environment)

set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM
set def_file $::env(PLACED_DEF)
set report $::env(REPORT)
set problems {}

# views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_def $def_file

# constraints: every warning while reading them counts as a constraint that matches nothing
set ::clock_tree_built 0
set text ""
with_output_to_variable text { read_sdc constraints/fast/rxc_func.sdc }
foreach line [split $text "\n"] {
    if {[string match -nocase "*warning*" $line]} {
        lappend problems "sdc: $line"
    }
}

# unconstrained endpoints and unclocked registers
set text ""
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
foreach line [split $text "\n"] {
    if {[string trim $line] ne ""} {
        lappend problems "setup: $line"
    }
}

# macros
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
        lappend problems "macro: [$inst getName] is [$inst getPlacementStatus]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend problems "macro: [$inst getName] lies outside the die"
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "macro: [$inst getName] is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend problems "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
if {[llength $macros] != 14} {
    lappend problems "macro: [llength $macros] macros placed, 14 expected"
}

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend problems "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}

# cell placement
set text ""
with_output_to_variable text { catch {check_placement -verbose} }
foreach line [split $text "\n"] {
    if {[string match "*\[ERROR*" $line] || [string match -nocase "*violation*" $line]} {
        lappend problems "placement: $line"
    }
}

set out [open $report w]
foreach problem $problems { puts $out $problem }
close $out
puts "place checks: [llength $problems] problems, [llength $macros] macros"
if {[llength $problems]} { exit 1 }
