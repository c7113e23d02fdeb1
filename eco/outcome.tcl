# Release 1.2 on release 1.1's routed database: the per-core test outcome flags of the command unit
#
# The gates follow the patched RTL of the command unit (eco/rtl.patch). Every register and net of release 1.1 that
# the change joins is found by query, and every new cell goes into free sites beside the logic that it joins, with
# no cell of release 1.1 moved. Only the nets whose pins change are routed again.
set out $::env(ECO_OUT)

# Design at both corners
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(ECO_LIBS_[string toupper $corner]) { read_liberty -corner $corner $lib }
}
read_db $::env(ECO_ODB)
read_sdc $::env(ECO_SDC)
source $::env(ECO_WIRE_RC)
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extraction as sign-off extracts: OpenROAD's, with the flow's nominal rules, and 12% more capacitance at the slow
# corner and 12% less at the fast one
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

# Pins of every net, with the place and cell of each, to find the nets that the change touched
proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set items {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] { lappend items [list PIN [$bterm getName]] }
        dict set pins [$net getName] [lsort $items]
    }
    return $pins
}

# Registers of release 1.1 by their RTL names
set registers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict set registers [string map {\\ {}} [lindex [split [$inst getName] $] 0]] $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} { error "no register $name in the start database" }
    dict get $::registers $name
}
proc pin_net {inst pin} { [$inst findITerm $pin] getNet }
proc q {name} { pin_net [register $name] Q }

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc load_count {net} {
    expr {[llength [$net getITerms]] - ([driver $net] ne "" ? 1 : 0)}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Source of a net behind buffers: a port name or a cell
proc source_of {net} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set inst [driver $net]
    if {$inst eq ""} { return "" }
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} { return [source_of [pin_net $inst A]] }
    return [$inst getName]
}

# New cells and nets
set added_cells {}
set added_nets {}
set anchors {}
proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    lappend ::added_nets $net
    return $net
}
proc add_cell {name master connections} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} { error "cannot create $name" }
    lappend ::added_cells $inst
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    return $inst
}
# A gate and the net on its output, named after it: sign-off's netlist reader refuses a net named like a cell
proc gate {name master inputs {output Y}} {
    set net [add_net ${name}_out]
    add_cell $name $master [concat $inputs [list $output $net]]
    return $net
}

# Timing of the start database, on sign-off's extraction
extract before
proc limit_misses {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    regexp -all {VIOLATED} $text
}
set before [list [worst_slack -max -scene slow] [worst_slack -min -scene fast] [worst_slack -min -scene slow] none none none \
    [limit_misses]]
set pins_before [net_pins]

# Worst slew at the clock pins of registers, at the slow corner with the tree propagated; the new clock pins may be
# no worse than the worst of release 1.1, whose tree met sign-off's clock slew limit
proc clock_slew {insts} {
    set worst 0
    foreach inst $insts {
        set slew [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}
set release_flops [dict values $registers]
set release_clock_slew [clock_slew $release_flops]
set cells_before [llength [$block getInsts]]
set masters_before {}
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }

# ---------------------------------------------------------------- fill lifted, release 1.1 locked
# Fill cells are lifted, every cell of release 1.1 is locked, and the new cells are placed at the centre of the pins
# they join (an output word cell beside its flop) and legalised. Fill goes back where it still fits, and the rest of
# each lifted fill cell's sites get new fill.
proc open_layout {} {
    set ::fill {}
    foreach inst [$::block getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            lappend ::fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
                [$inst getPlacementStatus]]
            odb::dbInst_destroy $inst
        }
    }
    set ::status {}
    foreach inst [$::block getInsts] {
        dict set ::status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    set ::pins_open [net_pins]
    global_route -start_incremental
}

source $::env(PROJECT_DIR)/flow/route_setup.tcl
open_layout

# ---------------------------------------------------------------- the change

# Registers that the flags read
set event_valid [q u_scheduler.event_valid]
foreach bit {0 1 2 3} { set code($bit) [q "u_scheduler.event_code\[$bit\]"] }
foreach bit {0 1} { set core($bit) [q "u_scheduler.event_core\[$bit\]"] }

