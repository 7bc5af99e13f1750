set period [get_property [get_clocks clk] period]

# port drivers and loads in the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have only a typical view, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fake*]

source /opt/signoff/sdc.tcl
if {[info exists flow_port_reference]} {
    set outside $flow_port_reference
    unset flow_port_reference
} else {
    set outside [at_mean_arrival clk]
}

# descriptor input link
set descriptor_in 450
set descriptor_in_ports [get_ports {din_data* din_valid}]
set_input_delay {*}$outside -max $descriptor_in $descriptor_in_ports
set_input_delay {*}$outside -min 0 $descriptor_in_ports
set_output_delay {*}$outside -max $descriptor_in [get_ports din_ready]
set_output_delay {*}$outside -min 0 [get_ports din_ready]

# descriptor output link to the crypto engine
set descriptor_out 628
set descriptor_out_ports [get_ports {dout_data* dout_valid}]
set_output_delay {*}$outside -max $descriptor_out $descriptor_out_ports
set_output_delay {*}$outside -min 0 $descriptor_out_ports
set_input_delay {*}$outside -max $descriptor_out [get_ports dout_credit]
set_input_delay {*}$outside -min 0 [get_ports dout_credit]

# crossbar, configuration and BIST, registered on both sides of the boundary
set spine [expr {0.6 * $period}]
set spine_patterns {pnreq_* pnrsp_* bankreq_* bankrsp_* cfgup_* cfgbc_* bist_*}
set spine_inputs [get_ports -filter "direction == input" $spine_patterns]
set spine_outputs [get_ports -filter "direction == output" $spine_patterns]
set_input_delay {*}$outside -max $spine $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max $spine $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# core reset, from a register of the top's synchronizer beside the slice's pin
set reset [expr {0.2 * $period}]
set_input_delay {*}$outside -max $reset [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# slice number, from tie cells in the top
set tie [expr {0.1 * $period}]
set_input_delay {*}$outside -max $tie [get_ports slice_id*]
set_input_delay {*}$outside -min 0 [get_ports slice_id*]

# scan and test mode
set test [expr {0.4 * $period}]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $test $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
