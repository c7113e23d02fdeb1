# Keep-out shapes of the fill from the routed database; reads FILL_LEFS, FILL_DEF and optionally FILL_SETUP_NETS,
# writes FILL_OUT as TSV (um)
foreach lef $::env(FILL_LEFS) { read_lef $lef }
read_def $::env(FILL_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(FILL_OUT) w]
puts $out "kind\tname\tlayer\tx0\ty0\tx1\ty1"

proc put_box {kind name layer box} {
    global out dbu
    puts $out [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind $name $layer \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc put_wire {kind net} {
    global out dbu
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    set count 0
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set point [$step cget -point]
                set x [$point getX]
                set y [$point getY]
                foreach cut [$via getBoxes] {
                    puts $out [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind [$net getName] \
                        [[$cut getTechLayer] getName] \
                        [expr {($x + [$cut xMin]) / double($dbu)}] [expr {($y + [$cut yMin]) / double($dbu)}] \
                        [expr {($x + [$cut xMax]) / double($dbu)}] [expr {($y + [$cut yMax]) / double($dbu)}]]
                    incr count
                }
            } else {
                put_box $kind [$net getName] [[$shape getTechLayer] getName] $shape
                incr count
            }
        }
    }
    return $count
}

# Outline, rows and macros
put_box die - - [$block getDieArea]
put_box core - - [$block getCoreArea]
foreach row [$block getRows] { put_box row [$row getName] - [$row getBBox] }

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    lappend macros $inst
    set box [$inst getBBox]
    put_box macro [$inst getName] [[$inst getMaster] getName] $box
    if {[$inst getHalo] ne "NULL"} {
        set halo [$inst getHalo]
        puts $out [format "halo\t%s\t-\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] \
            [expr {([$box xMin] - [$halo xMin]) / double($dbu)}] [expr {([$box yMin] - [$halo yMin]) / double($dbu)}] \
            [expr {([$box xMax] + [$halo xMax]) / double($dbu)}] [expr {([$box yMax] + [$halo yMax]) / double($dbu)}]]
    }
}

# The halos are placement blockages around the macros in this database.
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach inst $macros {
        set macro [$inst getBBox]
        if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] &&
            [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
            put_box halo [$inst getName] - $box
        }
    }
}

# Clock nets
# The router marks every net of the clock tree as CLOCK. Buffers and inverters that drive one are walked back to
# the source, so a clock net that the tree left untyped is still kept.
set clocks [dict create]
set pending {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend pending $net }
}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $clocks [$net getName]]} { continue }
    dict set clocks [$net getName] $net
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set inputs [lmap pin [[$iterm getInst] getITerms] {
            if {[$pin isInputSignal]} { set pin } else { continue }
        }]
        if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
            lappend pending [[lindex $inputs 0] getNet]
        }
    }
}
set clock_shapes 0
dict for {name net} $clocks { incr clock_shapes [put_wire clock $net] }

# Bank read nets
# A register is a cell with an input on a clock net. Each read net is followed from the macro's output pin through
# the logic in between and ends at the registers that capture it.
proc is_register {inst} {
    global clocks
    set clocked 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        if {[$iterm isOutputSignal] && [dict exists $clocks [$net getName]]} { return 0 }
        if {[$iterm isInputSignal] && [dict exists $clocks [$net getName]]} { set clocked 1 }
    }
    return $clocked
}

set reads [dict create]
set pending {}
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [list [$iterm getNet] 0] }
    }
}
while {[llength $pending]} {
    lassign [lindex $pending end] net depth
    set pending [lrange $pending 0 end-1]
    if {[dict exists $reads [$net getName]] || [dict exists $clocks [$net getName]]} { continue }
    dict set reads [$net getName] $net
    if {$depth >= 8} { continue }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [is_register $inst]} { continue }
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend pending [list [$pin getNet] [expr {$depth + 1}]] }
        }
    }
}
set read_shapes 0
dict for {name net} $reads { incr read_shapes [put_wire read $net] }

# Nets of the tightest setup paths, listed by the timing query
set setups [dict create]
if {[info exists ::env(FILL_SETUP_NETS)]} {
    set file [open $::env(FILL_SETUP_NETS)]
    foreach name [split [string trim [read $file]] \n] {
        if {$name eq "" || [dict exists $clocks $name] || [dict exists $reads $name]} { continue }
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "setup net $name is not in the database" }
        dict set setups $name $net
    }
    close $file
}
set setup_shapes 0
dict for {name net} $setups { incr setup_shapes [put_wire setup $net] }

# Supply taps and edge straps on the top metals
set die [$block getDieArea]
set straps 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} { continue }
            set layer [[$sbox getTechLayer] getName]
            if {$layer ni {TopMetal1 TopMetal2}} { continue }
            if {[$sbox xMin] <= [$die xMin] || [$sbox yMin] <= [$die yMin] ||
                [$sbox xMax] >= [$die xMax] || [$sbox yMax] >= [$die yMax]} {
                put_box strap [$net getName] $layer $sbox
                incr straps
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                put_box tap [$net getName] [[$box getTechLayer] getName] $box
                incr straps
            }
        }
    }
}
close $out

puts "fill query: [llength $macros] macros, [dict size $clocks] clock nets ($clock_shapes shapes),\
    [dict size $reads] bank read nets ($read_shapes shapes), [dict size $setups] setup path nets ($setup_shapes shapes),\
    $straps supply taps and straps"
