"""Spare cell inventory of a wmp database, as a reStructuredText document.

    openroad -python -exit scripts/spare_inventory.py --odb 6_final.odb \
        --group flow/spare_group.txt --run RUN --out doc/spare_inventory.rst

Writes the cells of a group by kind, with their master, width, area and
leakage at TT, and every group with its place and region. The leakage
of a cell is that of the Liberty state its ties hold it in (the kit's
LVT TT tables at 0.7 V and 25 C), averaged over the states that the
ties leave open, such as a flip-flop's stored value.
"""

import argparse
import glob
import gzip
import itertools
import os
import re
import sys

import odb

SPARE = re.compile(r"^(spare_c(\d+)_r(\d+))_(\w+)$")
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")


def read_group(path):
    cells = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            row, cell, master, tie = line.split()
            cells.append({"row": int(row), "cell": cell, "master": master, "tie": tie})
    return cells


def liberty_cells(masters):
    """For each master, its leakage entries (value, when) on VDD and its input pins."""
    found = {}
    for path in sorted(glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_*_LVT_TT_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            text = lib.read()
        for master in masters:
            if master in found:
                continue
            start = text.find(f"cell ({master})")
            if start < 0:
                continue
            end = text.find("\n  cell (", start + 1)
            body = text[start:end if end > 0 else len(text)]
            entries = []
            for group in re.finditer(r"leakage_power \(\) \{(.*?)\}", body, re.S):
                inner = group.group(1)
                value = re.search(r"value : ([-0-9.eE]+);", inner)
                when = re.search(r'when : "([^"]*)";', inner)
                pg = re.search(r"related_pg_pin : (\w+);", inner)
                if value and (pg is None or pg.group(1) == "VDD"):
                    entries.append((float(value.group(1)), when.group(1) if when else None))
            inputs = re.findall(r"pin \((\w+)\) \{\s*direction : input;", body)
            found[master] = (entries, inputs)
    missing = [m for m in masters if m not in found]
    if missing:
        sys.exit(f"spare_inventory: no LVT TT Liberty for {', '.join(missing)}")
    return found


def evaluate(expression, values):
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) in ("not", "and", "or")
                    else str(values[m.group(1)]), python)
    return bool(eval(python))


