# =====================================================================
# spare_used_bad_inputs.py  bad inputs for the checks of used spares
# =====================================================================
# Run as: openroad -python -exit scripts/spare_used_bad_inputs.py
#   --odb ECO.odb --chains scan_chains.txt --used spares_used.tsv --out DIR
# The database is one where a metal-only change has used spares, and
# the list and chain table are its own.

import argparse
import os
import re
import sys

import odb

SPARE = re.compile(r"^(spare_c\d+_r\d+)_(\w+)$")
TIES = {"tiehi_0": "hi", "tielo_0": "lo"}
HEADER = "instance\tmaster\tfunction\tpins"


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


def find_inst(block, name):
    inst = block.findInst(name)
    if inst is None:
        inst = block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
    if inst is None:
        sys.exit(f"spare_used_bad_inputs: no instance {name}")
    return inst


def is_free(inst):
    group, cell = SPARE.match(inst.getName()).groups()
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isOutputSignal() or net is None or net.getName() == f"{group}_{TIES.get(cell)}":
            continue
        if net.getBTerms() or len(net.getITerms()) > 1:
            return False
    return True


def free_groups(block):
    """Groups none of whose spares is used, last first."""
    state = {}
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if match:
            state[match.group(1)] = state.get(match.group(1), True) and is_free(inst)
    return sorted((group for group, free in state.items() if free), reverse=True)


def pins_of(inst):
    return " ".join(f"{iterm.getMTerm().getName()}={plain(iterm.getNet().getName()) if iterm.getNet() else ''}"
                    for iterm in inst.getITerms() if iterm.getMTerm().getSigType() not in ("POWER", "GROUND"))


def entry(inst, function):
    return f"{inst.getName()}\t{inst.getMaster().getName()}\t{function}\t{pins_of(inst)}"


def tie_nets(block, group, held):
    for level in ("hi", "lo"):
        block.findNet(f"{group}_{level}").setDoNotTouch(held)


def move(iterm, net):
    iterm.disconnect()
    iterm.connect(net)


