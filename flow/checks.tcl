# Checks of a placed database: constraints of one mode (CHECK_SDC), macros and supplies
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]
set faults 0
utl::info FLW 953 "clk_core period [format %g [get_property [get_clocks clk_core] period]] ns"

# Constraints: every endpoint timed, every input and output with a delay, every register clocked
check_setup -verbose > $::env(CHECK_REPORT)
set report [open $::env(CHECK_REPORT)]
set found [string trim [read $report]]
close $report

# The reset ports are asynchronous: resets.sdc bounds them with set_max_delay from the port and gives them no input
# delay, so only they may stand in the list of inputs without one.
set asynchronous {}
set sdc [open constraints/resets.sdc]
foreach line [split [read $sdc] "\n"] {
    if {[regexp {^set_max_delay .*-from \[get_ports \{([^\}]*)\}\]} $line -> ports]} {
        lappend asynchronous {*}$ports
    }
}
close $sdc
if {[regexp {There are \d+ input ports missing set_input_delay\.\n((?:  \S+\n?)+)} $found section ports]} {
    if {[llength [lsort -unique [concat $asynchronous $ports]]] == [llength [lsort -unique $asynchronous]]} {
        set found [string trim [string map [list $section ""] $found]]
        regsub {^Warning: } $found "" found
    }
}
if {$found ne "" && $found ne "Warning:"} {
    puts $found
    incr faults
}

# Shift: scan_enable timed to the scan enables of the flops and clock gates
if {$::mode eq "shift"} {
    set enables [get_pins -hierarchical */SCE]
    set worst {}
    foreach {delay check} {max setup min hold} {
        set paths [find_timing_paths -from [get_ports scan_enable] -to $enables -path_delay $delay -unconstrained]
        if {![llength $paths]} {
            puts "No $check path from scan_enable to the [llength $enables] scan enables."
            incr faults
            continue
        }
        set path [lindex $paths 0]
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e29} {
            puts "The $check path from scan_enable to $endpoint is unconstrained."
            incr faults
            continue
        }
        lappend worst "$check [format %.3f $slack] ns at $endpoint"
    }
    if {[llength $worst] == 2} {
        utl::info FLW 954 "scan_enable to [llength $enables] scan enables, worst slack: [join $worst {, }]"
    }
}

# Macros: fixed, inside the core, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "Macro [$inst getName] is [$inst getPlacementStatus], not fixed."
        incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "Macro [$inst getName] leaves the core."
        incr faults
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "Macros [$inst getName] and [$other getName] overlap."
            incr faults
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 12} {
    puts "[llength $macros] macros, not 12."
    incr faults
}
if {[catch {check_placement -verbose} why]} {
    puts "Placement: $why"
    incr faults
}

# Supplies: every supply pin of every instance on its net, and each net one connected grid with its block pins
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net."
            incr faults
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} why]} {
        puts "$net: $why"
        incr faults
    }
}

if {$faults} { utl::error FLW 951 "$faults check faults with [file tail $::env(CHECK_SDC)]." }
utl::info FLW 952 "Constraints of [file tail $::env(CHECK_SDC)], macros and supplies checked."
