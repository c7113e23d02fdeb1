# Setup paths by unit: the worst endpoints of one mode at one corner, grouped by the units that launch and capture them
# Reads PATHS_ODB, PATHS_LIBS, PATHS_SDC and, if set, PATHS_SPEF (else placement estimates); writes PATHS_OUT.
foreach lib $::env(PATHS_LIBS) { read_liberty $lib }
read_db $::env(PATHS_ODB)
set ::clock_tree_built $::env(PATHS_PROPAGATED)
read_sdc $::env(PATHS_SDC)
if {[info exists ::env(PATHS_SPEF)]} {
    read_spef $::env(PATHS_SPEF)
} else {
    source $::env(KIT_WIRE_RC)
    source $::env(ESTIMATE_HOOK)
    estimate_parasitics -placement
}

# Unit of a pin: the first two levels of its instance, or the port
proc unit_of {pin} {
    set name [get_full_name $pin]
    set parts [split $name ./]
    if {[llength $parts] < 2} { return port }
    if {[string match u_* [lindex $parts 1]]} { return [join [lrange $parts 0 1] .] }
    return [lindex $parts 0]
}

set limit $::env(PATHS_SLACK)
set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $limit]
set groups [dict create]
foreach path $paths {
    set start [unit_of [get_property $path startpoint]]
    set end [unit_of [get_property $path endpoint]]
    set slack [get_property $path slack]
    set key "$start -> $end"
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $slack [get_full_name [get_property $path endpoint]]]
    }
    lassign [dict get $groups $key] count worst endpoint
    if {$slack < $worst} { set worst $slack; set endpoint [get_full_name [get_property $path endpoint]] }
    dict set groups $key [list [incr count] $worst $endpoint]
}

set out [open $::env(PATHS_OUT) w]
puts $out [format "%d endpoints with setup slack under %.3f ns" [llength $paths] $limit]
set rows {}
dict for {key value} $groups { lappend rows [list $key {*}$value] }
foreach row [lsort -real -index 2 $rows] {
    lassign $row key count worst endpoint
    puts $out [format "%8.3f %6d  %-50s %s" $worst $count $key $endpoint]
}
close $out
