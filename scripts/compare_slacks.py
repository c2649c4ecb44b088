#!/usr/bin/env python3
# =====================================================================
# compare_slacks.py  endpoint slacks of two layouts compared
# =====================================================================
#
# compare_slacks.py --before TSV... --after TSV... [--moved PS] [--out FILE]
#
# Tables come from eco/endpoint_slacks.tcl. Fails on an unreadable row,
# on an endpoint that the change lost, and on a negative slack after.

import argparse
import sys


def read(paths):
    table = {}
    for path in paths:
        with open(path) as source:
            header = source.readline().rstrip("\n").split("\t")
            if header != ["mode", "corner", "check", "endpoint", "slack_ps"]:
                sys.exit(f"compare_slacks: FAIL {path} has no slack table header")
            for number, line in enumerate(source, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    sys.exit(f"compare_slacks: FAIL {path} line {number} not understood")
                mode, corner, check, endpoint, slack = fields
                table[(mode, corner, check, endpoint)] = float(slack)
    if not table:
        sys.exit(f"compare_slacks: FAIL no rows in {' '.join(paths)}")
    return table


parser = argparse.ArgumentParser()
parser.add_argument("--before", nargs="+", required=True)
parser.add_argument("--after", nargs="+", required=True)
parser.add_argument("--moved", type=float, default=2.0)
parser.add_argument("--out")
args = parser.parse_args()

before = read(args.before)
after = read(args.after)
lines = []
failed = []

# Worst slack by mode, corner and check
lines.append(f"{'mode':6} {'corner':6} {'check':5} {'endpoints':>9} {'worst before':>12} {'worst after':>11}")
for key in sorted({key[:3] for key in after}):
    old = [slack for name, slack in before.items() if name[:3] == key]
    new = [slack for name, slack in after.items() if name[:3] == key]
    lines.append(f"{key[0]:6} {key[1]:6} {key[2]:5} {len(new):9} {min(old):12.1f} {min(new):11.1f}")
    if min(new) < 0:
        failed.append(f"{' '.join(key)} worst slack {min(new):.1f} ps")

lost = sorted(set(before) - set(after))
for key in lost:
    failed.append(f"endpoint {' '.join(key)} is gone")

added = sorted(set(after) - set(before))
lines.append("")
lines.append(f"New endpoints: {len(added)}")
for key in added:
    lines.append(f"  {' '.join(key[:3]):16} {key[3]:60} {after[key]:9.1f}")

moved = sorted((key for key in set(after) & set(before) if abs(after[key] - before[key]) > args.moved),
               key=lambda key: (key[:3], after[key] - before[key]))
lines.append("")
lines.append(f"Endpoints whose slack moved by more than {args.moved:g} ps: {len(moved)}")
for key in moved:
    lines.append(f"  {' '.join(key[:3]):16} {key[3]:60} {before[key]:9.1f} -> {after[key]:9.1f}")

text = "\n".join(lines) + "\n"
if args.out:
    open(args.out, "w").write(text)
print(text, end="")
for failure in failed:
    print(f"compare_slacks: FAIL {failure}")
if failed:
    sys.exit(1)
print(f"compare_slacks: PASS {len(after)} endpoint checks, none negative, {len(moved)} moved by more than {args.moved:g} ps")
