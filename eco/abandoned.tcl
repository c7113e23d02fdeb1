# Release 2.1 on release 2.0's routed database: the abandoned-test flags STATUS[59:56], in spare cells alone
#
# The logic follows the patched RTL of the command unit (eco/rtl.patch). Every register and net of release 2.0 that
# the change joins is found by query, and every cell of the change is a spare cell of release 2.0, taken off its
# ties where it stands. No cell is added, removed, moved or resized; only connections and wiring change.
set out $::env(CHANGE_OUT)
set report_dir $::env(CHANGE_BUILD)

# Design at both corners
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(CHANGE_LIBS_[string toupper $corner]) { read_liberty -corner $corner $lib }
}
read_db $::env(CHANGE_ODB)
read_sdc $::env(CHANGE_SDC)
source $::env(CHANGE_WIRE_RC)

# No cell may be added: the global router's antenna repair put a diode and new fill into the first routed trial,
# so every kit cell is barred, which leaves it layer jumps alone
set_dont_use [get_lib_cells *]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8

# Extraction as sign-off extracts: OpenROAD's, with the flow's nominal rules, and 12% more capacitance at the slow
# corner and 12% less at the fast one
proc extract {tag} {
    write_def $::env(CHANGE_OUT)/$tag.def
    set ::env(VIEW_LEFS) $::env(CHANGE_LEFS)
    set ::env(VIEW_DEF) $::env(CHANGE_OUT)/$tag.def
    set ::env(VIEW_RULES) $::env(CHANGE_RULES)
    set ::env(VIEW_SPEF) $::env(CHANGE_OUT)/$tag.spef
    exec openroad -no_splash -no_init -threads $::env(CHANGE_THREADS) -exit $::env(PROJECT_DIR)/flow/extract_view.tcl \
        > $::env(CHANGE_OUT)/$tag.extract.log 2>@1
    foreach corner {slow fast} factor {1.12 0.88} {
        exec python3 $::env(PROJECT_DIR)/flow/spef_scale.py $::env(CHANGE_OUT)/$tag.spef \
            $::env(CHANGE_OUT)/${tag}_$corner.spef $factor
        read_spef -corner $corner $::env(CHANGE_OUT)/${tag}_$corner.spef
    }
}

# Pins of every net, to find the nets that the change touched
proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set items {}
        foreach iterm [$net getITerms] { lappend items "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        foreach bterm [$net getBTerms] { lappend items [$bterm getName] }
        dict set pins [$net getName] [lsort $items]
    }
    return $pins
}

# Registers of release 2.0 by their RTL names
set registers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        dict set registers [string map {\\ {}} [lindex [split [$inst getName] $] 0]] $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} { error "no register $name in release 2.0" }
    dict get $::registers $name
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}
proc q {name} { pin_net [register $name] Q }
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    return $count
}
proc master_of {iterm} { [[$iterm getInst] getMaster] getName }
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc middle {insts} {
    set xs [lmap inst $insts { lindex [centre $inst] 0 }]
    set ys [lmap inst $insts { lindex [centre $inst] 1 }]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) / $::dbu}
}
proc microns {point} { format "(%.0f, %.0f)" {*}[lmap value $point { expr {$value / $::dbu} }] }

# Buffer trees: the nets that carry one signal through buffers, and among them the one with a pin nearest a point
# that can take more loads. A net is never loaded past the fanout limit.
proc buffer_tree {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [master_of $iterm]]} continue
            lappend nets [pin_net [$iterm getInst] X]
        }
    }
    return $nets
}
proc tree_root {net} {
    while {1} {
        set source [driver $net]
        if {$source eq "" || ![string match sg13g2_buf_* [master_of $source]]} { return $net }
        set net [pin_net [$source getInst] A]
    }
}
proc nearest_free {nets point need what} {
    set best ""
    foreach net $nets {
        if {[loads $net] + $need > $::fanout_limit} continue
        set length ""
        foreach iterm [$net getITerms] {
            set reach_here [distance [centre [$iterm getInst]] $point]
            if {$length eq "" || $reach_here < $length} { set length $reach_here }
        }
        if {$length eq ""} continue
        if {$best eq "" || $length < [lindex $best 1]} { set best [list $net $length] }
    }
    if {$best eq ""} { error "no net of $what can take $need more loads" }
    return [lindex $best 0]
}