# The CONTROL write strobe, as the events-lost clear takes it, and bit 3 of the request word, as QUIESCE_TIMEOUT takes
# it. The events-lost clear loads the strobe AND bit 2, which QUIESCE_TIMEOUT[2] takes too.
set lost_clear [register u_command.lost_clear]
set lost_next [driver [pin_net $lost_clear D]]
set word_bit2 [pin_net [register "u_command.quiesce_timeout\[2\]"] D]
set word_bit3 [pin_net [register "u_command.quiesce_timeout\[3\]"] D]
if {[[$lost_next getMaster] getName] ne "sg13g2_and2_1"} { error "the events-lost clear is not loaded through an AND" }
set strobe ""
foreach pin {A B} other {B A} {
    if {[pin_net $lost_next $pin] eq $word_bit2} { set strobe [pin_net $lost_next $other] }
}
if {$strobe eq ""} { error "the events-lost clear does not take request word bit 2" }

# Test end decode: TEST_PASS is event code 1 and TEST_FAIL code 2
set code_high_zero [gate eco_code_high_zero sg13g2_nor2_1 [list A $code(3) B $code(2)]]
set code_is_pass [gate eco_code_is_pass sg13g2_nor2b_1 [list A $code(1) B_N $code(0)]]
set code_is_fail [gate eco_code_is_fail sg13g2_nor2b_1 [list A $code(0) B_N $code(1)]]
set test_pass [gate eco_test_pass sg13g2_and3_1 [list A $event_valid B $code_high_zero C $code_is_pass] X]
set test_fail [gate eco_test_fail sg13g2_and3_1 [list A $event_valid B $code_high_zero C $code_is_fail] X]
set core_is(0) [gate eco_core_is_0 sg13g2_nor2_1 [list A $core(1) B $core(0)]]
set core_is(1) [gate eco_core_is_1 sg13g2_nor2b_1 [list A $core(1) B_N $core(0)]]
set core_is(2) [gate eco_core_is_2 sg13g2_nor2b_1 [list A $core(0) B_N $core(1)]]
set core_is(3) [gate eco_core_is_3 sg13g2_and2_1 [list A $core(1) B $core(0)] X]
foreach bit {0 1 2 3} {
    set set_bit($bit) [gate eco_set_pass_$bit sg13g2_and2_1 [list A $test_pass B $core_is($bit)] X]
    set set_bit([expr {$bit + 4}]) [gate eco_set_fail_$bit sg13g2_and2_1 [list A $test_fail B $core_is($bit)] X]
}

# Outcome clear: CONTROL[3], a pulse beside the events-lost clear, on its clock and reset
set clear_next [gate eco_outcome_clear_next sg13g2_and2_1 [list A $strobe B $word_bit3] X]
set clear [add_net "u_command.outcome_clear"]
set clear_flop [add_cell {u_command.outcome_clear$_DFF_PP0_} sg13g2_sdfrbpq_1 [list D $clear_next Q $clear \
    CLK [pin_net $lost_clear CLK] RESET_B [pin_net $lost_clear RESET_B]]]
dict set anchors $clear_flop $lost_clear

# Flags: a set wins over a clear in the same cycle, and the flags' own clock gate opens for either
set keep [gate eco_outcome_keep sg13g2_inv_1 [list A $clear]]
set enable [gate eco_outcome_enable sg13g2_or3_1 [list A $clear B $test_pass C $test_fail] X]
set flag_clock [add_net eco_outcome_clock]
set clock_gate [add_cell eco_outcome_gate sg13g2_slgcp_1 [list GATE $enable GCLK $flag_clock]]
# The gate drives a leaf buffer of its own, as each clock gate of release 1.1 drives leaves of the tree: the gate
# alone, with the eight flops spread over 140 um, gave their clock pins 0.30 ns of slew at the typical corner,
# twice sign-off's clock slew limit.
set flag_leaf_clock [add_net eco_outcome_leaf_clock]
set leaf_buffer [add_cell eco_outcome_gate_leaf sg13g2_buf_4 [list A $flag_clock X $flag_leaf_clock]]
set flags {}
foreach bit {0 1 2 3 4 5 6 7} {
    set flag($bit) [add_net "u_command.outcome\\\[$bit\\\]"]
    set next [add_net "eco_outcome_next_${bit}_out"]
    add_cell eco_outcome_next_$bit sg13g2_a21o_1 [list A1 $flag($bit) A2 $keep B1 $set_bit($bit) X $next]
    lappend flags [add_cell "u_command.outcome\\\[$bit\\\]\$_DFFE_PP0P_" sg13g2_sdfrbpq_1 \
        [list D $next Q $flag($bit) CLK $flag_leaf_clock]]
}

