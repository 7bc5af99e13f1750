source flow/common/asap7.tcl
source flow/common/openroad.tcl
source flow/common/scan.tcl
source flow/top/settings.tcl
source flow/top/views.tcl

read_db $build_dir/place.odb
set block [ord::get_db_block]

# slice chain lengths from the slice's own scan insertion
if {![file exists $scan_slice_chain_report]} {
    error "$scan_slice_chain_report is missing"
}
set channel [open $scan_slice_chain_report]
set slice_lengths {}
foreach line [split [read $channel] \n] {
    if {[regexp {^(\d+)\s+(\d+)\s+(\d+)\s} $line -> chain flops]} {
        dict set slice_lengths $chain $flops
    }
}
close $channel
if {[dict size $slice_lengths] != $scan_chains} {
    error "$scan_slice_chain_report lists [dict size $slice_lengths] chains, not $scan_chains"
}

set registers [swap_scan_twins]
if {![llength $registers]} {
    error "no DFFHQN flop in the placed database"
}

# Scan enable, a port buffer and a tree of three levels by tiles. With the slice's two levels,
# repair_design strung the branch buffers along one wire across the spine (500 ps).
set enable_port [$block findBTerm scan_en]
lassign [location [lindex [$enable_port getBPins] 0]] x y
set enable_buffer [add_cell $scan_enable_root_buffer scan_en_port_buffer $x $y]
[$enable_buffer findITerm A] connect [$enable_port getNet]
set enable [add_net scan_en_buffered]
[$enable_buffer findITerm Y] connect $enable
foreach inst $registers {
    [$inst findITerm SE] connect $enable
}
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    set tie [$test getNet]
    $test disconnect
    drop_tie $tie
    $test connect $enable
    incr gates
}

