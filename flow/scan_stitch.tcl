# Scan chains stitched by place: 15 on clk_core and one on clk_fabric (chain 15)
set block [ord::get_db_block]

# First placement
# All pins stand already, so the flow skips this step's own placement; the chains need places to follow.
global_placement -density $::env(PLACE_DENSITY)

# Clock root of a net, through clock gates, buffers and inverters
proc clock_root {net} {
    upvar #0 stitch_roots roots
    if {[info exists roots($net)]} { return $roots($net) }
    set root ""
    foreach bterm [$net getBTerms] { set root [$bterm getName] }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_slgcp_* $master]} {
                set root [clock_root [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                set root [clock_root [[$inst findITerm A] getNet]]
            }
        }
    }
    set roots($net) $root
    return $root
}

# Driver of a net behind buffers
proc source_of {net} {
    foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} { return [source_of [[$inst findITerm A] getNet]] }
        return [list cell $inst]
    }
    return [list none ""]
}

# Flops by clock domain, with the first stages of synchronizers
set flops(clk_core) {}
set flops(clk_fabric) {}
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![info exists flops($root)]} { utl::error FLW 941 "[$inst getName] is clocked from '$root'." }
    lappend flops($root) $inst
}
foreach root {clk_core clk_fabric} {
    foreach inst $flops($root) {
        # A Gray pointer bit from the other clock, or the constant of a reset synchronizer
        lassign [source_of [[$inst findITerm D] getNet]] kind driver
        if {$kind ne "cell"} continue
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            if {[clock_root [[$driver findITerm CLK] getNet]] ne $root} { lappend first_stages $inst }
        } elseif {$master eq "sg13g2_tiehi"} {
            # A reset synchronizer's first flop: a constant loaded while a port, or logic of ports, clears it
            lassign [source_of [[$inst findITerm RESET_B] getNet]] kind clear
            if {$kind eq "port" || ($kind eq "cell" && ![string match sg13g2_sdf* [[$clear getMaster] getName]])} {
                lappend first_stages $inst
            }
        }
    }
}

# Centre of a cell, with the cell
proc place_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst
}

# One chain through a set of flops: up the west half, down the east half, so that both ends lie at the south edge
proc chain_order {insts} {
    set placed [lsort -integer -index 0 [lmap inst $insts { place_of $inst }]]
    set half [expr {([llength $placed] + 1) / 2}]
    set up [lsort -integer -index 1 [lrange $placed 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
    lmap item [concat $up $down] { lindex $item 2 }
}

# clk_core flops fall into 15 stripes of equal count, west to east, matched to the scan pins in the same order
set core_pins {}
for {set chain 0} {$chain < 15} {incr chain} {
    set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    lappend core_pins [list [$box xMin] $chain]
}
set core_pins [lsort -integer -index 0 $core_pins]
set placed [lsort -integer -index 0 [lmap inst $flops(clk_core) { place_of $inst }]]
set count [llength $placed]
set start 0
set chains {}
for {set stripe 0} {$stripe < 15} {incr stripe} {
    set end [expr {($stripe + 1) * $count / 15}]
    set members [lmap item [lrange $placed $start [expr {$end - 1}]] { lindex $item 2 }]
    dict set chains [lindex $core_pins $stripe 1] [chain_order $members]
    set start $end
}
dict set chains 15 [chain_order $flops(clk_fabric)]

# A chain may not end on a synchronizer's first stage, whose output must reach only the second stage outside shift
dict for {chain members} $chains {
    set last [expr {[llength $members] - 1}]
    while {$last > 0 && [lindex $members $last] in $first_stages} { incr last -1 }
    if {$last < [llength $members] - 1} {
        dict set chains $chain [concat [lreplace $members $last $last] [list [lindex $members $last]]]
    }
}

# Stitch: scan_in to the first SCD, each Q to the next SCD, the last Q to scan_out in place of its tie
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}
proc output_net {block inst} {
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
    }
    return $net
}
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file "# chain clock length scan_in scan_out, then the flops from scan_in to scan_out"
dict for {chain members} [lsort -stride 2 -integer -index 0 $chains] {
    set input [port_net $block "scan_in\[$chain\]"]
    set previous $input
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $block $inst]
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    if {$tied ne "NULL"} {
        $output disconnect
        foreach iterm [$tied getITerms] {
            if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_tielo"} {
                utl::error FLW 943 "scan_out\[$chain\] is driven by [[$iterm getInst] getName], not by a tie."
            }
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
    }
    $output connect $previous
    set clock [expr {$chain == 15 ? "clk_fabric" : "clk_core"}]
    puts $file "chain $chain $clock [llength $members] scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $members { puts $file "  [$inst getName]" }
}
close $file
utl::info FLW 942 [format "Stitched %d clk_core flops into 15 chains and %d clk_fabric flops into one; %d synchronizer first stages kept off the chain ends" \
    [llength $flops(clk_core)] [llength $flops(clk_fabric)] [llength $first_stages]]
