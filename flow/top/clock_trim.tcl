source flow/common/asap7.tcl
source flow/common/openroad.tcl
source flow/top/settings.tcl
# the routed slice's own views, as the top's final timing and sign-off read it
set slice_views_dir $final_slice_views_dir
source flow/top/views.tcl
source flow/common/names.tcl
source flow/common/eco.tcl
source flow/top/eco_load.tcl

# Clock trim of the routed top, in its timing ECO after setup repair and before hold repair. The
# tree stage balances the slices' registers against the top's own on placement's estimate, and
# routing then moved them by an amount that depends on the tree built: 17.6 ps (slow) and 12.4 ps
# (fast) later in relayout-2, 10.3 and 11.5 ps earlier in relayout-3, so that no allowance at the
# tree stage holds. Each round here reads the routed top on its own extraction, measures each
# slice's mean register arrival (its clock pin's arrival plus the routed slice's mean register
# latency) against the mean of the top's own registers at slow and fast, and where a slice is off by
# more than the tolerance puts delay buffers on the clock: on the registers' side of the branch (all
# slices earlier), ahead of the slices' head (all later), or ahead of one slice's pin buffer (that
# slice later). The make rule routes the edits, extracts and runs the next round.
set round $::env(FLOW_TRIM_ROUND)
set pass $::env(FLOW_ECO_PASS)
load_routed_top constraints/macsec_top_flow.sdc trim
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/trim.spef
}
set block [ord::get_db_block]
set reports $build_dir/reports

set latency {}
foreach corner {slow fast} {
    if {[set value [slice_latency $corner]] eq ""} {
        error "the routed slice's views have no mean register latency at the $corner corner"
    }
    dict set latency $corner $value
}

set slices {}
foreach inst [lsort -dictionary [lmap inst [get_cells -filter "ref_name == $slice_master"] {get_full_name $inst}]] {
    lappend slices $inst
}
if {[llength $slices] != 8} {
    error "[llength $slices] slices in the top, not 8"
}

proc pin_arrival {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk $corner]} {
        error "no arrival of clk at [get_full_name $pin] at the $corner corner"
    }
    return [expr {[dict get $times clk $corner] * 1e12}]
}

# each slice's offset as {slow fast}, in the order of $slices
proc offsets {} {
    global slices latency
    sta::worst_slack_cmd max
    set top [dict create slow [register_latency clk slow] fast [register_latency clk fast]]
    set result {}
    foreach name $slices {
        set pin [get_pins $name/clk]
        lappend result [lmap corner {slow fast} {
            expr {[pin_arrival $pin $corner] + [dict get $latency $corner] - [dict get $top $corner]}
        }]
    }
    return $result
}
proc worst {offsets} {
    set worst 0
    foreach pair $offsets {
        foreach value $pair {
            set worst [expr {max($worst, abs($value))}]
        }
    }
    return $worst
}
proc report_offsets {title offsets} {
    global slices reports
    set channel [open $reports/clock_trim.rpt a]
    puts $channel $title
    foreach name $slices pair $offsets {
        puts $channel [format "  %-10s %+7.1f ps (slow) %+7.1f ps (fast)" $name {*}$pair]
    }
    puts $channel [format "  worst %.1f ps, tolerance %.1f ps" [worst $offsets] $::eco_trim_tolerance]
    close $channel
}

set measured [offsets]
report_offsets "pass $pass, round $round: slices' mean register arrival against the top's registers' mean, routed extraction" $measured
# With nothing to edit, the clock as measured here is written down for the ECO's clock check.
proc finish {reroute} {
    global build_dir
    if {!$reroute} {
        eco_write_clock_signature $build_dir/reports/clock_measured.sig
    }
    set channel [open $build_dir/eco_reroute.txt w]
    puts $channel $reroute
    close $channel
}
if {[worst $measured] <= $eco_trim_tolerance} {
    finish 0
    exit
}
if {$round > $eco_trim_rounds} {
    set channel [open $reports/clock_trim.rpt a]
    puts $channel "  left as it is after $eco_trim_rounds rounds"
    close $channel
    finish 0
    exit
}