# Register read: REG_SEND (state 8) of index 0 (ID) or 2 (STATUS), while no event word is being finished. The ID's
# version bits 9:8 go from 1 to 2, and STATUS[55:48] reads the flags where it read 0.
foreach bit {0 1 2 3} {
    set state($bit) [q "u_command.state\[$bit\]"]
    set index($bit) [q "u_command.index\[$bit\]"]
}
set state_low_zero [gate eco_state_low_zero sg13g2_nor3_1 [list A $state(2) B $state(1) C $state(0)]]
set no_event_end [gate eco_no_event_end sg13g2_nand2_1 [list A [q u_command.active] B [q u_command.event_sending]]]
set register_send [gate eco_register_send sg13g2_and3_1 [list A $state(3) B $state_low_zero C $no_event_end] X]
set index_high_zero [gate eco_index_high_zero sg13g2_nor2_1 [list A $index(3) B $index(2)]]
set index_low_zero [gate eco_index_low_zero sg13g2_nor2_1 [list A $index(1) B $index(0)]]
set index_low_two [gate eco_index_low_two sg13g2_nor2b_1 [list A $index(0) B_N $index(1)]]
set read_id [gate eco_read_id sg13g2_and3_1 [list A $register_send B $index_high_zero C $index_low_zero] X]
set read_status [gate eco_read_status sg13g2_and3_1 [list A $register_send B $index_high_zero C $index_low_two] X]

# The output word's bits 8 and 9 lie 0.6 mm east of the command unit's control registers and bits 48 to 55 lie
# 1.4 mm east. The selects are decoded beside the state register and driven east by buffers, and each flag gets a
# buffer of its own for the way east, which the layout places midway.
set near_state [register "u_command.state\[3\]"]
foreach name {eco_read_id eco_read_status} { dict set anchors [$block findInst $name] $near_state }
set read_id_east [gate eco_read_id_east sg13g2_buf_2 [list A $read_id] X]
set read_status_east [gate eco_read_status_east sg13g2_buf_4 [list A $read_status] X]
dict set anchors [$block findInst eco_read_status_east] $near_state
foreach bit {0 1 2 3 4 5 6 7} {
    set flag_east($bit) [gate eco_outcome_east_$bit sg13g2_buf_2 [list A $flag($bit)] X]
}

# Each output word bit takes its new function between its old logic and its flop
proc reword {bit master pins} {
    set flop [register "u_command.out_data\[$bit\]"]
    set old [pin_net $flop D]
    [$flop findITerm D] disconnect
    set net [add_net eco_out_data_${bit}_out]
    set inst [add_cell eco_out_data_$bit $master [concat [string map [list OLD $old] $pins] [list [expr {$master eq "sg13g2_nor2b_1" ? "Y" : "X"}] $net]]]
    [$flop findITerm D] connect $net
    dict set ::anchors $inst $flop
}
reword 8 sg13g2_nor2b_1 [list A $read_id_east B_N OLD]
reword 9 sg13g2_or2_1 [list A OLD B $read_id_east]
foreach bit {0 1 2 3 4 5 6 7} {
    reword [expr {48 + $bit}] sg13g2_a21o_1 [list A1 $read_status_east A2 $flag_east($bit) B1 OLD]
}

