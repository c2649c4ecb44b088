"""Spare report: the spare cell groups of a wmp database.

    openroad -python -exit scripts/spare_report.py --odb CHECKED.odb \
        --reference 2_floorplan.odb --group flow/spare_group.txt --groups 94 \
        [--chains scan_chains.tsv] [--out report.txt]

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
"""

import argparse
import re
import sys

import odb

SPARE = re.compile(r"^(spare_c(\d+)_r(\d+))_(\w+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--group", required=True)
    parser.add_argument("--groups", type=int, required=True, help="the number of groups that the floorplan places")
    parser.add_argument("--chains", help="scan chain table of the stitch (scan_chains.txt lists members)")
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
        if inst.isDoNotTouch() == register:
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
    # own spares read it, nothing else.
    for group in sorted(groups_ref):
        for level in ("hi", "lo"):
            net = block.findNet(f"{group}_{level}")
            if net is None:
                fail("ties", f"net {group}_{level} is missing")
                continue
            if net.getBTerms():
                fail("ties", f"net {group}_{level} reaches a port")
            for iterm in net.getITerms():
                owner = iterm.getInst().getName()
                if not owner.startswith(group + "_"):
                    fail("ties", f"net {group}_{level} reaches {owner}/{iterm.getMTerm().getName()}")

    # -----------------------------------------------------------------
    # Chains and clock trees
    # -----------------------------------------------------------------
    if args.chains:
        try:
            text = open(args.chains).read()
        except OSError as error:
            fail("chains", f"cannot read {args.chains}: {error}")
            text = ""
        for name in spares:
            if re.search(r"(^|\s)" + re.escape(name) + r"(\s|$)", text):
                fail("chains", f"{name} is listed in {args.chains}")
    for name, inst in spares.items():
        if inst.getMaster().getName().startswith("SDFH"):
            for pin in ("CLK", "SE", "SI"):
                net = inst.findITerm(pin).getNet()
                if net is not None and net.getSigType() == "CLOCK":
                    fail("chains", f"{name}/{pin} is on clock net {net.getName()}")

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
    for label, (distance, where) in (("a group with two free flip-flops", worst_ff), ("a free NAND2", worst_nand)):
        if where:
            print(f"spares: largest distance (x plus y) from a placed standard cell to {label}: "
                  f"{distance:.1f} um, {where[0]} at ({where[1]:.1f}, {where[2]:.1f}) um")
    print(f"spares: {placed} placed standard cells measured")
    for name, region in sorted(by_region.items()):
        print(f"spares: region {name}: {region['cells']} cells, largest distance {region['ff']:.1f} um to two free "
              f"flip-flops and {region['nand']:.1f} um to a free NAND2, {region['over']} cells over 18 um")
    rules = ["groups", "present", "master", "place", "fixed", "dont_touch", "supply", "ties", "open outputs", "chains", "distance"]
    for rule in rules:
        found = [d for r, d in failures if r == rule]
        if found:
            print(f"spares: FAIL {rule}: {len(found)}: " + "; ".join(found[:5]))
    if failures:
        print(f"spares: FAIL {len(failures)} findings in {len({r for r, _ in failures})} rules")
        sys.exit(1)
    print("spares: PASS every spare present, in place, tied, with open outputs and in no chain")


main()