# The TAP's and the reset synchronizer's flops have an asynchronous reset, and no scan flop has
# one. Each gets a multiplexer on D, scan_en with the chain and its inverse with the data.
set scan_input {}
foreach inst $registers {
    dict set scan_input $inst [$inst findITerm SI]
}
set asynchronous {}
foreach inst [$block getInsts] {
    if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
        lappend asynchronous $inst
    }
}
if {[llength $asynchronous]} {
    set xs [lmap inst $asynchronous {lindex [location $inst] 0}]
    set ys [lmap inst $asynchronous {lindex [location $inst] 1}]
    set inverter [add_cell $scan_inverter scan_en_inverter [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    [$inverter findITerm A] connect $enable
    set inverse [add_net scan_en_inverted]
    [$inverter findITerm Y] connect $inverse
    set index 0
    foreach inst $asynchronous {
        set data [$inst findITerm D]
        set net [$data getNet]
        $data disconnect
        lassign [location $inst] x y
        set mux [add_cell $scan_mux_cell scan_mux_$index $x $y]
        [$mux findITerm A1] connect $enable
        [$mux findITerm B1] connect $inverse
        [$mux findITerm B2] connect $net
        set output [add_net scan_mux_$index]
        [$mux findITerm Y] connect $output
        $data connect $output
        dict set scan_input $inst [$mux findITerm A2]
        incr index
    }
}
set flops [concat $registers $asynchronous]

buffer_tiles $enable $scan_enable_leaf_buffer $scan_enable_leaf_tile scan_en_leaf $scan_enable_leaf_loads
buffer_tiles $enable $scan_enable_branch_buffer $scan_enable_branch_tile scan_en_branch
buffer_tiles $enable $scan_enable_trunk_buffer $scan_enable_trunk_tile scan_en_trunk

# registers grouped by clock branch, from the scan_in pins at the west end of the spine
set branches {}
foreach inst $flops {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] [list $inst {*}[location $inst]]
}
set centres {}
dict for {clock points} $branches {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    lappend centres [list $clock [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# edge of each branch, from the inverting cells between it and its clock port
proc inversions {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {clk tck}} {
            return 0
        }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return -1
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set inputs [list [$inst findITerm CLK]]
    } elseif {[regexp {^(DFF|SDF|DLL|DHL)} $master] || [[$inst getMaster] isBlock]} {
        return -1
    } else {
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }
    foreach iterm $inputs {
        if {[$iterm getNet] eq "NULL"} continue
        set count [inversions [$iterm getNet]]
        if {$count >= 0} {
            return [expr {$count + [regexp {^(INV|AOI|OAI|NAND|NOR)} $master]}]
        }
    }
    return -1
}
set falling {}
foreach clock [dict keys $branches] {
    set count [inversions [$block findNet $clock]]
    if {$count < 0} {
        error "clock branch [plain $clock] leads back to neither clk nor tck"
    }
    dict set falling $clock [expr {$count % 2}]
}

# A rising-edge register feeding a falling-edge one already has half a cycle of hold margin,
# and a latch between them would add a shift cycle, so none is placed there.
proc needs_latch {from to} {
    global falling
    if {$from eq $to} {
        return 0
    }
    return [expr {[dict get $falling $from] || ![dict get $falling $to]}]
}

set here [location [lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0]]
set order {}
foreach centre [snake $centres [band_of $centres] $here] {
    set clock [lindex $centre 0]
    set points [dict get $branches $clock]
    foreach point [clear_branch_end [snake $points [band_of $points] $here] $scan_chain_end_exclusions] {
        lappend order [list [lindex $point 0] $clock]
        set here [lrange $point 1 2]
    }
}

# A cut moves to the nearest change of branch within the window, so that a clock gate's
# registers stay in one segment where they can. A cut that would leave a synchronizer's first
# stage at the end of a segment then moves back, as in the slice. Each branch already ends on a
# register that is not one (clear_branch_end), so a cut at a change of branch needs no move.
proc excluded {inst} {
    global scan_chain_end_exclusions
    return [matches_any $inst $scan_chain_end_exclusions]
}

proc start_excluded {inst} {
    global scan_chain_start_exclusions
    return [matches_any $inst $scan_chain_start_exclusions]
}

proc cut_order {window} {
    global order scan_chains
    set count [llength $order]
    set cuts {}
    set start 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        # the registers left are shared among the chains left, so that a cut moved off its mark
        # is made up by those after it
        set end [expr {$start + ($count - $start) / ($scan_chains - $chain)}]
        if {$chain < $scan_chains - 1} {
            for {set offset 0} {$offset <= $window} {incr offset} {
                set found 0
                foreach candidate [list [expr {$end - $offset}] [expr {$end + $offset}]] {
                    if {$candidate <= $start + 1 || $candidate >= $count} continue
                    if {[lindex $order [expr {$candidate - 1}] 1] ne [lindex $order $candidate 1]} {
                        set end $candidate
                        set found 1
                        break
                    }
                }
                if {$found} break
            }
        }
        while {$end < $count && $end > $start + 1 && [excluded [lindex $order [expr {$end - 1}] 0]]} {
            incr end -1
        }
        while {$end < $count && ([start_excluded [lindex $order $end 0]] || [excluded [lindex $order [expr {$end - 1}] 0]])} {
            incr end
        }
        lappend cuts [list $start $end]
        set start $end
    }
    return $cuts
}

# the first chain starts on the first register of the order that may start one
set lead 0
while {$lead < [llength $order] - 1 && [start_excluded [lindex $order $lead 0]]} {
    incr lead
}
set order [concat [list [lindex $order $lead]] [lrange $order 0 [expr {$lead - 1}]] [lrange $order [expr {$lead + 1}] end]]

# The last chain's top segment ends on the order's last register, which feeds the crossing latch
# at the first slice's scan_in pin, and no TAP register may end it. In relayout-3 and relayout-4
# the snake ended on the TAP (u_test_access.dr_shift[48]), whose path into scan_lockup_7_319
# took eleven buffers (418 ps) and missed setup at SS in capture by 57.5 ps with the latch at its
# borrowing limit. The TAP's registers at the order's end move to the start of the first chain,
# beside the TAP's others, so that the last chain ends on a core register, as the other chains'
# segments do.
set tail [llength $order]
while {$tail > 1 && [matches_any [lindex $order [expr {$tail - 1}] 0] $scan_segment_end_exclusions]} {
    incr tail -1
}
if {$tail < [llength $order]} {
    puts "scan: [expr {[llength $order] - $tail}] registers of the order's end moved to the first chain's start"
    set order [concat [lrange $order 0 0] [lrange $order $tail end] [lrange $order 1 [expr {$tail - 1}]]]
}
if {[excluded [lindex $order end 0]]} {
    error "the order ends on [plain [[lindex $order end 0] getName]], a synchronizer's first stage"
}

# Two cuts that move apart can take a segment past the balance limit, so the window narrows
# until the segments meet it.
for {set window [expr {int($scan_balance * [llength $order] / $scan_chains / 2) - 1}]} {$window >= 0} {incr window -1} {
    set cuts [cut_order $window]
    set sizes [lmap cut $cuts {expr {[lindex $cut 1] - [lindex $cut 0]}}]
    set longest [tcl::mathfunc::max {*}$sizes]
    if {$longest - [tcl::mathfunc::min {*}$sizes] <= $scan_balance * $longest} break
}
puts "scan cut window: $window registers"

# Stitch the top's segment, a latch, then the slices, each followed by a latch on its own clock.
# A latch is clocked by the launching branch but stands beside the register or slice pin that it
# feeds. Its output has half a period to get there, and its input a whole one.
set latches 0
set slice_first [$block findInst u_slice_[lindex $scan_slice_order 0]]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [lindex $cuts $chain] start end
    set slice_input [$slice_first findITerm "scan_in\[$chain\]"]
    set previous [$slice_input getNet]
    if {$previous eq "NULL"} {
        error "[plain [$slice_first getName]]/scan_in\[$chain\] is not connected"
    }
    $slice_input disconnect
    set previous_clock ""
    set previous_inst ""
    foreach entry [lrange $order $start [expr {$end - 1}]] {
        lassign $entry inst clock
        if {$previous_clock ne "" && [needs_latch $previous_clock $clock]} {
            lassign [location $inst] x y
            set latch [add_cell $scan_lockup_cell scan_lockup_${chain}_$latches $x $y]
            [$latch findITerm CLK] connect [$block findNet $previous_clock]
            [$latch findITerm D] connect $previous
            set previous [add_net scan_lockup_${chain}_$latches]
            [$latch findITerm Q] connect $previous
            incr latches
        }
        [dict get $scan_input $inst] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [add_net [$inst getName]_scan]
        }
        set previous [$output getNet]
        set previous_clock $clock
        set previous_inst $inst
    }

    lassign [pin_location $slice_input] x y
    set latch [add_cell $scan_lockup_cell scan_lockup_${chain}_$latches $x $y]
    [$latch findITerm CLK] connect [$block findNet $previous_clock]
    [$latch findITerm D] connect $previous
    set previous [add_net scan_lockup_${chain}_$latches]
    [$latch findITerm Q] connect $previous
    $slice_input connect $previous
    incr latches

    foreach from [lrange $scan_slice_order 0 end-1] to [lrange $scan_slice_order 1 end] {
        set source [$block findInst u_slice_$from]
        set output [$source findITerm "scan_out\[$chain\]"]
        set input [[$block findInst u_slice_$to] findITerm "scan_in\[$chain\]"]
        set net [$input getNet]
        if {$net eq "NULL"} {
            error "u_slice_$to/scan_in\[$chain\] is not connected"
        }

        # placement may have buffered the wire between the slices
        set walk $net
        while {[set driver [driver_of $walk]] ne "NULL" && [$driver getInst] ne $source
               && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set walk [[[$driver getInst] findITerm A] getNet]
        }
        if {$driver eq "NULL" || $driver ne $output} {
            error "u_slice_$from/scan_out\[$chain\] does not drive u_slice_$to/scan_in\[$chain\] in the netlist"
        }
        $input disconnect
        lassign [pin_location $input] x y
        set latch [add_cell $scan_lockup_cell scan_lockup_${chain}_$latches $x $y]
        [$latch findITerm CLK] connect [[$source findITerm clk] getNet]
        [$latch findITerm D] connect $net
        set latched [add_net scan_lockup_${chain}_$latches]
        [$latch findITerm Q] connect $latched
        $input connect $latched
        incr latches
    }
}

