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
# flat timing counts. The flow adds it as uncertainty at the slices' clock pins. The din ports
# carry the whole margin: with 12 ps of it taken back there by a minimum input delay, release-3's
# flat timing read din0_data[157] into slice 0's u_lookup.din_data_port[157] 5.1 ps short of hold
# at fast, where the views read +7.1 ps. Their minimum input delay is the budget's 0 ps.
#
# dout_credit is the one port whose path is a window between setup at slow and hold at fast,
# and for it the flow's figures are set to read what flat timing reads. Release-3's routed top,
# timed path by path at each slice's dout_credit pin, read hold at fast within 1.6 ps of flat
# timing with the 12 ps below, and setup at slow 24.4 to 26.6 ps better than flat timing, whose
# reference is the whole's mean and whose OCV reaches the credit register's own clock path; how
# much of the difference each part makes was not separated. So the flow's
# maximum input delay on dout_credit is the budget's 578 ps and 27 ps more, and its minimum
# input delay 12 ps. These are models of flat timing for the flow's repairs; sign-off and flat
# timing keep the budget's delays.
set_clock_uncertainty -setup 47 [get_pins u_slice_*/clk]
set_clock_uncertainty -hold 20 [get_pins u_slice_*/clk]
set_input_delay {*}$outside -max [expr {$descriptor_out + 27}] [get_ports dout*_credit]
set_input_delay {*}$outside -min 12 [get_ports dout*_credit]

