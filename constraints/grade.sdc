# Speed grades of ist_top
# One layout is sold as a 120 MHz and a 133 MHz part. The grades differ only in the clk_core period of the
# functional and capture modes and in the bound on crossings. Port delays are absolute, and the test ports keep
# 40% of the 120 MHz period (3.333 ns, 44% of 7.5 ns) in both grades. The grade is set by the file that sources
# this one, or else comes from the environment (sign-off sets GRADE for each mode), and is otherwise 120.
if {![info exists grade]} {
    if {[info exists ::env(GRADE)]} {
        set grade $::env(GRADE)
    } else {
        set grade 120
    }
}

if {$grade eq "120"} {
    set functional_core_period 8.333
    set crossing_bound 8.0
} elseif {$grade eq "133"} {
    set functional_core_period 7.5
    set crossing_bound 7.0
} else {
    error "unknown speed grade $grade"
}
set test_port_period 8.333
