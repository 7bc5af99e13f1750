proc plain {name} {
    return [string map {\\ {}} $name]
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc add_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# a tie cell's net with nothing else on it goes with the cell
proc drop_tie {net} {
    if {$net eq "NULL"} return
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] || [llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match TIE* [[$inst getMaster] getName]]} {
            error "[plain [$net getName]] is driven by [plain [$inst getName]], not a tie cell"
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}

# Each DFFHQN becomes the SDFH of the same drive and flavour, under the same name, in the same
# place and orientation. Returns the new flops.
proc swap_scan_twins {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set registers {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match DFFHQN* $master]} continue
        set twin [regsub {^DFFHQN} $master SDFH]
        if {[$db findMaster $twin] eq "NULL"} {
            error "[plain [$inst getName]]: $master has no scan twin $twin"
        }
        set name [$inst getName]
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        $scan setLocation $x $y
        $scan setOrient $orient
        $scan setPlacementStatus PLACED
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        lappend registers $scan
    }
    return $registers
}

# Ordered by a boustrophedon in bands of the given height, in whichever of the four
# reflections starts nearest the point given.
proc snake {points band start} {
    set best {}
    foreach {flip_x flip_y} {1 1 -1 1 1 -1 -1 -1} {
        set keyed {}
        foreach point $points {
            lassign $point item x y
            set row [expr {int(floor($flip_y * $y / $band))}]
            lappend keyed [list $row [expr {($row % 2 ? -1 : 1) * $flip_x * $x}] $point]
        }
        set order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
        lassign [lindex $order 0] item x y
        set distance [expr {abs($x - [lindex $start 0]) + abs($y - [lindex $start 1])}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $order]
        }
    }
    return [lindex $best 1]
}

proc band_of {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set area [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1)}]
    return [expr {max(0.27, sqrt(2.0 * $area / [llength $points]))}]
}

# Loads that share a square tile of the core move behind one buffer at their centre. With
# max_loads above zero, a tile with more loads is cut, in row order, into groups of at most
# that many, each behind a buffer of its own.
proc buffer_tiles {net master tile prefix {max_loads 0}} {
    set tiles {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [location [$iterm getInst]] x y
        dict lappend tiles [expr {int($x / $tile)}],[expr {int($y / $tile)}] [list $iterm $x $y]
    }
    set index 0
    dict for {key loads} $tiles {
        if {[llength $loads] < 2} continue
        set groups [list $loads]
        if {$max_loads > 0 && [llength $loads] > $max_loads} {
            set ordered [lsort -real -index 2 [lsort -real -index 1 $loads]]
            set count [expr {([llength $ordered] + $max_loads - 1) / $max_loads}]
            set groups {}
            for {set group 0} {$group < $count} {incr group} {
                set first [expr {$group * [llength $ordered] / $count}]
                set last [expr {($group + 1) * [llength $ordered] / $count - 1}]
                lappend groups [lrange $ordered $first $last]
            }
        }
        foreach group $groups {
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
            set buffer [add_cell $master ${prefix}_$index $x $y]
            [$buffer findITerm A] connect $net
            set branch [add_net ${prefix}_$index]
            [$buffer findITerm Y] connect $branch
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $branch
            }
            incr index
        }
    }
}

# True when the instance's name matches one of the patterns, such as a synchronizer's first stage.
proc matches_any {inst patterns} {
    set name [plain [$inst getName]]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# A branch's registers in stitch order, with none of the excluded ones last. The last register of
# a branch may feed a lockup latch at the change of branch, and a synchronizer's first stage there
# feeds the latch's D besides its second stage, which sign-off's crossings check fails (relayout-3:
# u_test_access.u_status_sync.meta[1] into scan_lockup_0_1). The last register that is not excluded
# moves to the end; the others keep their order.
proc clear_branch_end {points patterns} {
    for {set index [expr {[llength $points] - 1}]} {$index >= 0} {incr index -1} {
        if {![matches_any [lindex $points $index 0] $patterns]} break
    }
    # a branch of excluded registers alone is left as it is, and the trace of the chains stops
    # where one of them feeds a latch
    if {$index < 0} {
        return $points
    }
    return [concat [lreplace $points $index $index] [list [lindex $points $index]]]
}