# Copies of a net in release 2.0: the net itself and its buffered copies, or the outputs of inverters on them,
# each the one nearest a point that can take one more load
proc nearest_copy {net point} {
    nearest_free [buffer_tree $net] $point 1 "[$net getName] or a buffered copy"
}
proc complement {net point} {
    set inverted {}
    foreach copy [buffer_tree $net] {
        foreach iterm [$copy getITerms] {
            if {[$iterm isInputSignal] && [string match sg13g2_inv_* [master_of $iterm]]} {
                lappend inverted [pin_net [$iterm getInst] Y]
            }
        }
    }
    if {![llength $inverted]} { error "release 2.0 has no inverted copy of [$net getName]" }
    nearest_free $inverted $point 1 "an inverted copy of [$net getName]"
}

# ---------------------------------------------------------------- spare cells
# Groups by number, each with its cells by role, and the spare list of release 2.0 as the start
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group role]} { dict set groups $group $role $inst }
}
set used {}
proc group_centre {group} { middle [dict values [dict get $::groups $group]] }

# The nearest free spare of a master to a point, within reach; nothing beyond reach is taken
set reach 470
proc spare {master point purpose} {
    set best ""
    dict for {group cells} $::groups {
        dict for {role inst} $cells {
            if {[[$inst getMaster] getName] ne $master || [dict exists $::used $inst]} continue
            set length [distance [centre $inst] $point]
            if {$best eq "" || $length < [lindex $best 1]} { set best [list $inst $length $group] }
        }
    }
    if {$best eq "" || [lindex $best 1] > $::reach} {
        error "no free $master within $::reach um of [microns $point] for $purpose"
    }
    lassign $best inst length group
    take $inst $group $purpose $length
    return $inst
}

# Spares are kept from repair by dont_touch, which also bars their connections from changing. A used spare is
# released while it is wired and kept again at the end.
proc take {inst group purpose length} {
    dict set ::used $inst [list $group $purpose [format %.0f $length]]
    $inst setDoNotTouch 0
}

# A spare input leaves its tie for a net, and a spare output gets a net of its own, named after the change's
# function: sign-off's netlist reader refuses a net named like a cell
set touched_nets {}
proc wire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$iterm isInputSignal] && ![string match sg13g2_tie* [master_of [driver $old]]] && ![string match *CLK $pin]} {
            error "[$inst getName]/$pin is on [$old getName], not on a tie"
        }
        $iterm disconnect
    }
    $iterm connect $net
}
proc output {inst pin name} {
    set net [$::block findNet $name]
    if {$net ne "NULL"} { error "net $name is there already" }
    set net [odb::dbNet_create $::block $name]
    set old [[$inst findITerm $pin] getNet]
    if {$old ne "NULL"} { error "spare output [$inst getName]/$pin drives [$old getName]" }
    [$inst findITerm $pin] connect $net
    return $net
}
# A spare gate: master, the point it should lie nearest, its inputs and the name of its output net
proc gate {master point inputs name {pin Y}} {
    set inst [spare $master $point $name]
    foreach {input net} $inputs { wire $inst $input $net }
    output $inst $pin $name
}

# A NAND from a spare that can be one: a nand2, an a21oi with B1 left low or an o21ai with A2 left low. The
# o21ai comes last, and the a21oi after any nand2 less than 150 um further, since the next values and the read data
# need those two kinds.
proc nand {point a b name} {
    set choices {}
    foreach {master pins penalty} {sg13g2_nand2_1 {A B} 0 sg13g2_a21oi_1 {A1 A2} 150 sg13g2_o21ai_1 {A1 B1} 300} {
        if {[catch {spare $master $point $name} inst]} continue
        dict unset ::used $inst
        $inst setDoNotTouch 1
        lappend choices [list $master $pins [expr {[distance [centre $inst] $point] + $penalty}]]
    }
    if {![llength $choices]} { error "no spare NAND within $::reach um of [microns $point] for $name" }
    lassign [lindex [lsort -real -index 2 $choices] 0] master pins
    gate $master $point [list [lindex $pins 0] $a [lindex $pins 1] $b] $name
}

