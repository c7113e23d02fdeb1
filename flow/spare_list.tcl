# List of the spare cells of the open database, one line a cell, in microns from the cell's lower left corner
proc write_spare_list {path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set lines {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
        lassign [$inst getLocation] x y
        lappend lines [format "%s %s %s %.3f %.3f" $group [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set file [open $path w]
    puts $file "# group instance master x_um y_um"
    puts $file [join [lsort -dictionary $lines] "\n"]
    close $file
    utl::info FLW 998 "spare list: [llength $lines] cells written to $path"
}
