# Clock gates placed for the tree: root gates beside their enable flops, SRAM gates at the macro clock pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimates from the extraction rules, for the tree and the repair after it
source $::env(ESTIMATE_HOOK)

# Root gates are the RTL's ist_clock_gate instances; synthesis names the gates that it infers clockgate$N.
set root_gates {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    if {![string match *.u_cell [$inst getName]]} continue
    set sinks [[[$inst findITerm GCLK] getNet] getITerms]
    set macro ""
    foreach iterm $sinks {
        if {[[[$iterm getInst] getMaster] isBlock]} { set macro [$iterm getInst] }
    }
    if {$macro ne ""} {
        lappend sram_gates [list $inst $macro]
    } else {
        lappend root_gates $inst
    }
}

# Flops and gates that compute a gate's enable, up to two cells of logic before its GATE pin
proc enable_sources {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
            lappend found $inst
        } elseif {$depth > 0} {
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                lappend found {*}[enable_sources [$input getNet] [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

# Moves a cell so that its centre is at x y (database units); the detailed placement below makes it legal.
proc move_to {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc centre_of {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]
}

# Flops beside a gate, stacked in the rows above and below it
proc gather {gate cells} {
    set box [$gate getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [[$gate getMaster] getHeight]
    set step 0
    foreach cell [lsort -unique $cells] {
        if {[$cell getPlacementStatus] in {FIRM LOCKED COVER}} continue
        set side [expr {$step % 2 ? -1 : 1}]
        move_to $cell $x [expr {$y + $side * (1 + $step / 2) * $row}]
        incr step
    }
    return $step
}

# Root gates
# Each gate stands beside the flops that compute its enable. The tree reaches the gate early, since the branch
# behind it is deep, so the enable gets a short wire into that early edge, and the gated net carries the clock out
# to the unit.
set moved 0
foreach gate $root_gates {
    set sources [lsort -unique [enable_sources [[$gate findITerm GATE] getNet] 2]]
    if {![llength $sources]} continue
    move_to $gate {*}[centre_of $sources]
    incr moved
}
utl::info FLW 971 "$moved of [llength $root_gates] root gates beside the flops of their enables"

# SRAM gates
# Each macro and its capture register share the gated net of their wrapper. The gate stands in the pair channel
# just outside the halo at the macro's clock pin, with the flop that holds it open for the second edge.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set moved 0
foreach pair $sram_gates {
    lassign $pair gate macro
    set clock_pin ""
    foreach iterm [$macro getITerms] {
        if {[$iterm getNet] eq [[$gate findITerm GCLK] getNet]} { set clock_pin $iterm }
    }
    set box [$clock_pin getBBox]
    set macro_box [$macro getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row [[$gate getMaster] getHeight]
    if {[$macro getOrient] eq "R0"} {
        set y [expr {[$macro_box yMin] - $halo - $row}]
    } else {
        set y [expr {[$macro_box yMax] + $halo + $row}]
    }
    move_to $gate $x $y
    incr moved [gather $gate [enable_sources [[$gate findITerm GATE] getNet] 1]]
}
utl::info FLW 972 "[llength $sram_gates] SRAM gates at their macro clock pins, $moved enable flops beside them"

detailed_placement