# Loads of every net before the change, and the timing of release 2.0 on sign-off's extraction
proc limit_misses {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    regexp -all {VIOLATED} $text
}
proc pin_slack {kind corner name} {
    set paths [find_timing_paths -path_delay $kind -scenes $corner -to [get_pins $name] -group_path_count 1]
    if {![llength $paths]} { return "-" }
    format %.3f [get_property [lindex $paths 0] slack]
}
set pins_before [net_pins]
proc cell_places {} {
    set places {}
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set places_before [cell_places]
extract before

# ---------------------------------------------------------------- registers and nets of release 2.0
set valid [q u_scheduler.event_valid]
foreach bit {0 1 2 3} { set code($bit) [q "u_scheduler.event_code\[$bit\]"] }
foreach bit {0 1} { set core($bit) [q "u_scheduler.event_core\[$bit\]"] }
set clear [q u_command.outcome_clear]
foreach bit {0 1 2 3 4 5 6 7} { set flag($bit) [register "u_command.outcome\[$bit\]"] }

# The version 2 flags' clock: the inferred gate of each flag, the clk_core leaf that feeds those gates, and their
# enable
set flag_gates {}
foreach bit {0 1 2 3 4 5 6 7} {
    lappend flag_gates [[driver [pin_net $flag($bit) CLK]] getInst]
}
set flag_gates [lsort -unique $flag_gates]
set flag_leaf [lsort -unique [lmap inst $flag_gates { [pin_net $inst CLK] getName }]]
set flag_enable [lsort -unique [lmap inst $flag_gates { [pin_net $inst GATE] getName }]]
if {[llength $flag_leaf] != 1 || [llength $flag_enable] != 1} {
    error "the version 2 flags' gates do not share one leaf and one enable: $flag_leaf, $flag_enable"
}
set flag_leaf [$block findNet $flag_leaf]
set flags_at [middle [dict values [array get flag]]]

# Read data: the flop of each output word bit, and the select with which each outcome flag enters its bit. The
# select is the pin paired with the flag's Q in the AND-OR cell that drives the bit's next value. Some flags enter
# inverted through other cells, but every flag that enters through such a pair must find a buffered copy of one
# source.
proc out_data {bit} { register "u_command.out_data\[$bit\]" }
set pairs {A1 A2 A2 A1 B1 B2 B2 B1}
set select_root ""
set select_flags 0
foreach bit {0 1 2 3 4 5 6 7} {
    set found ""
    foreach iterm [[pin_net $flag($bit) Q] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {![dict exists $pairs $pin] || ![string match sg13g2_a2*oi_* [master_of $iterm]]} continue
        set partner [pin_net [$iterm getInst] [dict get $pairs $pin]]
        lappend found [$partner getName]
    }
    if {[llength $found] > 1} { error "outcome\[$bit\] enters the read data through [llength $found] AND-OR cells" }
    if {![llength $found]} continue
    set root [[tree_root [$block findNet [lindex $found 0]]] getName]
    if {$select_root ne "" && $root ne $select_root} { error "the outcome flags' read selects differ: $root, $select_root" }
    set select_root $root
    incr select_flags
}
if {$select_flags < 2} { error "only $select_flags outcome flags enter the read data through a select of their own" }
set status_select [buffer_tree [$block findNet $select_root]]

# The new bits may enter through a mux2 on that select only if the select and each bit's old next value are never
# high together, which the script shows on the start netlist or stops the change
write_verilog $out/start.v
exec python3 $::env(PROJECT_DIR)/eco/read_select.py --netlist $out/start.v --select $select_root \
    > $report_dir/read_select.txt

# ID[15:8] reads 3: bit 8 takes the select with which bit 9 reads its constant 1 in the ID word. That select is the
# lone OR term (C1 of an a221oi or B1 of an a21oi) of bit 9's next value that is not a register.
set id_select ""
set next9 [pin_net [out_data 9] D]
set cone [list [[driver $next9] getInst]]
for {set index 0} {$index < [llength $cone] && $index < 40} {incr index} {
    set inst [lindex $cone $index]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        set source [driver $net]
        if {$source eq ""} continue
        set source_master [master_of $source]
        if {[string match sg13g2_sdf* $source_master]} continue
        set pin [[$iterm getMTerm] getName]
        if {([string match sg13g2_a221oi_* [[$inst getMaster] getName]] && $pin eq "C1")} {
            if {$id_select ne ""} { error "bit 9 of the output word has two lone OR terms" }
            set id_select $net
        }
        if {[regexp {^sg13g2_(and4|nand|buf|o21ai|a2)} $source_master]} {
            lappend cone [$source getInst]
        }
    }
}
if {$id_select eq ""} { error "no ID select in the next value of output word bit 9" }

