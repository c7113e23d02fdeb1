# Signal pins: each core's channel and wrapper pins on its own edge, in chain order
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Port bits by name, in index order
proc port_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set full [$bterm getName]
        if {$full eq $name} { return [list $full] }
        if {[regexp {^(.*)\[(\d+)\]$} $full -> base index] && $base eq $name} { lappend bits [list $index $full] }
    }
    if {![llength $bits]} { utl::error FLW 921 "No port $name." }
    lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# Channel k of core N: chain_in[k] beside chain_out[k], k rising along the edge, after the core's controls
proc core_group {core} {
    set names {}
    foreach name [list ch${core}_scan_enable ch${core}_clock_enable core${core}_quiesce_req core${core}_isolate \
                      core${core}_safe_state core${core}_quiesce_ack core${core}_wake] {
        lappend names {*}[port_bits $name]
    }
    foreach in [port_bits ch${core}_chain_in] out [port_bits ch${core}_chain_out] {
        lappend names $in $out
    }
    return $names
}

# Places names evenly from one share of the edge to another; west and east edges run south to north, north and
# south edges west to east.
proc place_group {edge from to names} {
    upvar die_x0 x0 die_y0 y0 die_x1 x1 die_y1 y1
    set count [llength $names]
    set vertical [expr {$edge in {west east}}]
    set length [expr {$vertical ? $y1 - $y0 : $x1 - $x0}]
    set start [expr {($vertical ? $y0 : $x0) + $from * $length}]
    set step [expr {($to - $from) * $length / max($count - 1, 1)}]
    set layer [expr {$vertical ? "Metal3" : "Metal2"}]
    set pitch [expr {$vertical ? 0.42 : 0.48}]
    set i 0
    foreach name $names {
        set along [expr {round(($start + $i * $step) / $pitch) * $pitch}]
        switch $edge {
            west { set location [list $x0 $along] }
            east { set location [list $x1 $along] }
            south { set location [list $along $y0] }
            north { set location [list $along $y1] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr i
    }
    utl::info FLW 922 [format "%d pins on the %s edge, %.2f um apart" $count $edge $step]
}

# Cores 0 and 2 beside the macro columns
place_group west 0.16 0.86 [core_group 0]
place_group east 0.16 0.86 [core_group 2]

# North: core 1 west of the spine, the packet port east of it with its clock and reset
place_group north 0.05 0.48 [core_group 1]
set packet {}
foreach name {rst_fabric_n clk_fabric pkt_in_valid pkt_in_last pkt_in_data pkt_in_ready pkt_out_valid pkt_out_last pkt_out_data pkt_out_ready} {
    lappend packet {*}[port_bits $name]
}
place_group north 0.55 0.95 $packet

# South: core 3 west of the spine, then the clock, reset, tick and test pins
place_group south 0.05 0.48 [core_group 3]
set test {}
foreach name {clk_core rst_core_n timebase_tick test_mode scan_enable} {
    lappend test {*}[port_bits $name]
}
foreach in [port_bits scan_in] out [port_bits scan_out] {
    lappend test $in $out
}
place_group south 0.5 0.95 $test

# Every port has a place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { utl::error FLW 923 "Port [$bterm getName] has no pin." }
}
