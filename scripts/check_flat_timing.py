import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

MODES = ["func", "shift", "capture", "bist", "tap"]
CORNERS = ["slow", "fast"]
SLICES = [f"u_slice_{index}" for index in range(8)]
# sign-off names its ASAP7 corners by the kit's Liberty tags
TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
SETUP_UNCERTAINTY_PS = 27.0

# descriptor links at the top's pins, with the delay outside the block
INTERFACES = [
    ("din in", "-from", "din*_data* din*_valid", 400.0),
    ("din ready out", "-to", "din*_ready", 400.0),
    ("dout out", "-to", "dout*_data* dout*_valid", 578.0),
    ("dout credit in", "-from", "dout*_credit", 578.0),
]

# A connection that the block's netlist has no port for stops the load, because sta only warns
# and times on with the pin left open (a block with split ports under a top that connects buses).
# The port budgets take the mean arrival of the built tree, so the parasitics come first.
# They are read again after the constraints, since a load set later is timed wrongly until then.
LOAD = r"""
source flow/common/asap7.tcl

foreach lib [concat [cell_libs {corner} {{L R SL}}] [memory_libs] {{{libraries}}}] {{
    read_liberty $lib
}}
foreach netlist {{{netlists}}} {{
    read_verilog $netlist
}}
sta::redirect_string_begin
link_design {design}
set log [sta::redirect_string_end]
puts $log
set unbound [regexp -all -inline -line {{^.*instance \S+ port \S+ not found.*$}} $log]
if {{[llength $unbound]}} {{
    puts "unbound ports: [llength $unbound]"
    exit 1
}}

proc read_parasitics {{}} {{
    foreach {{path file}} {{{spefs}}} {{
        if {{$path eq "."}} {{
            read_spef $file
        }} else {{
            read_spef -path $path $file
        }}
    }}
}}

read_parasitics
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {{read_sdc {sdc}}} message]
set log [sta::redirect_string_end]
puts $log
if {{$failed}} {{
    puts "read_sdc: $message"
    exit 1
}}
set unmatched [regexp -all -inline -line {{^.*(?:not found|matched no|no objects).*$}} $log]
if {{[llength $unmatched]}} {{
    puts "unmatched: [llength $unmatched]"
    exit 1
}}
set_propagated_clock [all_clocks]
sta::redirect_string_begin
read_parasitics
set log [sta::redirect_string_end]
puts $log
puts "spef names not found [llength [regexp -all -inline -line {{^.*not found.*$}} $log]]"

# drivers without parasitics, counted only where the net has a load
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set counts {{unannotated 0 partial 0}}
set kind ""
foreach line [split $report \n] {{
    set name [string trim $line]
    if {{[regexp {{^Found \d+ (partially )?unannotated}} $name -> partially]}} {{
        set kind [expr {{$partially eq "" ? "unannotated" : "partial"}}]
        continue
    }}
    if {{$name eq "" || $kind eq ""}} continue
    set pin [sta::find_pin $name]
    if {{$pin eq "NULL" || $pin eq ""}} {{
        puts "unknown driver $name"
        dict incr counts $kind
        continue
    }}
    set edges [[lindex [$pin vertices] end] out_edge_iterator]
    set loads 0
    while {{[$edges has_next]}} {{
        if {{[[$edges next] role] eq "wire"}} {{
            incr loads
        }}
    }}
    $edges finish
    if {{$loads}} {{
        puts "driver without parasitics: $name"
        dict incr counts $kind
    }}
}}
puts "annotation [dict get $counts unannotated] [dict get $counts partial]"
"""

TIMING = r"""
report_checks -path_delay max -digits 1 -format full_clock_expanded -fields {{slew cap}}
report_checks -path_delay min -digits 1 -format full_clock_expanded
foreach side {{max min}} {{
    puts [format "slack %s %.1f %.1f" $side \
        [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}}
puts [format "period %.3f" [get_property [get_clocks clk] period]]

proc worst {{side option patterns}} {{
    set ports [get_ports -quiet $patterns]
    if {{![llength $ports]}} {{
        return none
    }}
    set slack ""
    foreach end [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {{
        set value [get_property $end slack]
        if {{$slack eq "" || $value < $slack}} {{
            set slack $value
        }}
    }}
    return [expr {{$slack eq "" ? "none" : [format %.1f $slack]}}]
}}

foreach {{label option patterns}} {{{interfaces}}} {{
    puts "interface {{$label}} [worst max $option $patterns] [worst min $option $patterns]"
}}
"""


