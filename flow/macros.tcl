# SRAM placement: two columns of facing bank pairs beside a central spine
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Macros by role, found by master and instance name
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {u_bank(\d+)} $name -> bank]} {
        set macro(bank$bank) $inst
    } elseif {[regexp {u_(header|signature|log_low|log_high)} $name -> role]} {
        set macro($role) $inst
    } else {
        utl::error FLW 901 "Macro $name has no place in the floorplan."
    }
}
foreach role {bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7 header signature log_low log_high} {
    if {![info exists macro($role)]} { utl::error FLW 902 "No macro found for $role." }
}
proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [macro_size $macro(bank0)] bank_width bank_height
lassign [macro_size $macro(header)] header_width header_height
lassign [macro_size $macro(log_low)] log_width log_height

# Column geometry
# Facing pin edges share a 60 um channel, so 40 um of rows remain between the halos for capture registers and hold cells.
# Back-to-back macros stand two halos apart. Every north-south wire passes the columns in the spine or in a side strip.
# With both side strips at 157 um, the spine carried up to 750 nets across a row of banks on about 770 vertical tracks
# after the layer adjustments, and the east strip at most 240 on about 490. The east strip is therefore 110 um, enough
# for core 2's band of 72 um and its halo, and the spine takes the 46 um that it gives up. The west strip keeps 157 um
# for the 300 to 450 nets beside the west column.
# The south strip gets three fifths of the height that the columns leave, for the scheduler, the largest unit.
set halo $::env(MACRO_HALO)
set channel 60.0
set gap [expr {2 * $halo}]
set spine 276.0
set east_strip 110.0
set pair_height [expr {2 * $bank_height + $channel}]
set column_height [expr {$header_height + $gap + 2 * $pair_height + $gap + $log_height + $gap}]
set west_strip [expr {$core_x1 - $core_x0 - 2 * $bank_width - $spine - $east_strip}]
set south_strip [expr {0.6 * ($core_y1 - $core_y0 - $column_height)}]
if {$west_strip < 2 * $halo || $south_strip < 2 * $halo} {
    utl::error FLW 903 "Core of [expr {$core_x1 - $core_x0}] x [expr {$core_y1 - $core_y0}] um is too small for the macro columns."
}
set west_x [expr {$core_x0 + $west_strip}]
set east_x [expr {$core_x1 - $east_strip - $bank_width}]
set base_y [expr {$core_y0 + $south_strip}]
utl::info FLW 904 [format "Columns %.1f um tall, west strip %.1f um, spine %.1f um, east strip %.1f um, south strip %.1f um" \
    $column_height $west_strip $spine $east_strip $south_strip]

# Macros snap to the site grid and to whole rows
proc place_sram {inst x y orientation core_x0 core_y0} {
    set x [expr {round(($x - $core_x0) / 0.48) * 0.48 + $core_x0}]
    set y [expr {round(($y - $core_y0) / 3.78) * 3.78 + $core_y0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Header and signature close the columns at the south, pins facing the scheduler and checker
place_sram $macro(header) $west_x $base_y R0 $core_x0 $core_y0
place_sram $macro(signature) $east_x $base_y R0 $core_x0 $core_y0

# Bank pairs: the lower bank mirrored, so that both pin edges face the channel
set y [expr {$base_y + $header_height + $gap}]
# Pairs 0-1 and 2-3 stand in the west column, 4-5 and 6-7 in the east one.
foreach lower {0 2} {
    set upper [expr {$lower + 1}]
    set upper_y [expr {$y + $bank_height + $channel}]
    place_sram $macro(bank$lower) $west_x $y MX $core_x0 $core_y0
    place_sram $macro(bank$upper) $west_x $upper_y R0 $core_x0 $core_y0
    place_sram $macro(bank[expr {$lower + 4}]) $east_x $y MX $core_x0 $core_y0
    place_sram $macro(bank[expr {$upper + 4}]) $east_x $upper_y R0 $core_x0 $core_y0
    set y [expr {$y + $pair_height + $gap}]
}

# Logs at the north, pins facing the command unit, beside the spine
place_sram $macro(log_low) [expr {$west_x + $bank_width - $log_width}] $y MX $core_x0 $core_y0
place_sram $macro(log_high) $east_x $y MX $core_x0 $core_y0

# Halos as hard blockages
foreach role [array names macro] {
    set box [$macro($role) getBBox]
    set margin [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