# ---------------------------------------------------------------- placement in free sites
# Centre of the pins that a new cell joins, through its nets, leaving out clocks and nets of many pins
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend found [$other getInst] }
        }
    }
    return $found
}
proc place_new {} {
    set fixed {}
    foreach inst $::added_cells {
        if {[dict exists $::anchors $inst]} {
            dict set fixed $inst [centre [dict get $::anchors $inst]]
        }
    }
    set where {}
    for {set round 0} {$round < 6} {incr round} {
        foreach inst $::added_cells {
            if {[dict exists $fixed $inst]} { dict set where $inst [dict get $fixed $inst]; continue }
            set xs {}
            set ys {}
            foreach other [neighbours $inst] {
                if {[lsearch -exact $::added_cells $other] >= 0} {
                    if {![dict exists $where $other]} continue
                    set point [dict get $where $other]
                } else {
                    set point [centre $other]
                }
                lappend xs [lindex $point 0]
                lappend ys [lindex $point 1]
            }
            if {[llength $xs]} {
                dict set where $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
            }
        }
    }
    foreach inst $::added_cells {
        if {[$inst getPlacementStatus] eq "PLACED"} continue
        lassign [dict get $where $inst] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
place_new
detailed_placement -max_displacement {300 60}

# ---------------------------------------------------------------- clock, reset and scan enable
# Sinks go on existing nets with a free load under the fanout limit of 8, the nearest first.
set fanout_limit 8
proc nearest_with_room {candidates inst} {
    set best ""
    set best_distance 0
    foreach net $candidates {
        if {[load_count $net] >= $::fanout_limit} continue
        set length [distance [centre [driver $net]] [centre $inst]]
        if {$best eq "" || $length < $best_distance} {
            set best $net
            set best_distance $length
        }
    }
    if {$best eq ""} { error "no net with a free load for [$inst getName]" }
    return $best
}

# The flags' clock gate takes clk_core from the nearest leaf of the free-running tree, as the command unit's own
# event queue does.
# A leaf drives sinks alone: a net that feeds further tree buffers is a trunk, and a load there would delay its
# whole subtree.
set core_leaves {}
foreach net [$block getNets] {
    set inst [driver $net]
    if {$inst eq "" || ![string match clkbuf_* [$inst getName]]} continue
    set sinks_only 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} { set sinks_only 0 }
    }
    if {$sinks_only && [source_of $net] eq "clk_core"} { lappend core_leaves $net }
}

# Of the leaves with room within 400 um, the gate takes the one that brings the flags' clock nearest to the outcome
# clear's at the fast corner, among those that clock the flags no later at the slow corner than release 1.1's latest
# register. Every new path starts or ends at a register of the command unit or the scheduler, and the nearest leaf
# alone had put the flags 0.41 ns behind the outcome clear, which broke hold on the scan hop between them. The
# closest arrival alone, with the leaf buffer, made the flags the latest registers of clk_core at the slow corner and
# added 0.022 ns to its skew.
proc clock_arrival {iterm} {
    with_output_to_variable text [list report_arrival -scene fast -digits 4 [$iterm getName]]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "no clock arrival at [$iterm getName]"
    }
    expr {($early + $late) / 2.0}
}
proc latest_arrival {iterms} {
    set latest 0
    foreach iterm $iterms {
        set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
        if {$arrival > $latest} { set latest $arrival }
    }
    return $latest
}
set release_latest [latest_arrival [lmap inst $release_flops { $inst findITerm CLK }]]
set target [clock_arrival [$lost_clear findITerm CLK]]
set flag_clocks [lmap inst $flags { $inst findITerm CLK }]
set probe [lindex $flag_clocks 0]
set flag_leaf ""
foreach net $core_leaves {
    if {[load_count $net] >= $fanout_limit} continue
    if {[distance [centre [driver $net]] [centre $clock_gate]] > 400 * $dbu} continue
    [$clock_gate findITerm CLK] connect $net
    set gap [expr {abs([clock_arrival $probe] - $target)}]
    set late [expr {[latest_arrival $flag_clocks] > $release_latest}]
    [$clock_gate findITerm CLK] disconnect
    if {$flag_leaf eq "" || $late < $best_late || ($late == $best_late && $gap < $best_gap)} {
        set flag_leaf $net
        set best_gap $gap
        set best_late $late
    }
}
if {$flag_leaf eq ""} { error "no clk_core leaf with a free load near the flags' gate" }
[$clock_gate findITerm CLK] connect $flag_leaf
set flags_latest [latest_arrival $flag_clocks]