# the net where the slices' tree leaves the registers' tree: back from the slices' head through
# buffers that drive one load each
proc single_load {net} {
    return [expr {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 1}]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
set head_input [[$block findInst slice_clock_head] findITerm A]
set head_side $head_input
set branch [$head_input getNet]
while {[single_load $branch]} {
    set driver [driver_of $branch]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "no branch between the slices' head and the clock port"
    }
    set head_side [[$driver getInst] findITerm A]
    set branch [$head_side getNet]
}
puts "slices' tree branches off [$branch getName] at [[$head_side getInst] getName]"

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer named name at the given place (dbu), between the given loads and their net.
set trim_cells {}
set trim_nets {}
proc trim_buffer {name master loads x y} {
    global block trim_cells trim_nets
    set input [[lindex $loads 0] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    lappend trim_cells $buffer
    lappend trim_nets $input $output
    return $buffer
}
proc untrim {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    odb::dbInst_destroy $buffer
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}
proc register_loads {} {
    global branch head_side
    return [lmap iterm [$branch getITerms] {expr {[$iterm isInputSignal] && $iterm ne $head_side ? $iterm : [continue]}}]
}

# Delay elements, each returning the buffers that it added:
# register: a buffer between the branch and the registers' tree, at the branch's driver; it keeps
#   about 0.6 of its slow delay at fast (top-eco-1).
# register_wire: two SLVT buffers out along the core and back, a trunk step apart, between the
#   branch and the registers' tree; the wire pair keeps about 0.8 (the tree stage's own elements).
# head: a buffer ahead of the slices' head, which delays every slice; RVT keeps about 0.46.
# pin: a buffer ahead of one slice's pin buffer, which delays that slice alone.
proc add_element {kind name {slice ""}} {
    global block branch head_side cts_slice_trunk_step
    global eco_trim_register_buffer eco_trim_wire_buffer eco_trim_slice_buffer eco_trim_pin_buffer
    switch $kind {
        register {
            lassign [centre_of [[driver_of $branch] getInst]] x y
            return [list [trim_buffer $name $eco_trim_register_buffer [register_loads] $x $y]]
        }
        register_wire {
            lassign [centre_of [[driver_of $branch] getInst]] x y
            set core [$block getCoreArea]
            set step [ord::microns_to_dbu $cts_slice_trunk_step]
            set far_x [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? $x + $step : $x - $step}]
            set out [trim_buffer ${name}_out $eco_trim_wire_buffer [register_loads] $far_x $y]
            set loads [lmap iterm [[[$out findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            return [list [trim_buffer ${name}_back $eco_trim_wire_buffer $loads $x $y] $out]
        }
        head {
            lassign [centre_of [$head_side getInst]] x y
            return [list [trim_buffer $name $eco_trim_slice_buffer [list $head_side] $x $y]]
        }
        pin {
            set pin_buffer [$block findInst slice_clock_pin_$slice]
            if {$pin_buffer eq "NULL"} {
                error "no buffer slice_clock_pin_$slice at the slice's clock pin"
            }
            lassign [centre_of $pin_buffer] x y
            return [list [trim_buffer $name $eco_trim_pin_buffer [list [$pin_buffer findITerm A]] $x $y]]
        }
    }
    error "unknown trim element $kind"
}
proc remove_element {buffers} {
    foreach buffer $buffers {
        untrim $buffer
    }
}

# Each element's effect is timed on placement's estimate, by trial, since the extraction knows no
# wire of a new net. The first register-side element also takes the registers' loads off the
# branch, which speeds the slices' head: two register buffers are tried, and the first one's
# extra is counted once for whichever register-side element comes first.
proc minus {first second} {
    return [lmap a $first b $second {lmap x $a y $b {expr {$x - $y}}}]
}
set_wire_rc -clock -layer $cts_wire_layer
proc estimated {} {
    estimate_parasitics -placement
    return [offsets]
}
set base [estimated]
set first [add_element register clock_trim_trial_0]
set one [minus [estimated] $base]
set second [add_element register clock_trim_trial_1]
set effects [dict create register [minus [minus [estimated] $base] $one]]
remove_element $second
remove_element $first
set bonus [minus $one [dict get $effects register]]
set trial [add_element register_wire clock_trim_trial_0]
dict set effects register_wire [minus [minus [estimated] $base] $bonus]
remove_element $trial
set trial [add_element head clock_trim_trial_0]
dict set effects head [minus [estimated] $base]
remove_element $trial
set trials {}
foreach name $slices {
    lappend trials [add_element pin clock_trim_trial_[llength $trials] $name]
}
dict set effects pin [minus [estimated] $base]
foreach trial $trials {
    remove_element $trial
}

# The pin buffers' masters, finer steps than a buffer's delay: each of the tree's slew sizes in
# each flavour, swapped on all eight pin buffers at once. A slice's effect then includes the
# other pin buffer's on its column net, which the next round's measurement corrects.
set pin_buffers {}
foreach name $slices {
    set inst [$block findInst slice_clock_pin_$name]
    if {$inst eq "NULL"} {
        error "no buffer slice_clock_pin_$name at the slice's clock pin"
    }
    lappend pin_buffers $inst
}
set original [lmap inst $pin_buffers {[$inst getMaster] getName}]
set pin_masters {}
foreach size $cts_slew_sizes {
    set stem [regsub {_ASAP7_75t_\w+$} $size {}]
    foreach vt $vts {
        set master ${stem}_ASAP7_75t_$vt
        if {[[ord::get_db] findMaster $master] ne "NULL" && $master ni $pin_masters} {
            lappend pin_masters $master
        }
    }
}
set master_effects {}
foreach master $pin_masters {
    foreach inst $pin_buffers {
        $inst swapMaster [[ord::get_db] findMaster $master]
    }
    dict set master_effects $master [minus [estimated] $base]
    foreach inst $pin_buffers name $original {
        $inst swapMaster [[ord::get_db] findMaster $name]
    }
}
estimate_parasitics -placement
set channel [open $reports/clock_trim.rpt a]
puts $channel "  effects on placement's estimate (slow/fast, ps), the first register-side element's extra apart:"
puts $channel [format "    %-10s %13s %13s %13s %13s %13s" slice extra register register_wire head pin]
foreach name $slices index [lsearch -all $slices *] {
    set row [list $name]
    foreach effect [concat [list $bonus] [lmap kind {register register_wire head pin} {dict get $effects $kind}]] {
        lappend row [format "%+.1f/%+.1f" {*}[lindex $effect $index]]
    }
    puts $channel [format "    %-10s %13s %13s %13s %13s %13s" {*}$row]
}
puts $channel "  effects of the pin buffers' masters, swapped on all eight (slow/fast, ps):"
foreach name $slices index [lsearch -all $slices *] master $original {
    puts $channel [format "    %-10s %-20s %s" $name $master [join [lmap candidate $pin_masters {
        format "%s %+.1f/%+.1f" $candidate {*}[lindex [dict get $master_effects $candidate] $index]}] ", "]]
}
close $channel

# The counts: register-side and head elements for all slices, then for each slice the pin
# buffers and the pin buffer's master, judged at the worse corner. Among choices within the
# tolerance the one with the fewest changes (buffers and swaps) wins; failing those, each change
# must gain a quarter of a picosecond.
proc slice_value {index registers wires heads pins {master ""}} {
    global measured bonus effects master_effects original
    set value [lindex $measured $index]
    if {$master ne "" && $master ne [lindex $original $index]} {
        set value [lmap v $value e [lindex [dict get $master_effects $master] $index] {expr {$v + $e}}]
    }
    if {$registers + $wires > 0} {
        set value [lmap v $value b [lindex $bonus $index] {expr {$v + $b}}]
    }
    foreach kind {register register_wire head pin} count [list $registers $wires $heads $pins] {
        set value [lmap v $value e [lindex [dict get $effects $kind] $index] {expr {$v + $count * $e}}]
    }
    return $value
}
proc score {value changes} {
    global eco_trim_tolerance
    if {$value <= $eco_trim_tolerance} {
        return [list 0 $changes]
    }
    return [list 1 [expr {$value + 0.25 * $changes}]]
}
proc better {first second} {
    return [expr {[lindex $first 0] < [lindex $second 0] ||
        ([lindex $first 0] == [lindex $second 0] && [lindex $first 1] < [lindex $second 1])}]
}
set candidates {}
for {set registers 0} {$registers <= $eco_trim_common_limit} {incr registers} {
    for {set wires 0} {2 * $wires + $registers <= $eco_trim_common_limit} {incr wires} {
        for {set heads 0} {$heads <= $eco_trim_common_limit} {incr heads} {
            set pins {}
            set masters {}
            set values {}
            set swaps 0
            foreach index [lsearch -all $slices *] {
                set chosen 0
                set chosen_master [lindex $original $index]
                set chosen_value [slice_value $index $registers $wires $heads 0]
                set chosen_score [score [worst [list $chosen_value]] 0]
                foreach master [concat [list [lindex $original $index]] $pin_masters] {
                    for {set count 0} {$count <= $eco_trim_pin_limit} {incr count} {
                        set value [slice_value $index $registers $wires $heads $count $master]
                        set changes [expr {$count + ($master ne [lindex $original $index])}]
                        set this [score [worst [list $value]] $changes]
                        if {[better $this $chosen_score]} {
                            set chosen $count
                            set chosen_master $master
                            set chosen_value $value
                            set chosen_score $this
                        }
                    }
                }
                lappend pins $chosen
                lappend masters $chosen_master
                lappend values $chosen_value
                incr swaps [expr {$chosen_master ne [lindex $original $index]}]
            }
            set buffers [expr {$registers + 2 * $wires + $heads + [tcl::mathop::+ {*}$pins] + $swaps}]
            lappend candidates [list [worst $values] $buffers $registers $wires $heads $pins $masters]
        }
    }
}
set chosen ""
foreach entry $candidates {
    set this [score {*}[lrange $entry 0 1]]
    if {$chosen eq "" || [better $this $chosen_score]} {
        set chosen $entry
        set chosen_score $this
    }
}
lassign $chosen value buffers registers wires heads pins masters
set channel [open $reports/clock_trim.rpt a]
puts $channel [format "  chosen: %d register, %d register_wire, %d head and %s pin elements, %.1f ps worst predicted" \
    $registers $wires $heads [join $pins /] $value]
foreach name $slices master $masters from $original {
    if {$master ne $from} {
        puts $channel "    slice_clock_pin_$name: $from to $master"
    }
}
close $channel
if {!$buffers || ![better [score $value $buffers] [score [worst $measured] 0]]} {
    set channel [open $reports/clock_trim.rpt a]
    puts $channel "  no count of elements improves on the measured offsets; nothing changed"
    close $channel
    finish 0
    exit
}

# The edits, on the routed database with the incremental global route open
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $route_clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set trim_cells {}
set trim_nets {}
set index 0
foreach kind {register register_wire head} count [list $registers $wires $heads] {
    for {} {$count > 0} {incr count -1} {
        add_element $kind clock_trim_${pass}_${round}_[incr index]
    }
}
foreach name $slices count $pins {
    for {} {$count > 0} {incr count -1} {
        add_element pin clock_trim_${pass}_${round}_[incr index] $name
    }
}
set resized {}
foreach inst $pin_buffers master $masters from $original {
    if {$master ne $from} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        lappend resized $inst
    }
}
eco_finish [dict create buffers [llength $trim_cells] cells $trim_cells nets $trim_nets skipped {}] $resized {} \
    $reports/clock_trim_${pass}_${round}_congestion.rpt $build_dir/eco_reroute.txt
check_supplies 0
write_db $build_dir/eco_edit.odb