def leakage_pw(entries, inputs, tie):
    """Leakage in pW with every input at the tie's level, averaged over
    the other names in the conditions (outputs, stored state)."""
    level = 1 if tie == "hi" else 0
    conditional = [(v, w) for v, w in entries if w]
    default = [v for v, w in entries if not w]
    if not conditional:
        return default[0] if default else 0.0
    names = sorted({n for _, w in conditional for n in re.findall(r"[A-Za-z_]\w*", w)} - set(inputs))
    matched = []
    for bits in itertools.product((0, 1), repeat=len(names)):
        values = dict(zip(names, bits))
        values.update({pin: level for pin in inputs})
        hits = [v for v, w in conditional if evaluate(w, values)]
        if hits:
            matched.append(hits[0])
    if not matched:
        return default[0] if default else 0.0
    return sum(matched) / len(matched)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--group", required=True)
    parser.add_argument("--run", required=True, help="the run whose database this is")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(sys.argv[1:])

    group_cells = read_group(args.group)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    core = block.getCoreArea()

    masters = sorted({c["master"] for c in group_cells})
    liberty = liberty_cells(masters)

    groups = {}
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append((box.xMin(), box.xMax(), box.yMin()))
        m = SPARE.match(inst.getName())
        if m:
            box = inst.getBBox()
            entry = groups.setdefault(m.group(1), {"column": int(m.group(2)), "row": int(m.group(3)), "boxes": []})
            entry["boxes"].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not groups:
        sys.exit("spare_inventory: no spare cells in " + args.odb)
    macros.sort()

    def region(entry):
        x = (min(b[0] for b in entry["boxes"]) + max(b[2] for b in entry["boxes"])) / 2
        y = min(b[1] for b in entry["boxes"])
        if not macros or y < min(m[2] for m in macros):
            return "below the SRAM row"
        for index in range(1, len(macros)):
            if macros[index - 1][1] <= x <= macros[index][0]:
                if index % 2:
                    return f"channel of SRAM pair {index // 2}"
                return f"between SRAM pairs {index // 2 - 1} and {index // 2}"
        return "SRAM row"

    # Kinds
    per_kind = {}
    for cell in group_cells:
        kind = cell["cell"].rsplit("_", 1)[0]
        entry = per_kind.setdefault(kind, {"master": cell["master"], "count": 0, "tie": cell["tie"]})
        entry["count"] += 1
    lines = []
    out = lines.append
    out(".. =====================================================================")
    out(".. spare_inventory.rst  generated: do not edit")
    out(".. =====================================================================")
    out(f".. Written by scripts/spare_inventory.py from the final database of run")
    out(f".. {args.run}; make spare-inventory SPARES_RUN={args.run} writes it again.")
    out("")
    out("=================================")
    out("Minotaur-WMP spare cell inventory")
    out("=================================")
    out("")
    out(f"The spare cells of the final database of run {args.run}: {len(groups)} groups")
    out(f"of {len(group_cells)} cells, {sum(len(g['boxes']) for g in groups.values())} cells in all.")
    out("Instances are named ``spare_cCC_rR_CELL`` by group column, row and")
    out("cell, and each group's tie nets ``spare_cCC_rR_hi`` and ``_lo``.")
    out("")
    out("1 Cells of a group")
    out("==================")
    out("")
    out("Leakage is that of the Liberty state in which the ties hold the cell")
    out("(LVT, TT), averaged over the states that the ties leave open.")
    out("")
    header = ("Kind", "Master", "Inputs tied", "A group", "In all", "Area um2", "Leakage nW")
    rows = []
    total_area = total_leak = 0.0
    for kind, entry in sorted(per_kind.items()):
        master = db.findMaster(entry["master"])
        area = master.getWidth() * master.getHeight() / unit / unit
        entries, inputs = liberty[entry["master"]]
        leak = leakage_pw(entries, inputs, entry["tie"]) if entry["tie"] in ("hi", "lo") else leakage_pw(entries, inputs, "lo")
        count = entry["count"] * len(groups)
        total_area += area * count
        total_leak += leak * count
        rows.append((kind, f"``{entry['master']}``", {"hi": "high", "lo": "low"}.get(entry["tie"], "none"),
                     str(entry["count"]), str(count), f"{area * count:.2f}", f"{leak * count / 1000:.2f}"))
    rows.append(("all", "", "", str(len(group_cells)), str(len(group_cells) * len(groups)),
                 f"{total_area:.2f}", f"{total_leak / 1000:.2f}"))
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    out(rule)
    out(" ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    out(rule)
    for r in rows:
        out(" ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip())
    out(rule)
    out("")
    core_area = core.dx() * core.dy() / unit / unit
    out(f"The spares take {total_area:.1f} um2, {100 * total_area / core_area:.2f}% of the core of "
        f"{core_area:.0f} um2, and leak {total_leak / 1e6:.2f} uW ({total_leak / 1e9:.4f} mW) at TT.")
    out("")
    out("2 Groups")
    out("========")
    out("")
    out("Lower left corner of each group in um, from the die origin.")
    out("")
    header = ("Group", "Column", "Row", "x", "y", "Region")
    rows = []
    for name, entry in sorted(groups.items(), key=lambda item: (item[1]["row"], item[1]["column"])):
        x = min(b[0] for b in entry["boxes"]) / unit
        y = min(b[1] for b in entry["boxes"]) / unit
        rows.append((f"``{name}``", str(entry["column"]), str(entry["row"]), f"{x:.3f}", f"{y:.3f}", region(entry)))
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    out(rule)
    out(" ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    out(rule)
    for r in rows:
        out(" ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip())
    out(rule)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare_inventory: {len(groups)} groups, {total_area:.1f} um2, {total_leak / 1e9:.4f} mW at TT, written to {args.out}")


main()
