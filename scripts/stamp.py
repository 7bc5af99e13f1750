#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import subprocess
import sys

# prints "name value" for the common settings and those of the stage and the stages before it,
# or for every setting when no known stage is named
SETTINGS_DUMP = r"""
set stages {synth floorplan pdn place scan cts route eco final}
set index [lsearch $stages [lindex $argv 1]]
set later [expr {$index < 0 ? {} : [lrange $stages [expr {$index + 1}] end]}]
set before [concat [info globals] before]
source [lindex $argv 0]
foreach name [lsort [info globals]] {
    if {$name in $before} continue
    if {[lindex [split $name _] 0] in $later} continue
    if {[array exists $name]} {
        puts "$name [lsort -stride 2 -index 0 [array get $name]]"
    } else {
        puts "$name [set $name]"
    }
}
"""


def settings_lines(spec):
    path, _, stage = spec.partition(":")
    result = subprocess.run(["tclsh", "/dev/stdin", path, stage], input=SETTINGS_DUMP,
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"stamp: can't read {path}: {result.stderr.strip()}")
    digest = hashlib.sha256(result.stdout.encode()).hexdigest()
    return [f"{digest}  {spec}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--value", action="append", default=[])
    parser.add_argument("--settings", action="append", default=[])
    args = parser.parse_args()

    lines = []
    for name in args.files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: {name} is missing")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    for spec in args.settings:
        lines += settings_lines(spec)
    for value in args.value:
        lines.append(f"{hashlib.sha256(value.encode()).hexdigest()}  value")
    text = "\n".join(lines) + "\n"

    stamp = pathlib.Path(args.stamp)
    old = stamp.read_text() if stamp.is_file() else ""
    if text == old:
        return
    changed = sorted(set(text.splitlines()) - set(old.splitlines()))
    names = ", ".join(line.split("  ", 1)[1] for line in changed)
    print(f"{stamp.name}: {names if old else 'first run'}")
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
