import argparse
import os
import subprocess
import sys

import odb

# The outline was sized for the target with allowances for repair and hold buffers, and the
# floorplan check holds its projection to the same band, so the built slice is judged alike.
TOLERANCE_POINTS = 2.0
PHYSICAL = ("FILLER", "DECAP")
TAPS = ("TAPCELL",)


def fail(message):
    print(f"FAIL slice utilization: {message}")
    sys.exit(1)


def target(settings):
    script = "source [lindex $argv 0]; puts $floorplan_utilization"
    result = subprocess.run(["tclsh", "/dev/stdin", settings], input=script, capture_output=True, text=True)
    try:
        value = float(result.stdout.strip())
    except ValueError:
        fail(f"no floorplan_utilization in {settings}: {result.stderr.strip() or result.stdout.strip()}")
    return 100.0 * value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slice_db")
    parser.add_argument("settings")
    args = parser.parse_args()

    goal = target(args.settings)
    if not os.path.isfile(args.slice_db):
        fail(f"{args.slice_db} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.slice_db)
    if db.getChip() is None:
        fail(f"can't read {args.slice_db}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu

    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        name = master.getName()
        if master.isBlock():
            areas["macros"] += area
        elif name.startswith(TAPS):
            areas["taps"] += area
        elif name.startswith(PHYSICAL):
            areas["fill"] += area
        else:
            areas["cells"] += area
    if not areas["cells"] or not areas["macros"]:
        fail(f"{args.slice_db} holds no standard cells or no macros")

    used = areas["cells"] + areas["taps"] + areas["macros"]
    utilization = 100.0 * used / core_area
    outside_macros = 100.0 * (areas["cells"] + areas["taps"]) / (core_area - areas["macros"])

    print(f"{'item':<34} {'area (um2)':>11}")
    print(f"{'standard cells':<34} {areas['cells']:>11.1f}")
    print(f"{'well taps':<34} {areas['taps']:>11.1f}")
    print(f"{'macros':<34} {areas['macros']:>11.1f}")
    print(f"{'fill and decap, not counted':<34} {areas['fill']:>11.1f}")
    print(f"{'core':<34} {core_area:>11.1f}")
    print(f"{'cells outside the macros':<34} {outside_macros:>10.1f}%")

    verdict = "PASS" if abs(utilization - goal) <= TOLERANCE_POINTS else "FAIL"
    print(f"{verdict} slice utilization: {utilization:.1f}% (cells, taps and macros over the core), "
          f"target {goal:.0f} +- {TOLERANCE_POINTS:.0f} points")
    sys.exit(verdict == "FAIL")


main()