set read_at [middle [lmap bit {56 57 58 59} { out_data $bit }]]
puts "version 2 flags at [microns $flags_at], output word bits 59:56 at [microns $read_at]"
puts "flag gates [lmap inst $flag_gates { $inst getName }] on [$flag_leaf getName], enable $flag_enable"
puts "STATUS select [lmap net $status_select { $net getName }], ID select [$id_select getName]"

# Slacks of release 2.0 on the paths that the change touches
set watched {}
foreach inst $flag_gates { lappend watched "[$inst getName]/GATE" }
foreach bit {0 1 2 3 4 5 6 7} { lappend watched "[$flag($bit) getName]/D" }
foreach bit {8 9 56 57 58 59} { lappend watched "[[out_data $bit] getName]/D" }
set slacks_before {}
foreach name $watched {
    dict set slacks_before $name [list [pin_slack max slow $name] [pin_slack min fast $name]]
}
set before [list [worst_slack -max -scene slow] [worst_slack -min -scene fast] [worst_slack -min -scene slow] \
    [limit_misses]]

# ---------------------------------------------------------------- the change
source $::env(PROJECT_DIR)/flow/route_setup.tcl
global_route -start_incremental

# Spare groups by role, each the nearest free group to the logic it serves. The flop groups are kept for their own
# flags' logic.
set reserved {}
proc nearest_group {point {needs {}}} {
    set best ""
    dict for {group cells} $::groups {
        if {[lsearch -exact $::reserved $group] >= 0} continue
        set free 1
        foreach role $needs {
            if {![dict exists $cells $role] || [dict exists $::used [dict get $cells $role]]} { set free 0 }
        }
        if {!$free} continue
        set length [distance [group_centre $group] $point]
        if {$best eq "" || $length < [lindex $best 1]} { set best [list $group $length] }
    }
    if {$best eq "" || [lindex $best 1] > $::reach} { error "no group with $needs free within $::reach um of [microns $point]" }
    return [lindex $best 0]
}

# One cell of a group by role, wired; an input given as HIGH goes to the group's high tie, and an input left out
# stays on its low tie
proc use {group role inputs name {pin Y}} {
    set inst [dict get $::groups $group $role]
    if {[dict exists $::used $inst]} { error "[$inst getName] is taken already" }
    take $inst $group $name [format %.0f [distance [centre $inst] [group_centre $group]]]
    foreach {input net} $inputs {
        if {$net eq "HIGH"} { set net [pin_net [dict get $::groups $group tiehi] L_HI] }
        wire $inst $input $net
    }
    output $inst $pin $name
}

# Flops and their clock
# The new flops take the two groups with free flops nearest the version 2 flags. A spare gate with one drive cannot
# clock flops in two groups, which stand about 230 um apart, within the 150 ps clock slew at the typical corner
# (0.26 ns by the placement estimate), so each group's own gate clocks its two flops. The nearer group's gate takes
# the leaf of the version 2 flags' gates, and the other group's gate the clk_core leaf nearest it, both with the new
# enable.
set first_group [nearest_group $flags_at {flop0 flop1 gate}]
foreach role {flop0 flop1 gate} { take [dict get $groups $first_group $role] $first_group "abandoned flags" 0 }
set second_group [nearest_group $flags_at {flop0 flop1 gate}]
foreach role {flop0 flop1 gate} { take [dict get $groups $second_group $role] $second_group "abandoned flags" 0 }
set flop_groups [list $first_group $second_group]
set reserved $flop_groups
set new_flops {}
foreach group $flop_groups { lappend new_flops [dict get $groups $group flop0] [dict get $groups $group flop1] }
set first_gate [dict get $groups $first_group gate]
set second_gate [dict get $groups $second_group gate]
set leaves {}
foreach net [$block getNets] {
    if {[string match clknet_leaf_*_clk_core [$net getName]]} { lappend leaves $net }
}
# The second gate's leaf is the one within 250 um whose clock arrives nearest the version 2 flags' leaf at the slow
# corner, so that the scan hops between the flags and the new flops see little skew.
proc leaf_arrival {net} { get_property [sta::db_to_sta_pin [driver $net]] arrival_max_rise }
set flag_arrival [leaf_arrival $flag_leaf]
set second_leaf ""
foreach net $leaves {
    if {$net eq $flag_leaf || [loads $net] + 1 > $fanout_limit} continue
    if {[distance [centre [[driver $net] getInst]] [centre $second_gate]] > 250} continue
    set gap [expr {abs([leaf_arrival $net] - $flag_arrival)}]
    if {$second_leaf eq "" || $gap < $second_gap} {
        set second_leaf $net
        set second_gap $gap
    }
}
if {$second_leaf eq ""} { error "no clk_core leaf within 250 um of [$second_gate getName] can take its clock" }

