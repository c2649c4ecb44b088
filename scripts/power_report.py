#!/usr/bin/env python3
# =====================================================================
# power_report.py  sign-off power by class and by unit
# =====================================================================

import argparse
import collections
import json
import math
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CLASSES = ("register", "clock", "combinational", "macro", "leakage")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
SIGNOFF = {
    "register":      "sequential_power_mw",
    "clock":         "clock_power_mw",
    "combinational": "combinational_power_mw",
    "macro":         "macro_power_mw",
    "leakage":       "leakage_power_mw",
    "total":         "power_mw",
}
TOLERANCE = 0.005

MACRO    = re.compile(r"^fakeram_")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
GATE     = re.compile(r"^ICG")

# Clock tree names: the buffer and load names of CTS, the hold-off delay
# buffers, the sink buffers, the SRAM clock buffers and the delay buffers
# that balance a gated subtree (flow/post_cts.tcl). Buffers that a repair
# puts on a clock net (wireNNNN) are not named as clock buffers and count
# as combinational: three such buffers, 5 uW, in run R23.
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload\d|delaybuf_\d+_|sram_clkbuf_\d|\w*_sinkbuf_\d|clkgate_delay_\d)")

# CTS names a buffer after the net it drives, and that net can be a
# gated clock inside a unit: clkbuf_leaf_24_u_filter/g_hlane[0].u_hlane/lane_clock
# sits at the top, so its slashes are the net's and not the buffer's.
CLOCK_NET = re.compile(r"^clkbuf_(?:leaf_|regs_)?(?:\d+_)+(?:_f_)?(.+/.+)$")


class Failure(Exception):
    pass


# ---------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------

def stated_macro_power(path):
    try:
        with open(path, "rb") as f:
            limits = tomllib.load(f)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"cannot read the stated macro power from {path}: {error}")
    stated = limits.get("power", {}).get("macro_mw", {})
    if not all(isinstance(value, (int, float)) and value >= 0 for value in stated.values()):
        raise Failure(f"{path}: power.macro_mw must give each macro a power in mW")
    return {cell: float(value) for cell, value in stated.items()}


def classify(instance, cell):
    if MACRO.match(cell):
        return "macro"
    if GATE.match(cell) or CLOCK_NAME.match(instance) or CLOCK_NAME.match(instance.rsplit("/", 1)[-1]):
        return "clock"
    if REGISTER.match(cell):
        return "register"
    return "combinational"


def units_of(instance):
    """The first and the second level of hierarchy that the instance counts to."""
    if match := CLOCK_NET.match(instance):
        instance = match[1]
    path = instance.split("/")[:-1]
    if not path:
        return "(top)", "(top)"
    return path[0], "/".join(path[:2]) if len(path) > 1 else path[0] + "/(own)"


