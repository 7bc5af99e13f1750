source flow/common/asap7.tcl
source flow/common/openroad.tcl
source flow/slice/settings.tcl
source flow/slice/reports.tcl
source flow/common/names.tcl
source flow/common/eco.tcl

source flow/slice/eco_load.tcl

# Hold repair of the routed slice, after setup repair and the clock's slew repair, on the clock as
# it now stands (eco.odb). It adds buffers on data pins only, and no later step of the ECO edits
# a clock net; the clock check at the stage's end compares every clock net with the record
# written here. In slice-eco-2 the router took one trunk 128 um round on M2 and M3, which left
# 206 ps of slew at its buffers and clocked their registers 90 ps late; such a net is mended by
# the clock's slew repair before this session reads the clock.
load_routed_slice eco
set block [ord::get_db_block]
eco_begin $build_dir/eco.spef $place_signal_layers $place_clock_layers $route_layer_adjustments
set reports $build_dir/reports
set pass $::env(FLOW_ECO_PASS)
eco_write_clock_signature $reports/clock_hold.sig

set left [eco_strayed_clock_nets $eco_clock_slew_limit]
set hold [eco_hold_buffers $eco_hold_margin $eco_hold_buffer $eco_hold_buffer_delay $eco_hold_buffer_delay_slow {}]

eco_write_hold $reports/eco_hold_$pass.rpt $pass $hold $left $eco_clock_slew_limit
eco_finish $hold {} {} $reports/eco_hold_${pass}_congestion.rpt $build_dir/eco_reroute.txt

check_supplies 0
write_db $build_dir/eco_edit.odb