def default_inputs(corner):
    netlists = ["build/signoff/macsec_top/layout/final.v", "build/signoff/macsec_slice/layout/final.v"]
    block = f"build/signoff/macsec_slice/parasitics/{TAGS[corner]}.spef"
    spefs = [(".", f"build/signoff/macsec_top/parasitics/{TAGS[corner]}.spef")] + [(instance, block) for instance in SLICES]
    return netlists, spefs


def given_inputs(args, corner):
    spefs = []
    for entry in args.spef:
        path, _, file = entry.rpartition("=")
        spefs.append((path or ".", file.format(corner=corner, tag=TAGS[corner])))
    return args.netlist, spefs


def session(work, name, script, threads, timeout):
    os.makedirs(work, exist_ok=True)
    with open(f"{work}/{name}.tcl", "w") as file:
        file.write(script)
    try:
        with open(f"{work}/{name}.log", "w") as log:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", str(threads), f"{work}/{name}.tcl"],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {timeout} s ({work}/{name}.log)"
    with open(f"{work}/{name}.log") as log:
        return log.read(), result.returncode


# libraries: timing models of blocks that are read in place of their netlists
def load_script(design, netlists, spefs, sdc, corner, libraries=()):
    missing = [file for file in netlists + [file for _, file in spefs] + [sdc] + list(libraries) if not os.path.isfile(file)]
    if missing:
        return None, f"missing {', '.join(sorted(set(missing)))}"
    script = LOAD.format(corner=corner, netlists=" ".join(netlists), design=design, libraries=" ".join(libraries),
                         spefs=" ".join(f"{path} {file}" for path, file in spefs), sdc=sdc)
    described = [f"netlists {' '.join(netlists)}"]
    if spefs:
        described.append(f"parasitics {spefs[0][1]}" + (f" and {len(spefs) - 1} copies of {spefs[1][1]}" if len(spefs) > 1 else ""))
    else:
        described.append("no parasitics")
    return script, "; ".join(described)


# why the load script gave up, when it says
def stopped(text, code, lines, log):
    reason = re.search(r"^(unbound ports|unmatched): \d+$", text, re.M)
    return f"sta stopped with code {code} before its {lines} lines{', ' + reason.group(0) if reason else ''} ({log})"


# Names in a SPEF that sta could not place, and loaded drivers without or with partial
# parasitics. A block net that drives two of its ports is stitched only in part at the top, so
# partial annotation is shown and not judged.
def annotation(text):
    missing = re.search(r"^spef names not found (\d+)$", text, re.M)
    counts = re.search(r"^annotation (\d+) (\d+)$", text, re.M)
    if not missing or not counts:
        return None
    return [int(missing.group(1)), int(counts.group(1)), int(counts.group(2))]


