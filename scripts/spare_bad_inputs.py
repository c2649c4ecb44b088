"""Bad inputs for the spare report and for the checks that leave spares out.

    openroad -python -exit scripts/spare_bad_inputs.py --odb PLACED.odb \
        --chains scan_chains.txt --out DIR

Writes, from a database with spares (any stage from the floorplan on):

DIR/spares_bad.odb and DIR/spares_bad_chains.txt, where seven spares
each break one rule of the spare report: a NAND2 removed (present), an
inverter moved one site (place), a flip-flop no longer FIRM (fixed), an
XOR2 input taken off its tie (ties), a buffer output loaded (open
outputs), a flip-flop marked dont_touch (dont_touch), and a flip-flop
listed in a scan chain (chains). The report must fail on each.

DIR/rules_bad.odb and DIR/rules_bad.def, where one ordinary scan
flip-flop (not a spare) has its CLK and SE moved to a tie-low net of
its own, as a spare's are. The unclocked-register check, the scan rule
of the floorplan check and the scan stitch's count must each fail on it,
though they leave the spares out. DIR/rules_bad.txt names it.
"""

import argparse
import os
import re
import sys

import odb

SPARE = re.compile(r"^spare_c\d+_r\d+_")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def find(block, name):
    """The instance, with dont_touch taken off it and its group's tie nets
    (the database refuses to change a dont_touch object)."""
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"spare_bad_inputs: no instance {name}")
    inst.setDoNotTouch(False)
    group = re.match(r"(spare_c\d+_r\d+)_", name)
    for level in ("hi", "lo"):
        net = block.findNet(f"{group.group(1)}_{level}") if group else None
        if net is not None:
            net.setDoNotTouch(False)
    return inst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--chains", help="scan chain member list; an empty one is written if not given")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(sys.argv[1:])
    os.makedirs(args.out, exist_ok=True)

    # Spare faults, one in each of seven groups.
    db, block = load(args.odb)
    site = block.getRows()[0].getSite().getWidth()
    odb.dbInst.destroy(find(block, "spare_c02_r0_nand2_0"))
    inv = find(block, "spare_c03_r1_inv_0")
    x, y = inv.getLocation()
    inv.setPlacementStatus("PLACED")
    inv.setLocation(x + site, y)
    inv.setPlacementStatus("FIRM")
    inv.setDoNotTouch(True)
    find(block, "spare_c04_r2_sdfh_0").setPlacementStatus("PLACED")
    find(block, "spare_c05_r3_xor2_0").findITerm("A").disconnect()
    find(block, "spare_c05_r3_xor2_0").setDoNotTouch(True)
    load_net = odb.dbNet.create(block, "spare_bad_load")
    find(block, "spare_c06_r4_buf_0").findITerm("Y").connect(load_net)
    find(block, "spare_c06_r4_buf_0").setDoNotTouch(True)
    find(block, "spare_c07_r5_sdfh_0").setDoNotTouch(True)
    odb.write_db(db, os.path.join(args.out, "spares_bad.odb"))
    text = open(args.chains).read() if args.chains else ""
    with open(os.path.join(args.out, "spares_bad_chains.txt"), "w") as out:
        out.write(text + "1 spare_c08_r6_sdfh_1\n")

    # An ordinary scan flip-flop tied as a spare is.
    db, block = load(args.odb)
    victim = next((inst for inst in block.getInsts()
                   if inst.getMaster().getName().startswith("SDFH") and not SPARE.match(inst.getName())), None)
    if victim is None:
        sys.exit("spare_bad_inputs: no ordinary scan flip-flop")
    tie = odb.dbInst.create(block, db.findMaster("TIELOx1_ASAP7_75t_L"), "bad_tielo")
    tie.setLocation(*victim.getLocation())
    tie.setPlacementStatus("PLACED")
    net = odb.dbNet.create(block, "bad_tie_lo")
    tie.findITerm("L").connect(net)
    for pin in ("CLK", "SE"):
        victim.findITerm(pin).disconnect()
        victim.findITerm(pin).connect(net)
    supplies = {"POWER": block.findNet("VDD"), "GROUND": block.findNet("VSS")}
    for iterm in tie.getITerms():
        supply = supplies.get(iterm.getMTerm().getSigType())
        if supply is not None:
            iterm.connect(supply)
    odb.write_db(db, os.path.join(args.out, "rules_bad.odb"))
    odb.write_def(block, os.path.join(args.out, "rules_bad.def"))
    with open(os.path.join(args.out, "rules_bad.txt"), "w") as out:
        out.write(victim.getName().replace("\\", "") + "\n")
    print(f"spare_bad_inputs: written to {args.out}; ordinary flip-flop tied: {victim.getName()}")


main()
