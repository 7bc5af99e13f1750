# Probe of top-flat-5, not part of the flow: the slices' offset from the top's registers on a saved
# top database, first on the placement estimate (every clock wire on the tree stage's layer) and
# then on a fresh global route with the route stage's layers and adjustments.
# Run from the project's root: FLOW_THREADS=3 DB=build/macsec_top/cts.odb OUT=offsets.txt
#   openroad -exit -no_init -no_splash -threads 3 runs/top-flat-5-offsets.tcl
source flow/common/asap7.tcl
source flow/common/openroad.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/slice/reports.tcl
read_db $::env(DB)
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [cell_libs $corner $vts] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $slice_views_dir/${slice_master}_$corner.lib
}
set ::clock_tree_built 1
read_constraints constraints/macsec_top_flow.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_propagated_clock [all_clocks]
set out $::env(OUT)
file delete $out
estimate_parasitics -placement
set channel [open $out a]
puts $channel "== placement estimate"
close $channel
report_slice_clock $out {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $route_clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing
set channel [open $out a]
puts $channel "== global routing estimate"
close $channel
report_slice_clock $out {slow fast}
