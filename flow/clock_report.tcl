# Clock report: insertion delay and skew of each clock at each corner, at the port registers and at the SRAMs
# Writes $::clock_report_file; a register's latency is taken midway between its early and late arrival.
set block [ord::get_db_block]

# Latency of the rising clock edge at a pin: {clock time}, or empty
proc rise_latency {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [list $clock [expr {($early + $late) / 2.0}]]
    }
    return {}
}

# Flops behind a net, and the flop before it, through buffers and inverters
proc repeater_output {inst} {
    switch -glob [[$inst getMaster] getName] {
        sg13g2_buf_* { return [[$inst findITerm X] getNet] }
        sg13g2_inv_* { return [[$inst findITerm Y] getNet] }
    }
    return ""
}

proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set out [repeater_output $inst]
        if {$out ne "" && $out ne "NULL"} {
            lappend found {*}[loads_through_buffers $out]
        } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc driver_through_buffers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[repeater_output $inst] ne ""} { return [driver_through_buffers [[$inst findITerm A] getNet]] }
        if {[[$inst getMaster] isSequential]} { return $inst }
    }
    return ""
}

# Port registers: the first flop behind each input and the last flop before each output
set port_registers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in {clk_core clk_fabric rst_core_n rst_fabric_n test_mode scan_enable}} continue
    if {[$bterm getIoType] eq "INPUT"} {
        foreach inst [loads_through_buffers $net] { dict set port_registers [$inst getName] 1 }
    } else {
        set inst [driver_through_buffers $net]
        if {$inst ne ""} { dict set port_registers [$inst getName] 1 }
    }
}

# Root branch of a clock net: the gate of the RTL nearest the clock port on its way up, or the port itself
proc root_branch {net} {
    upvar #0 clock_branch_of branch_of
    if {[info exists branch_of($net)]} { return $branch_of($net) }
    set branch ""
    foreach bterm [$net getBTerms] { set branch "[$bterm getName] (ungated)" }
    foreach iterm [$net getITerms] {
        if {$branch ne "" || ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
            set branch [root_branch [[$inst findITerm CLK] getNet]]
            if {[string match {* (ungated)} $branch] && [string match *.u_cell [$inst getName]]} {
                set branch [string range [$inst getName] 0 end-7]
            }
        } elseif {[repeater_output $inst] ne ""} {
            set branch [root_branch [[$inst findITerm A] getNet]]
        }
    }
    set branch_of($net) $branch
    return $branch
}

# Latencies of every register clock pin, by clock and corner
set macro_pins {}
foreach pin [all_registers -clock_pins] {
    set odb_inst [$block findInst [get_full_name [get_property $pin instance]]]
    set name [$odb_inst getName]
    set is_macro [[$odb_inst getMaster] isBlock]
    set branch [root_branch [[$odb_inst findITerm [get_property $pin lib_pin_name]] getNet]]
    foreach corner {slow fast} {
        set found [rise_latency $pin $corner]
        if {![llength $found]} continue
        lassign $found clock time
        if {$is_macro} {
            dict set macro_pins $name $corner $time
            continue
        }
        dict lappend latency $clock,$corner $time
        dict lappend branch_latency $corner,$branch $time
        dict set pin_latency $clock,$corner $name $time
        if {[dict exists $port_registers $name]} { dict lappend port_latency $clock,$corner [list $time $name] }
    }
}

proc stats {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]
}

set report [open $::clock_report_file w]
puts $report "Clock latency in ns, at register clock pins (mean of early and late arrival)\n"
puts $report [format "%-10s %-5s %8s %8s %8s %8s %8s" clock corner flops min mean max skew]
foreach key [lsort [dict keys $latency]] {
    lassign [split $key ,] clock corner
    lassign [stats [dict get $latency $key]] count low mean high
    puts $report [format "%-10s %-5s %8d %8.3f %8.3f %8.3f %8.3f" $clock $corner $count $low $mean $high [expr {$high - $low}]]
    set clock_mean($key) $mean
}

