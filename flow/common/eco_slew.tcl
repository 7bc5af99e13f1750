source flow/common/asap7.tcl
source flow/common/openroad.tcl
# the level (slice or top) names its settings, which set build_dir
set level $::env(FLOW_LEVEL)
source flow/$level/settings.tcl
source flow/slice/reports.tcl
source flow/common/names.tcl
source flow/common/eco.tcl
source flow/$level/eco_load.tcl

# the rerouted database on its own extracted parasitics
if {$level eq "top"} {
    set slice_views_dir $final_slice_views_dir
    load_routed_top constraints/macsec_top_flow.sdc eco
    set layers [list $min_routing_layer-$max_routing_layer $route_clock_layers]
} else {
    load_routed_slice eco
    set layers [list $place_signal_layers $place_clock_layers]
}
eco_begin $build_dir/eco.spef {*}$layers $route_layer_adjustments

set round $::env(FLOW_ECO_ROUND)
set_max_transition $eco_signoff_slew_limit [current_design]
set over [eco_slew_nets]
set_max_transition $eco_slew_limit [current_design]
set reports $build_dir/reports
set channel [open $reports/eco_rounds.rpt a]
puts $channel "round $round: nets over sign-off's slew limit of $eco_signoff_slew_limit ps on the extracted route: [llength $over]"
foreach net $over {
    puts $channel "  [$net getName]"
}
close $channel

if {![llength $over]} {
    set channel [open $build_dir/eco_reroute.txt w]
    puts $channel 0
    close $channel
    exit
}
if {$round > $eco_slew_rounds} {
    error "[llength $over] nets over the slew limit of $eco_signoff_slew_limit ps after $eco_slew_rounds rounds: [lrange [lmap net $over {$net getName}] 0 9]"
}

lassign [eco_split_far_loads $eco_signoff_slew_limit $eco_slew_limit $eco_fanout_buffer] cells nets
if {![llength $cells]} {
    error "no split takes the nets over the slew limit of $eco_signoff_slew_limit ps: [lrange [lmap net $over {$net getName}] 0 9]"
}
set channel [open $reports/eco_rounds.rpt a]
puts $channel "  split: [llength $cells] buffers of $eco_fanout_buffer"
close $channel
eco_finish [dict create buffers 0 cells $cells nets $nets skipped {}] {} {} $reports/eco_round_${round}_congestion.rpt \
    $build_dir/eco_reroute.txt

check_supplies 0
write_db $build_dir/eco_edit.odb
