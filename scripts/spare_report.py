"""Spare report: the spare cell groups of a wmp database.

    openroad -python -exit scripts/spare_report.py --odb CHECKED.odb \
        --reference 2_floorplan.odb --group flow/spare_group.txt --groups 94 \
        [--chains scan_chains.txt] [--used spares_used.tsv]

Counts the groups and their cells by type, and gives the largest
x-plus-y distance from a placed standard cell to the nearest group with
two free flip-flops and to the nearest free NAND2. Checks that every
spare of the reference database (the floorplan, where flow/spares.tcl
placed them) is in the checked database, of the same master, in the
same place and orientation and FIRM; that every input is on its group's
tie net of the group file's polarity, driven by the group's tie cell
alone; that the supply pins are on VDD and VSS; that no output is loaded; that no spare is in a scan chain or a
clock tree; and that the combinational spares are dont_touch and the
flip-flops are not. Exits 1 with a FAIL line for each broken rule.

With --used, the list of spares that a metal-only change has used (tab
separated: instance, master, function, and the PIN=NET pairs of every
connected pin), the ties, open outputs, dont_touch and chain rules
hold for the free spares alone, and every tie net must be dont_touch.
A spare is free while no output drives another pin. The list must
match the database, every spare that is not free must be in it, and a
used flip-flop must be spliced into its chain where the chain table
says. Presence, place and FIRM hold for every spare.
"""

import argparse
import re
import sys

import odb

SPARE = re.compile(r"^(spare_c(\d+)_r(\d+))_(\w+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
TIES = {"tiehi_0": "hi", "tielo_0": "lo"}
USED_HEADER = ["instance", "master", "function", "pins"]


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def read_group(path):
    cells = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"spares: FAIL group file line not understood: {line}")
        cells.append({"row": int(fields[0]), "cell": fields[1], "master": fields[2], "tie": fields[3]})
    return cells


def kind(cell):
    return cell.rsplit("_", 1)[0]


def plain(name):
    return name.replace("\\", "")


def is_free(inst, group, cell):
    """No output drives another pin. A tie cell's own tie net is no load."""
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isOutputSignal() or net is None:
            continue
        if cell in TIES and net.getName() == f"{group}_{TIES[cell]}":
            continue
        if net.getBTerms() or len(net.getITerms()) > 1:
            return False
    return True


