# Probe of relayout-2 (not part of the flow or of CI): the slow corner's clock arrival at the
# output of each buffer of the top's slice tree, its register-side delay elements and the root of
# the registers' tree, on the tree's placement estimate (PROBE_STAGE=cts) or on the routed top's
# extraction (PROBE_STAGE=final). Run from a checkout of d96c5e1 whose build/ holds that run's
# top, with FLOW_THREADS set:
#   FLOW_THREADS=2 PROBE_STAGE=cts openroad -exit -no_init -no_splash -threads 2 runs/relayout-2-trunk.tcl
source flow/common/asap7.tcl
source flow/common/openroad.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
set stage $::env(PROBE_STAGE)
read_db build/macsec_top/$stage.odb
source $platform_dir/liberty_suppressions.tcl
set views [expr {$stage eq "cts" ? "build/macsec_top/slice" : "build/macsec_top/slice_final"}]
foreach lib [cell_libs slow $vts] {
    read_liberty $lib
}
read_liberty $views/${slice_master}_slow.lib
read_constraints constraints/macsec_top_flow.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_propagated_clock [all_clocks]
if {$stage eq "cts"} {
    estimate_parasitics -placement
} else {
    read_spef build/macsec_top/final_slow.spef
}
report_wns
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match slice_clock* $name] && $name ne "clkbuf_0_clk"} continue
    set times [::clock_arrival::at_vertex [lindex [[get_pins $name/Y] vertices] 0] rise 1]
    if {![dict size $times]} {
        error "no clock arrival at $name/Y"
    }
    puts [format "ARR %-36s %8.1f  %s" $name [expr {[lindex [dict values [lindex [dict values $times] 0]] 0] * 1e12}] \
        [[$inst getMaster] getName]]
}
