source flow/common/asap7.tcl
source flow/common/openroad.tcl
source flow/top/settings.tcl
# the routed slice's own views, as the top's final timing and sign-off read it
set slice_views_dir $final_slice_views_dir
source flow/top/views.tcl
source flow/slice/reports.tcl
source flow/common/names.tcl
source flow/common/eco.tcl
source flow/top/eco_load.tcl

# Hold repair of the routed top, on the clock as the trim's last round measured it (trim.odb,
# flow/top/clock_trim.tcl), after setup repair and the clock's slew repair. It adds buffers on
# data pins only, and no later step of the ECO edits a clock net; the clock check at the stage's
# end compares every clock net with the record written here.
load_routed_top constraints/macsec_top_flow.sdc trim
set block [ord::get_db_block]
eco_begin $build_dir/trim.spef $min_routing_layer-$max_routing_layer $route_clock_layers $route_layer_adjustments
set reports $build_dir/reports
set pass $::env(FLOW_ECO_PASS)
eco_write_clock_signature $reports/clock_hold.sig

# Clock nets still over the ECO's clock slew limit are the ones that its slew repair left
# (reports/eco_clock.rpt); they are listed and keep their wires.
set left [eco_strayed_clock_nets $eco_clock_slew_limit]

# Buffers in front of a slice's pin stand at the pin, on the slice's edge.
set hold [eco_hold_buffers $eco_hold_margin $eco_hold_buffer $eco_hold_buffer_delay $eco_hold_buffer_delay_slow \
    {} 1 $eco_hold_window_buffer]
# the TAP's endpoints that sign-off's tck modes time apart, listed by eco_tap.tcl
set channel [open $build_dir/eco_tap.txt]
foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} continue
    lassign $line name count
    set pin [eco_pin $name]
    if {$pin eq ""} {
        error "eco_tap.txt names $name, which is no pin"
    }
    set hold [eco_insert_chain $hold [sta::sta_to_db_pin $pin] $count $eco_hold_buffer 1]
    dict lappend hold skipped "$name ($count buffers for sign-off's tck modes)"
}
close $channel

eco_write_hold $reports/eco_hold_$pass.rpt $pass $hold $left $eco_clock_slew_limit
eco_finish $hold {} {} $reports/eco_hold_${pass}_congestion.rpt $build_dir/eco_reroute.txt

check_supplies 0
write_db $build_dir/eco_edit.odb
