source flow/common/asap7.tcl
source flow/common/openroad.tcl
source flow/slice/settings.tcl
source flow/common/scan.tcl

read_db $build_dir/place.odb
set db [ord::get_db]
set block [ord::get_db_block]

# scan twins, same name, place and orientation
set registers [swap_scan_twins]
if {![llength $registers]} {
    error "no DFFHQN flop in the placed database"
}

# scan enable, a port buffer and a tree of two levels by tiles, long wires left to repair_design
set enable_port [$block findBTerm scan_en]
lassign [location [lindex [$enable_port getBPins] 0]] x y
set enable_buffer [add_cell $scan_port_buffer scan_en_port_buffer $x $y]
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
buffer_tiles $enable $scan_enable_leaf_buffer $scan_enable_leaf_tile scan_en_leaf $scan_enable_leaf_loads
buffer_tiles $enable $scan_enable_branch_buffer $scan_enable_branch_tile scan_en_branch

# registers grouped by clock branch, groups and their registers in place order
set core [$block getCoreArea]
set branches {}
foreach inst $registers {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] [list $inst {*}[location $inst]]
}
set centres {}
dict for {clock points} $branches {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    lappend centres [list $clock [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set here [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]]]
set order {}
foreach centre [snake $centres [band_of $centres] $here] {
    set clock [lindex $centre 0]
    set points [dict get $branches $clock]
    foreach point [clear_branch_end [snake $points [band_of $points] $here] $scan_chain_end_exclusions] {
        lappend order [list [lindex $point 0] $clock]
        set here [lrange $point 1 2]
    }
}

# Chains are cut into equal lengths. A cut that would leave a synchronizer's first stage
# at the end of a chain moves back, because its output must not leave on scan_out.
set count [llength $order]
set cuts {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $scan_chains}]
    while {$end < $count && $end > $start + 1} {
        if {![matches_any [lindex $order [expr {$end - 1}] 0] $scan_chain_end_exclusions]} break
        incr end -1
    }
    lappend cuts [list $start $end]
    set start $end
}

# stitch, with a lockup latch on the launching branch wherever the branch changes
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [lindex $cuts $chain] start end
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    lassign [location [lindex [$in_port getBPins] 0]] x y
    set buffer [add_cell $scan_port_buffer scan_in_port_buffer_$chain $x $y]
    [$buffer findITerm A] connect [$in_port getNet]
    set previous [add_net scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $previous
    set previous_clock ""
    set previous_inst ""
    foreach entry [lrange $order $start [expr {$end - 1}]] {
        lassign $entry inst clock
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            lassign [location $previous_inst] x y
            set latch [add_cell $scan_lockup_cell scan_lockup_${chain}_$latches $x $y]
            [$latch findITerm CLK] connect [$block findNet $previous_clock]
            [$latch findITerm D] connect $previous
            set previous [add_net scan_lockup_${chain}_$latches]
            [$latch findITerm Q] connect $previous
            incr latches
        }
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [add_net [$inst getName]_scan]
        }
        set previous [$output getNet]
        set previous_clock $clock
        set previous_inst $inst
    }
    set tie [$out_port getNet]
    $out_port disconnect
    drop_tie $tie
    lassign [location [lindex [$out_port getBPins] 0]] x y
    set buffer [add_cell $scan_port_buffer scan_out_port_buffer_$chain $x $y]
    [$buffer findITerm A] connect $previous
    set port_net [add_net "scan_out\[$chain\]"]
    $out_port connect $port_net
    [$buffer findITerm Y] connect $port_net
}

# enable fanout, long chain wires, legal places
read_libraries slow $vts
read_constraints constraints/macsec_slice_flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $place_signal_layers -clock $place_clock_layers
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Each chain is traced back from its scan_out through buffers and latches. A register
# must share its clock branch with the register that it feeds, or with the latch between them.
set lengths {}
set lines {}
set seen 0
set latch_total 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops 0
    set chain_latches 0
    set downstream ""
    set fed_latch ""
    set last ""
    while {![llength [$net getBTerms]] || [plain [[lindex [$net getBTerms] 0] getName]] ne "scan_in\[$chain\]"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "chain $chain: [plain [$net getName]] has no driver and no scan_in port"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            SDFH* {
                set clock [[[$inst findITerm CLK] getNet] getName]
                if {$downstream ne "" && $clock ne $downstream} {
                    error "chain $chain: [plain [$inst getName]] launches onto another clock branch without a lockup latch on its own"
                }
                # every lockup latch: none is fed by a synchronizer's first stage
                if {$fed_latch ne "" && [matches_any $inst $scan_chain_end_exclusions]} {
                    error "chain $chain: [plain [$inst getName]], a synchronizer's first stage, feeds the lockup latch $fed_latch"
                }
                set fed_latch ""
                if {$last eq ""} {
                    set last [plain [$inst getName]]
                }
                set first [plain [$inst getName]]
                set downstream $clock
                set net [[$inst findITerm SI] getNet]
                incr flops
            }
            DLL* {
                set fed_latch [plain [$inst getName]]
                set downstream [[[$inst findITerm CLK] getNet] getName]
                set net [[$inst findITerm D] getNet]
                incr chain_latches
            }
            BUF* - HB* {
                set net [[$inst findITerm A] getNet]
            }
            default {
                error "chain $chain: [plain [$inst getName]] ($master) is on the chain"
            }
        }
    }
    foreach pattern $scan_chain_end_exclusions {
        if {[string match $pattern $last]} {
            error "chain $chain ends on $last, a synchronizer's first stage"
        }
    }
    lappend lengths $flops
    incr seen $flops
    incr latch_total $chain_latches
    lappend lines [format "%-6s %6d %8d   %s   %s" $chain $flops $chain_latches $first $last]
}

set flop_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        error "[plain [$inst getName]] is still a $master"
    }
    if {[string match SDFH* $master]} {
        incr flop_count
    }
}
if {$seen != $flop_count} {
    error "the chains hold $seen of $flop_count scan flops"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set balance [expr {100.0 * ($longest - $shortest) / $longest}]

set channel [open $build_dir/reports/scan_chains.rpt w]
puts $channel "chain   flops  latches   first register   last register"
puts $channel [join $lines \n]
puts $channel ""
puts $channel "scan flops: $flop_count in $scan_chains chains, clock branches: [dict size $branches]"
puts $channel "lockup latches: $latch_total"
puts $channel "clock gates with SE on scan_en: $gates"
puts $channel [format "chain lengths: %d to %d, balance %.2f%% (limit %.1f%%)" $shortest $longest $balance [expr {100 * $scan_balance}]]
close $channel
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
check_constrained $build_dir/reports/scan_setup.rpt
check_supplies
write_db $build_dir/scan.odb
