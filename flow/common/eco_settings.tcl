# Settings of the timing ECO that the slice and the top share. Each level sets its own
# eco_hold_margin after sourcing this file.
set eco_slew_limit 260
# sign-off's slew limit at the slow corner, which no pin may exceed once the ECO's repair is done
set eco_signoff_slew_limit 320
set eco_drive_steps {p33 p5 p67 1 2 3 4 5 6 8 10 12 13 14 16 20 24}
# their slow and fast views differ in arcs, and the timer crashes after such a swap
set eco_setup_keep {HA* XNOR2* XOR2*}
set eco_setup_margin 15
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_buffer_delay 11
set eco_hold_buffer_delay_slow 25
# Clock nets whose sinks see a slower edge get a stronger driver, or are routed again, before the
# clock is measured, in at most the given rounds; what is left is listed in reports/eco_clock.rpt.
set eco_clock_slew_limit 60
set eco_clock_rounds 3
# passes of the clock's measurement and hold repair, each again after the clock check finds a
# clock net changed since them, before the stage stops
set eco_clock_passes 3
set eco_route_iterations 8
set eco_reroute_halo 0.0
# rounds of judging slew on the extracted reroute and splitting what is over, before the stage stops
set eco_slew_rounds 3