# Both leaves must hang on clk_core through buffers alone, with no gate between, or a set could fall on a shut edge
foreach net [list $flag_leaf $second_leaf] {
    set root [tree_root $net]
    if {![llength [$root getBTerms]] || [[lindex [$root getBTerms] 0] getName] ne "clk_core"} {
        error "[$net getName] does not hang on clk_core through buffers alone (its root is [$root getName])"
    }
}
wire $first_gate CLK $flag_leaf
wire $second_gate CLK $second_leaf

# Event decode: a valid event of code 3 (WAKE_ABORT) or 4 (QUIESCE_TIMEOUT), in the group nearest the scheduler's
# event registers, as abandon_event_n = ~((~c2 & c1 & c0 | c2 & ~c1 & ~c0) & valid & ~c3). A nand2 with its
# output into a nor2 gives the first term, an a21oi with A2 high is the NOR of the second, and a mux2 with A0 low
# ANDs c2 into it.
set decode_group [nearest_group [middle [list {*}[lmap bit {0 1 2 3} { register "u_scheduler.event_code\[$bit\]" }] \
    [register u_scheduler.event_valid]]] {nand2 nor2 a21oi mux2 o21ai}]
set code_pair [use $decode_group nand2 [list A $code(1) B $code(0)] abandon_code_1_0_n]
set code_three [use $decode_group nor2 [list A $code(2) B $code_pair] abandon_code_3]
set code_low_zero [use $decode_group a21oi [list A1 $code(1) A2 HIGH B1 $code(0)] abandon_code_1_0_zero]
set code_four [use $decode_group mux2 [list S $code(2) A1 $code_low_zero] abandon_code_4 X]

# Valid and code bit 3 come from the inverted valid that release 2.0 keeps beside code bit 3
set not_valid [complement $valid [centre [register "u_scheduler.event_code\[3\]"]]]
set valid_group [nearest_group [middle [list [[driver $not_valid] getInst] [register "u_scheduler.event_code\[3\]"]]] nor2]
set valid_high_zero [use $valid_group nor2 [list A $not_valid B $code(3)] abandon_valid_high_zero]
set not_abandon_here [use $decode_group o21ai [list A1 $code_three A2 $code_four B1 $valid_high_zero] abandon_event_n_local]

# The decode feeds three far groups, which a drive-1 o21ai reached only at the slew limit, so the group's buffer
# drives the nearer flop group and the gates' enable, and its inverter pair the other flop group.
set not_abandon [use $decode_group buf [list A $not_abandon_here] abandon_event_n X]
set abandon [use $decode_group inv0 [list A $not_abandon_here] abandon_event]
set not_abandon_far [use $decode_group inv1 [list A $abandon] abandon_event_n_far]

# Outcome clear, active high, for the next values: the group's buffer takes over the outcome clear's scan load,
# since its own net carries the fanout limit
set clear_net $clear
set clear_load ""
foreach iterm [$clear getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { set clear_load $iterm }
}
if {$clear_load eq ""} { error "the outcome clear has no scan load to hand over" }
set clear_copy [use $first_group buf [list A $clear] abandon_clear X]
$clear_load disconnect
$clear_load connect $clear_copy
set not_clear [complement $clear [centre $first_gate]]

