# Bank read and bank input slack at one corner: each macro to its read registers, and the fetch unit into the macro
# Reads BANK_LIBS, BANK_ODB, BANK_SPEF, BANK_SDC and BANK_CORNER; writes BANK_OUT.
foreach lib $::env(BANK_LIBS) { read_liberty $lib }
read_db $::env(BANK_ODB)
read_spef $::env(BANK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)

proc worst {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
    if {![llength $paths]} { return "none" }
    format %.3f [get_property [lindex $paths 0] slack]
}

set out [open $::env(BANK_OUT) w]
puts $out [format "%-28s %-5s %10s %10s %10s %10s" macro corner "read set" "read hold" "in setup" "in hold"]
foreach macro [lsort [lmap cell [get_cells -hierarchical *u_macro] {get_full_name $cell}]] {
    set macro_cell [get_cells $macro]
    set outputs [get_pins -of_objects $macro_cell -filter "direction == output"]
    set inputs [get_pins -of_objects $macro_cell -filter "direction == input && name != A_CLK"]
    puts $out [format "%-28s %-5s %10s %10s %10s %10s" $macro $::env(BANK_CORNER) \
        [worst max -through $outputs] [worst min -through $outputs] [worst max -to $inputs] [worst min -to $inputs]]
}
close $out
