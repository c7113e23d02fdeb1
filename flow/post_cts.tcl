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
