# Inferred clock gates copied by location, after global placement and before the scan_enable tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# Groups by location
# Synthesis gives each register enable one gate, and some enables reach flops far apart, such as one field of every
# descriptor. The tree then drives them from one leaf across up to a millimetre, which broke the clock slew limit
# at the farthest flop. Such a gate's flops are cut in halves across the longer side of their box until each
# group spans at most 300 um (width plus height), and every group but the first gets a copy of the gate on the
# same clock, enable and test enable. Each gate then stands at the middle of its group. The SRAM and root gates
# are the RTL's own and are never copied, so a macro and its capture registers stay on one gate.
set span_limit [expr {300 * $dbu}]

proc span_of {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
         [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_by_location {iterms limit} {
    lassign [span_of $iterms] width height
    if {[llength $iterms] < 2 || $width + $height <= $limit} { return [list $iterms] }
    set axis [expr {$width >= $height ? 1 : 2}]
    set keyed {}
    foreach iterm $iterms { lappend keyed [list [lindex [$iterm getAvgXY] $axis] $iterm] }
    set sorted {}
    foreach pair [lsort -integer -index 0 $keyed] { lappend sorted [lindex $pair 1] }
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
           [split_by_location [lrange $sorted $half end] $limit]
}

set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set copies 0
set split 0
foreach inst [$block getInsts] {
    if {![string match {clockgate$*} [$inst getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {![llength $sinks]} continue
    set groups [split_by_location $sinks $span_limit]
    move_to $inst {*}[centre_of [lmap iterm [lindex $groups 0] {$iterm getInst}]]
    if {[llength $groups] < 2} continue
    incr split
    set number 0
    foreach group [lrange $groups 1 end] {
        incr number
        # The net is named apart from its gate, since a netlist reader that keeps cells and wires in one name space
        # loses a net named as a cell.
        set name "[$inst getName]_copy$number"
        set copy [odb::dbInst_create $block $gate_master $name]
        set net [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet] }
        [$copy findITerm GCLK] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        move_to $copy {*}[centre_of [lmap iterm $group {$iterm getInst}]]
        incr copies
    }
}
global_connect
utl::info FLW 973 "$split inferred gates with flops over 300 um apart got $copies copies, one for each further group"
