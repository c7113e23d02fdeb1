# After the tree: SRAM clock pins on their gates, constraints on the built tree, timing repair and legal placement
set block [ord::get_db_block]

# SRAM leaves
# Each macro clock pin hangs straight on its wrapper's gate, ahead of the buffers that lead to the capture register,
# so that the read path from the macro to that register gains their delay.
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm A_CLK]
    set net [$clock_pin getNet]
    set gate ""
    while {$gate eq ""} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        if {[string match sg13g2_slgcp_* [[$driver getMaster] getName]]} {
            set gate $driver
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
    if {$gate eq ""} { utl::error FLW 981 "No clock gate found before [$inst getName]." }
    set gated [[$gate findITerm GCLK] getNet]
    if {[$clock_pin getNet] eq $gated} continue
    if {[llength [$gated getITerms]] > 8} {
        utl::warn FLW 982 "[$gate getName] already drives 8 pins, so [$inst getName] stays behind the tree's buffers."
        continue
    }
    $clock_pin disconnect
    $clock_pin connect $gated
    incr moved
}
utl::info FLW 983 "$moved SRAM clock pins moved onto their gates' outputs"

# Far register clock pins
# Where the flops behind one gate lie apart, the tree builder drives them from one buffer across up to a millimetre,
# and sign-off's extraction gave the farthest flop of such a wire 190 ps of slew at typical, where the tree's own
# estimate stayed within its aim. Each register clock pin more than 400 um from the driver of its net gets a buffer
# of its own beside it.
set dbu [$block getDbUnitsPerMicron]
set far_limit [expr {400 * $dbu}]
set far_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set far_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found x0 y0
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_sdfrbp* [[[$iterm getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $x0) + abs($y - $y0) > $far_limit} { lappend far_pins [list $iterm $net $x $y] }
    }
}
set number 0
foreach item $far_pins {
    lassign $item iterm net x y
    set buffer [odb::dbInst_create $block $far_buffer far_clock_buffer_$number]
    set output [odb::dbNet_create $block far_clock_net_$number]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm X] connect $output
    incr number
}
global_connect
utl::info FLW 984 "$number register clock pins over 400 um from their driver got a buffer beside them"

# Constraints on the built tree
# The port budgets are read again, so that they count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement

# Repair and legal placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Reports
set ::clock_report_file $::env(REPORTS_DIR)/4_clock.txt
source $::env(PROJECT_DIR)/flow/clock_report.tcl
set ::timing_report_file $::env(REPORTS_DIR)/4_timing.txt
source $::env(PROJECT_DIR)/flow/report_timing.tcl
