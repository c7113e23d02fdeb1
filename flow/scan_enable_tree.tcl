# scan_enable as a placed buffer tree of fanout 8, from the port to the SCE pins of every scan flop and clock gate
set block [ord::get_db_block]
set db [ord::get_db]
set port_net [[$block findBTerm scan_enable] getNet]

# Sinks and old repeaters
# The timing-driven placement and the port buffering leave buffers and inverter pairs on scan_enable. Each sink
# must see the port in phase, since the new tree is made of buffers only.
set sinks {}
set repeaters {}
set old_nets {}
set pending [list $port_net 0]
while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    if {$net ne $port_net} {
        if {[llength [$net getBTerms]]} { utl::error FLW 991 "[$net getName] on scan_enable also drives a port." }
        lappend old_nets $net
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
            lappend repeaters $inst
            set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
            lappend pending [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]
        } elseif {$inverted || [[$iterm getMTerm] getName] ne "SCE"} {
            utl::error FLW 992 "[$inst getName]/[[$iterm getMTerm] getName] takes scan_enable [expr {$inverted ? "inverted" : "on a pin other than SCE"}]."
        } else {
            lappend sinks $iterm
        }
    }
}

# Places that the sinks will take
# The clock tree step moves some 850 sinks after the tree's nets are fixed: the tree builder draws each inferred
# gate to the middle of the cells that it clocks, and the clock tree hook puts each RTL gate beside the flops of its
# enable, or an SRAM's gate at the macro with those flops beside it. The leaves are grouped for those places,
# because some of the moves span a few hundred microns, and the longest broke a leaf's capacitance limit at global
# route.
proc cell_place {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    expr {$found ? [list $x $y] : [cell_place [$iterm getInst]]}
}
proc centre {places} {
    lmap axis {0 1} {
        expr {round([tcl::mathop::+ {*}[lmap place $places { lindex $place $axis }]] / double([llength $places]))}
    }
}
proc enable_sources {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[[$inst getMaster] isSequential]} {
            lappend found $inst
        } elseif {$depth > 0} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend found {*}[enable_sources [$input getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    lsort -unique $found
}
set expected {}
foreach iterm $sinks {
    set gate [$iterm getInst]
    if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} continue
    set loads [lmap load [[[$gate findITerm GCLK] getNet] getITerms] {
        expr {[$load isInputSignal] ? $load : [continue]}
    }]
    set sram [llength [lmap load $loads { expr {[[[$load getInst] getMaster] isBlock] ? 1 : [continue]} }]]
    set sources {}
    if {[string match *.u_cell [$gate getName]]} {
        set sources [enable_sources [[$gate findITerm GATE] getNet] [expr {$sram ? 1 : 2}]]
    }
    if {$sram || ![llength $sources]} {
        if {![llength $loads]} continue
        set place [centre [lmap load $loads { pin_place $load }]]
        foreach source $sources { dict set expected $source $place }
    } else {
        set place [centre [lmap source $sources { cell_place $source }]]
    }
    dict set expected $gate $place
}

# Old tree taken down
set places {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    set place [expr {[dict exists $expected $inst] ? [dict get $expected $inst] : [pin_place $iterm]}]
    lappend places [list {*}$place $iterm]
    $iterm disconnect
}
foreach inst $repeaters { odb::dbInst_destroy $inst }
foreach net $old_nets { odb::dbNet_destroy $net }
utl::info FLW 993 "scan_enable: [llength $sinks] sinks, [llength $repeaters] buffers and inverters removed"

# Groups of at most 8, split at the median of the longer side
# Each split gives the first half a whole number of groups of 8, so that the levels stay as full as they can be.
proc fanout_groups {places} {
    set count [llength $places]
    if {$count <= 8} { return [list $places] }
    set groups [expr {($count + 7) / 8}]
    set first [expr {round(double($count) * ($groups / 2) / $groups)}]
    set xs [lmap place $places { lindex $place 0 }]
    set ys [lmap place $places { lindex $place 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $places]
    concat [fanout_groups [lrange $sorted 0 [expr {$first - 1}]]] [fanout_groups [lrange $sorted $first end]]
}

# Buffer place: the centroid of its loads, or the load nearest to it where the centroid falls on a macro
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc buffer_place {group macro_boxes} {
    set count [llength $group]
    set x [expr {round([tcl::mathop::+ {*}[lmap place $group { lindex $place 0 }]] / double($count))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap place $group { lindex $place 1 }]] / double($count))}]
    foreach box $macro_boxes {
        lassign $box left bottom right top
        if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
        set nearest [lindex [lsort -integer -index 2 [lmap place $group {
            list {*}[lrange $place 0 1] [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        }]] 0]
        return [lrange $nearest 0 1]
    }
    list $x $y
}