# Per flop group: the core half of the set, then two next values, D = set | (flag & ~clear). The first flop takes
# an o21ai with the set inverted and the clear, the second an a21oi with the set and the inverted clear, followed by
# an inverter, because a group has one of each.
foreach group $flop_groups half {lower upper} cores {{0 1} {2 3}} {
    set point [group_centre $group]
    if {$half eq "lower"} {
        set core_term [nearest_copy $core(1) $point]
    } else {
        set core_term [complement $core(1) $point]
    }
    set decode_copy [expr {$half eq "lower" ? $not_abandon : $not_abandon_far}]
    set half_net [use $group nor2 [list A $decode_copy B $core_term] abandon_cores_[join $cores _]]
    lassign $cores bit_x bit_y
    set flop_x [dict get $groups $group flop0]
    set flop_y [dict get $groups $group flop1]
    set core0_low [complement $core(0) $point]
    set core0_high [nearest_copy $core(0) $point]
    set literal_x [expr {$bit_x % 2 ? $core0_high : $core0_low}]
    set literal_y [expr {$bit_y % 2 ? $core0_high : $core0_low}]

    set flag_x [output $flop_x Q "u_command.abandoned\\\[$bit_x\\\]"]
    set not_set_x [use $group nand2 [list A $half_net B $literal_x] abandon_set_${bit_x}_n]
    set not_flag_x [use $group inv0 [list A $flag_x] abandon_flag_${bit_x}_n]
    wire $flop_x D [use $group o21ai [list A1 $clear_copy A2 $not_flag_x B1 $not_set_x] abandon_next_$bit_x]

    set flag_y [output $flop_y Q "u_command.abandoned\\\[$bit_y\\\]"]
    set set_y [use $group mux2 [list S $half_net A1 $literal_y] abandon_set_$bit_y X]
    set not_next_y [use $group a21oi [list A1 $flag_y A2 $not_clear B1 $set_y] abandon_next_${bit_y}_n]
    wire $flop_y D [use $group inv1 [list A $not_next_y] abandon_next_$bit_y]
}

# Enable of the new flops' gates: the event or the clear
set gates_at [middle [list $first_gate $second_gate]]
set enable [nand $gates_at $not_abandon $not_clear abandon_enable]
foreach inst [list $first_gate $second_gate] { wire $inst GATE $enable }

# Reset from the nearest net of the version 2 flags' reset tree that can take the two flops
set reset_tree [buffer_tree [tree_root [pin_net $flag(0) RESET_B]]]
foreach group $flop_groups {
    set reset_net [nearest_free $reset_tree [group_centre $group] 2 "the core reset"]
    foreach role {flop0 flop1} { wire [dict get $groups $group $role] RESET_B $reset_net }
}

# Scan enable: the scan_enable tree's leaves are packed in eights, so a spare buffer takes over the scan enable pin
# of the version 2 flag nearest it and drives that pin and the six new ones as a leaf of its own. Hung straight
# on the tree, the new pins found free loads only on its top nets, up to the port.
set scan_buffer [spare sg13g2_buf_1 [middle [list $first_gate $second_gate]] abandon_scan_enable]
set scan_pin ""
foreach bit {0 1 2 3 4 5 6 7} {
    set iterm [$flag($bit) findITerm SCE]
    set length [distance [centre $flag($bit)] [centre $scan_buffer]]
    if {$scan_pin eq "" || $length < $scan_length} {
        set scan_pin $iterm
        set scan_length $length
    }
}
set scan_source [$scan_pin getNet]
wire $scan_buffer A $scan_source
set scan_leaf [output $scan_buffer X abandon_scan_enable]
$scan_pin disconnect
$scan_pin connect $scan_leaf
foreach group $flop_groups {
    foreach role {flop0 flop1 gate} { wire [dict get $groups $group $role] SCE $scan_leaf }
}

