# Timing of one mode at one corner on given parasitics, set up as sign-off sets it up, for scripts/fill_timing.py
foreach name {FILL_DEF FILL_SPEF FILL_SDC} {
    if {![file readable $::env($name)]} { error "$name: cannot read $::env($name)" }
}
foreach lib $::env(FILL_LIBS) { read_liberty $lib }
foreach lef $::env(FILL_LEFS) { read_lef $lef }
read_def $::env(FILL_DEF)
read_spef $::env(FILL_SPEF)

# Constraints with the built tree and on-chip variation
set ::clock_tree_built 1
read_sdc $::env(FILL_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Once the constraints have asked for clock arrivals, the timer keeps each net's reduced model, which a later load
# does not reach. The parasitics are read again, as sign-off does, so that the figures match its own.
read_spef $::env(FILL_SPEF)

set mode $::env(FILL_MODE)
set corner $::env(FILL_CORNER)
set out [open $::env(FILL_OUT) w]
proc emit {args} { puts $::out [join $args \t] }
proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }

# Worst slacks
set setup [worst_slack -max]
set hold [worst_slack -min]
emit worst max [format %.6f $setup]
emit worst min [format %.6f $hold]

# Capture clock arrival at every hold endpoint
foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
    set target [$end target_clk_path]
    set capture [expr {$target eq "NULL" ? "-" : [ns [$target arrival]]}]
    emit hold [get_full_name [$end pin]] [ns [$end slack]] $capture [get_full_name [get_property $end startpoint]]
}

# Ten tightest setup paths and the nets they cross
set ends [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach end [lrange $ends 0 9] {
    set nets {}
    foreach pin [[$end path] pins] {
        set net [$pin net]
        if {$net ne "NULL"} { lappend nets [get_full_name $net] }
    }
    emit setup_path [ns [$end slack]] [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]] \
        {*}[lsort -unique $nets]
}

# Clock pin slew, worst of rise and fall, at the clocked register pins and at the macro pins apart
set worst [dict create register {0 -} macro {0 -}]
foreach pin [all_registers -clock_pins] {
    if {![llength [get_property $pin clocks]]} continue
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
    set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macro" : "register"}]
    if {$slew > [lindex [dict get $worst $kind] 0]} { dict set worst $kind [list $slew [get_full_name $pin]] }
}
dict for {kind found} $worst { emit slew $kind [ns [lindex $found 0]] [lindex $found 1] }

# Bank reads: each macro's read to its capture registers and the paths into it
# The offset is the read's capture register clock latency less the macro's, both midway between early and late.
proc rise_latency {pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return - }
    expr {($early + $late) / 2.0}
}

proc worst_path {delay args} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
    if {![llength $ends]} { return {- -} }
    set end [lindex $ends 0]
    list [ns [$end slack]] [get_full_name [$end pin]]
}

if {$::env(FILL_BANKS)} {
    foreach macro [lsort [lmap cell [get_cells -hierarchical *u_macro] { get_full_name $cell }]] {
        set cell [get_cells $macro]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        set inputs [get_pins -of_objects $cell -filter "direction == input && name != A_CLK"]
        set offset -
        set ends [find_timing_paths -path_delay max -through $outputs -group_path_count 1]
        if {[llength $ends]} {
            set register [rise_latency [[[lindex $ends 0] target_clk_path] pin]]
            set own [rise_latency [get_pins $macro/A_CLK]]
            if {$register ne "-" && $own ne "-"} { set offset [format %.6f [expr {$register - $own}]] }
        }
        emit bank $macro offset $offset
        emit bank $macro read_setup {*}[worst_path max -through $outputs]
        emit bank $macro read_hold {*}[worst_path min -through $outputs]
        emit bank $macro input_setup {*}[worst_path max -to $inputs]
        emit bank $macro input_hold {*}[worst_path min -to $inputs]
    }
}

emit end $mode $corner [format %.6f $setup] [format %.6f $hold]
close $out