def read_instances(path, stated):
    try:
        f = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    classes = dict.fromkeys(CLASSES, 0.0)
    class_leakage = dict.fromkeys(CLASSES[:-1], 0.0)
    units = collections.defaultdict(lambda: dict.fromkeys(CLASSES, 0.0))
    count, total, stated_total, line = 0, 0.0, 0.0, ""
    with f:
        header = f.readline().rstrip("\n").split("\t")
        if missing := [column for column in COLUMNS if column not in header]:
            raise Failure(f"{path}: no column {', '.join(missing)} in the header")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(f, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}")
            instance, cell, *text = (fields[i] for i in index)
            try:
                internal, switching, leakage, watts = (float(value) for value in text)
            except ValueError:
                raise Failure(f"{path} line {number}: not a number in {line.strip()[:120]}")
            if not all(map(math.isfinite, (internal, switching, leakage, watts))) or not instance or not cell:
                raise Failure(f"{path} line {number}: unusable row {line.strip()[:120]}")

            kind = classify(instance, cell)
            dynamic = (internal + switching) * 1e3
            extra = stated.get(cell, 0.0) if kind == "macro" else 0.0
            classes[kind] += dynamic + extra
            classes["leakage"] += leakage * 1e3
            class_leakage[kind] += leakage * 1e3
            for unit in dict.fromkeys(units_of(instance)):
                units[unit][kind] += dynamic + extra
                units[unit]["leakage"] += leakage * 1e3
            total += watts * 1e3 + extra
            stated_total += extra
            count += 1
    if not count:
        raise Failure(f"{path}: no instance")
    if not line.endswith("\n"):
        raise Failure(f"{path} line {number}: the last row has no end of line, so the table may be cut")

    summed = sum(classes.values())
    if abs(summed - total) > TOLERANCE * abs(total):
        raise Failure(f"{path}: the classes add up to {summed:.4f} mW and the total_w column to {total:.4f} mW")
    for row in units.values():
        row["total"] = sum(row[kind] for kind in CLASSES)
    return {
        "instances": count,
        "stated_macro_mw": round(stated_total, 6),
        "total_mw": round(total, 6),
        "classes_mw": {kind: round(value, 6) for kind, value in classes.items()},
        "class_leakage_mw": {kind: round(value, 6) for kind, value in class_leakage.items()},
        "units_mw": {unit: {key: round(value, 6) for key, value in row.items()}
                     for unit, row in sorted(units.items())},
    }


