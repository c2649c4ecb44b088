#!/usr/bin/env python3
"""Failing setup endpoints by path class.

Reads the endpoint list that flow/path_classes.tcl writes (one failing
endpoint a line) and prints one row per path class: the launching unit
and register group to the capturing unit and register group, with the
count of failing endpoints, the worst slack, the logic depth (of the
worst path, and the range over the class) and the launch and capture
clock arrivals of the worst path, in ps.

A unit is the top-level instance, and for the filter its sub-unit with
the lane index kept (filter/hlane[0]). A register group is the rest of
the register's instance path and its name, with bit and generate
indices dropped (coef/digit, take). Ports are their own unit.

Usage: path_classes.py ENDPOINTS [--limit N] [--markdown]
Exits 1 on a line that does not parse or on a file with no header.
"""

import argparse
import re
import sys

INDEX = re.compile(r"\[\d+\]")
SUFFIX = re.compile(r"\$_.*$")
LANES = ("g_hlane", "g_vlane")


def strip_generate(component):
    """u_hlane of g_hlane[0].u_hlane keeps its lane, g_take[0].g_set[1].u_take loses all."""
    parts = component.split(".")
    lane = ""
    for part in parts[:-1]:
        base = INDEX.sub("", part)
        if base in LANES:
            lane = part[len(base):]
    return INDEX.sub("", parts[-1]) + lane


def classify(pin):
    """(unit, group) of a startpoint or endpoint pin name."""
    components = pin.split("/")
    if len(components) == 1:
        return "port", INDEX.sub("", pin)
    instances = components[:-2]
    register = SUFFIX.sub("", components[-2])
    register = INDEX.sub("", register).removesuffix("_reg")
    names = [strip_generate(c) for c in instances]
    names = [n.removeprefix("u_") for n in names]
    if not names:
        return "top", register
    depth = 2 if names[0] == "filter" and len(names) > 1 else 1
    unit = "/".join(names[:depth])
    group = "/".join(names[depth:] + [register])
    return unit, group


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints")
    parser.add_argument("--limit", type=int, default=0)
    parser.add_argument("--markdown", action="store_true")
    args = parser.parse_args()

    header = None
    classes = {}
    total = 0
    with open(args.endpoints) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# setup endpoints"):
                header = line[2:]
                continue
            if line.startswith("#") or not line:
                continue
            fields = line.split("\t")
            if len(fields) != 7:
                print(f"path_classes: line {number} has {len(fields)} fields: {line}", file=sys.stderr)
                return 1
            try:
                slack = float(fields[0])
                depth = int(fields[3])
            except ValueError:
                print(f"path_classes: line {number} does not parse: {line}", file=sys.stderr)
                return 1
            launch, capture, start, end, clock = fields[1], fields[2], fields[4], fields[5], fields[6]
            key = (classify(start), classify(end))
            entry = classes.setdefault(key, {"count": 0, "worst": None, "depths": []})
            entry["count"] += 1
            entry["depths"].append(depth)
            if entry["worst"] is None or slack < entry["worst"][0]:
                entry["worst"] = (slack, depth, launch, capture, start, end, clock)
            total += 1
    if header is None:
        print("path_classes: the endpoint list has no header line", file=sys.stderr)
        return 1

    rows = sorted(classes.items(), key=lambda item: item[1]["worst"][0])
    print(f"{total} {header}, in {len(rows)} path classes")
    columns = ["launch unit", "launch group", "capture unit", "capture group", "count",
               "worst ps", "depth", "depth range", "launch ps", "capture ps"]
    table = []
    for ((start_unit, start_group), (end_unit, end_group)), entry in rows:
        slack, depth, launch, capture, *_ = entry["worst"]
        table.append([start_unit, start_group, end_unit, end_group, str(entry["count"]),
                      f"{slack:.1f}", str(depth), f"{min(entry['depths'])}-{max(entry['depths'])}",
                      launch, capture])
    if args.limit:
        table = table[:args.limit]
    if args.markdown:
        print("| " + " | ".join(columns) + " |")
        print("|" + "---|" * len(columns))
        for row in table:
            print("| " + " | ".join(row) + " |")
    else:
        widths = [max(len(c), *(len(r[i]) for r in table)) if table else len(c) for i, c in enumerate(columns)]
        print("  ".join(c.ljust(w) for c, w in zip(columns, widths)))
        for row in table:
            print("  ".join(v.ljust(w) for v, w in zip(row, widths)))
    if rows:
        print("worst path of each of the first classes:")
        for (_, entry) in rows[:min(len(rows), args.limit or 10)]:
            slack, depth, launch, capture, start, end, clock = entry["worst"]
            print(f"  {slack:8.1f}  {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