def main():
    parser = argparse.ArgumentParser(description="bad inputs for the checks of used spares")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(sys.argv[1:])
    os.makedirs(args.out, exist_ok=True)

    lines = open(args.used).read().splitlines()
    if not lines or lines[0] != HEADER:
        sys.exit(f"spare_used_bad_inputs: {args.used} does not begin with the header line")
    used = [line.split("\t") for line in lines[1:] if line.strip()]
    if len(used) < 2 or any(len(fields) != 4 for fields in used):
        sys.exit(f"spare_used_bad_inputs: {args.used} must list at least two used spares in four fields")
    chain_lines = [line for line in open(args.chains).read().splitlines() if line.strip()]

    # -----------------------------------------------------------------
    # The list against the database
    # -----------------------------------------------------------------
    db, block = load(args.odb)
    groups = free_groups(block)
    if len(groups) < 6:
        sys.exit("spare_used_bad_inputs: fewer than six groups left free")
    expect = []

    # A listed pin on another net
    name, pins = used[0][0], used[0][3]
    pin, net = next(pair.split("=", 1) for pair in pins.split() if pair.split("=", 1)[1])
    group = SPARE.match(name).group(1)
    wrong = f"{group}_hi" if net != f"{group}_hi" else f"{group}_lo"
    used[0][3] = pins.replace(f"{pin}={net}", f"{pin}={wrong}", 1)
    expect.append(("used", f"{name}/{pin} is on {plain(net)}, the list says {wrong}"))

    # A used spare left out of the list
    dropped = used.pop()[0]
    expect.append(("used", f"{dropped} is not free"))

    # A free spare listed as used
    listed_free = find_inst(block, f"{groups[0]}_nand2_0")
    used.append(entry(listed_free, "listed though free").split("\t"))
    expect.append(("used", f"{listed_free.getName()} is listed but free"))

    # A tie net left without dont_touch
    block.findNet(f"{groups[1]}_lo").setDoNotTouch(False)
    expect.append(("dont_touch", f"net {groups[1]}_lo is not dont_touch"))

    # A free flip-flop in a chain
    chained = f"{groups[2]}_sdfh_1"
    expect.append(("chains", f"{chained} is listed in"))

    # A used flip-flop one place later in the table than in the chain
    bad_chains = list(chain_lines)
    spare_members = [line.split()[1] for line in chain_lines if SPARE.match(line.split()[1])]
    flop = next((name for name in spare_members if find_inst(block, name).getMaster().getName().startswith("SDFH")), None)
    if flop is None:
        sys.exit(f"spare_used_bad_inputs: no used spare flip-flop in {args.chains}")
    index = next(i for i, line in enumerate(bad_chains) if line.split()[1] == flop)
    if index + 1 >= len(bad_chains) or bad_chains[index + 1].split()[0] != bad_chains[index].split()[0]:
        sys.exit(f"spare_used_bad_inputs: {flop} ends its chain")
    bad_chains[index], bad_chains[index + 1] = bad_chains[index + 1], bad_chains[index]
    expect.append(("chains", f"{flop}/SI comes from "))

    odb.write_db(db, os.path.join(args.out, "list_bad.odb"))
    with open(os.path.join(args.out, "list_bad.tsv"), "w") as out:
        out.write(HEADER + "\n" + "".join("\t".join(fields) + "\n" for fields in used))
    with open(os.path.join(args.out, "list_bad_chains.txt"), "w") as out:
        out.write("\n".join(bad_chains) + f"\n1 {chained}\n")
    with open(os.path.join(args.out, "list_bad.txt"), "w") as out:
        out.write("".join(f"{rule}\t{text}\n" for rule, text in expect))

    # -----------------------------------------------------------------
    # Used flip-flops that break the scan rules
    # -----------------------------------------------------------------
    db, block = load(args.odb)
    used = [line.split("\t") for line in lines[1:] if line.strip()]
    flops = {role: find_inst(block, f"{group}_sdfh_0")
             for role, group in zip(("unclocked", "off_scan_en", "outside_chain", "free_clocked"), groups[2:])}

    # Chain members whose QN feeds the next member's SI directly
    members = []
    for index in range(len(chain_lines) - 1):
        chain, member = chain_lines[index].split()
        following_chain, following = chain_lines[index + 1].split()
        if chain != following_chain or SPARE.match(member) or SPARE.match(following):
            continue
        inst, after = find_inst(block, member), find_inst(block, following)
        qn = inst.findITerm("QN").getNet()
        if qn is not None and after.findITerm("SI").getNet() is not None \
                and after.findITerm("SI").getNet().getName() == qn.getName():
            members.append((index, inst, after))
    taken = set()

    for role, flop in flops.items():
        group = SPARE.match(flop.getName()).group(1)
        x, y = flop.getLocation()
        tie_nets(block, group, False)
        if role == "free_clocked":
            move(flop.findITerm("CLK"), members[0][1].findITerm("CLK").getNet())
            tie_nets(block, group, True)
            continue
        index, register, after = min((member for member in members if member[0] not in taken),
                                     key=lambda member: abs(member[1].getLocation()[0] - x)
                                     + abs(member[1].getLocation()[1] - y))
        taken.update({index - 1, index, index + 1})
        if role != "unclocked":
            move(flop.findITerm("CLK"), register.findITerm("CLK").getNet())
        if role != "off_scan_en":
            move(flop.findITerm("SE"), register.findITerm("SE").getNet())
        move(flop.findITerm("SI"), register.findITerm("QN").getNet())
        qn = odb.dbNet.create(block, f"{flop.getName()}_bad_qn")
        flop.findITerm("QN").connect(qn)
        move(after.findITerm("SI"), qn)
        tie_nets(block, group, True)
        if role != "outside_chain":
            chain = chain_lines[index].split()[0]
            chain_lines[index] += f"\n{chain} {flop.getName()}"
        used.append(entry(flop, f"{role.replace('_', ' ')} after {plain(register.getName())}").split("\t"))

    odb.write_db(db, os.path.join(args.out, "rules_used_bad.odb"))
    odb.write_def(block, os.path.join(args.out, "rules_used_bad.def"))
    with open(os.path.join(args.out, "rules_used_bad_chains.txt"), "w") as out:
        out.write("\n".join(chain_lines) + "\n")
    with open(os.path.join(args.out, "rules_used_bad.tsv"), "w") as out:
        out.write(HEADER + "\n" + "".join("\t".join(fields) + "\n" for fields in used))
    with open(os.path.join(args.out, "rules_used_bad.txt"), "w") as out:
        out.write("".join(f"{role} {flop.getName()}\n" for role, flop in flops.items()))
    print(f"spare_used_bad_inputs: written to {args.out}; "
          + ", ".join(f"{role} {flop.getName()}" for role, flop in flops.items()))


main()