# Core-domain reset: the nets behind the events-lost clear's reset source
set reset_source [source_of [pin_net $lost_clear RESET_B]]
set reset_nets {}
foreach net [$block getNets] {
    set inst [driver $net]
    if {$inst eq "" || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
    if {[source_of $net] eq $reset_source} { lappend reset_nets $net }
}
foreach inst $flags {
    [$inst findITerm RESET_B] connect [nearest_with_room $reset_nets $inst]
}

# Scan enable: the tree of release 1.1 has no free load near the command unit, so a new leaf buffer hangs on the
# nearest tree net with room, and a second one on the first where ten pins need it.
set scan_sinks [concat $flags [list $clear_flop $clock_gate]]
set tree_nets {}
foreach net [$block getNets] {
    if {[string match scan_enable_tree_*_out [$net getName]]} { lappend tree_nets $net }
}
set xs [lmap inst $scan_sinks { lindex [centre $inst] 0 }]
set ys [lmap inst $scan_sinks { lindex [centre $inst] 1 }]
set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
set parent ""
foreach net $tree_nets {
    if {[load_count $net] >= $fanout_limit} continue
    if {$parent eq "" || [distance [centre [driver $net]] $middle] < [distance [centre [driver $parent]] $middle]} {
        set parent $net
    }
}
set leaf_index 0
set remaining $scan_sinks
while {[llength $remaining]} {
    set name scan_enable_tree_eco_$leaf_index
    set leaf [add_net ${name}_out]
    set buffer [add_cell $name sg13g2_buf_2 [list A $parent X $leaf]]
    $buffer setLocation {*}$middle
    $buffer setPlacementStatus PLACED
    set room [expr {[llength $remaining] > $fanout_limit ? $fanout_limit - 1 : $fanout_limit}]
    foreach inst [lrange $remaining 0 [expr {$room - 1}]] { [$inst findITerm SCE] connect $leaf }
    set remaining [lrange $remaining $room end]
    set parent $leaf
    incr leaf_index
}
detailed_placement -max_displacement {300 60}

# ---------------------------------------------------------------- scan chains
# The clk_core chains must stay balanced within one flop, so each new flop goes into a different chain: the one
# that passes nearest to it among the shortest chains, after that chain's nearest flop. Release 1.1 has one chain of
# 610 flops and fourteen of 611, so the chain of 610 takes the first flop and eight chains of 611 the rest.
set chain_lines {}
set file [open $::env(ECO_CHAINS)]
foreach line [split [read $file] \n] {
    lappend chain_lines $line
    if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> number clock length]} {
        set current $number
        set chain_clock($number) $clock
        set chain_length($number) $length
        set chain_flops($number) {}
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        lappend chain_flops($current) [string map {\\ {}} $name]
    }
}
close $file
set core_chains [lsort -integer [lmap number [array names chain_clock] {
    expr {$chain_clock($number) eq "clk_core" ? $number : [continue]}
}]]
set new_flops [concat [list $clear_flop] $flags]
set left $new_flops
set insertions {}
while {[llength $left]} {
    set shortest [tcl::mathfunc::min {*}[lmap number $core_chains { set chain_length($number) }]]
    set best ""
    foreach number $core_chains {
        if {$chain_length($number) != $shortest} continue
        set names $chain_flops($number)
        foreach name [lrange $names 0 end-1] next [lrange $names 1 end] {
            set place [centre [$block findInst $name]]
            foreach inst $left {
                set length [distance $place [centre $inst]]
                if {$best eq "" || $length < [lindex $best 4]} { set best [list $inst $number $name $next $length] }
            }
        }
    }
    lassign $best inst number previous following
    set next_flop [$block findInst $following]
    [$inst findITerm SCD] connect [pin_net $next_flop SCD]
    [$next_flop findITerm SCD] disconnect
    [$next_flop findITerm SCD] connect [pin_net $inst Q]
    set position [lsearch -exact $chain_flops($number) $previous]
    set chain_flops($number) [linsert $chain_flops($number) [expr {$position + 1}] [string map {\\ {}} [$inst getName]]]
    incr chain_length($number)
    lappend insertions [list $number [$inst getName] $previous $following $chain_length($number)]
    set left [lsearch -all -inline -not -exact $left $inst]
}

