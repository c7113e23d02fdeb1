# Speed grades of ist_top
# One layout is sold as a 120 MHz and a 133 MHz part. The grades differ only in the clk_core period of the
# functional and capture modes and in the bound on crossings. Port delays are absolute, and the test ports keep
# 40% of the 120 MHz period (3.333 ns, 44% of 7.5 ns) in both grades. The grade is set by the file that sources
# this one (synthesis and layout) or comes from the environment (sign-off sets GRADE for each configuration's
# modes). There is no default, and the two must agree where both are set, so that a mode is never timed at the
# other grade's period by mistake.
if {[info exists grade] && [info exists ::env(GRADE)] && $grade ne $::env(GRADE)} {
    error "speed grade $grade set here, but GRADE is $::env(GRADE)"
}
if {![info exists grade]} {
    if {![info exists ::env(GRADE)]} { error "no speed grade: set GRADE to 120 or 133" }
    set grade $::env(GRADE)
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
