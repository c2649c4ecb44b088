# =====================================================================
# check_floorplan.py  floorplan, pin and scan targets of wmp
# =====================================================================
# Run as: openroad -python -exit scripts/check_floorplan.py --results DIR
# or with --def FILE for a single database in DEF form. Exits 1 with a
# line for each target that is missed.

import argparse
import math
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
SRAM = "fakeram_256x64"


# ---------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------

def settings(path):
    """The plain 'export NAME = VALUE' lines of the ORFS configuration,
    with those of the stage files that it includes."""
    found = {}
    folder = os.path.dirname(path)
    for line in open(path):
        included = re.match(r"\s*include\s+\$\(WMP_ROOT\)/flow/(\S+)\s*$", line)
        if included:
            found.update(settings(os.path.join(folder, included.group(1))))
            continue
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def expand(text):
    """Names in double back-quotes, with 'A to B' for an ascending bus range."""
    names, ranged = [], False
    for token in re.findall(r"``[^`]+``|\bto\b", text):
        if token == "to":
            ranged = True
            continue
        name = token.strip("`")
        bus = re.match(r"(\w+)\[(\d+)\]$", name)
        if ranged and bus:
            first = int(re.search(r"\[(\d+)\]$", names[-1]).group(1))
            names += [f"{bus.group(1)}[{bit}]" for bit in range(first + 1, int(bus.group(2)) + 1)]
        else:
            names.append(name)
        ranged = False
    return names


def pin_order(path):
    text = open(path).read()
    section = re.search(r"\n7 South pin order\n=+\n(.*?)(\n\S[^\n]*\n=+\n|$)", text, re.S).group(1)
    items = re.findall(r"^\d+\.\s+(.*?)(?=^\d+\.|^\s*$)", section + "\n\n", re.S | re.M)
    flat = " ".join(section.split())
    west = re.search(r"The west edge holds (.*?) south to north\.", flat).group(1)
    east = re.search(r"The east edge holds (.*?) south to north\.", flat).group(1)
    return {"south": [name for item in items for name in expand(item)], "west": expand(west), "east": expand(east)}


def sync_paths(netlist, top):
    """Hierarchical paths of the wmp_sync and wmp_reset_sync instances."""
    children, module = {}, None
    for line in open(netlist):
        header = re.match(r"module\s+\\?(\S+?)\s*\(", line)
        if header:
            module = header.group(1)
            children[module] = []
            continue
        instance = re.match(r"\s+\\?(\S+)\s+\\?(\S+)\s*\($", line)
        if module and instance:
            children[module].append(instance.groups())
    found, pending = [], [(top, "")]
    while pending:
        module, path = pending.pop()
        for kind, name in children.get(module, []):
            where = f"{path}/{name}" if path else name
            if re.match(r"wmp_(reset_)?sync($|\$)", kind):
                found.append(where)
            else:
                pending.append((kind, where))
    return found


