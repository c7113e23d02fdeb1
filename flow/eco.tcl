# ECO on the routed database: incremental repair of setup, hold, slew and load, with only the touched nets routed again
set out $::env(ECO_OUT)

# Design at both corners
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(ECO_LIBS_[string toupper $corner]) { read_liberty -corner $corner $lib }
}
read_db $::env(ECO_ODB)
read_sdc $::env(ECO_SDC)
source $::env(ECO_WIRE_RC)
set block [ord::get_db_block]

# Extraction as sign-off extracts: OpenROAD's, with the flow's rules, which hold the nominal process. The layout
# tool's own extraction with the same rules read up to 0.04 ns more hold than sign-off on a scan hop, and up to 30%
# less clock slew on long wires. The slow corner takes 12% more capacitance and the fast corner 12% less, the spread
# of the RC corners that sign-off applies to these rules.
proc extract {tag} {
    write_def $::env(ECO_OUT)/$tag.def
    set ::env(VIEW_LEFS) $::env(ECO_LEFS)
    set ::env(VIEW_DEF) $::env(ECO_OUT)/$tag.def
    set ::env(VIEW_RULES) $::env(ECO_RULES)
    set ::env(VIEW_SPEF) $::env(ECO_OUT)/$tag.spef
    exec openroad -no_splash -no_init -threads $::env(ECO_THREADS) -exit $::env(PROJECT_DIR)/flow/extract_view.tcl \
        > $::env(ECO_OUT)/$tag.extract.log 2>@1
    foreach corner {slow fast} factor {1.12 0.88} {
        exec python3 $::env(PROJECT_DIR)/flow/spef_scale.py $::env(ECO_OUT)/$tag.spef $::env(ECO_OUT)/${tag}_$corner.spef $factor
        read_spef -corner $corner $::env(ECO_OUT)/${tag}_$corner.spef
    }
}

# Figures for the before-and-after table
proc limit_violations {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    regexp -all {VIOLATED} $text
}
proc figures {} {
    set values {}
    foreach corner {slow fast} {
        lappend values [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]
    }
    lappend values [limit_violations]
}

# Connections of every net, with the place and cell of each pin, to find the nets that the repair touched
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set items {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $items]
    }
    return $pins
}

extract before
set before [figures]
set cells_before [llength [$block getInsts]]

# Repair
# Fillers make way for the new cells, and every edit lands in one incremental session of the global router.
remove_fillers
set pins_before [net_pins $block]
set masters_before {}
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
source $::env(PROJECT_DIR)/flow/route_setup.tcl
global_route -start_incremental

# The scan_enable tree's nets are released, so that a leaf whose sinks the clock tree step moved past its load
# limit gets a buffer here.
foreach inst [$block getInsts] {
    if {![string match scan_enable_tree_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} { [$iterm getNet] setDoNotTouch 0 }
    }
}

# Margins cover what this extraction and that of sign-off still differ by, and leave sign-off some setup in hand.
# With a setup margin of 0.1 ns the ECO stopped at +0.074 ns in its own view and sign-off read +0.008 ns on the
# scheduler's descriptor read path; with 0.3 ns sign-off read +0.174 ns. The slew margin covers what sign-off's
# slow extraction adds on long nets: on a 1.75 mm net behind an inv_2, sign-off read 2.549 ns at two pins where the
# ECO had it under its 5% margin of the 2.507 ns limit.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.3
# Hold, endpoint by endpoint
# Hold aims at a margin of 0.10 ns on the same extraction as sign-off. The fill, which sign-off does not see,
# slowed a capture clock by up to 0.087 ns in the hold bound of record 029, so 0.08 ns left that bound at
# -0.002 ns. The repair command pads every end that meets hold narrowly as well, and in record 019 it added
# 1,225 buffers for 7 ends under the margin, most of them on paths that already met it. Here each end under the
# margin gets one delay cell in front of its pin, as long as its setup slack can pay for the cell, and the ends
# are timed again after each pass.
set hold_margin 0.10
set hold_cell sg13g2_dlygate4sd1_1
set hold_setup_floor 0.6
set hold_added 0
set hold_skipped {}
for {set pass 0} {$pass < 4} {incr pass} {
    set ends {}
    foreach corner {fast slow} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max $hold_margin] {
            set pin [get_property $path endpoint]
            if {[get_property $pin is_port]} continue
            dict set ends [get_full_name $pin] 1
        }
    }
    if {![dict size $ends]} break
    foreach name [dict keys $ends] {
        set pin [get_pins $name]
        set setup [get_property $pin slack_max]
        if {$setup ne "" && $setup ne "INF" && $setup < $hold_setup_floor} {
            lappend hold_skipped $name
            continue
        }
        insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name eco_hold_$hold_added -net_name eco_hold_net_$hold_added
        incr hold_added
    }
}
utl::info FLW 961 "$hold_added hold delay cells in front of the ends under $hold_margin ns, [llength [lsort -unique $hold_skipped]] ends left for their setup slack"
detailed_placement

# Nets whose pins were added, removed, moved or resized lose their wires, and only they are routed again.
set touched {}
dict for {name items} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $items} { lappend touched $name }
}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        incr added
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
if {[llength $touched]} {
    detailed_route -output_drc $out/eco_drc.rpt -verbose 1
}
filler_placement sg13g2_fill_*
global_connect
check_placement

# Result
set markers 0
if {[file exists $out/eco_drc.rpt]} {
    set file [open $out/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
with_output_to_variable antenna {check_antennas}
extract after
set after [figures]
write_db $out/6_1_fill.odb
write_sdc $out/6_1_fill.sdc

# Timing and clock tree of the final layout
set ::timing_report_file [file rootname $::env(ECO_REPORT)]_timing.txt
source $::env(PROJECT_DIR)/flow/report_timing.tcl
set ::clock_report_file [file rootname $::env(ECO_REPORT)]_clock.txt
source $::env(PROJECT_DIR)/flow/clock_report.tcl

set report [open $::env(ECO_REPORT) w]
puts $report "ECO on the routed database: $added cells added, $resized resized, [llength $touched] nets routed again,\
[expr {[llength [$block getInsts]] - $cells_before}] instances more in all (fillers included)\n"
puts $report [format "%-24s %10s %10s" figure before after]
set names {"slow setup slack" "slow setup TNS" "slow hold slack" "slow hold TNS" "fast setup slack" "fast setup TNS" \
           "fast hold slack" "fast hold TNS" "slew, load, fanout misses"}
foreach name $names old $before new $after {
    puts $report [format "%-24s %10.3f %10.3f" $name $old $new]
}
puts $report "\nRouter markers after the ECO: $markers"
foreach line [split $antenna \n] {
    if {[string match *violations* $line]} { puts $report [string trim $line] }
}
close $report