puts $report "\nRoot branches: latency in ns at register clock pins\n"
puts $report [format "%-34s %-5s %6s %8s %8s %8s %8s" branch corner flops min mean max skew]
foreach key [lsort [dict keys $branch_latency]] {
    lassign [split $key ,] corner branch
    lassign [stats [dict get $branch_latency $key]] count low mean high
    puts $report [format "%-34s %-5s %6d %8.3f %8.3f %8.3f %8.3f" $branch $corner $count $low $mean $high [expr {$high - $low}]]
}

puts $report "\nPort registers against the mean of their clock\n"
puts $report [format "%-10s %-5s %8s %8s %8s   %s" clock corner flops earliest latest "farthest register"]
foreach key [lsort [dict keys $port_latency]] {
    lassign [split $key ,] clock corner
    set offsets [lmap item [dict get $port_latency $key] { list [expr {[lindex $item 0] - $clock_mean($key)}] [lindex $item 1] }]
    set sorted [lsort -real -index 0 $offsets]
    set far [expr {abs([lindex $sorted 0 0]) > abs([lindex $sorted end 0]) ? [lindex $sorted 0] : [lindex $sorted end]}]
    puts $report [format "%-10s %-5s %8d %+8.3f %+8.3f   %s (%+.3f)" $clock $corner [llength $offsets] \
        [lindex $sorted 0 0] [lindex $sorted end 0] [lindex $far 1] [lindex $far 0]]
}

# SRAMs: the macro clock pin against the capture registers that share its gated net
# The offset is the planned early clock of each macro: the earliest capture register's latency less the macro's.
puts $report "\nSRAM clock pins against their capture registers\n"
puts $report [format "%-36s %-5s %8s %8s %8s %8s" macro corner macro "reg min" "reg max" offset]
foreach macro [lsort [dict keys $macro_pins]] {
    set wrapper [string range $macro 0 end-[string length u_macro]]
    foreach corner {slow fast} {
        set times {}
        dict for {key pins} $pin_latency {
            if {![string match *,$corner $key]} continue
            dict for {name time} $pins {
                if {[string match ${wrapper}read_data* $name]} { lappend times $time }
            }
        }
        set macro_time [dict get $macro_pins $macro $corner]
        if {[llength $times]} {
            lassign [stats $times] count low mean high
            puts $report [format "%-36s %-5s %8.3f %8.3f %8.3f %8.3f" $macro $corner $macro_time $low $high \
                [expr {$low - $macro_time}]]
        } else {
            puts $report [format "%-36s %-5s %8.3f %8s %8s %8s" $macro $corner $macro_time - - -]
        }
    }
}

# Fanout of the clock nets, from every clock pin up to the port, against the kit's limit of 8
set clock_nets {}
foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    while {$net ne "NULL" && ![dict exists $clock_nets $net]} {
        dict set clock_nets $net 1
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[repeater_output $driver] ne ""} { set next [[$driver findITerm A] getNet] }
            if {[string match sg13g2_slgcp_* [[$driver getMaster] getName]]} { set next [[$driver findITerm CLK] getNet] }
        }
        set net $next
    }
}
set worst 0
set over 0
foreach net [dict keys $clock_nets] {
    set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    set worst [expr {max($worst, $fanout)}]
    if {$fanout > 8} { incr over }
}
puts $report "\nClock nets: [dict size $clock_nets], largest fanout $worst, $over over 8"

# Buffers and inverters of each clock's tree, down from its port through gates
proc tree_cells {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set out [repeater_output $inst]
        if {$out ne "" && $out ne "NULL"} {
            incr count [expr {1 + [tree_cells $out]}]
        } elseif {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr count [tree_cells [[$inst findITerm GCLK] getNet]]
        }
    }
    return $count
}
foreach clock {clk_core clk_fabric} {
    puts $report "Clock tree cells: $clock [tree_cells [[$block findBTerm $clock] getNet]]"
}
close $report
