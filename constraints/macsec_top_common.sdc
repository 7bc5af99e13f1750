set period [get_property [get_clocks clk] period]
set tck_period [get_property [get_clocks tck] period]
set core_clocks [get_clocks clk]
set tap_clocks [get_clocks tck]

# TAP clock
# In the sign-off modes test_mode selects the TAP registers' clock, but OpenSTA's clock network
# still sees both clocks through the gates of the multiplexer and calls those registers multiply
# clocked. The multiplexer's last gate therefore carries a clock of its own, generated from the
# selected one (tap_master, set by the mode). That gate inverts, and it drives the falling-edge
# registers directly and the rising-edge ones through the inverter of u_test_access.tap_clk.
if {[info exists tap_master]} {
    set tap_inverter [get_cells -of_objects [get_pins -of_objects [get_nets u_test_access.tap_clk] -filter "direction == output"]]
    if {![string match INV* [get_property $tap_inverter ref_name]]} {
        error "u_test_access.tap_clk is not driven by an inverter"
    }
    set tap_gate [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $tap_inverter -filter "direction == input"]] -filter "direction == output"]
    create_generated_clock -name tap_clk -source [get_ports $tap_master] -combinational -invert $tap_gate
    set_clock_uncertainty -setup 27 [get_clocks tap_clk]
    set_clock_uncertainty -hold 8 [get_clocks tap_clk]
    if {$tap_master eq "tck"} {
        set tap_clocks [get_clocks {tck tap_clk}]
    } else {
        set core_clocks [get_clocks {clk tap_clk}]
    }
}

# slew limit
# The cell libraries hold their pins to 320 ps, and the slices' views carry no limit, so this
# line is what holds the slices' input pins to it in every mode, in the flow's repair as in
# sign-off's electrical check.
set_max_transition 320 [current_design]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# A memory with only a typical view carries twice the derate. The memories sit inside the
# slices, whose own views include it, so this binds only a memory placed at the top.
set typical_only [get_lib_cells -quiet */fake*]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# descriptor input links from the egress pipeline
set descriptor_in 400
set descriptor_in_ports [get_ports {din*_data* din*_valid}]
set_input_delay {*}$outside -max $descriptor_in $descriptor_in_ports
set_input_delay {*}$outside -min 0 $descriptor_in_ports
set_output_delay {*}$outside -max $descriptor_in [get_ports din*_ready]
set_output_delay {*}$outside -min 0 [get_ports din*_ready]

# descriptor output links to the crypto engines
set descriptor_out 578
set descriptor_out_ports [get_ports {dout*_data* dout*_valid}]
set_output_delay {*}$outside -max $descriptor_out $descriptor_out_ports
set_output_delay {*}$outside -min 0 $descriptor_out_ports
set_input_delay {*}$outside -max $descriptor_out [get_ports dout*_credit]
set_input_delay {*}$outside -min 0 [get_ports dout*_credit]

# scan ports
set test [expr {0.4 * $period}]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $test $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# test access port
# Where tck clocks the TAP, it reaches the TAP's registers only as the generated clock of the
# multiplexer's inverting gate, so the ports count from that clock's falling edge, which is the
# rising edge of tck.
if {[info exists tap_master] && $tap_master eq "tck"} {
    set tap_outside [concat [at_mean_arrival tap_clk] -clock_fall]
} else {
    set tap_outside [at_mean_arrival tck]
}
set tap [expr {0.4 * $tck_period}]
set_input_delay {*}$tap_outside -max $tap [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max $tap [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# TCK and the core clock meet only in the BIST handshake, through two-flop synchronizers.
# Each crossing is bounded by one core clock period, so that the status a toggle qualifies
# settles before the toggle is seen, and has no hold check.
set_max_delay -ignore_clock_latency -from $core_clocks -to $tap_clocks $period
set_false_path -hold -from $core_clocks -to $tap_clocks
set_max_delay -ignore_clock_latency -from $tap_clocks -to $core_clocks $period
set_false_path -hold -from $tap_clocks -to $core_clocks

# No scan chain starts on a TAP register (the scan stage's scan_chain_start_exclusions), so no
# scan input reaches a register that tck clocks. The false path that stood here for such a head
# matched no path in release-3, and sign-off's exceptions check failed on it.

# In test mode the TAP's registers run on the core clock while tms, tdi and tdo keep their TCK
# budgets, which the tester holds for a whole TCK period. Those port paths are bounded by it.
set_max_delay -ignore_clock_latency -from [get_ports {tms tdi}] -to $core_clocks $tck_period
set_max_delay -ignore_clock_latency -from $core_clocks -to [get_ports tdo] $tck_period

# rst_n is asynchronous at the pin and reaches the reset synchronizer (the core in test mode)
# within one core clock period, counted from the pin. It has no hold check. Its input delay has
# no reference pin, because the maximum delay ignores the capture latency, and a launch at the
# registers' mean arrival would take that latency (some 600 ps at the slow corner) off the period.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
set_false_path -hold -from [get_ports rst_n]

# trst_n is asynchronous and reaches every TAP register within half a TCK period, before the
# next falling edge, counted from the pin as rst_n is. It has no hold check.
set_input_delay -clock tck 0 [get_ports trst_n]
set_max_delay -ignore_clock_latency -from [get_ports trst_n] [expr {0.5 * $tck_period}]
set_false_path -hold -from [get_ports trst_n]
