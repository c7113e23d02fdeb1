# Spare cell groups for metal-only changes, on a grid over the standard-cell area
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { utl::error FLW 996 "[$inst getName] is there already." }
}

# Cells of a group
# Every tie cell drives at most 8 pins, the kit's fanout limit, so that the spares add no fanout violations to the
# limit checks. That takes three low ties for the 23 pins that are held low.
set roles {
    flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1
    gate sg13g2_slgcp_1 mux2 sg13g2_mux2_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1
    a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 buf sg13g2_buf_1
    tielo0 sg13g2_tielo tielo1 sg13g2_tielo tielo2 sg13g2_tielo tiehi sg13g2_tiehi
}
set kept {mux2 nand2 nor2 a21oi o21ai inv0 inv1 buf tielo0 tielo1 tielo2 tiehi}
set group_area 0
set line_widths {0 0}
foreach {role name} $roles {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 997 "no master $name for the spare $role" }
    dict set masters $role $master
    set group_area [expr {$group_area + [$master getWidth] * [$master getHeight]}]
    set line [expr {[string match flop* $role] ? 0 : 1}]
    lset line_widths $line [expr {[lindex $line_widths $line] + [$master getWidth]}]
}
set row_height [[dict get $masters flop0] getHeight]
set group_width [tcl::mathfunc::max {*}$line_widths]
set group_height [expr {2 * $row_height}]

# Number of groups, for 1% of the standard-cell area
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}] }
}
set wanted [expr {max(1, round(0.01 * $cell_area / $group_area))}]

# Keep-outs: macros with their halos, and placement blockages
# A group stays 20 um clear of them. Nearer, it could stand in the 38 um between the halos of two facing banks,
# which the placement fills, and there the legalizer scattered groups up to 360 um away.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set clearance [expr {20 * $dbu}]
set reach_x [expr {$group_width / 2 + $clearance}]
set reach_y [expr {$group_height / 2 + $clearance}]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo - $reach_x}] [expr {[$box yMin] - $halo - $reach_y}] \
        [expr {[$box xMax] + $halo + $reach_x}] [expr {[$box yMax] + $halo + $reach_y}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
        [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
}
set core [$block getCoreArea]
set inner [list [expr {[$core xMin] + $reach_x}] [expr {[$core yMin] + $reach_y}] \
    [expr {[$core xMax] - $reach_x}] [expr {[$core yMax] - $reach_y}]]

proc free_point {x y inner keepouts} {
    lassign $inner left bottom right top
    if {$x < $left || $x > $right || $y < $bottom || $y > $top} { return 0 }
    foreach box $keepouts {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} { return 0 }
    }
    return 1
}

# Free point of a tile nearest its centre
# The nearest free point is the centre itself, the centre moved straight onto a keep-out edge, or a corner where
# two edges cross, so only those are tried. A tile that is all keep-out gets no group.
proc tile_point {tile inner keepouts} {
    lassign $tile left bottom right top
    set x0 [expr {($left + $right) / 2}]
    set y0 [expr {($bottom + $top) / 2}]
    set xs [list $x0 [lindex $inner 0] [lindex $inner 2]]
    set ys [list $y0 [lindex $inner 1] [lindex $inner 3]]
    foreach box $keepouts {
        lappend xs [lindex $box 0] [lindex $box 2]
        lappend ys [lindex $box 1] [lindex $box 3]
    }
    set xs [lmap x [lsort -integer -unique $xs] { expr {$x >= $left && $x <= $right ? $x : [continue]} }]
    set ys [lmap y [lsort -integer -unique $ys] { expr {$y >= $bottom && $y <= $top ? $y : [continue]} }]
    set best {}
    set best_distance {}
    foreach x $xs {
        foreach y $ys {
            set distance [expr {hypot($x - $x0, $y - $y0)}]
            if {$best_distance ne "" && $distance >= $best_distance} continue
            if {![free_point $x $y $inner $keepouts]} continue
            set best [list $x $y]
            set best_distance $distance
        }
    }
    return $best
}

# Grid of columns and rows near the core's aspect ratio
# Every row count is tried with the column counts on either side of the aspect ratio, and the grid whose number of
# usable tiles comes nearest to the groups wanted is kept, the one with squarer tiles on a tie.
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set best_cost {}
for {set try_rows 1} {$try_rows <= 20} {incr try_rows} {
    set fewest {}
    set ideal [expr {$try_rows * double($core_width) / $core_height}]
    foreach try_columns [lsort -unique [list [expr {max(1, int(floor($ideal)))}] [expr {max(1, int(ceil($ideal)))}]]] {
        set found {}
        for {set row 0} {$row < $try_rows} {incr row} {
            for {set column 0} {$column < $try_columns} {incr column} {
                set tile [list \
                    [expr {[$core xMin] + $column * $core_width / $try_columns}] \
                    [expr {[$core yMin] + $row * $core_height / $try_rows}] \
                    [expr {[$core xMin] + ($column + 1) * $core_width / $try_columns}] \
                    [expr {[$core yMin] + ($row + 1) * $core_height / $try_rows}]]
                set point [tile_point $tile $inner $keepouts]
                if {[llength $point]} { lappend found $point }
            }
        }
        set squareness [expr {abs(log(double($core_width) * $try_rows / ($core_height * $try_columns)))}]
        set cost [list [expr {abs([llength $found] - $wanted)}] $squareness]
        if {$best_cost eq "" || [lindex $cost 0] < [lindex $best_cost 0] ||
            ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
            set best_cost $cost
            set points $found
            set columns $try_columns
            set rows $try_rows
        }
        if {$fewest eq ""} { set fewest [llength $found] }
    }
    if {$fewest > $wanted} break
}

