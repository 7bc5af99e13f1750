import argparse
import os
import sys

import odb

LIMIT_PCT = 28.0
FLAVOURS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
SLICE_MASTER = "macsec_slice"
SLICE_COPIES = 8


def flavour(name):
    for suffix, label in FLAVOURS.items():
        if name.endswith("_ASAP7_75t" + suffix):
            return label
    return None


# logic cells by flavour, physical-only cells apart, blocks by master
def count(path, problems):
    if not os.path.isfile(path):
        problems.append(f"{path} does not exist")
        return None, None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        problems.append(f"can't read {path}")
        return None, None
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0, "physical": 0}
    blocks = {}
    unknown = set()
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            blocks[name] = blocks.get(name, 0) + 1
        elif name.startswith(PHYSICAL):
            counts["physical"] += 1
        elif flavour(name):
            counts[flavour(name)] += 1
        else:
            unknown.add(name)
    if unknown:
        problems.append(f"{path} holds masters of no known flavour: {', '.join(sorted(unknown))}")
    if not counts["SLVT"] + counts["LVT"] + counts["RVT"]:
        problems.append(f"no logic cell counted in {path}")
        return None, None
    return counts, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slice_db")
    parser.add_argument("top_db")
    args = parser.parse_args()

    problems = []
    rows = []
    slice_counts, _ = count(args.slice_db, problems)
    if slice_counts:
        rows.append(("slice", slice_counts))
    top_counts, top_blocks = count(args.top_db, problems)
    if top_counts:
        rows.append(("top's own", top_counts))
        copies = top_blocks.get(SLICE_MASTER, 0)
        if copies != SLICE_COPIES:
            problems.append(f"{args.top_db} holds {copies} copies of {SLICE_MASTER}, not {SLICE_COPIES}")
        elif slice_counts:
            rows.append((f"top with {copies} slices", {key: top_counts[key] + copies * slice_counts[key] for key in slice_counts}))

    print(f"{'level':<20} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'share':>7} {'excluded':>9}")
    shares = []
    for label, figures in rows:
        share = 100.0 * figures["SLVT"] / (figures["SLVT"] + figures["LVT"] + figures["RVT"])
        shares.append(f"{label} {share:.1f}%")
        if share > LIMIT_PCT:
            problems.append(f"{label} {share:.1f}% over {LIMIT_PCT:.0f}%")
        print(f"{label:<20} {figures['SLVT']:>8} {figures['LVT']:>8} {figures['RVT']:>8} {share:>6.1f}% {figures['physical']:>9}")
    print("share of logic cells, fill, taps and decap excluded")

    if problems:
        print(f"FAIL slvt share: {'; '.join(problems)}")
        sys.exit(1)
    print(f"PASS slvt share: {', '.join(shares)}, limit {LIMIT_PCT:.0f}%")


main()
