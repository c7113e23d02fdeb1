# Supply taps: three TopMetal2 pins per rail on the west edge and three on the east
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech_layer [[ord::get_db_tech] findLayer TopMetal2]
set die [$block getDieArea]
set core [$block getCoreArea]
set reach [expr {round(16.0 * $dbu)}]

# Each tap lies on an existing TopMetal2 stripe near a sixth, a half and five sixths of the core height, and runs
# from the die edge over the edge strap.
foreach rail {VDD VSS} type {POWER GROUND} {
    set net [$block findNet $rail]
    set stripes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $tech_layer || [$box isVia]} continue
            if {[$box dx] < [$core dx] / 2} continue
            lappend stripes [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box yMin] [$box yMax]]
        }
    }
    if {[llength $stripes] < 3} { utl::error FLW 911 "$rail has [llength $stripes] TopMetal2 stripes, too few for three taps a side." }

    set bterm [$block findBTerm $rail]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $rail] }
    $bterm setSigType $type
    $bterm setIoType INOUT
    set swire [odb::dbSWire_create $net ROUTED]

    foreach share {0.1667 0.5 0.8333} {
        set target [expr {[$core yMin] + $share * [$core dy]}]
        set best [lindex [lsort -real -index 0 [lmap stripe $stripes {
            list [expr {abs([lindex $stripe 0] - $target)}] {*}[lrange $stripe 1 2]
        }]] 0]
        lassign $best - y0 y1
        foreach {x0 x1} [list [$die xMin] [expr {[$core xMin] + $reach}] [expr {[$core xMax] - $reach}] [$die xMax]] {
            odb::dbSBox_create $swire $tech_layer $x0 $y0 $x1 $y1 STRIPE
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $tech_layer $x0 $y0 $x1 $y1
            $pin setPlacementStatus FIRM
        }
    }
    utl::info FLW 912 "$rail: [llength [$bterm getBPins]] taps on TopMetal2"
}
