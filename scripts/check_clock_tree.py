import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_flat_timing import TAGS, default_inputs, load_script, session, stopped

CORNERS = ["slow", "typical", "fast"]

# The port budgets of both levels count from their own mean arrival, so each slice's registers
# must sit at the mean of the top's own: the specification (Clocking) holds the slices' mean
# arrival within 5 ps of the top's registers' mean on the routed, extracted top at the slow and
# the fast corner, and the check reads the typical corner too.
# The registers behind the top's descriptor pins sit at the mean of the whole within the bound
# that sign-off puts on port registers at one level in ASAP7, the larger of 5% of the period and
# 30 ps.
SLICE_OFFSET_PS = 5.0
OFFSET_SHARE = 0.05
OFFSET_LEAST_PS = 30.0

ARRIVALS = r"""
set memories {fakeram7_256x32 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
set registers 0
foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] ni $memories} {
        incr registers
    }
}
set found [::clock_arrival::latencies $memories]
if {![dict exists $found clk]} {
    puts "no register on clk"
    exit 1
}
set clocked {}
dict for {clock pins} $found {
    dict for {pin corners} $pins {
        dict set clocked [get_full_name $pin] 1
    }
}
puts "registers $registers [dict size $clocked]"
puts [format "period %.3f" [get_property [get_clocks clk] period]]

set groups {}
set latency {}
dict for {pin corners} [dict get $found clk] {
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    set name [get_full_name [$pin instance]]
    dict set latency $name $time
    set group top
    regexp {^(u_slice_[0-9]+)/} $name -> group
    dict lappend groups all $time
    dict lappend groups $group $time
}
dict for {group times} $groups {
    puts [format "group %s %d %.1f %.1f %.1f" $group [llength $times] [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

# registers behind the descriptor pins, both ways
set inputs [get_ports -quiet {din*_data* din*_valid dout*_credit}]
set outputs [get_ports -quiet {din*_ready dout*_data* dout*_valid}]
if {[llength $inputs] && [llength $outputs]} {
    set at_ports {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
        set name [get_full_name [$pin instance]]
        if {[dict exists $latency $name]} {
            dict set at_ports $name [dict get $latency $name]
        }
    }
    dict for {name time} $at_ports {
        puts [format "port %s %.1f" $name $time]
    }
}
"""


