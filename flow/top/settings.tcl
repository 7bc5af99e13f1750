set design macsec_top
set build_dir build/macsec_top
# a trial of a stage writes to a scratch folder of its own and reads the stage before from there
if {[info exists ::env(FLOW_TOP_BUILD)]} {
    set build_dir $::env(FLOW_TOP_BUILD)
}
set vts {L R SL}
set supply_voltage 0.7
set dont_use {DFFHQx4_ASAP7_75t_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# hardened slice
set slice_master macsec_slice
set slice_instance_pattern {u_slice_([0-7])}
set slice_source build/macsec_slice/cts.odb
set slice_spef ""
set slice_constraints constraints/macsec_slice_func.sdc
set slice_views_dir build/macsec_top/slice
# The routed slice's mean insertion exceeds that of its tree by this much (ps), measured from the
# third pass's two sets of views of the same slice (slow 246.0 against 173.8 ps, slice-signoff-4).
# The views written from the tree carry it, so that the top balances to the routed slice. The
# first pass's figures (92.1, 80.5, 73.4) left the top balanced 19 ps late.
set slice_tree_growth {slow 72.2 typical 59.9 fast 54.7}

# synthesis
set synth_period 888.889
set synth_clock_gate {ICGx1_ASAP7_75t_R ENA:CLK:GCLK SE}
set synth_clock_gate_min_registers 4
set synth_abc_driver BUFx2_ASAP7_75t_L
set synth_abc_load 3.9
set synth_tie_high {TIEHIx1_ASAP7_75t_L H}
set synth_tie_low {TIELOx1_ASAP7_75t_L L}
set synth_pass_buffer {BUFx2_ASAP7_75t_L A Y}

# floorplan
set floorplan_slice_columns 4
set floorplan_channel_width 8.064
set floorplan_edge_channel 6.48
set floorplan_channel_limit 10.0
set floorplan_track_grid 0.576
set floorplan_slice_halo 1.08
set floorplan_tap_cell TAPCELL_ASAP7_75t_L
set floorplan_tap_distance 25

# spine: east-west layers, the share of their tracks left to signals that cross it, and the
# slice pins that run to the crossbar at its centre or to the TAP and BIST control at its west end
set floorplan_spine_layers {M4 M6}
set floorplan_spine_track_share 0.5
set floorplan_spine_centre_groups {pnreq pnrsp bankreq bankrsp cfgup}
set floorplan_spine_broadcast_groups {cfgbc}
set floorplan_spine_west_groups {bist}
set floorplan_spine_chain_groups {scan_in}
set floorplan_spine_chain_crossings 2

# pins
set floorplan_pin_layer_horizontal M4
set floorplan_pin_layer_vertical M5
set floorplan_descriptor_ports {din%_data* din%_valid din%_ready dout%_data* dout%_valid dout%_credit}
set floorplan_west_ports {clk rst_n tck trst_n tms tdi tdo scan_en test_mode scan_in* scan_out*}

# power grid
set pdn_bump_pitch 50.0
set pdn_bump_size 16.0
set pdn_mesh_pitch 5.0
set pdn_mesh_width 1.44
set pdn_m7_pitch 6.144
set pdn_m7_width 0.544
set pdn_m7_spacing 0.096
set pdn_slice_halo 0.54
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 5.4
set pdn_m5_offset 0.3
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch 5.4
set pdn_m6_offset 0.513

# static drop: the top's share of the limit at 1.25 times full-rate power, each slice at the
# workload power of its own sign-off run
set pdn_ir_limit_pct 2.0
set pdn_ir_load_scale 1.25
set pdn_ir_slice_power 0.0481
set pdn_ir_mesh_resistance 0.01

# routing
set min_routing_layer M2
set max_routing_layer M7
set max_supply_layer M9

# placement
set place_density 0.55
# the slice views come from the slice with its chains and tree built
set place_slice_chains_stitched 1

# scan
set scan_chains 8
set scan_balance 0.02
set scan_slice_order {0 1 2 3 7 6 5 4}
set scan_slice_chain_report build/macsec_slice/reports/scan_chains.rpt
set scan_lockup_cell DLLx1_ASAP7_75t_L
set scan_mux_cell AO22x1_ASAP7_75t_L
set scan_inverter INVx2_ASAP7_75t_L
set scan_enable_root_buffer BUFx16f_ASAP7_75t_L
set scan_enable_leaf_buffer BUFx4_ASAP7_75t_L
set scan_enable_leaf_tile 8.0
# a tile of the crossbar's queues holds up to 88 flops, more than a BUFx4 drives within the slew limit
set scan_enable_leaf_loads 24
set scan_enable_branch_buffer BUFx8_ASAP7_75t_L
set scan_enable_branch_tile 32.0
set scan_enable_trunk_buffer BUFx12f_ASAP7_75t_L
set scan_enable_trunk_tile 128.0
set scan_chain_end_exclusions {*.meta*}
# The TAP's registers run on tck in the functional modes, where a scan input at the head of a
# chain would make one of them a port register of the TAP's clock, so no chain starts there.
set scan_chain_start_exclusions {u_test_access.*}
# registers that end no chain's top segment, whose last register feeds the crossing latch at the
# first slice's pin
set scan_segment_end_exclusions {u_test_access.*}

# clock tree
set cts_wire_layer M5
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_hold_margin 10
set cts_cluster_size 12
set cts_cluster_diameter 30
set cts_max_wire_length 100
set cts_slice_middle_buffer BUFx16f_ASAP7_75t_L
# Repeaters on the slice tree's trunk and arms at most this far apart (um). Over the 130 um from
# the middle buffer to each hub the slew reached 95 ps at the slow corner.
set cts_slice_trunk_step 90
# the slices' registers against the top's own, at the slow and at the fast corner (ps)
set cts_slice_tolerance 12
set cts_slice_delay_limit 12
# register-side delay elements besides cts_root_buffer, an SLVT buffer and the wire pair's buffer
set cts_slice_slvt_buffer BUFx12_ASAP7_75t_SL
set cts_slice_wire_buffer BUFx16f_ASAP7_75t_SL
# The specification's limit holds at the typical corner. The tree is built to it at the slow
# corner, where a clock pin's slew is 1.05 (long wires) to 1.6 times its typical slew.
set cts_clock_slew_limit 60
set cts_slew_sizes {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cts_skew_target 50
set cts_balance_buffer BUFx2_ASAP7_75t_L
set cts_balance_leaf_buffer BUFx8_ASAP7_75t_L
set cts_balance_buffer_delay 18
# a clock net with one load whose wire is at least this long (um) gets its slew buffer half way
set cts_split_distance 20
# the TAP's rising-edge registers on clk within this of the top's mean (ps), with the
# multiplexer's clk input taken from the tree within this reach of it (um, rectilinear)
set cts_tap_tolerance 15
set cts_tap_reach 80
set cts_select_buffer BUFx4_ASAP7_75t_L

# The tree checks its slew on a trial global route, so the route stage's layers are set here,
# where the tree stage's stamp sees them.
# M2 and M3 keep more of their tracks free and M4 to M7 take the demand, to shorten detailed routing
set cts_layer_adjustments {M2 0.6 M3 0.45 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
# Clock nets keep to the layers whose resistance the tree was built with (M5). Routed on M2 and M3
# as well, the top's mean insertion rose by 57 ps at global route and the slices' pins spread by 15 ps.
set cts_clock_layers M4-M7

# routing and final
set route_layer_adjustments $cts_layer_adjustments
set route_clock_layers $cts_clock_layers
set route_setup_margin 45
# Design repair on global-route parasitics aims this share (%) below the slew and load limits, and
# splits signal wires longer than this (um): see Floorplan, Top, Long wires in the specification.
set route_slew_margin 20
set route_max_wire_length 150
# Hold is repaired to the tree's margin. Once the tree is repaired to 10 ps, some 4,700 scan links
# between neighbouring flops of one leaf sit 10 to 20 ps above hold at the fast corner, and a 20 ps
# margin here took them all into repair, which then ran for more than an hour.
set route_hold_margin $cts_hold_margin
set route_fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# final timing on the routed slice's own views, whose outline and pins are those of its tree
set final_slice_source build/macsec_slice/final.odb
set final_slice_spef build/macsec_slice/final.spef
set final_slice_views_dir build/macsec_top/slice_final

# Clock trim of the routed top in its ECO (flow/top/clock_trim.tcl): the slices' mean
# register arrival against the top's registers' mean, at slow and fast, within the tolerance
# (ps), in at most the given rounds of edits. Specification, Clocking bounds the offset at 5 ps;
# the other half is left to the difference between the flow's extraction and sign-off's. A
# register-side buffer drives the registers' tree from the branch, as the tree's root buffer
# does, and a wire pair's two buffers the trunk step between them and then that tree; the head
# buffer drives one buffer of the slices' trunk and the pin buffer one slice's pin buffer. Their
# kinds keep different shares of their slow delay at fast, so that a mix meets both corners.
# The register-side buffer drives the registers' tree's first level: a BUFx12 there left 65.6 ps
# of slew at its loads in relayout-4, over the ECO's clock slew limit of 60 ps.
set eco_trim_tolerance 2.5
set eco_trim_rounds 2
set eco_trim_common_limit 6
set eco_trim_pin_limit 4
set eco_trim_register_buffer BUFx16f_ASAP7_75t_L
set eco_trim_wire_buffer BUFx16f_ASAP7_75t_SL
set eco_trim_slice_buffer BUFx2_ASAP7_75t_R
set eco_trim_pin_buffer BUFx4_ASAP7_75t_L

# timing ECO on the routed top, from its extracted parasitics and the routed slice's views
# Sign-off's slew limit is 320 ps at the slow corner, and drivers over 260 ps go one step up.
source flow/common/eco_settings.tcl
# flat timing reads hold inside a partition 4 to 6 ps worse than the partition alone
set eco_hold_margin 6
# The slices' dout_credit pins come straight from the top's ports and leave a window of about
# 50 ps of setup at slow against 13 ps of hold at fast, which two BUFx2_R at the pin overran by
# 4.6 ps of setup (27 and 29 ps each at slow). The SLVT buffer gives 10.8 against 17.3 ps in its
# tables (1.6 to 1, against 1.8 for RVT); with its wire at the pin about 9 and 19 ps are counted.
set eco_hold_window_buffer {BUFx2_ASAP7_75t_SL 9 19}
# BUFx2_R at a slice's pin, with its wire, measured 26.7 to 28.9 ps at slow on the routed top
set eco_hold_buffer_delay_slow 28
# the buffer put half way along a long net that the strongest driver leaves over the slew limit
set eco_split_buffer BUFx12f_ASAP7_75t_L
# the buffer that takes a net's far loads where the reroute left it over sign-off's limit
set eco_fanout_buffer $eco_split_buffer