# chain fanout, long chain wires, legal places
read_views slow
read_constraints constraints/macsec_top_flow.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach pattern $dont_use {
    set_dont_use [get_lib_cells */$pattern]
}
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Each chain is traced back from its scan_out through buffers, latches and the slices. A register
# must share its clock branch with the register that it feeds, or with the latch between them, and
# every slice but the last feeds a latch on its own clock.
set lengths {}
set segments {}
set lines {}
set seen 0
set branch_latches 0
set crossing_latches 0
set edge_changes 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set fed port
    set fed_clock ""
    set flops 0
    set chain_latches 0
    set slices {}
    set last ""
    set first ""
    while {![llength [$net getBTerms]] || [plain [[lindex [$net getBTerms] 0] getName]] ne "scan_in\[$chain\]"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "chain $chain: [plain [$net getName]] has no driver and no scan_in port"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set name [plain [$inst getName]]
        if {$master eq $slice_master} {
            set clock [[[$inst findITerm clk] getNet] getName]
            if {$fed ne "port" && ($fed ne "latch" || $fed_clock ne $clock)} {
                error "chain $chain: $name feeds the next partition without a lockup latch on its own clock"
            }
            lappend slices [regsub {^u_slice_} $name {}]
            set net [[$inst findITerm "scan_in\[$chain\]"] getNet]
            set fed slice
            set fed_clock ""
            continue
        }
        switch -glob $master {
            SDFH* - DFFASRHQN* {
                set clock [[[$inst findITerm CLK] getNet] getName]
                if {$fed eq "slice"} {
                    error "chain $chain: $name feeds a slice without a lockup latch"
                }
                if {$fed eq "latch" && $clock ne $fed_clock} {
                    error "chain $chain: $name feeds a lockup latch on another clock branch"
                }
                if {$fed eq "register" && [needs_latch $clock $fed_clock]} {
                    error "chain $chain: $name launches onto another clock branch without a lockup latch on its own"
                }
                if {$fed eq "register" && $clock ne $fed_clock} {
                    incr edge_changes
                }
                # every lockup latch, at a change of branch or at the segment's end
                if {$fed eq "latch" && [excluded $inst]} {
                    error "chain $chain: $name, a synchronizer's first stage, feeds the lockup latch $fed_latch"
                }
                if {$last eq ""} {
                    set last $name
                }
                set first $name
                set fed register
                set fed_clock $clock
                if {[string match SDFH* $master]} {
                    set net [[$inst findITerm SI] getNet]
                } else {
                    set mux [driver_of [[$inst findITerm D] getNet]]
                    if {$mux eq "NULL" || ![string match $scan_mux_cell [[[$mux getInst] getMaster] getName]]} {
                        error "chain $chain: $name has no scan multiplexer on D"
                    }
                    set net [[[$mux getInst] findITerm A2] getNet]
                }
                incr flops
            }
            DLL* {
                if {$fed eq "latch"} {
                    error "chain $chain: two latches in a row at $name"
                }
                if {$fed eq "slice"} {
                    incr crossing_latches
                } else {
                    incr branch_latches
                }
                set fed latch
                set fed_latch $name
                set fed_clock [[[$inst findITerm CLK] getNet] getName]
                set net [[$inst findITerm D] getNet]
                incr chain_latches
            }
            BUF* - HB* {
                set net [[$inst findITerm A] getNet]
            }
            default {
                error "chain $chain: $name ($master) is on the chain"
            }
        }
    }
    set expected [lreverse $scan_slice_order]
    if {$slices ne $expected} {
        error "chain $chain passes the slices $slices, not $expected"
    }
    if {!$flops} {
        error "chain $chain has no register of the top"
    }
    set total $flops
    foreach slice $slices {
        incr total [dict get $slice_lengths $chain]
    }
    lappend segments $flops
    lappend lengths $total
    incr seen $flops
    lappend lines [format "%-6s %9d %8d %12d   %s   %s" $chain $flops $chain_latches $total $first $last]
}

