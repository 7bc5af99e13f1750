import argparse
import os
import re
import sys

import odb

CHAINS = 8
BALANCE_PCT = 2.0
SLICE_MASTER = "macsec_slice"
SLICE_ORDER = ["0", "1", "2", "3", "7", "6", "5", "4"]
STEP_LIMIT = 100000


class Broken(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def pin_name(iterm):
    return plain(iterm.getMTerm().getName())


def find_pin(inst, name):
    for iterm in inst.getITerms():
        if pin_name(iterm) == name:
            return iterm
    return None


def output_net(inst, names):
    for name in names:
        iterm = find_pin(inst, name)
        if iterm is not None and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def is_register(master):
    return master.getName().startswith(("SDF", "DFF"))


# The asynchronously reset flops of the top take the chain through a multiplexer on D, and hold
# buffers may stand between them.
def muxed_register(mux):
    net = output_net(mux, ["Y"])
    for _ in range(STEP_LIMIT):
        if net is None:
            return None
        below = None
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if pin_name(iterm) == "D" and master.startswith("DFFASRHQN"):
                return iterm.getInst()
            if master.startswith(("BUF", "HB")) and pin_name(iterm) == "A":
                below = output_net(iterm.getInst(), ["Y"])
        net = below
    return None


# The multiplexer takes the chain on one input of its A pair and scan_en on the other. Scan
# insertion puts the chain on A2, and timing repair may swap the pair's pins (top-signoff-2).
def scan_enabled(mux, pin):
    other = find_pin(mux, "A1" if pin == "A2" else "A2")
    return other is not None and other.getNet() is not None and plain(other.getNet().getName()).startswith("scan_en")


# Scan inputs fed by a net, through buffers, since the chain net also carries functional loads.
def next_stages(net):
    found = []
    queue = [net]
    seen = set()
    while queue:
        current = queue.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("port", plain(bterm.getName()), None))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            name = master.getName()
            pin = pin_name(iterm)
            if master.isBlock() and pin.startswith("scan_in["):
                found.append(("slice", pin, inst))
            elif name.startswith("SDF") and pin == "SI":
                found.append(("flop", pin, inst))
            elif name.startswith("DLL") and pin == "D":
                found.append(("latch", pin, inst))
            elif name.startswith("AO22") and pin in ("A1", "A2") and scan_enabled(inst, pin) \
                    and muxed_register(inst) is not None:
                found.append(("flop", pin, muxed_register(inst)))
            elif name.startswith(("BUF", "HB")) and pin == "A":
                below = output_net(inst, ["Y"])
                if below is not None:
                    queue.append(below)
    return found


def trace(block, chain, slice_chains):
    ports = {plain(bterm.getName()): bterm for bterm in block.getBTerms()}
    start = f"scan_in[{chain}]"
    if start not in ports or ports[start].getNet() is None:
        raise Broken(f"{start} is missing or unconnected")
    net = ports[start].getNet()
    flops = latches = 0
    slices = []
    unlatched = []
    latched = False
    visited = set()
    last = start
    for _ in range(STEP_LIMIT):
        stages = next_stages(net)
        if len(stages) != 1:
            where = plain(net.getName())
            if not stages:
                raise Broken(f"chain {chain} stops at net {where} after {last}, {flops} flops in")
            named = ", ".join(f"{plain(inst.getName()) + '/' if inst else ''}{pin}" for _, pin, inst in stages)
            raise Broken(f"chain {chain} forks at net {where} into {named}")
        kind, pin, inst = stages[0]
        if kind == "port":
            if pin != f"scan_out[{chain}]":
                raise Broken(f"chain {chain} ends on {pin}")
            return flops, latches, slices, unlatched
        if inst.getId() in visited:
            raise Broken(f"chain {chain} loops at {plain(inst.getName())}")
        visited.add(inst.getId())
        last = plain(inst.getName())
        if kind == "flop":
            flops += 1
            latched = False
            net = output_net(inst, ["QN", "Q"])
        elif kind == "latch":
            latches += 1
            latched = True
            net = output_net(inst, ["Q"])
        else:
            if not latched:
                unlatched.append(plain(inst.getName()))
            latched = False
            index = re.fullmatch(r"scan_in\[(\d+)\]", pin).group(1)
            if index not in slice_chains:
                raise Broken(f"chain {chain} enters {plain(inst.getName())}/{pin}, and the slice has no traced chain {index}")
            flops += slice_chains[index][0]
            latches += slice_chains[index][1]
            slices.append(plain(inst.getName()).rsplit("_", 1)[-1])
            net = output_net(inst, [f"scan_out[{index}]"])
        if net is None:
            raise Broken(f"chain {chain}: {plain(inst.getName())} drives nothing")
    raise Broken(f"chain {chain} runs past {STEP_LIMIT} stages")


def read_block(path):
    if not os.path.isfile(path):
        raise Broken(f"{path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        raise Broken(f"can't read {path}")
    return db.getChip().getBlock()


def check_level(label, path, slice_chains):
    block = read_block(path)
    registers = sum(1 for inst in block.getInsts() if is_register(inst.getMaster()))
    copies = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == SLICE_MASTER)
    chains = {}
    for chain in range(CHAINS):
        chains[str(chain)] = trace(block, chain, slice_chains)

    problems = []
    own = sum(chain[0] for chain in chains.values()) - copies * sum(chain[0] for chain in slice_chains.values())
    if own != registers:
        problems.append(f"the chains hold {own} of the {registers} registers of {label}")
    for chain, (_, _, slices, unlatched) in chains.items():
        if copies and slices != SLICE_ORDER:
            problems.append(f"chain {chain} passes the slices in order {' '.join(slices) or 'none'}")
        if unlatched:
            problems.append(f"chain {chain} enters {', '.join(unlatched)} without a lockup latch")
    lengths = [chain[0] for chain in chains.values()]
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    if spread > BALANCE_PCT:
        problems.append(f"lengths differ by {spread:.2f}%")
    return chains, spread, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slice_db")
    parser.add_argument("top_db", nargs="?")
    args = parser.parse_args()

    levels = [("slice", args.slice_db)] + ([("top", args.top_db)] if args.top_db else [])
    results = {}
    slice_chains = {}
    for label, path in levels:
        try:
            chains, spread, problems = check_level(label, path, slice_chains)
        except Broken as error:
            print(f"FAIL scan chains: {label}: {error}")
            sys.exit(1)
        results[label] = (chains, spread, problems)
        if label == "slice":
            slice_chains = chains

    print(f"{'level':<6} {'chain':>5} {'flops':>7} {'latches':>8}   slices")
    for label, (chains, _, _) in results.items():
        for chain, (flops, latches, slices, _) in chains.items():
            print(f"{label:<6} {chain:>5} {flops:>7} {latches:>8}   {' '.join(slices)}")

    summary = []
    problems = []
    for label, (chains, spread, level_problems) in results.items():
        lengths = [chain[0] for chain in chains.values()]
        latches = sum(chain[1] for chain in chains.values())
        summary.append(f"{label} {min(lengths)} to {max(lengths)} flops ({spread:.2f}%), {latches} lockup latches")
        problems += [f"{label}: {problem}" for problem in level_problems]
    if problems:
        print(f"FAIL scan chains: {'; '.join(problems)}")
        sys.exit(1)
    print(f"PASS scan chains: {'; '.join(summary)}, limit {BALANCE_PCT:.0f}%")


main()
