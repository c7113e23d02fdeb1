# Regions: each channel unit in a band along its core's edge, the packet port along the north edge east of the spine,
# and each SRAM wrapper's registers under the pins of its macro
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# Column edges from the placed macros
set center [expr {([$core xMin] + [$core xMax]) / 2}]
set bottom [$core yMax]
set top [$core yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bottom [expr {min($bottom, [[$inst getBBox] yMin])}]
    set top [expr {max($top, [[$inst getBBox] yMax])}]
}

# A band is as deep as its unit's named cells need at 62% fill, 1.6 times their area, and as long as the edge it
# follows. The placer closes a region to every cell that is not in its group, the unit's own unnamed logic included,
# so a deeper band only leaves its rows empty and crowds the spine. With 2.5 times the area the bands ran at 40%
# while the rest of the core ran at 72%. Core 0's band is deeper, since the west edge straps take its outer tracks.
proc unit_band {block name pattern edge from to {factor 1.6} {fixed_depth 0}} {
    set insts {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || [[$inst getMaster] isBlock]} continue
        lappend insts $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    set depth [expr {$fixed_depth ? $fixed_depth : round($factor * $area / ($to - $from))}]
    switch [lindex $edge 0] {
        west { set box [list [$core xMin] $from [expr {[$core xMin] + $depth}] $to] }
        east { set box [list [expr {[$core xMax] - $depth}] $from [$core xMax] $to] }
        south { set box [list $from [$core yMin] $to [expr {[$core yMin] + $depth}]] }
        north { set box [list $from [expr {[$core yMax] - $depth}] $to [$core yMax]] }
        below { set box [list $from [expr {[lindex $edge 1] - $depth}] $to [lindex $edge 1]] }
        above { set box [list $from [lindex $edge 1] $to [expr {[lindex $edge 1] + $depth}]] }
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
    set dbu [$block getDbUnitsPerMicron]
    utl::info FLW 961 [format "Region %s: %d instances, %.1f um deep along the %s edge" $name [llength $insts] [expr {$depth / double($dbu)}] [lindex $edge 0]]
}
unit_band $block channel0 u_channel0.* west $bottom $top 2.0
unit_band $block channel2 u_channel2.* east $bottom $top
unit_band $block channel1 u_channel1.* north [$core xMin] $center
unit_band $block channel3 u_channel3.* south [$core xMin] $center
unit_band $block packet_port u_packet_port.* north $center [$core xMax]

# SRAM capture registers
# DOUT settles late in the cycle, so each wrapper's registers and clock gate stay in a band outside the halo on the
# macro's pin edge: below an R0 macro, above an MX one. Facing banks share their channel, half each, and fill it, so
# that no other logic is placed in it to crowd its mouth at the spine.
set channel_half [expr {round(30.0 * $dbu) - $halo}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set wrapper [string range [$inst getName] 0 end-[string length u_macro]]
    if {[$inst getOrient] eq "R0"} {
        set edge [list below [expr {[$box yMin] - $halo}]]
    } else {
        set edge [list above [expr {[$box yMax] + $halo}]]
    }
    unit_band $block [string map {. _} [string trimright $wrapper .]] ${wrapper}* $edge [$box xMin] [$box xMax] 1.6 $channel_half
}
