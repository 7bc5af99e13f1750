# core clock
create_clock -name clk -period 888.889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test clock, asynchronous to the core clock
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 27 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# No case analysis on scan_en or test_mode. Placement, the clock tree and repair then see
# functional and shift paths at once, and the clock reaches every register through the ICGs
# and the TAP's clock multiplexer.

source constraints/macsec_top_common.sdc

# test_mode is static in every mode and held by case analysis at sign-off. Here it is left free
# only so that both clocks reach the TAP's registers, so its own paths are not timed. Otherwise
# the gating check on the TAP's clock multiplexer would draw a chain of hold buffers, and the
# recovery checks of the TAP's falling-edge registers, half a core period, would draw repair.
set_false_path -from [get_ports test_mode]

# Every mode in which tck clocks the TAP holds scan_en at 0, so neither scan_en nor a scan input
# reaches a TAP register then, and their paths to the TAP's registers are still timed on clk
# through the multiplexer. Only their tck captures are left out, which otherwise lead the flow's
# setup repair (420 ps over in the first pass, and scan_in[0] at -255.5 ps in top-cts-6).
set_false_path -from [get_ports {scan_en scan_in*}] -to [get_clocks tck]

# scan_en and the scan inputs switch only in shift mode, which sign-off times at the 10 ns shift
# period without exception, and case analysis holds them (or the multiplexers that select
# them) in every at-speed mode. Here they get seven core periods (5.87 ns after their input
# delay, under the 6 ns of the shift budget), so their endpoints stop leading setup repair.
# The shift simulation asserts that no clock edge follows a change of them sooner.
set_multicycle_path -setup 7 -from [get_ports {scan_en scan_in*}]
set_multicycle_path -hold 6 -from [get_ports {scan_en scan_in*}]

# The slices' timing views leave out their own OCV on the paths from their pins to their
# registers, up to 21 ps of setup at the slow corner and 12 ps of hold at the fast one, which
# flat timing counts. The flow adds it as uncertainty at the slices' clock pins. The descriptor
# ports' minimum input delay takes the hold part back on the paths from the top's ports, so that
# dout_credit keeps the window between setup and hold that its pins need, and only the paths
# from the top's registers carry it.
set_clock_uncertainty -setup 47 [get_pins u_slice_*/clk]
set_clock_uncertainty -hold 20 [get_pins u_slice_*/clk]
set_input_delay {*}$outside -min 12 [get_ports {din*_data* din*_valid dout*_credit}]