def load(odb_path=None, def_path=None):
    db = odb.dbDatabase.create()
    if odb_path:
        odb.read_db(db, odb_path)
    else:
        odb.read_lef(db, os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"))
        for vt in ("L", "R", "SL"):
            odb.read_lef(db, os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
        odb.read_lef(db, os.path.join(PLATFORM, "lef", f"{SRAM}.lef"))
        odb.read_def(db.getTech(), def_path)
    return db, db.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def expect(self, ok, what, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}  {what}{': ' + detail if detail else ''}")
        self.failures += not ok


def check_outline(report, block, aspect):
    unit = block.getDbUnitsPerMicron()
    for label, box in (("die", block.getDieArea()), ("core", block.getCoreArea())):
        width, height = box.dx() / unit, box.dy() / unit
        report.expect(abs(width / height - aspect) <= 0.01 * aspect, f"{label} outline is {aspect:g}:1, long edge south",
                      f"{width:.3f} x {height:.3f} um, ratio {width / height:.4f}")


def check_utilization(report, block, target):
    unit2 = block.getDbUnitsPerMicron() ** 2
    core = block.getCoreArea()
    cells = macros = taps = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / unit2
        if master.isBlock():
            macros += area
        elif master.getType() in ("CORE_WELLTAP", "ENDCAP") or master.getName().startswith("TAPCELL"):
            taps += area
        else:
            cells += area
    core_area = core.dx() * core.dy() / unit2
    measured = (cells + macros) / core_area
    report.expect(abs(measured - target) <= 0.03, f"floorplan utilization near {100 * target:.0f}%",
                  f"{100 * measured:.1f}% (cells {cells:.0f}, macros {macros:.0f}, taps {taps:.0f}, core {core_area:.0f} um2)")


def srams_of(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != SRAM:
            continue
        match = re.search(r"set\D*(\d+)\D+bank\D*(\d+)", plain(inst.getName()))
        if match:
            found[int(match.group(1)), int(match.group(2))] = inst
    return found


def check_macros(report, block, halo, legal):
    unit = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    grid = block.getDataBase().getTech().getManufacturingGrid()
    site = block.getRows()[0].getSite().getWidth()
    srams = srams_of(block)
    report.expect(sorted(srams) == [(s, b) for s in (0, 1) for b in range(4)], "eight SRAMs, banks 0-3 of sets 0 and 1",
                  f"found {sorted(srams)}")
    for (set_index, bank), inst in sorted(srams.items()):
        box, name = inst.getBBox(), plain(inst.getName())
        report.expect(box.yMax() == core.yMax(), f"{name} flush with the north core edge",
                      f"top {box.yMax() / unit:.3f}, core {core.yMax() / unit:.3f}")
        wanted = "MY" if set_index == 0 else "R0"
        report.expect(inst.getOrient() == wanted, f"{name} oriented {wanted}", inst.getOrient())
        report.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} fixed", inst.getPlacementStatus())
        on_grid = (box.xMin() - core.xMin()) % site == 0 and all(value % grid == 0 for value in (box.xMin(), box.yMin()))
        report.expect(on_grid, f"{name} on the site and manufacturing grid", f"at {box.xMin() / unit:.3f}, {box.yMin() / unit:.3f}")

    rows = [row.getBBox() for row in block.getRows()]
    blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    cells = [inst.getBBox() for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    for bank in range(4):
        if (0, bank) not in srams or (1, bank) not in srams:
            continue
        west, east = srams[0, bank].getBBox(), srams[1, bank].getBBox()
        gap = east.xMin() - west.xMax()
        report.expect(gap > 0 and west.yMin() == east.yMin(), f"pair {bank}: set 0 west, set 1 east, facing across a channel",
                      f"channel {gap / unit:.2f} um")
        channel = (west.xMax(), west.yMin(), east.xMin(), core.yMax())

        def overlaps(box):
            return box.xMin() < channel[2] and channel[0] < box.xMax() and box.yMin() < channel[3] and channel[1] < box.yMax()

        covered = any(b.xMin() <= channel[0] and b.xMax() >= channel[2] and b.yMin() <= channel[1] and b.yMax() >= channel[3]
                      for b in blockages)
        report.expect(covered and not any(map(overlaps, rows)),
                      f"pair {bank}: channel is a hard placement blockage, free of rows")
        # Global placement leaves cells unlegalized, so they are judged only
        # once detailed placement has put them on rows.
        if legal:
            report.expect(not any(map(overlaps, cells)), f"pair {bank}: channel free of cells")

    # Rows keep the halo from every SRAM.
    halo_x, halo_y = (round(value * unit) for value in halo)
    close = [plain(inst.getName()) for inst in srams.values()
             if any(row.xMin() < inst.getBBox().xMax() + halo_x and inst.getBBox().xMin() - halo_x < row.xMax()
                    and row.yMin() < inst.getBBox().yMax() + halo_y and inst.getBBox().yMin() - halo_y < row.yMax()
                    for row in rows)]
    report.expect(not close, f"rows keep {halo[0]:g} x {halo[1]:g} um from every SRAM", ", ".join(close[:3]))


def check_pins(report, block, order, layers):
    die = block.getDieArea()
    tech = block.getDataBase().getTech()
    placed, misplaced = {}, []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        pins = term.getBPins()
        if not pins or not pins[0].getBoxes():
            misplaced.append(f"{term.getName()} unplaced")
            continue
        box = pins[0].getBBox()
        layer = pins[0].getBoxes()[0].getTechLayer()
        side = ("south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax()
                else "west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax() else "inside")
        along = (box.xMin() + box.xMax()) // 2 if side in ("south", "north") else (box.yMin() + box.yMax()) // 2
        grid = block.findTrackGrid(layer)
        tracks = set(grid.getGridX() if side in ("south", "north") else grid.getGridY())
        if layer.getName() != layers[side in ("south", "north")]:
            misplaced.append(f"{term.getName()} on {layer.getName()}")
        if along not in tracks:
            misplaced.append(f"{term.getName()} off the {layer.getName()} tracks")
        placed[term.getName()] = (side, along)
    report.expect(not misplaced, "every pin placed on a track of its edge's layer", ", ".join(misplaced[:4]))
    for side, names in order.items():
        here = sorted((along, name) for name, (where, along) in placed.items() if where == side)
        report.expect([name for _, name in here] == names, f"{side} pins in the specification's order",
                      f"{len(here)} placed, {len(names)} specified")
    listed = {name for names in order.values() for name in names}
    report.expect(listed == set(placed), "the pin order covers every port", ", ".join(sorted(listed ^ set(placed))[:4]))


def source_port(net):
    """The port that drives a net, through the buffers that repair adds."""
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not re.match(r"(BUF|HB)", drivers[0].getInst().getMaster().getName()):
            return None
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return None


# A free spare flip-flop (flow/spares.tcl) holds SE, SI and CLK at its
# group's tie-low net, so the scan rule leaves it out. Once a metal-only
# change has used it, its QN drives a load and the rule holds for it as
# for any other flip-flop.
SPARE = re.compile(r"spare_c\d+_r\d+_")


def free_spare(inst):
    """A spare flip-flop none of whose outputs drives another pin."""
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None and (net.getBTerms() or len(net.getITerms()) > 1):
            return False
    return True


def check_scan(report, block, syncs):
    sources = {}
    swapped = kept = spares = used = 0
    wrong = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not re.match(r"(DFF|SDF|ASYNC_DFF)", master):
            continue
        name = plain(inst.getName())
        if SPARE.match(name):
            if free_spare(inst):
                spares += 1
                continue
            used += 1
        synchronizer = any(name.startswith(path + "/") for path in syncs)
        scan = master.startswith("SDFH")
        if synchronizer:
            kept += 1
            if scan:
                wrong.append(f"{name} is a synchronizer but {master}")
        elif not scan:
            wrong.append(f"{name} is {master}")
        else:
            swapped += 1
            net = inst.findITerm("SE").getNet()
            key = net.getName() if net else None
            if key not in sources:
                sources[key] = source_port(net)
            if sources[key] != "scan_en":
                wrong.append(f"{name} SE not driven from scan_en")
    report.expect(not wrong and swapped > 0, "every flip-flop but the synchronizers' is an SDFH on scan_en",
                  f"{swapped} scan (used spares among them: {used}), {kept} synchronizer flip-flops, "
                  f"{spares} free spare flip-flops left out"
                  + ("; " + ", ".join(wrong[:4]) if wrong else ""))


def check_layers(report, block, config):
    report.expect(config.get("MAX_ROUTING_LAYER") == "M7", "signals routed on M1 to M7", f"MAX_ROUTING_LAYER = {config.get('MAX_ROUTING_LAYER')}")
    limits = open(os.path.join(ROOT, "signoff", "wmp.limits.toml")).read()
    report.expect('top_layer = "M7"' in limits and 'top_supply_layer = "M9"' in limits, "limits name M7 for signals and M9 for supplies")
    unit = block.getDbUnitsPerMicron()
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        straps = set()
        if net:
            for wire in net.getSWires():
                for box in wire.getWires():
                    if not box.isVia() and min(box.getDX(), box.getDY()) >= 1.0 * unit:
                        straps.add(box.getTechLayer().getName())
        report.expect(straps == {"M8", "M9"}, f"{net_name} mesh straps on M8 and M9", ", ".join(sorted(straps)) or "none")
    high = [net.getName() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND") and net.getWire()
            and any(layer > 7 for layer in wire_layers(net.getWire()))]
    report.expect(not high, "no signal wire above M7", ", ".join(high[:3]))


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layers.add(decoder.getLayer().getRoutingLevel())
    return layers


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", default=os.path.join(ROOT, "build/flow/results/asap7/wmp/base"))
    parser.add_argument("--def", dest="def_path", help="a placed database in DEF form, in place of the results' own")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow/config.mk"))
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc/interface.rst"))
    args = parser.parse_args(sys.argv[1:])

    config = settings(args.config)
    report = Report()
    syncs = sync_paths(os.path.join(args.results, "1_2_yosys.v"), "wmp")
    order = pin_order(args.interface)
    halo = (float(config["MACRO_ROWS_HALO_X"]), float(config["MACRO_ROWS_HALO_Y"]))
    aspect = float(config["WMP_ASPECT"])
    layers = {True: config["WMP_PIN_LAYER_V"], False: config["WMP_PIN_LAYER_H"]}

    floorplan = load(os.path.join(args.results, "2_floorplan.odb"))[1]
    if args.def_path:
        # A DEF carries no core area: it is the floorplan database's.
        placed = load(def_path=args.def_path)[1]
        placed.setCoreArea(floorplan.getCoreArea())
        print(f"databases: 2_floorplan.odb, {args.def_path}")
    else:
        final = next((os.path.join(args.results, name) for name in ("3_place.odb", "3_3_place_gp.odb")
                      if os.path.exists(os.path.join(args.results, name))), None)
        if final is None:
            print("FAIL  no placed database in " + args.results)
            sys.exit(1)
        placed = load(final)[1]
        print(f"databases: 2_floorplan.odb, {os.path.basename(final)}")
    legal = args.def_path is not None or os.path.basename(final) == "3_place.odb"
    if not legal:
        print("note  cells in the SRAM channels are not judged before detailed placement")

    check_utilization(report, floorplan, float(config["WMP_UTILIZATION_FROZEN"]))
    check_outline(report, placed, aspect)
    check_macros(report, placed, halo, legal)
    check_pins(report, placed, order, layers)
    check_scan(report, placed, syncs)
    check_layers(report, placed, config)

    print(f"check_floorplan: {report.failures} failures")
    sys.exit(1 if report.failures else 0)


main()