# Chain description with the new flops
set file [open $out/scan_chains.txt w]
foreach line $chain_lines {
    if {[regexp {^chain (\d+) (\S+) (\d+) (.*)$} $line -> number clock length ports]} {
        puts $file "chain $number $clock $chain_length($number) $ports"
        foreach name $chain_flops($number) { puts $file "  [string map {[ \\[ ] \\]} $name]" }
    } elseif {[string match "#*" $line]} {
        puts $file $line
    }
}
close $file

# ---------------------------------------------------------------- repair of the new paths
# Nets and cells of release 1.1 that the change does not touch are kept from repair, so that slew, load, setup and
# hold are repaired on the new paths alone.
proc touched_nets {{reference pins_before}} {
    set touched {}
    upvar #0 $reference pins
    dict for {name items} [net_pins] {
        if {![dict exists $pins $name] || [dict get $pins $name] ne $items} { lappend touched $name }
    }
    return $touched
}
set kept_nets {}
set kept_cells {}
proc keep_release {} {
    set open [touched_nets]
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch]} continue
        if {[lsearch -exact $open [$net getName]] >= 0} continue
        $net setDoNotTouch 1
        lappend ::kept_nets $net
    }
    foreach inst [$::block getInsts] {
        if {![dict exists $::masters_before [$inst getName]] || [$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend ::kept_cells $inst
    }
}
proc release_kept {} {
    foreach net $::kept_nets { $net setDoNotTouch 0 }
    foreach inst $::kept_cells { $inst setDoNotTouch 0 }
    set ::kept_nets {}
    set ::kept_cells {}
}

# Endpoints of the new paths: the new flops, the rewired output word bits and the flop after the new chain piece
proc new_endpoints {} {
    set pins {}
    foreach inst $::new_flops { lappend pins [$inst findITerm D] [$inst findITerm SCD] }
    foreach bit {8 9 48 49 50 51 52 53 54 55} {
        lappend pins [[register "u_command.out_data\[$bit\]"] findITerm D]
    }
    foreach insertion $::insertions {
        lappend pins [[$::block findInst [lindex $insertion 3]] findITerm SCD]
    }
    lappend pins [$::clock_gate findITerm GATE]
    lmap iterm $pins { sta::db_to_sta_pin $iterm }
}
proc endpoint_slack {kind corner} {
    set paths [find_timing_paths -path_delay $kind -scenes $corner -to [new_endpoints] -group_path_count 1]
    if {![llength $paths]} { return 1e9 }
    format %.3f [get_property [lindex $paths 0] slack]
}
proc figures {} {
    list [worst_slack -max -scene slow] [worst_slack -min -scene fast] [worst_slack -min -scene slow] \
        [endpoint_slack max slow] [endpoint_slack min fast] [endpoint_slack min slow] [limit_misses]
}

# A net of release 1.1 that the change takes over the fanout limit hands its new loads, and the old load nearest to
# them, to a buffer beside them. The layout tool's repair_design was not used for this: on this database it put 20
# buffers on nets within every limit.
set split_index 0
foreach name [touched_nets] {
    set net [$block findNet $name]
    if {[load_count $net] <= $fanout_limit} continue
    set moved {}
    set old_loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[dict exists $masters_before [[$iterm getInst] getName]]} {
            lappend old_loads $iterm
        } else {
            lappend moved $iterm
        }
    }
    set xs [lmap iterm $moved { lindex [centre [$iterm getInst]] 0 }]
    set ys [lmap iterm $moved { lindex [centre [$iterm getInst]] 1 }]
    set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    if {![llength $old_loads]} { error "new net $name has [load_count $net] loads, over the fanout limit" }
    set nearest [lindex $old_loads 0]
    foreach iterm $old_loads {
        if {[distance [centre [$iterm getInst]] $middle] < [distance [centre [$nearest getInst]] $middle]} { set nearest $iterm }
    }
    lappend moved $nearest
    set split_net [add_net eco_split_${split_index}_out]
    set buffer [add_cell eco_split_$split_index sg13g2_buf_1 [list X $split_net]]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $split_net
    }
    [$buffer findITerm A] connect $net
    $buffer setLocation {*}$middle
    $buffer setPlacementStatus PLACED
    incr split_index
}
detailed_placement -max_displacement {300 60}

