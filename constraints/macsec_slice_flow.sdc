# core clock
create_clock -name clk -period 888.889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# No case analysis on scan_en or test_mode. Placement, the clock tree and repair then see
# functional and shift paths at once, and the clock reaches every register through the ICGs.

# Sign-off times each corner in a session of its own, and its port budgets count from the register
# nearest that corner's mean clock arrival. With several corners in one session at_mean_arrival
# takes the register nearest the mean at all of them, which read cfgup_ready's path 2.4 ps
# shorter than sign-off's setup view (relayout-1). The flow takes the register nearest the slow
# corner's mean among those within a picosecond of the mean at every other corner.
source /opt/signoff/sdc.tcl
proc slow_corner_reference {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means slow]} {
        return [at_mean_arrival $clock]
    }
    set ranked {}
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} continue
        set times [dict get $rising $name]
        if {![dict exists $times slow]} continue
        set slow [expr {abs([dict get $times slow] - [dict get $means slow])}]
        set other 0.0
        dict for {corner time} $times {
            if {$corner ne "slow"} {
                set other [expr {max($other, abs($time - [dict get $means $corner]) - 1e-12)}]
            }
        }
        lappend ranked [list [expr {max($slow, $other)}] [sta::get_full_name $pin] $pin]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    return [list -clock $name -reference_pin $pin]
}
set flow_port_reference [slow_corner_reference clk]

source constraints/macsec_slice_common.sdc

# scan_en and the scan inputs switch only in shift mode, which sign-off times at the 10 ns shift
# period without exception, and case analysis holds them (or the multiplexers that select
# them) in every at-speed mode. Here they get seven core periods (5.87 ns after their input
# delay, under the 6 ns of the shift budget), so their endpoints stop leading setup repair.
# The shift simulation asserts that no clock edge follows a change of them sooner.
set_multicycle_path -setup 7 -from [get_ports {scan_en scan_in*}]
set_multicycle_path -hold 6 -from [get_ports {scan_en scan_in*}]