# Read data: each of STATUS[59:56] enters its output word flop through a mux2, whose select is the STATUS select
# of the outcome flags. The select and the bit's old next value are never high together (shown above), so the mux2
# gives D | (select & flag). The flags lie 700 um west of the output word, so the four groups with a free mux2
# nearest the output word are given to the bits in the order that makes the flags' nets shortest.
proc manhattan {a b} {
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $::dbu}
}
set read_groups {}
dict for {group cells} $groups {
    if {[lsearch -exact $reserved $group] >= 0 || [dict exists $used [dict get $cells mux2]]} continue
    lappend read_groups [list $group [distance [group_centre $group] $read_at]]
}
set read_groups [lmap item [lrange [lsort -real -index 1 $read_groups] 0 3] { lindex $item 0 }]
proc permutations {items} {
    if {[llength $items] <= 1} { return [list $items] }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
            lappend result [concat [list $item] $rest]
        }
    }
    return $result
}
set best_order ""
foreach order [permutations $read_groups] {
    set length 0
    foreach bit {0 1 2 3} group $order {
        set mux [centre [dict get $groups $group mux2]]
        set length [expr {$length + [manhattan [centre [lindex $new_flops $bit]] $mux] \
            + [manhattan $mux [centre [out_data [expr {56 + $bit}]]]]}]
    }
    if {$best_order eq "" || $length < $best_length} {
        set best_order $order
        set best_length $length
    }
}
foreach bit {0 1 2 3} group $best_order {
    set flop [out_data [expr {56 + $bit}]]
    set old [pin_net $flop D]
    set select [nearest_free $status_select [centre [dict get $groups $group mux2]] 1 "the STATUS select"]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect [use $group mux2 [list S $select A0 $old A1 [pin_net [lindex $new_flops $bit] Q]] \
        abandon_read_$bit X]
}

# ID[15:8] reads 3: output word bit 8 ORs in the select with which bit 9 reads its constant 1
set id_flop [out_data 8]
set old [pin_net $id_flop D]
set group [nearest_group [centre $id_flop] {nor2 inv0}]
set not_next [use $group nor2 [list A $old B $id_select] version_bit_8_n]
[$id_flop findITerm D] disconnect
[$id_flop findITerm D] connect [use $group inv0 [list A $not_next] version_bit_8]

# ---------------------------------------------------------------- scan chain
# The four flops join the chain of the version 2 flags as one piece, between two of its neighbouring flops, where
# that adds the least wire
set chain_lines {}
set file [open $::env(CHANGE_CHAINS)]
foreach line [split [read $file] \n] {
    lappend chain_lines $line
    if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> number clock length]} {
        set current $number
        set chain_length($number) $length
        set chain_flops($number) {}
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        lappend chain_flops($current) [string map {\\ {}} $name]
    }
}
close $file
set flag_names [lmap inst [concat [dict values [array get flag]] [list [register u_command.outcome_clear]]] {
    string map {\\ {}} [$inst getName]
}]
set best ""
foreach number [array names chain_flops] {
    set names $chain_flops($number)
    foreach previous [lrange $names 0 end-1] following [lrange $names 1 end] {
        if {[lsearch -exact $flag_names $previous] < 0 && [lsearch -exact $flag_names $following] < 0} continue
        set from [centre [$block findInst $previous]]
        set to [centre [$block findInst $following]]
        foreach order [list $new_flops [concat [lrange $new_flops 2 3] [lrange $new_flops 0 1]]] {
            set length [expr {[distance $from [centre [lindex $order 0]]] + [distance [centre [lindex $order 3]] $to] \
                - [distance $from $to]}]
            foreach a [lrange $order 0 2] b [lrange $order 1 3] { set length [expr {$length + [distance [centre $a] [centre $b]]}] }
            if {$best eq "" || $length < [lindex $best 4]} { set best [list $number $previous $following $order $length] }
        }
    }
}
lassign $best chain previous following chain_order added_wire
set previous_flop [$block findInst $previous]
set following_flop [$block findInst $following]
set scan_data [pin_net $following_flop SCD]
if {$scan_data ne [pin_net $previous_flop Q]} { error "$following does not take its scan data from $previous" }
[$following_flop findITerm SCD] disconnect
set source $scan_data
foreach flop $chain_order {
    wire $flop SCD $source
    set source [pin_net $flop Q]
}
[$following_flop findITerm SCD] connect $source
set position [lsearch -exact $chain_flops($chain) $previous]
set chain_flops($chain) [linsert $chain_flops($chain) [expr {$position + 1}] {*}[lmap flop $chain_order { $flop getName }]]
incr chain_length($chain) 4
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
puts "chain $chain: the new flops between $previous and $following, [format %.0f $added_wire] um more scan wire"

