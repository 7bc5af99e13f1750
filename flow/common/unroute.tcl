# signal nets whose guides on M1 and M2 come near a cell lose their wires, found through a
# grid of 1 um tiles
proc index_guides {} {
    global guide_tiles
    set guide_tiles {}
    set tile [ord::microns_to_dbu 1.0]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] ni {M1 M2}} continue
            set area [$guide getBox]
            for {set i [expr {[$area xMin] / $tile}]} {$i <= [$area xMax] / $tile} {incr i} {
                for {set j [expr {[$area yMin] / $tile}]} {$j <= [$area yMax] / $tile} {incr j} {
                    dict lappend guide_tiles $i,$j $net
                }
            }
        }
    }
}

proc unroute_around {inst} {
    global eco_reroute_halo guide_tiles
    set tile [ord::microns_to_dbu 1.0]
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu $eco_reroute_halo]
    set cleared 0
    for {set i [expr {([$box xMin] - $halo) / $tile}]} {$i <= ([$box xMax] + $halo) / $tile} {incr i} {
        for {set j [expr {([$box yMin] - $halo) / $tile}]} {$j <= ([$box yMax] + $halo) / $tile} {incr j} {
            if {![dict exists $guide_tiles $i,$j]} continue
            foreach net [dict get $guide_tiles $i,$j] {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr cleared
                }
            }
        }
    }
    return $cleared
}