def load_of(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None:
            return f"{iterm.getMTerm().getName()} drives net {plain(net.getName())}"
    return "no output drives a net"


def read_used(path, fail):
    listed = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("used", f"cannot read {path}: {error}")
        return listed
    if not lines or lines[0].rstrip("\r").split("\t") != USED_HEADER:
        fail("used", f"{path} does not begin with the header line " + " ".join(USED_HEADER))
        return listed
    for number, line in enumerate(lines[1:], 2):
        line = line.rstrip("\r")
        if not line.strip():
            continue
        fields = line.split("\t")
        pairs = [pair.split("=", 1) for pair in fields[3].split()] if len(fields) == 4 else []
        if not fields[0] or not pairs or any(len(pair) != 2 or not pair[0] for pair in pairs):
            fail("used", f"line {number} of {path} not understood: {line[:80]}")
            continue
        name = plain(fields[0])
        if name in listed:
            fail("used", f"{name} is listed twice")
            continue
        pins = {}
        for pin, net in pairs:
            if pin in pins:
                fail("used", f"{name}/{pin} is listed twice")
            pins[pin] = plain(net)
        listed[name] = {"master": fields[1], "function": fields[2], "pins": pins}
    return listed


def read_members(text, path, fail):
    """Chain members in order from the table of the stitch: 'CHAIN NAME' a line."""
    chains = {}
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or not fields[0].isdigit():
            fail("chains", f"line {number} of {path} not understood: {line[:80]}")
            continue
        chains.setdefault(int(fields[0]), []).append(plain(fields[1]))
    return chains


def find_inst(block, name):
    inst = block.findInst(name)
    if inst is None:
        inst = block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
    return inst


def scan_source(net):
    """What drives a scan net through buffers: (instance, pin), or ("port", name)."""
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ("port", plain(ports[0].getName()))
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if not re.match(r"(BUF|HB)", inst.getMaster().getName()):
            return (plain(inst.getName()), drivers[0].getMTerm().getName())
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return None


def described(source):
    if source is None:
        return "nothing"
    if source[0] == "port":
        return f"port {source[1]}"
    return "/".join(source)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--group", required=True)
    parser.add_argument("--groups", type=int, required=True, help="the number of groups that the floorplan places")
    parser.add_argument("--chains", help="scan chain table of the stitch (scan_chains.txt lists members)")
    parser.add_argument("--used", help="the used spares of a metal-only change, with the pins as connected")
    parser.add_argument("--limit-um", type=float, default=0.0,
                        help="fail if a placed cell is further than this (x plus y) from a group; 0 leaves it a figure")
    args = parser.parse_args(sys.argv[1:])

    failures = []

    def fail(rule, detail):
        failures.append((rule, detail))

    group_cells = read_group(args.group)
    by_cell = {c["cell"]: c for c in group_cells}
    _, ref = load(args.reference)
    _, block = load(args.odb)
    unit = block.getDbUnitsPerMicron()

    # -----------------------------------------------------------------
    # Presence and place against the reference
    # -----------------------------------------------------------------
    expected = {}
    for inst in ref.getInsts():
        m = SPARE.match(inst.getName())
        if m:
            expected[inst.getName()] = (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
    groups_ref = {SPARE.match(n).group(1) for n in expected}
    if len(groups_ref) != args.groups:
        fail("groups", f"the reference holds {len(groups_ref)} groups, the floorplan places {args.groups}")
    for group in sorted(groups_ref):
        for cell in group_cells:
            if f"{group}_{cell['cell']}" not in expected:
                fail("present", f"the reference lacks {group}_{cell['cell']}")

    spares = {}
    for inst in block.getInsts():
        m = SPARE.match(inst.getName())
        if m:
            spares[inst.getName()] = inst
    for name, (master, location, orient) in sorted(expected.items()):
        inst = spares.get(name)
        if inst is None:
            fail("present", f"{name} is missing")
            continue
        if inst.getMaster().getName() != master:
            fail("master", f"{name} is {inst.getMaster().getName()}, placed as {master}")
        loc = inst.getLocation()
        if (loc[0], loc[1]) != (location[0], location[1]) or inst.getOrient() != orient:
            fail("place", f"{name} at ({loc[0] / unit:.3f}, {loc[1] / unit:.3f}) {inst.getOrient()}, "
                          f"placed at ({location[0] / unit:.3f}, {location[1] / unit:.3f}) {orient}")
        if inst.getPlacementStatus() != "FIRM":
            fail("fixed", f"{name} is {inst.getPlacementStatus()}, not FIRM")
    for name in sorted(set(spares) - set(expected)):
        fail("present", f"{name} is not in the reference")

    # -----------------------------------------------------------------
    # Used spares against the list
    # -----------------------------------------------------------------
    free = {name: is_free(inst, SPARE.match(name).group(1), SPARE.match(name).group(4)) for name, inst in spares.items()}
    judged = set(spares) if args.used is None else {name for name in spares if free[name]}
    listed = read_used(args.used, fail) if args.used is not None else {}
    used_lines = []
    for name, entry in sorted(listed.items()):
        inst = spares.get(name)
        if inst is None:
            found = SPARE.match(name) is None and find_inst(block, name) is not None
            fail("used", f"{name} is listed but {'not a spare' if found else 'not in the database'}")
            continue
        if inst.getMaster().getName() != entry["master"]:
            fail("used", f"{name} is {inst.getMaster().getName()}, the list says {entry['master']}")
        if free[name]:
            fail("used", f"{name} is listed but free, no output drives another pin")
        pins = dict(entry["pins"])
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            net = plain(iterm.getNet().getName()) if iterm.getNet() else ""
            if pin not in pins:
                if net and iterm.getMTerm().getSigType() not in ("POWER", "GROUND"):
                    fail("used", f"{name}/{pin} (on {net}) is not in the list")
                continue
            if pins.pop(pin) != net:
                fail("used", f"{name}/{pin} is on {net or 'no net'}, the list says {entry['pins'][pin] or 'no net'}")
        for pin in sorted(pins):
            fail("used", f"{name} has no pin {pin}, the list names it")
        x, y = inst.getLocation()
        used_lines.append(f"spares: used {name} {inst.getMaster().getName()} at ({x / unit:.3f}, {y / unit:.3f}) um: "
                          f"{entry['function']}")
    if args.used is not None:
        for name in sorted(spares):
            if not free[name] and name not in listed:
                fail("used", f"{name} is not free ({load_of(spares[name])}) but not in the list")

    # -----------------------------------------------------------------
    # Ties, open outputs, dont_touch
    # -----------------------------------------------------------------
    counts = {}
    free_ff = {}
    free_nand = []
    centres = {}
    for name, inst in sorted(spares.items()):
        group, cell = SPARE.match(name).group(1), SPARE.match(name).group(4)
        spec = by_cell.get(cell)
        if spec is None:
            fail("present", f"{name}: no cell {cell} in the group file")
            continue
        counts[kind(cell)] = counts.get(kind(cell), 0) + 1
        box = inst.getBBox()
        centre = ((box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit)
        centres.setdefault(group, []).append(centre)
        register = spec["master"].startswith("SDFH")
        if name in judged and inst.isDoNotTouch() == register:
            fail("dont_touch", f"{name} is {'' if inst.isDoNotTouch() else 'not '}dont_touch")
        loaded = False
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                supply = iterm.getNet()
                want = "VDD" if mterm.getSigType() == "POWER" else "VSS"
                if supply is None or supply.getName() != want:
                    fail("supply", f"{name}/{mterm.getName()} is on {supply.getName() if supply else 'no net'}, not {want}")
                continue
            net = iterm.getNet()
            pin = mterm.getName()
            if name not in judged:
                loaded = loaded or (iterm.isOutputSignal() and net is not None)
                continue
            if iterm.isOutputSignal():
                if cell in ("tiehi_0", "tielo_0"):
                    want = f"{group}_{'hi' if cell == 'tiehi_0' else 'lo'}"
                    if net is None or net.getName() != want:
                        fail("ties", f"{name}/{pin} drives {net.getName() if net else 'nothing'}, not {want}")
                elif net is not None:
                    loaded = True
                    fail("open outputs", f"{name}/{pin} drives net {net.getName()}")
            else:
                want = f"{group}_{spec['tie']}"
                if net is None or net.getName() != want:
                    fail("ties", f"{name}/{pin} is on {net.getName() if net else 'no net'}, not {want}")
        if register and not loaded:
            free_ff.setdefault(group, []).append(centre)
        if cell.startswith("nand2_") and not loaded:
            free_nand.append(centre)

    # Each tie net: its group's tie cell drives it, and only the group's
    # own spares read it, nothing else. A metal-only change edits the tie
    # nets of the groups that it uses and marks them dont_touch again.
    for group in sorted(groups_ref):
        for level in ("hi", "lo"):
            net = block.findNet(f"{group}_{level}")
            if net is None:
                fail("ties", f"net {group}_{level} is missing")
                continue
            if net.getBTerms():
                fail("ties", f"net {group}_{level} reaches a port")
            if args.used is not None and not net.isDoNotTouch():
                fail("dont_touch", f"net {group}_{level} is not dont_touch")
            driver = f"{group}_tie{level}_0"
            for iterm in net.getITerms():
                owner = iterm.getInst().getName()
                if not owner.startswith(group + "_"):
                    fail("ties", f"net {group}_{level} reaches {owner}/{iterm.getMTerm().getName()}")
                elif iterm.isOutputSignal() and owner != driver:
                    fail("ties", f"net {group}_{level} is driven by {owner}/{iterm.getMTerm().getName()} too")

    # -----------------------------------------------------------------
    # Chains and clock trees
    # -----------------------------------------------------------------
    text = ""
    if args.chains:
        try:
            text = open(args.chains).read()
        except OSError as error:
            fail("chains", f"cannot read {args.chains}: {error}")
        for name in spares:
            if name in judged and re.search(r"(^|\s)" + re.escape(name) + r"(\s|$)", text):
                fail("chains", f"{name} is listed in {args.chains}")
    for name, inst in spares.items():
        if name in judged and inst.getMaster().getName().startswith("SDFH"):
            for pin in ("CLK", "SE", "SI"):
                net = inst.findITerm(pin).getNet()
                if net is not None and net.getSigType() == "CLOCK":
                    fail("chains", f"{name}/{pin} is on clock net {net.getName()}")

    # A used flip-flop stands in the chain table, its SI fed from the
    # member before it (or scan_in) and its QN feeding the member after
    # it (or scan_out), through buffers at most.
    used_flops = sorted(name for name, inst in spares.items()
                        if args.used is not None and not free[name] and inst.getMaster().getName().startswith("SDFH"))
    if used_flops and not args.chains:
        fail("chains", "no chain table to find the used flip-flops in: " + ", ".join(used_flops[:5]))
    elif used_flops:
        members = read_members(text, args.chains, fail)
        position = {name: (chain, index) for chain, names in members.items() for index, name in enumerate(names)}
        for name in used_flops:
            if name not in position:
                fail("chains", f"{name} is used but in no chain of {args.chains}")
                continue
            chain, index = position[name]
            names = members[chain]
            want = (names[index - 1], "QN") if index else ("port", f"scan_in[{chain}]")
            got = scan_source(spares[name].findITerm("SI").getNet())
            if got != want:
                fail("chains", f"{name}/SI comes from {described(got)}, not from {described(want)} before it in chain {chain}")
            if index + 1 < len(names):
                after = find_inst(block, names[index + 1])
                source = scan_source(after.findITerm("SI").getNet()) if after is not None else None
                where = f"{names[index + 1]}/SI"
            else:
                port = block.findBTerm(f"scan_out[{chain}]")
                source = scan_source(port.getNet()) if port is not None else None
                where = f"port scan_out[{chain}]"
            if source != (name, "QN"):
                fail("chains", f"{where} comes from {described(source)}, not from {name}/QN before it in chain {chain}")

    # -----------------------------------------------------------------
    # Distances
    # -----------------------------------------------------------------
    group_centre = {}
    for group, points in centres.items():
        group_centre[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    ff_groups = [group_centre[g] for g, points in free_ff.items() if len(points) >= 2]

    def nearest(points, x, y):
        return min(abs(px - x) + abs(py - y) for px, py in points) if points else float("inf")

    # Regions of the standard cells: below the SRAM row, in a gap between
    # two SRAM pairs, or in the SRAM row otherwise (a pair's channel, an
    # edge strip).
    macros = sorted((i.getBBox().xMin() / unit, i.getBBox().xMax() / unit, i.getBBox().yMin() / unit)
                    for i in block.getInsts() if i.getMaster().isBlock())
    row_ly = min((m[2] for m in macros), default=float("inf"))

    def region_of(x, y):
        if y < row_ly:
            return "below the SRAM row"
        for index in range(1, len(macros)):
            if macros[index - 1][1] <= x <= macros[index][0]:
                return "between SRAM pairs" if index % 2 == 0 else "in an SRAM pair's channel"
        return "in the SRAM row's edge strips"

    by_region = {}
    worst_ff = (0.0, None)
    worst_nand = (0.0, None)
    over = 0
    placed = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced() or SPARE.match(inst.getName()) or PHYSICAL.match(master.getName()):
            continue
        placed += 1
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit
        d_ff = nearest(ff_groups, x, y)
        d_nand = nearest(free_nand, x, y)
        region = by_region.setdefault(region_of(x, y), {"cells": 0, "ff": 0.0, "nand": 0.0, "over": 0})
        region["cells"] += 1
        region["ff"] = max(region["ff"], d_ff)
        region["nand"] = max(region["nand"], d_nand)
        region["over"] += d_ff > 18.0
        if d_ff > worst_ff[0]:
            worst_ff = (d_ff, (inst.getName(), x, y))
        if d_nand > worst_nand[0]:
            worst_nand = (d_nand, (inst.getName(), x, y))
        if args.limit_um and d_ff > args.limit_um:
            over += 1
    if placed == 0:
        fail("distance", "no placed standard cell to measure from")
    if args.limit_um and over:
        fail("distance", f"{over} placed cells lie over {args.limit_um} um from a group with two free flip-flops")

    # -----------------------------------------------------------------
    # Report
    # -----------------------------------------------------------------
    print(f"spares: database {args.odb}")
    print(f"spares: {len(group_centre)} groups, {len(spares)} cells "
          f"({len(groups_ref)} groups, {len(expected)} cells placed at the floorplan)")
    print("spares: cells by type: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))
    print(f"spares: {len(ff_groups)} groups with two free flip-flops, {len(free_nand)} free NAND2")
    if args.used is not None:
        print(f"spares: {len(listed)} used spares listed in {args.used}, "
              f"{sum(not value for value in free.values())} spares not free in the database")
        for line in used_lines:
            print(line)
    for label, (distance, where) in (("a group with two free flip-flops", worst_ff), ("a free NAND2", worst_nand)):
        if where:
            print(f"spares: largest distance (x plus y) from a placed standard cell to {label}: "
                  f"{distance:.1f} um, {where[0]} at ({where[1]:.1f}, {where[2]:.1f}) um")
    print(f"spares: {placed} placed standard cells measured")
    for name, region in sorted(by_region.items()):
        print(f"spares: region {name}: {region['cells']} cells, largest distance {region['ff']:.1f} um to two free "
              f"flip-flops and {region['nand']:.1f} um to a free NAND2, {region['over']} cells over 18 um")
    rules = ["groups", "present", "master", "place", "fixed", "used", "dont_touch", "supply", "ties", "open outputs", "chains",
             "distance"]
    for rule in rules:
        found = [d for r, d in failures if r == rule]
        if found:
            print(f"spares: FAIL {rule}: {len(found)}: " + "; ".join(found[:5]))
    if failures:
        print(f"spares: FAIL {len(failures)} findings in {len({r for r, _ in failures})} rules")
        sys.exit(1)
    if args.used is not None:
        print(f"spares: PASS every spare present and in place, {len(listed)} used as listed, "
              "the free ones tied, with open outputs and in no chain")
    else:
        print("spares: PASS every spare present, in place, tied, with open outputs and in no chain")


main()