def read_saved(path):
    try:
        with open(path) as f:
            saved = json.load(f)
    except (OSError, json.JSONDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")
    keys = ("instances", "total_mw", "classes_mw", "units_mw")
    if not isinstance(saved, dict) or any(key not in saved for key in keys) \
            or any(kind not in saved["classes_mw"] for kind in CLASSES):
        raise Failure(f"{path}: not a saved power report (needs {', '.join(keys)} and every class)")
    return saved


def read_signoff(path):
    try:
        with open(path) as f:
            figures = json.load(f)["figures"]
        return {kind: float(figures[name]) for kind, name in SIGNOFF.items()}
    except (OSError, json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise Failure(f"cannot read the sign-off power figures from {path}: {error!r}")


# ---------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


def signed(value, digits=3):
    return f"{round(value, digits) + 0.0:+.{digits}f}"


def change(before, after):
    if before == 0:
        return signed(after - before), ""
    return signed(after - before), signed(100 * (after - before) / before, 1) + "%"


def class_table(report, signoff):
    # The sign-off counts each cell's leakage into its class as well as
    # into leakage_power_mw, so its four classes alone add up to power_mw.
    rows = []
    for kind in CLASSES:
        power = report["classes_mw"][kind]
        inside = report["class_leakage_mw"].get(kind)
        compared = power + (inside or 0.0)
        rows.append([kind, mw(power), "" if inside is None else mw(inside), mw(compared),
                     mw(signoff[kind]), signed(compared - signoff[kind], 4), SIGNOFF[kind]])
    total = sum(report["classes_mw"].values())
    rows.append(["total", mw(total), "", mw(total), mw(signoff["total"]), signed(total - signoff["total"], 4), SIGNOFF["total"]])
    return table(["class", "mW", "its leakage", "with leakage", "sign-off", "difference", "sign-off figure"], rows)


def change_table(before, after):
    rows = []
    for kind in CLASSES + ("total",):
        old = before["total_mw"] if kind == "total" else before["classes_mw"][kind]
        new = after["total_mw"] if kind == "total" else after["classes_mw"][kind]
        rows.append([kind, mw(old), mw(new), *change(old, new)])
    return table(["class", "before mW", "after mW", "change", "%"], rows)


def unit_rows(units, share):
    """Units of the first level by total, each followed by its larger second-level units."""
    first = sorted((name for name in units if "/" not in name), key=lambda name: -units[name]["total"])
    floor = share * sum(units[name]["total"] for name in first)
    order = []
    for name in first:
        order.append((name, name))
        inside = sorted((unit for unit in units if unit.startswith(name + "/")), key=lambda unit: -units[unit]["total"])
        small = [unit for unit in inside if units[unit]["total"] < floor]
        if len(small) == len(inside):
            continue
        order += [("  " + unit, unit) for unit in inside if unit not in small]
        if small:
            order.append((f"  {name}/({len(small)} others)", small))
    return order


def unit_value(units, key, kind):
    keys = key if isinstance(key, list) else [key]
    return sum(units.get(unit, {}).get(kind, 0.0) for unit in keys)


def unit_table(after, before, share):
    units = after["units_mw"]
    header = ["unit", *CLASSES, "total"]
    if before:
        header += ["before", "change", "%"]
        units = dict(units)
        for unit in before["units_mw"]:
            units.setdefault(unit, dict.fromkeys(CLASSES + ("total",), 0.0))
    rows = []
    for label, key in unit_rows(units, share):
        row = [label] + [mw(unit_value(units, key, kind)) for kind in CLASSES + ("total",)]
        if before:
            old = unit_value(before["units_mw"], key, "total")
            row += [mw(old), *change(old, unit_value(units, key, "total"))]
        rows.append(row)
    return table(header, rows)


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by class and by unit.")
    parser.add_argument("instances", nargs="?", default="build/signoff/wmp/power/instances.tsv")
    parser.add_argument("--signoff", help="report.json of the same run (default: beside the power folder)")
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "wmp.limits.toml"),
                        help="the sign-off limits that state each macro's power")
    parser.add_argument("--before", help="instances.tsv or a saved JSON of an earlier run")
    parser.add_argument("--save", help="write this run's figures as JSON")
    parser.add_argument("--run", help="name of the run, for the note in the saved JSON")
    parser.add_argument("--share", type=float, default=0.005,
                        help="second-level units under this share of the total are summed into one row")
    args = parser.parse_args()

    stated = stated_macro_power(args.limits)
    after = read_instances(args.instances, stated)
    signoff = read_signoff(args.signoff or os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(args.instances))), "report.json"))
    if abs(after["total_mw"] - signoff["total"]) > TOLERANCE * signoff["total"]:
        raise Failure(f"{args.instances} adds up to {after['total_mw']:.3f} mW, the sign-off states {signoff['total']:.3f} mW")
    for kind, inside in after["class_leakage_mw"].items():
        compared = after["classes_mw"][kind] + inside
        if abs(compared - signoff[kind]) > TOLERANCE * signoff["total"]:
            raise Failure(f"the {kind} class, {compared:.3f} mW with its leakage, is {compared - signoff[kind]:+.3f} mW off the "
                          f"sign-off's {SIGNOFF[kind]} (at most {100 * TOLERANCE:g}% of the total)")
    before = None
    if args.before:
        before = read_saved(args.before) if args.before.endswith(".json") else read_instances(args.before, stated)

    print(f"Power by class: {args.instances}, {after['instances']} instances")
    print()
    print(class_table(after, signoff))
    macros = ", ".join(f"{cell} {value:g} mW each" for cell, value in stated.items())
    print(f"macro holds {after['stated_macro_mw']:.3f} mW stated in the limits ({macros})")
    if before:
        print()
        print(f"Power by class against {args.before}")
        print()
        print(change_table(before, after))
    print()
    print("Power by unit, mW")
    print()
    print("A clock buffer counts to the unit of the net it drives. (own) holds the unit's")
    print(f"cells outside its instances, (others) its instances under {100 * args.share:g}% of the total.")
    print()
    print(unit_table(after, before, args.share))

    if args.save:
        source = f"the {args.run} sign-off run's" if args.run else f"{args.instances} of a sign-off run,"
        saved = {"generated": f"generated by scripts/power_report.py from {source} instance power"} | after
        with open(args.save, "w") as f:
            json.dump(saved, f, indent=1)
            f.write("\n")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, UnicodeDecodeError) as error:
        print(f"power_report: FAIL {error}", file=sys.stderr)
        sys.exit(1)