# Setup and hold of the new paths, repaired only where they miss their margins, with the nets and cells of
# release 1.1 kept from the repair. The extracted parasitics stay on the nets of release 1.1, and the new and changed
# nets are estimated.
keep_release
puts "new paths before repair: [figures]"
if {[endpoint_slack max slow] < 0.3} { repair_timing -setup -setup_margin 0.3 }
if {min([endpoint_slack min fast], [endpoint_slack min slow]) < 0.05} { repair_timing -hold -hold_margin 0.05 }
puts "new paths after repair: [figures]"
release_kept
detailed_placement -max_displacement {300 60}

# ---------------------------------------------------------------- fill, routing
proc new_cells {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::masters_before [$inst getName]]} { lappend found $inst }
    }
    return $found
}

proc refill {} {
    set taken {}
    foreach inst [new_cells] {
        if {[$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
    set widths {8 4 2 1}
    set count 0
    foreach item $::fill {
        lassign $item name master x y orient placement
        set width [[$::db findMaster $master] getWidth]
        set spans [list [list $x [expr {$x + $width}]]]
        if {[dict exists $taken $y]} {
            foreach cell [dict get $taken $y] {
                lassign $cell left right
                set cut {}
                foreach span $spans {
                    lassign $span from to
                    if {$right <= $from || $left >= $to} { lappend cut $span; continue }
                    if {$left > $from} { lappend cut [list $from $left] }
                    if {$right < $to} { lappend cut [list $right $to] }
                }
                set spans $cut
            }
        }
        if {$spans eq [list [list $x [expr {$x + $width}]]]} {
            set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus $placement
            continue
        }
        foreach span $spans {
            lassign $span from to
            set sites [expr {($to - $from) / $site_width}]
            foreach size $widths {
                while {$sites >= $size} {
                    set inst [odb::dbInst_create $::block [$::db findMaster sg13g2_fill_$size] eco_fill_$::fill_index]
                    incr ::fill_index
                    $inst setOrient $orient
                    $inst setLocation $from $y
                    $inst setPlacementStatus $placement
                    incr from [expr {$size * $site_width}]
                    incr sites -$size
                }
            }
        }
    }
}
# Nets whose pins changed since the layout was opened lose their wires, and only they are routed again.
proc close_layout {} {
    refill
    dict for {inst placement} $::status { $inst setPlacementStatus $placement }
    foreach name [touched_nets pins_open] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_OUT)/eco_drc.rpt -verbose 1
    global_connect
}
set fill_index 0
close_layout
extract after
set after [figures]
puts "ECO timing after routing: [format {setup %.3f, hold fast %.3f, hold slow %.3f; new paths setup %s, hold fast %s, hold slow %s; %d limit misses} {*}$after]"

# New paths that miss their margins on the extraction, and touched nets over a slew, load or fanout limit, are
# repaired again, with the rest of release 1.1 kept from the repair, and routed again.
set rounds 1
while {$rounds < 3 && ([endpoint_slack max slow] < 0.3 || [endpoint_slack min fast] < 0.05 || [endpoint_slack min slow] < 0.05
        || [limit_misses] > [lindex $before 6])} {
    open_layout
    keep_release
    if {[limit_misses] > [lindex $before 6]} { repair_design }
    if {[endpoint_slack max slow] < 0.3} { repair_timing -setup -setup_margin 0.3 }
    if {min([endpoint_slack min fast], [endpoint_slack min slow]) < 0.05} { repair_timing -hold -hold_margin 0.05 }
    release_kept
    detailed_placement -max_displacement {300 60}
    close_layout
    extract after_$rounds
    set after [figures]
    incr rounds
    puts "ECO timing after round $rounds: [format {setup %.3f, hold fast %.3f, hold slow %.3f; new paths setup %s, hold fast %s, hold slow %s; %d limit misses} {*}$after]"
}
set touched [touched_nets]
check_placement
set new_clock_slew [clock_slew $new_flops]
if {$new_clock_slew > $release_clock_slew} {
    error "clock slew at the new flops [format %.3f $new_clock_slew] ns, over release 1.1's worst\
[format %.3f $release_clock_slew] ns"
}

# ---------------------------------------------------------------- result
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set file [open $::env(ECO_BUILD)/eco_limits.txt w]
puts $file $limits
close $file
write_db $out/6_1_fill.odb
write_sdc $out/6_1_fill.sdc

set ::timing_report_file $::env(ECO_BUILD)/eco_timing.txt
source $::env(PROJECT_DIR)/flow/report_timing.tcl
set ::clock_report_file $::env(ECO_BUILD)/eco_clock.txt
source $::env(PROJECT_DIR)/flow/clock_report.tcl

set markers 0
if {[file exists $out/eco_drc.rpt]} {
    set file [open $out/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
with_output_to_variable antenna {check_antennas}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} { incr resized }
}
set new_fill 0
set repair_cells 0
foreach inst [new_cells] {
    if {[string match eco_fill_* [$inst getName]]} {
        incr new_fill
    } elseif {[lsearch -exact $added_cells $inst] < 0} {
        incr repair_cells
    }
}
set lifted 0
foreach name [dict keys $masters_before] {
    if {[string match sg13g2_fill_* [dict get $masters_before $name]] && [$block findInst $name] eq "NULL"} { incr lifted }
}
set report [open $::env(ECO_BUILD)/eco.txt w]
puts $report "Release 1.2 ECO: [llength $added_cells] cells of the change ([llength $new_flops] flops), $repair_cells repair\
buffers, $resized cells of release 1.1 resized, [llength $touched] nets routed again"
puts $report "fill: $lifted fill cells of release 1.1 removed under new cells, $new_fill new fill cells in their remaining sites"
foreach insertion $insertions {
    lassign $insertion number name previous following length
    puts $report "chain $number, $length flops with $name after $previous"
}
puts $report "clock: the flags' gate on [$flag_leaf getName], now [load_count $flag_leaf] loads, the flags'\
clock [format %.3f $best_gap] ns from the outcome clear's at the fast corner and at most [format %.3f $flags_latest] ns\
at the slow corner (release 1.1's latest register [format %.3f $release_latest] ns) before routing; the outcome clear on\
[[pin_net $clear_flop CLK] getName], now [load_count [pin_net $clear_flop CLK]] loads"
puts $report [format "%-32s %10s %10s" figure before after]
puts $report [format "%-32s %10.3f %10.3f" "clock slew, 1.1 flops / new, slow" $release_clock_slew $new_clock_slew]
foreach name {"setup slack, slow" "hold slack, fast" "hold slack, slow" "new paths setup, slow" \
              "new paths hold, fast" "new paths hold, slow" "slew, load and fanout misses"} old $before new $after {
    if {[string is double -strict $old]} { set old [format %.3f $old] }
    if {[string is double -strict $new]} { set new [format %.3f $new] }
    puts $report [format "%-32s %10s %10s" $name $old $new]
}
puts $report "router markers: $markers"
foreach line [split $antenna \n] {
    if {[string match *violations* $line]} { puts $report [string trim $line] }
}
close $report