# ---------------------------------------------------------------- checks before routing
# Every net that the change loads stays within the fanout limit, and no cell of release 2.0 changed
set touched {}
dict for {name items} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $items} { lappend touched $name }
}
foreach name $touched {
    set net [$block findNet $name]
    if {[loads $net] > $fanout_limit} { error "net $name has [loads $net] loads after the change" }
}

# The wired netlist alone, for an equivalence check before routing
if {[info exists ::env(CHANGE_NETLIST)]} {
    write_verilog $::env(CHANGE_NETLIST)
    exit
}

# ---------------------------------------------------------------- routing
# Only the nets whose pins changed lose their wires and are routed again, on Metal2 to Metal5.
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $out/change_drc.rpt -verbose 1
global_connect

# ---------------------------------------------------------------- result
# Every cell of release 2.0 keeps its master, name and place, and no cell is added
set places_after [cell_places]
set moved {}
dict for {name place} $places_before {
    if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} { lappend moved $name }
}
dict for {name place} $places_after {
    if {![dict exists $places_before $name]} { lappend moved $name }
}
if {[llength $moved]} { error "[llength $moved] cells added, removed, moved or resized: [lrange $moved 0 9]" }
extract after
set after [list [worst_slack -max -scene slow] [worst_slack -min -scene fast] [worst_slack -min -scene slow] \
    [limit_misses]]
if {[lindex $after 3] > [lindex $before 3]} {
    error "the change adds [expr {[lindex $after 3] - [lindex $before 3]}] slew, load or fanout misses"
}
foreach inst $new_flops { lappend watched "[$inst getName]/D" "[$inst getName]/SCD" }
foreach inst [list $first_gate $second_gate] { lappend watched "[$inst getName]/GATE" }
lappend watched "[$following_flop getName]/SCD"

foreach inst [dict keys $used] { $inst setDoNotTouch 1 }
write_db $out/6_1_fill.odb
write_sdc $out/6_1_fill.sdc
set ::timing_report_file $report_dir/change_timing.txt
source $::env(PROJECT_DIR)/flow/report_timing.tcl
set ::clock_report_file $report_dir/change_clock.txt
source $::env(PROJECT_DIR)/flow/clock_report.tcl

set markers 0
if {[file exists $out/change_drc.rpt]} {
    set file [open $out/change_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
with_output_to_variable antenna {check_antennas}

# Used spares, one line a cell: group, instance, kit cell and function, for the checks that count them as logic
set file [open $out/used_spares.txt w]
puts $file "# group instance master function"
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [dict keys $used]] {
    lassign [dict get $used $inst] group purpose
    puts $file "$group [$inst getName] [[$inst getMaster] getName] [string map {{ } _} $purpose]"
}
close $file

set report [open $report_dir/change.txt w]
puts $report "Version 3 in spare cells: [dict size $used] spare cells used, [llength $touched] nets with changed pins"
puts $report "clock: [$first_gate getName] on [$flag_leaf getName], [$second_gate getName] on [$second_leaf getName]"
puts $report "chain $chain: [lmap flop $chain_order { $flop getName }] between $previous and $following,\
$chain_length($chain) flops"
puts $report "\nspare cells used (group, cell, master, function, distance in um from the point it serves)"
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [dict keys $used]] {
    lassign [dict get $used $inst] group purpose length
    puts $report [format "  %s %-22s %-18s %-28s %s" $group [$inst getName] [[$inst getMaster] getName] $purpose $length]
}
puts $report "\nslack in ns on the touched paths, release 2.0 and after the change (setup slow, hold fast)"
foreach name $watched {
    set old [expr {[dict exists $slacks_before $name] ? [dict get $slacks_before $name] : {- -}}]
    puts $report [format "  %-50s %8s %8s   %8s %8s" $name [lindex $old 0] [pin_slack max slow $name] [lindex $old 1] \
        [pin_slack min fast $name]]
}
puts $report [format "\n%-32s %10s %10s" figure before after]
foreach name {"setup slack, slow" "hold slack, fast" "hold slack, slow" "slew, load and fanout misses"} old $before new $after {
    puts $report [format "%-32s %10s %10s" $name [format %.3f $old] [format %.3f $new]]
}
puts $report "router markers: $markers"
foreach line [split $antenna \n] {
    if {[string match *violations* $line]} { puts $report [string trim $line] }
}
close $report
