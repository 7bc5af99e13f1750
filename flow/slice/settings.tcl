set design macsec_slice
set build_dir build/macsec_slice
# a trial of a stage writes to a scratch folder of its own and reads the stage before from there
if {[info exists ::env(FLOW_SLICE_BUILD)]} {
    set build_dir $::env(FLOW_SLICE_BUILD)
}

set vts {L R SL}
set dont_use {DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

set synth_period 888.889
set synth_clock_gate {ICGx1_ASAP7_75t_R ENA:CLK:GCLK SE}
set synth_clock_gate_min_registers 4
# Registers that drive these output ports keep their enable on D. The uplink's registers load
# while cfgup_ready is high, and behind a clock gate that enable met the gate's clock 140 ps
# before the registers' mean, from which the port's budget counts: setup at the gate missed by
# 8.3 ps on d38f2e5's slice, where the ungated bits of the same bus had 35 ps.
set synth_clock_gate_exclude {cfgup_*}
set synth_abc_driver BUFx2_ASAP7_75t_L
set synth_abc_load 3.9
set synth_tie_high {TIEHIx1_ASAP7_75t_L H}
set synth_tie_low {TIELOx1_ASAP7_75t_L L}
set synth_pass_buffer {BUFx2_ASAP7_75t_L A Y}

set floorplan_cell_area 3393.6
set floorplan_registers 7190
set floorplan_scan_growth_per_register [expr {0.27 * 0.27}]
set floorplan_lockup_latches 80
set floorplan_lockup_area [expr {0.81 * 0.27}]
set floorplan_scan_area [expr {$floorplan_cell_area + $floorplan_registers * $floorplan_scan_growth_per_register + $floorplan_lockup_latches * $floorplan_lockup_area}]
set floorplan_repair_growth 0.12
set floorplan_memory_inputs 494
set floorplan_hold_buffers_per_input 5
set floorplan_hold_buffer_area [expr {0.27 * 0.27}]
set floorplan_hold_area [expr {$floorplan_memory_inputs * $floorplan_hold_buffers_per_input * $floorplan_hold_buffer_area}]
set floorplan_tap_area 82.0
set floorplan_memory_area [expr {16.72 * 84 + 8.36 * 42 + 8.36 * 33.6 + 3 * 8.36 * 28}]
set floorplan_final_area [expr {$floorplan_scan_area * (1 + $floorplan_repair_growth) + $floorplan_hold_area + $floorplan_tap_area + $floorplan_memory_area}]
set floorplan_utilization 0.52
set floorplan_core_side [expr {ceil(sqrt($floorplan_final_area / $floorplan_utilization) / 0.54) * 0.54}]
set floorplan_core_margin 0.54
set floorplan_port_band 8.0
set floorplan_halo 2.0
set floorplan_tap_distance 25
set floorplan_memories {
    fakeram_256x128    west  MY 30.5  0
    fakeram7_256x32    north R0 31.0  0
    fakeregfile_64x64  north R0 62.0 18.0
    fakeregfile_128x64 south R0 75.0  0
}
# The top stands a VDD and VSS pair of M7 straps astride the slice's middle and repeats it at
# this pitch (pdn_m7_pitch in the top's settings). A north or south memory moves along its edge so
# that its middle lies under the middle of the nearest pair, where the crossings of both rails
# meet vias on the memory's own middle straps. Off that spot the current of one rail runs along
# M6 to its crossing, up to 0.9 um for VSS at g_rob_word[2].
set floorplan_memory_feed_pitch 6.144
set floorplan_pins {
    north {din_* dout_*}
    south {pnreq_* pnrsp_* bankreq_* bankrsp_* cfgup_* cfgbc_* bist_* scan_* test_mode rst_n slice_id*}
}

# cells at a row's end beside a memory halo draw their current along 18 nm rails to the nearest
# strap, and the 1.8 um pitch keeps that run short
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 1.8
set pdn_m5_offset 0.252
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch 5.4
set pdn_m6_offset 0.513
# straps of exactly this width take the kit's slotted V4, which counts as eight cuts
set pdn_memory_m5_width 0.216
set pdn_memory_m5_spacing 0.072
set pdn_memory_m5_pitch 5.4
set pdn_memory_m5_offset 1.2
# two more pairs stand over the middle of the 8.36 um memories, because the ir solver draws a
# memory's current from the middle of each M4 bar
set pdn_memory_band_pitch [expr {2 * ($pdn_memory_m5_width + $pdn_memory_m5_spacing)}]
set pdn_memory_band_offset [expr {8.36 / 2 - 0.75 * $pdn_memory_band_pitch}]
# core straps run to 1 um from a memory's north and south edges, which have no pins, to reach the
# last rail and M6 strap there
set pdn_memory_halo [list $floorplan_halo 1.0 $floorplan_halo 1.0]

set place_density 0.55
set place_signal_layers M2-M6
set place_clock_layers M4-M6
set place_layer_adjustment 0.25
set place_port_buffer BUFx2_ASAP7_75t_L

set scan_chains 8
set scan_balance 0.02
set scan_lockup_cell DLLx1_ASAP7_75t_L
set scan_port_buffer BUFx2_ASAP7_75t_L
set scan_enable_leaf_buffer BUFx4_ASAP7_75t_L
set scan_enable_leaf_tile 8.0
# a dense tile of registers holds about a hundred: more loads than BUFx4 drives within the slew limit
set scan_enable_leaf_loads 24
set scan_enable_branch_buffer BUFx8_ASAP7_75t_L
set scan_enable_branch_tile 32.0
set scan_chain_end_exclusions {*.meta*}

set cts_wire_layer M5
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_memory_levels 2
set cts_hold_margin 10
# dout_credit's hold pad (see flow/slice/cts.tcl): SLVT buffers, at most this many, to this much
# over the tree's hold margin (ps)
set cts_credit_pad_buffer BUFx2_ASAP7_75t_SL
set cts_credit_pad_limit 12
set cts_credit_pad_extra 3
set cts_clock_slew_limit 60
# skew among the flops at the slow corner on placement parasitics, lockup latches apart
set cts_skew_target 40
set cts_balance_buffer BUFx2_ASAP7_75t_L
set cts_balance_buffer_delay 15

set route_layer_adjustments {M2 0.6 M3 0.45 M4 0.2 M5 0.15 M6 0.15}
set route_setup_margin 45
# The tree's hold margin, not more. At 30 ps the route stage added 8,500 hold buffers, 8,381 of them
# on scan-in pins, for 622 um2 (slice-signoff-3), where the first pass at 10 ps left 29 shift
# endpoints to the extracted slice (slice-eco-1). The ECO's hold pass repairs those.
set route_hold_margin 10
set route_fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# sign-off's slew limit is 320 ps at the slow corner, and drivers over 260 ps go one step up
source flow/common/eco_settings.tcl
set eco_hold_margin 5
# the buffer that takes a net's far loads where the wire, not the driver, is slow
set eco_fanout_buffer BUFx8_ASAP7_75t_R

# fill of every flavour, because the placer fills beside each cell with its own implant
set final_fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