def measure(args, level, corner):
    netlists, spefs = default_inputs(corner)
    slice_netlist = args.slice_netlist or netlists[1]
    slice_spef = (args.slice_spef or spefs[1][1]).format(corner=corner, tag=TAGS[corner])
    if level == "slice":
        netlists, spefs = [slice_netlist], [(".", slice_spef)]
        design, sdc = "macsec_slice", f"constraints/macsec_slice_{args.mode}.sdc"
    else:
        netlists = [args.top_netlist or netlists[0], slice_netlist]
        spefs = [(".", (args.top_spef or spefs[0][1]).format(corner=corner, tag=TAGS[corner]))] + [(path, slice_spef) for path, _ in spefs[1:]]
        design, sdc = "macsec_top", f"constraints/macsec_top_{args.mode}.sdc"
    script, inputs = load_script(design, netlists, spefs, sdc, corner)
    if script is None:
        return None, inputs
    text, code = session(args.work, f"{level}_{corner}", script + ARRIVALS, args.threads, args.timeout)
    if text is None:
        return None, code
    counted = re.search(r"^registers (\d+) (\d+)$", text, re.M)
    period = re.search(r"^period (\S+)$", text, re.M)
    groups = {name: (int(count), float(low), float(mean), float(high))
              for name, count, low, mean, high in re.findall(r"^group (\S+) (\d+) (\S+) (\S+) (\S+)$", text, re.M)}
    ports = {name: float(time) for name, time in re.findall(r"^port (\S+) (\S+)$", text, re.M)}
    missing = re.search(r"^spef names not found (\d+)$", text, re.M)
    if code != 0 or not counted or not period or "all" not in groups or not missing:
        return None, stopped(text, code, "arrival", f"{args.work}/{level}_{corner}.log")
    if int(missing.group(1)):
        return None, f"{missing.group(1)} SPEF names not found ({args.work}/{level}_{corner}.log)"
    return (int(counted.group(1)), int(counted.group(2)), float(period.group(1)), groups, ports), inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", nargs="+", default=["slice", "top"])
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--mode", default="func", help="a mode that both levels have")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-spef", help="{corner} or {tag} (SS, FF) may stand in the name")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef", help="{corner} or {tag} (SS, FF) may stand in the name")
    parser.add_argument("--work", default="build/checks/clock")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    failures = []
    rows = []
    port_rows = []
    offsets = []
    inputs = set()
    for level in args.levels:
        for corner in args.corners:
            result, detail = measure(args, level, corner)
            if result is None:
                failures.append(f"{level} {corner}: {detail}")
                rows.append((level, corner, "not measured", None))
                continue
            inputs.add(detail)
            registers, clocked, period, groups, ports = result
            if clocked != registers:
                failures.append(f"{level} {corner}: {registers - clocked} of {registers} registers without a clock")
            rows.append((level, corner, "all", groups["all"]))
            if level != "top":
                continue

            bound = max(OFFSET_SHARE * period, OFFSET_LEAST_PS)
            if "top" not in groups:
                failures.append(f"top {corner}: no register of the top's own on clk")
                continue
            slices = sorted(name for name in groups if name.startswith("u_slice_"))
            if len(slices) != 8:
                failures.append(f"top {corner}: registers of {len(slices)} slices on clk, not 8")
            for name in ["top"] + slices:
                rows.append((level, corner, name, groups[name]))
                offset = groups[name][2] - groups["top"][2]
                if name != "top":
                    offsets.append((corner, name, offset))
                if name != "top" and abs(offset) > SLICE_OFFSET_PS:
                    failures.append(f"{name} {corner}: mean arrival {offset:+.1f} ps from the top's registers, bound {SLICE_OFFSET_PS:.1f} ps")

            if not ports:
                failures.append(f"top {corner}: no register found behind the descriptor pins")
                continue
            mean = groups["all"][2]
            name, time = max(ports.items(), key=lambda item: abs(item[1] - mean))
            over = sum(abs(value - mean) > bound for value in ports.values())
            port_rows.append((corner, len(ports), mean, name, time, bound, over))
            if over:
                failures.append(f"top {corner}: {over} of {len(ports)} registers behind the descriptor pins more than {bound:.1f} ps "
                                f"from the mean, worst {name} at {time - mean:+.1f} ps")

    print(f"{'level':<6} {'corner':<6} {'registers':<12} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}  (ps)")
    for level, corner, group, figures in rows:
        if figures is None:
            print(f"{level:<6} {corner:<6} {group}")
            continue
        count, low, mean, high = figures
        print(f"{level:<6} {corner:<6} {group:<12} {count:>6} {low:>7.1f} {mean:>7.1f} {high:>7.1f} {high - low:>7.1f}")
    if offsets:
        print()
        print(f"{'corner':<8} slices' mean arrival against the top's registers' mean (ps), bound {SLICE_OFFSET_PS:.1f}")
        for corner in args.corners:
            row = [(name, offset) for at, name, offset in offsets if at == corner]
            if row:
                print(f"{corner:<8} " + " ".join(f"{name[2:]} {offset:+.1f}" for name, offset in row))
    if port_rows:
        print()
        print(f"{'corner':<6} {'port registers':>14} {'mean':>7} {'bound':>7} {'over':>5}   worst")
        for corner, count, mean, name, time, bound, over in port_rows:
            print(f"{corner:<6} {count:>14} {mean:>7.1f} {bound:>7.1f} {over:>5}   {name} {time - mean:+.1f}")
    for detail in sorted(inputs):
        print(f"read: {detail}")

    if failures:
        print(f"FAIL clock tree: {'; '.join(failures)}")
        sys.exit(1)
    summary = ", ".join(f"{level} {corner} {figures[2]:.1f} ps mean, {figures[3] - figures[1]:.1f} ps skew"
                        for level, corner, group, figures in rows if group == "all")
    print(f"PASS clock tree: {summary}; every register clocked"
          + (f"; slices within {SLICE_OFFSET_PS:.0f} ps of the top's registers (worst {max(abs(o) for _, _, o in offsets):.1f} ps) "
                 "and descriptor registers at the whole's mean within the bound" if offsets else ""))


main()