# Clock of the groups
# The gate's GATE is tied high, so the spare flops are clocked. Tied low, timing analysis carries the constant
# through the gate and reports every spare clock pin as unclocked, which the layout checks refuse. Each group's gate
# takes the gated clock of the nearest unit that stands still in idle, the channel units, the fetch unit, the
# checker and the command unit, judged by the middle of that unit's flops. Hung on clk_core itself, the open gates
# and the trunk out to them took the idle power from 11.1% to 14.5% of full load (record 019).
set ::idle_branches {}
foreach name {u_channel0.u_gate.u_cell u_channel1.u_gate.u_cell u_channel2.u_gate.u_cell u_channel3.u_gate.u_cell
              u_fetch.u_gate.u_cell u_checker.u_gate.u_cell u_command.u_gate.u_cell} {
    set root [$block findInst $name]
    if {$root eq "NULL"} { utl::error FLW 995 "no root gate $name for the spare clocks" }
    set gated [[$root findITerm GCLK] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    lappend ::idle_branches [list $gated [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc idle_clock {x y} {
    upvar #0 idle_branches branches
    set best ""
    foreach branch $branches {
        lassign $branch net branch_x branch_y
        set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Groups
# Flops on the lower line and the rest on the line above, centred on the point.
set low_pins {
    {flop0 D} {flop0 SCD} {flop0 SCE} {flop1 D} {flop1 SCD} {flop1 SCE} {gate SCE}
    {mux2 A0} {mux2 A1} {mux2 S} {nand2 A} {nand2 B} {nor2 A} {nor2 B}
    {a21oi A1} {a21oi A2} {a21oi B1} {o21ai A1} {o21ai A2} {o21ai B1} {inv0 A} {inv1 A} {buf A}
}
set kept_insts {}
set group 0
foreach point $points {
    lassign $point x y
    set prefix [format spare_%02d $group]
    set line_x [list [expr {$x - [lindex $line_widths 0] / 2}] [expr {$x - [lindex $line_widths 1] / 2}]]
    foreach {role name} $roles {
        set master [dict get $masters $role]
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        set line [expr {[string match flop* $role] ? 0 : 1}]
        $inst setLocation [lindex $line_x $line] [expr {$y - $row_height + $line * $row_height}]
        $inst setPlacementStatus PLACED
        lset line_x $line [expr {[lindex $line_x $line] + [$master getWidth]}]
        dict set insts $role $inst
        if {$role in $kept} { lappend kept_insts ${prefix}_$role }
    }

    set gated [odb::dbNet_create $block ${prefix}_gclk]
    [[dict get $insts gate] findITerm CLK] connect [idle_clock $x $y]
    [[dict get $insts gate] findITerm GCLK] connect $gated
    foreach flop {flop0 flop1} { [[dict get $insts $flop] findITerm CLK] connect $gated }

    set high [odb::dbNet_create $block ${prefix}_high]
    [[dict get $insts tiehi] findITerm L_HI] connect $high
    foreach flop {flop0 flop1} { [[dict get $insts $flop] findITerm RESET_B] connect $high }
    [[dict get $insts gate] findITerm GATE] connect $high

    set count 0
    foreach pin $low_pins {
        if {$count % 8 == 0} {
            set tie tielo[expr {$count / 8}]
            set low [odb::dbNet_create $block ${prefix}_low[expr {$count / 8}]]
            [[dict get $insts $tie] findITerm L_LO] connect $low
        }
        [[dict get $insts [lindex $pin 0]] findITerm [lindex $pin 1]] connect $low
        incr count
    }
    incr group
}

# Supply pins, by the grid's connection rules
global_connect

# Logic spares and ties kept through the repairs
# The design repair takes out a tie cell whose loads a nearby tie can serve, and on the placed design it took 22
# of the 42 spare high ties, so the ties are marked too. The flops and the clock gate stay free, because the clock
# tree must connect their clock pins.
set_dont_touch [get_cells $kept_insts]

# List and summary
source $::env(PROJECT_DIR)/flow/spare_list.tcl
if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} { write_spare_list $::env(SPARE_LIST) }
set cells [expr {$group * [llength $roles] / 2}]
set spare_area [expr {$group * $group_area / double($dbu * $dbu)}]
utl::info FLW 999 [format "spares: %d groups on a %d x %d grid, %d cells, %.0f um2, %.2f%% of the cell area" \
    $group $columns $rows $cells $spare_area [expr {100.0 * $group * $group_area / $cell_area}]]