set flop_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master]} {
        error "[plain [$inst getName]] is still a $master"
    }
    if {[string match SDFH* $master] || [string match DFFASRHQN* $master]} {
        incr flop_count
    }
}
if {$seen != $flop_count} {
    error "the chains hold $seen of the top's $flop_count flops"
}

proc spread {values} {
    set longest [tcl::mathfunc::max {*}$values]
    set shortest [tcl::mathfunc::min {*}$values]
    return [list $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
}
lassign [spread $segments] segment_shortest segment_longest segment_balance
lassign [spread $lengths] shortest longest balance

set channel [open $build_dir/reports/scan_chains.rpt w]
puts $channel "chain  top flops  latches  chain flops   first register   last register (top)"
puts $channel [join $lines \n]
puts $channel ""
puts $channel "top flops: $flop_count in $scan_chains segments, clock branches: [dict size $branches]"
puts $channel "scan multiplexers on asynchronously reset flops: [llength $asynchronous]"
puts $channel "lockup latches: [expr {$branch_latches + $crossing_latches}], $branch_latches at changes of branch, $crossing_latches at partition crossings"
puts $channel "rising-edge to falling-edge links without a latch: $edge_changes"
puts $channel "clock gates with SE on scan_en: $gates"
puts $channel "slice chains: [join [lmap chain [dict keys $slice_lengths] {dict get $slice_lengths $chain}] {, }] flops, slices [join $scan_slice_order {, }]"
puts $channel [format "segment lengths: %d to %d, balance %.2f%% (limit %.1f%%)" $segment_shortest $segment_longest $segment_balance [expr {100 * $scan_balance}]]
puts $channel [format "chain lengths: %d to %d, balance %.2f%% (limit %.1f%%)" $shortest $longest $balance [expr {100 * $scan_balance}]]
close $channel
if {$segment_balance > 100 * $scan_balance} {
    error [format "segment lengths %d to %d differ by %.2f%%" $segment_shortest $segment_longest $segment_balance]
}
if {$balance > 100 * $scan_balance} {
    error [format "chain lengths %d to %d differ by %.2f%%" $shortest $longest $balance]
}

estimate_parasitics -placement
write_report $build_dir/reports/scan_timing.rpt {
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 5 -digits 1
}

# The flow's constraints leave test_mode free, so the TAP's registers and latches see both clocks
# through their multiplexer. Only they may be multiply clocked.
set tap_pins [lmap pin [all_registers -clock tck -clock_pins] {regsub -all {\W} [get_full_name $pin] {\\&}}]
check_constrained $build_dir/reports/scan_setup.rpt \
    [concat {{Warning: There are [0-9]+ register/latch pins with multiple clocks\.}} $tap_pins] \
    "behind the TAP's clock multiplexer while test_mode is free"
check_supplies
write_db $build_dir/scan.odb
