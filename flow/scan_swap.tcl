# Scan flops in place of plain ones, and every clock gate's test enable on scan_enable
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_enable] getNet]
set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Flops
# A scan twin has two pins more, so each flop is made anew under its own name with its connections.
# SCD stays open until the chains are stitched by place after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    foreach {pin net} $connections { [$flop findITerm $pin] connect $net }
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
}

# scan_enable and the nets in phase with it behind the buffers and inverter pairs that the floorplan's timing
# repair may have put on it
proc in_phase_nets {net {inverted 0}} {
    set nets [expr {$inverted ? {} : [list $net]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} continue
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend nets {*}[in_phase_nets [[$inst findITerm X] getNet] $inverted]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend nets {*}[in_phase_nets [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        }
    }
    return $nets
}
set scan_enable_tree {}
foreach net [in_phase_nets $scan_enable] { dict set scan_enable_tree $net 1 }

# Clock gates
# Synthesis ties the test enable of the gates that it infers low; RTL gates already have theirs on scan_enable.
set regated 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SCE]
    set net [$test getNet]
    if {[dict exists $scan_enable_tree $net]} continue
    if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
                utl::error FLW 931 "Clock gate [$inst getName] has its test enable on [$net getName], not on a tie or scan_enable."
            }
        }
        lappend ties $net
        $test disconnect
    }
    $test connect $scan_enable
    incr regated
}

# Ties that no longer drive anything
set removed 0
foreach net [lsort -unique $ties] {
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    foreach driver [$net getITerms] { odb::dbInst_destroy [$driver getInst] }
    odb::dbNet_destroy $net
    incr removed
}

# Other sequential cells would stay off the chains
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match sg13g2_sdf* [$master getName]] && ![string match sg13g2_slgcp_* [$master getName]]} {
        utl::error FLW 932 "[$inst getName] ([$master getName]) has no scan twin."
    }
}
utl::info FLW 933 "Scan swap: $swapped flops, $regated clock gates moved onto scan_enable, $removed ties removed"