def run(args, mode, corner):
    netlists, spefs = given_inputs(args, corner) if args.netlist else default_inputs(corner)
    if args.no_parasitics:
        spefs = []
    script, inputs = load_script(args.design, netlists, spefs, args.sdc.format(mode=mode), corner)
    if script is None:
        return None, inputs
    interfaces = " ".join(f"{{{label}}} {option} {{{patterns}}}" for label, option, patterns, _ in INTERFACES)
    text, code = session(args.work, f"{mode}_{corner}", script + TIMING.format(interfaces=interfaces), args.threads, args.timeout)
    if text is None:
        return None, code
    figures = dict((side, (float(wns), float(tns))) for side, wns, tns in re.findall(r"^slack (max|min) (\S+) (\S+)$", text, re.M))
    period = re.search(r"^period (\S+)$", text, re.M)
    ports = {label: (setup, hold) for label, setup, hold in re.findall(r"^interface \{(.+)\} (\S+) (\S+)$", text, re.M)}
    counts = annotation(text)
    if code != 0 or set(figures) != {"max", "min"} or not period or len(ports) != len(INTERFACES) or counts is None:
        return None, stopped(text, code, "slack", f"{args.work}/{mode}_{corner}.log")
    figures["annotation"] = counts
    figures["period"] = float(period.group(1))
    figures["ports"] = ports
    return figures, inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="macsec_top")
    parser.add_argument("--netlist", action="append", default=[], help="netlist, top level first")
    parser.add_argument("--spef", action="append", default=[], help="[INSTANCE=]FILE, with {corner} or {tag} (SS, FF) in FILE")
    parser.add_argument("--no-parasitics", action="store_true", help="bring-up only, never passes")
    parser.add_argument("--sdc", default="constraints/macsec_top_{mode}.sdc")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--work", default="build/checks/flat")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=1, help="sessions at once, each with --threads")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    rows = []
    failures = []
    inputs = set()
    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda session: run(args, *session), sessions))
    for (mode, corner), (figures, detail) in zip(sessions, results):
        rows.append((mode, corner, figures))
        if figures is None:
            if detail not in failures:
                failures.append(detail if detail.startswith("missing") else f"{mode} {corner}: {detail}")
            continue
        inputs.add(detail)
        for side, label in (("max", "setup"), ("min", "hold")):
            if figures[side][0] < 0:
                failures.append(f"{mode} {corner} {label} {figures[side][0]:.1f} ps")
        unresolved, unannotated, _ = figures["annotation"]
        if unresolved:
            failures.append(f"{mode} {corner} {unresolved} SPEF names not found")
        if unannotated and not args.no_parasitics:
            failures.append(f"{mode} {corner} {unannotated} loaded drivers without parasitics")
        for label, (setup, hold) in figures["ports"].items():
            if setup == "none" or hold == "none":
                failures.append(f"{mode} {corner} no path on {label}")

    print(f"{'mode':<8} {'corner':<6} {'setup WNS':>10} {'TNS':>10} {'hold WNS':>10} {'TNS':>10} {'SPEF miss':>9} {'no RC':>6} {'part RC':>8}")
    for mode, corner, figures in rows:
        if figures is None:
            print(f"{mode:<8} {corner:<6} {'not timed':>10}")
            continue
        unresolved, unannotated, partial = figures["annotation"]
        print(f"{mode:<8} {corner:<6} {figures['max'][0]:>10.1f} {figures['max'][1]:>10.1f} {figures['min'][0]:>10.1f} {figures['min'][1]:>10.1f}"
              f" {unresolved:>9} {unannotated:>6} {partial:>8}")
    print("times in ps; SPEF miss counts names that sta did not find, no RC and part RC the loaded drivers without or with partial parasitics")

    # port budgets: the time left at the top's descriptor pins, pin to first register
    print()
    print(f"{'mode':<8} {'corner':<6} {'interface':<16} {'setup':>8} {'hold':>8} {'budget':>8} {'used':>8}")
    for mode, corner, figures in rows:
        if figures is None:
            continue
        for label, _, _, outside in INTERFACES:
            setup, hold = figures["ports"][label]
            budget = figures["period"] - outside - SETUP_UNCERTAINTY_PS
            used = f"{budget - float(setup):.1f}" if setup != "none" and args.design == "macsec_top" else "-"
            budget = f"{budget:.1f}" if args.design == "macsec_top" else "-"
            print(f"{mode:<8} {corner:<6} {label:<16} {setup:>8} {hold:>8} {budget:>8} {used:>8}")
    print("budget is the period less the delay outside the top's pins and the setup uncertainty, used is the budget less the slack")
    for detail in sorted(inputs):
        print(f"read: {detail}")

    if args.no_parasitics:
        failures.append("timed without parasitics, a bring-up run")
    if failures:
        print(f"FAIL flat timing: {'; '.join(failures)}")
        sys.exit(1)
    worst_setup = min(figures["max"][0] for _, _, figures in rows)
    worst_hold = min(figures["min"][0] for _, _, figures in rows)
    print(f"PASS flat timing: {args.design}, {len(args.modes)} modes at {' and '.join(args.corners)}, "
          f"worst setup {worst_setup:.1f} ps, worst hold {worst_hold:.1f} ps")


if __name__ == "__main__":
    main()
