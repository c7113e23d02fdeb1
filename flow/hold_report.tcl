# Hold paths behind the hold buffers in one mode at one corner, for scripts/hold_report.py
# Each mode gets a session of its own, as in sign-off, and writes $HOLD_OUT: a path line for every endpoint that a
# hold buffer reaches and a fanout line for every hold buffer, then an end line with the counts.
foreach name {HOLD_ODB HOLD_SPEF HOLD_SDC HOLD_BUFFERS} {
    if {![file readable $::env($name)]} { error "$name: cannot read $::env($name)" }
}
foreach lib $::env(HOLD_LIBS) { read_liberty $lib }
read_db $::env(HOLD_ODB)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set mode $::env(HOLD_MODE)

# Hold buffers and the endpoints that each one reaches
set file [open $::env(HOLD_BUFFERS)]
set names [split [string trim [read $file]] \n]
close $file
if {![llength $names]} { error "$::env(HOLD_BUFFERS) names no hold buffer" }
set hold_buffers {}
set endpoints {}
set fanout_lines {}
foreach name $names {
    set inst [get_cells -quiet $name]
    if {![llength $inst]} { error "hold buffer $name is not in $::env(HOLD_ODB)" }
    set output [get_pins -of_objects $inst -filter "direction == output"]
    dict set hold_buffers $name 1
    set reached {}
    foreach pin [get_fanout -from $output -endpoints_only] {
        set pin_name [get_full_name $pin]
        if {$pin_name eq [get_full_name $output]} continue
        lappend reached $pin_name
        dict lappend endpoints $pin_name $output
    }
    lappend fanout_lines [join [list fanout $name {*}$reached] \t]
}

# Early arrival of the rising clock at a launching clock pin, in ns
proc launch_latency {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return $early }
    if {[regexp {\(\S+ v\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return $early }
    error "no clock arrival at $pin"
}

# One line of a hold path: latencies, pessimism removal, library hold time, slack and the hold buffers passed
proc path_line {mode end through} {
    set path [$end path]
    set pins [lmap pin [$path pins] { get_full_name $pin }]
    set start [get_full_name [get_property $end startpoint]]
    set points [get_property $end points]
    set first [lindex $points 0]
    set clock_pin -
    set launch [get_property $first arrival]
    set start_inst [file dirname $start]
    foreach pin [lrange $pins [expr {[lsearch -exact $pins $start] + 1}] end] {
        if {[file dirname $pin] eq $start_inst && $start_inst ne "."} {
            set clock_pin $pin
            set launch [launch_latency [get_pins $pin]]
        }
        break
    }
    set buffers {}
    set buffer_delay 0.0
    set previous ""
    foreach point $points {
        set pin [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        set inst [file dirname $pin]
        if {[dict exists $::hold_buffers $inst] && $previous ne "" && [file dirname [lindex $previous 0]] eq $inst} {
            lappend buffers $inst
            set buffer_delay [expr {$buffer_delay + $arrival - [lindex $previous 1]}]
        }
        set previous [list $pin $arrival]
    }
    set capture [expr {[[$end target_clk_path] arrival] * 1e9}]
    list path $mode [get_full_name [get_property $end endpoint]] $start $clock_pin \
        [format %.4f $launch] [format %.4f $capture] [format %.4f [expr {[$end check_crpr] * 1e9}]] \
        [format %.4f [expr {[$end margin] * 1e9}]] [format %.4f [expr {[$end slack] * 1e9}]] \
        [format %.4f [get_property [lindex $points end] arrival]] [format %.4f $buffer_delay] $through [join $buffers ,]
}

# Worst hold path to each endpoint; where it misses every hold buffer, the worst one through them follows it
set out [open $::env(HOLD_OUT) w]
puts $out [join {record mode endpoint startpoint launch_clock_pin launch_latency capture_latency crpr library_hold \
    slack arrival buffer_delay through buffers} \t]
set timed 0
set untimed 0
foreach endpoint [lsort [dict keys $endpoints]] {
    set pin [expr {[string first / $endpoint] < 0 ? [get_ports $endpoint] : [get_pins $endpoint]}]
    set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        incr untimed
        puts $out [join [list untimed $mode $endpoint] \t]
        continue
    }
    incr timed
    set line [path_line $mode [lindex $ends 0] worst]
    puts $out [join $line \t]
    if {[lindex $line end] eq ""} {
        set through [find_timing_paths -path_delay min -to $pin -through [dict get $endpoints $endpoint] \
            -group_path_count 1 -endpoint_path_count 1]
        if {[llength $through]} { puts $out [join [path_line $mode [lindex $through 0] buffered] \t] }
    }
}
foreach line $fanout_lines { puts $out $line }
puts $out [join [list end $mode [dict size $hold_buffers] $timed $untimed [format %.4f [worst_slack -min]]] \t]
close $out