# Tree from the leaves up
# tiers holds one list of nodes a level, leaves first; a node is {x y loads}, where the loads of a leaf are sink
# pins and those of a higher node are indices into the level below.
set tiers {}
set loads $places
while {1} {
    set tier [lmap group [fanout_groups $loads] {
        list {*}[buffer_place $group $macro_boxes] [lmap place $group { lindex $place 2 }]
    }]
    lappend tiers $tier
    if {[llength $tier] == 1} break
    set index -1
    set loads [lmap node $tier { list [lindex $node 0] [lindex $node 1] [incr index] }]
}

# Cells and nets from the root down
# Levels count from the root (L1), and every cell starts at the smallest size.
set depth [llength $tiers]
set smallest [$db findMaster sg13g2_buf_1]
set width [$smallest getWidth]
set height [$smallest getHeight]
set tree_nets [list $port_net]
set tree_insts {}
set inputs [list $port_net]
for {set level 1} {$level <= $depth} {incr level} {
    set outputs [lrepeat [llength [lindex $tiers [expr {$depth - $level - 1}]]] {}]
    set number 0
    foreach node [lindex $tiers [expr {$depth - $level}]] {
        lassign $node x y node_loads
        # A net named as its cell stops a netlist reader that keeps cells and wires in one name space.
        set name scan_enable_tree_L${level}_$number
        set inst [odb::dbInst_create $block $smallest $name]
        $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_out]
        [$inst findITerm A] connect [lindex $inputs $number]
        [$inst findITerm X] connect $net
        lappend tree_insts $inst
        lappend tree_nets $net
        foreach load $node_loads {
            if {$level == $depth} {
                $load connect $net
            } else {
                lset outputs $load $net
            }
        }
        incr number
    }
    set inputs $outputs
}

# Supply pins, by the grid's connection rules
global_connect

# Sizes for the slow corner's slew
# A driver goes up one size a pass while the slowest slew at its loads is above 0.5 ns, a fifth of the Liberty
# limit, which leaves room for the longer wires of the routes. Where a step gains under 15 %, the wire's own
# resistance sets the slew, so the driver goes back to the size before and stays there.
set slew_target 0.5
set sizes {1 2 4 8 16}
set settled {}
set last_slew {}
estimate_parasitics -placement
for {set pass 0} {$pass < 6} {incr pass} {
    set resized 0
    foreach inst $tree_insts net [lrange $tree_nets 1 end] {
        if {[dict exists $settled $inst]} continue
        set slew 0.0
        foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
            if {[get_property $pin direction] eq "input"} {
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
        }
        if {$slew <= $slew_target} continue
        set size [lsearch $sizes [regsub {.*_} [[$inst getMaster] getName] {}]]
        if {[dict exists $last_slew $inst] && $slew > 0.85 * [dict get $last_slew $inst]} {
            $inst swapMaster [$db findMaster sg13g2_buf_[lindex $sizes [expr {$size - 1}]]]
            dict set settled $inst 1
        } elseif {$size < [llength $sizes] - 1} {
            $inst swapMaster [$db findMaster sg13g2_buf_[lindex $sizes [expr {$size + 1}]]]
            dict set last_slew $inst $slew
        } else {
            dict set settled $inst 1
        }
        incr resized
    }
    if {!$resized} break
}

# Kept as built
# Without this, repair_design adds some 300 buffers to the tree, and the timing repair after placement takes out
# about 500 of its buffers and hangs their sinks on inverter pairs. Only the nets are marked, so the repairs still
# size the buffers. Note that a marked net refuses any change of its pins: a later edit that moves a sink to
# another leaf must unset_dont_touch that net first.
foreach net $tree_nets { set_dont_touch [get_nets [$net getName]] }

# Summary by level
for {set level 1} {$level <= $depth} {incr level} {
    set count 0
    set masters {}
    foreach inst $tree_insts {
        if {![string match scan_enable_tree_L${level}_* [$inst getName]]} continue
        incr count
        dict incr masters [[$inst getMaster] getName]
    }
    utl::info FLW 994 "scan_enable tree level $level: $count buffers ([join [lmap {master number} [lsort -stride 2 $masters] { list $master $number }] {, }])"
}
set worst 0.0
foreach pin [get_pins -of_objects [get_nets [lmap net $tree_nets { $net getName }]]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
}
utl::info FLW 995 [format "scan_enable tree: %d buffers on %d levels, worst slew %.3f ns after %d sizing passes" \
    [llength $tree_insts] $depth $worst $pass]
