# =====================================================================
# route_changed.py  wire steps of the changed-net ECO route
# =====================================================================

import os
import sys
import time

import odb

Decoder = odb.dbWireDecoder
START = (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE)


def fail(message):
    print(f"WMP eco route: FAIL {message}", flush=True)
    sys.exit(1)


def note(message):
    print(f"WMP eco route: {message}", flush=True)


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} is not set")
    return value


def work_file(name):
    return os.path.join(setting("WMP_ECO_WORK"), name)


def read_database(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no block")
    return db, db.getChip().getBlock()


# ---------------------------------------------------------------------
# Net list
# ---------------------------------------------------------------------

def listed_names():
    path = setting("WMP_ECO_NETS")
    if not os.path.isfile(path):
        fail(f"no net list {path}")
    names = []
    with open(path) as file:
        for line in file:
            name = line.strip()
            if name and not name.startswith("#") and name not in names:
                names.append(name)
    if not names:
        fail(f"net list {path} is empty")
    return names


def find_net(block, name):
    # A list written from a netlist may lack the database's escapes
    # before brackets, or carry ones that the database lacks.
    for candidate in (name, name.replace("\\", ""),
                      name.replace("[", "\\[").replace("]", "\\]")):
        net = block.findNet(candidate)
        if net is not None:
            return net
    return None


def listed_nets(block):
    nets = {}
    missing = []
    for name in listed_names():
        net = find_net(block, name)
        if net is None:
            missing.append(name)
        else:
            nets[net.getName()] = net
    if missing:
        fail(f"{len(missing)} listed nets not found: {' '.join(missing)}")
    special = [name for name, net in nets.items()
               if net.isSpecial() or net.getSigType() in ("POWER", "GROUND")]
    if special:
        fail(f"listed nets are supply or special nets: {' '.join(special)}")
    return nets


# ---------------------------------------------------------------------
# Wire shapes
# ---------------------------------------------------------------------

def segment(x1, y1, ext1, x2, y2, ext2, half):
    # Ends without their own extension reach half the width past the
    # point, as the database's own shape iterator draws them.
    if ext1 is None:
        ext1 = half
    if ext2 is None:
        ext2 = half
    if x1 == x2 and y1 == y2:
        return (x1 - half, y1 - half, x1 + half, y1 + half)
    if x1 == x2:
        if y2 > y1:
            return (x1 - half, y1 - ext1, x1 + half, y2 + ext2)
        return (x1 - half, y2 - ext2, x1 + half, y1 + ext1)
    if x2 > x1:
        return (x1 - ext1, y1 - half, x2 + ext2, y1 + half)
    return (x2 - ext2, y1 - half, x1 + ext1, y1 + half)


def patch_offsets(wire):
    # The decoder's rectangle call has no binding in Python, so the
    # patches' four offsets are read from the wire's own operands, in
    # the order in which the decoder meets them.
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x0F == 14:
            offsets.append(tuple(wire.getData(index + step) for step in range(4)))
    return iter(offsets)


def wire_shapes(wire):
    """Rectangles (layer, box) and vias (via, x, y) of a routed wire."""
    patches = None
    rects = []
    vias = []
    decoder = Decoder()
    decoder.begin(wire)
    layer = None
    rule = None
    half = 0
    x = y = 0
    ext = None
    started = False
    while True:
        op = decoder.next()
        if op == Decoder.END_DECODE:
            break
        if op in START:
            layer = decoder.getLayer()
            rule = None
            half = layer.getWidth() >> 1
            started = False
        elif op == Decoder.RULE:
            layer_rule = decoder.getRule()
            rule = layer_rule.getNonDefaultRule()
            half = layer_rule.getWidth() >> 1
        elif op == Decoder.POINT or op == Decoder.POINT_EXT:
            if op == Decoder.POINT:
                px, py = decoder.getPoint()
                pext = None
            else:
                px, py, pext = decoder.getPoint_ext()
            if not started:
                x, y, ext = px, py, pext
                started = True
                continue
            if pext is not None and px == x and py == y:
                ext = pext
                continue
            rects.append((layer, segment(x, y, ext, px, py, pext, half)))
            x, y, ext = px, py, pext
        elif op == Decoder.VIA or op == Decoder.TECH_VIA:
            via = decoder.getVia() if op == Decoder.VIA else decoder.getTechVia()
            vias.append((via, x, y))
            layer = decoder.getLayer()
            half = layer.getWidth() >> 1
            if rule is not None:
                layer_rule = rule.getLayerRule(layer)
                if layer_rule is not None:
                    half = layer_rule.getWidth() >> 1
            ext = None
        elif op == Decoder.RECT:
            if patches is None:
                patches = patch_offsets(wire)
            dx1, dy1, dx2, dy2 = next(patches)
            rects.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
    return rects, vias


def via_boxes(via, x, y):
    boxes = []
    for box in via.getBoxes():
        boxes.append((box.getTechLayer(),
                      (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)))
    return boxes


# ---------------------------------------------------------------------
# Scratch: held nets special, changed nets routed
# ---------------------------------------------------------------------

def make_special(net):
    wire = net.getWire()
    shapes = 0
    if wire is not None:
        rects, vias = wire_shapes(wire)
        swire = odb.dbSWire.create(net, "ROUTED")
        for layer, (x1, y1, x2, y2) in rects:
            odb.dbSBox.create(swire, layer, x1, y1, x2, y2, "NONE")
        for via, x, y in vias:
            odb.dbSBox.create(swire, via, x, y, "NONE")
        shapes = len(rects) + len(vias)
        odb.dbWire.destroy(wire)
    net.clearGuides()
    net.setSpecial()
    return shapes


def lef_files(db):
    folders = os.environ.get("WMP_ECO_LEF_DIRS", "")
    if folders:
        folders = folders.split(":")
    elif os.environ.get("PLATFORM_DIR"):
        folders = [os.path.join(os.environ["PLATFORM_DIR"], "lef")]
    else:
        folders = [os.path.join(setting("FLOW_HOME"), "platforms", "asap7", "lef")]
    files = []
    for name in [db.getTech().getName()] + [lib.getName() for lib in db.getLibs()]:
        found = [os.path.join(folder, name + ".lef") for folder in folders
                 if os.path.isfile(os.path.join(folder, name + ".lef"))]
        if not found:
            fail(f"no LEF {name}.lef in {' '.join(folders)}")
        if found[0] not in files:
            files.append(found[0])
    return files


def masters(db):
    return sorted((lib.getName(), master.getName(), master.getWidth(), master.getHeight())
                  for lib in db.getLibs() for master in lib.getMasters())


def step_export():
    db, block = read_database(setting("WMP_ECO_IN"))
    nets = listed_nets(block)
    with open(work_file("lefs.txt"), "w") as file:
        file.write("\n".join(lef_files(db)) + "\n")
    with open(work_file("masters.txt"), "w") as file:
        file.write("\n".join(" ".join(map(str, row)) for row in masters(db)) + "\n")
    odb.write_def(block, work_file("patched.def"))
    note(f"{len(nets)} listed nets found, DEF written")


def step_scratch():
    from openroad import Design, Tech

    started = time.time()
    tech = Tech()
    with open(work_file("lefs.txt")) as file:
        for path in file.read().split():
            tech.readLef(path)
    design = Design(tech)
    design.readDef(work_file("patched.def"))
    block = design.getBlock()
    if block is None:
        fail("scratch DEF read gave no block")
    with open(work_file("masters.txt")) as file:
        wanted = [line.split() for line in file if line.strip()]
    have = [[str(item) for item in row] for row in masters(tech.getDB())]
    if have != wanted:
        fail("the LEF files do not give the masters of the input database")

    nets = listed_nets(block)
    for net in nets.values():
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        net.clearGuides()

    held = 0
    shapes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in nets:
            continue
        shapes += make_special(net)
        held += 1
    note(f"scratch: {held} held nets made special with {shapes} shapes "
         f"in {time.time() - started:.0f} s")

    # The scratch router does not see corner spacing to a special wire,
    # so places where the checker found such a marker are blocked for
    # the next round (WMP_ECO_AVOID: layer and box in um a line).
    avoid = os.environ.get("WMP_ECO_AVOID", "")
    if avoid:
        unit = block.getDbUnitsPerMicron()
        blocked = 0
        with open(avoid) as file:
            for line in file:
                fields = line.split()
                if not fields:
                    continue
                layer = tech.getDB().getTech().findLayer(fields[0])
                if layer is None or len(fields) != 5:
                    fail(f"avoid line not understood: {line.strip()}")
                x1, y1, x2, y2 = (int(round(float(value) * unit)) for value in fields[1:])
                odb.dbObstruction_create(block, layer, x1, y1, x2, y2)
                blocked += 1
        note(f"scratch: {blocked} places blocked from {avoid}")

    # Routing
    report = work_file("scratch_drc.rpt")
    if os.path.exists(report):
        os.remove(report)
    signal = f"{os.environ.get('MIN_ROUTING_LAYER', 'M2')}-{os.environ.get('MAX_ROUTING_LAYER', 'M7')}"
    clock = f"{os.environ.get('MIN_CLK_ROUTING_LAYER', 'M4')}-{os.environ.get('MAX_ROUTING_LAYER', 'M7')}"
    iterations = os.environ.get("WMP_ECO_ROUTE_ITERATIONS", "20")
    threads = os.environ.get("WMP_ECO_THREADS", "1")
    # The command line's thread count does not reach the router in a
    # Python session, so it is set again here.
    commands = [
        f"set_thread_count {threads}",
        f"set_routing_layers -signal {signal} -clock {clock}",
        f"set_global_routing_layer_adjustment {signal} 0.25",
        f"global_route -guide_file {work_file('scratch.guide')} -verbose",
        f"detailed_route -output_drc {report} -droute_end_iter {iterations} -verbose 1",
    ]
    for command in commands:
        result = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{ set message }} else {{ list done }}")
        if result != "done":
            fail(f"scratch '{command.split()[0]}' failed: {result}")

    # Router result
    if not os.path.isfile(report):
        fail(f"the scratch router wrote no marker report {report}")
    with open(report) as file:
        markers = sum(1 for line in file if line.startswith("violation type:"))
    design.writeDb(work_file("scratch_routed.odb"))
    if markers:
        fail(f"the scratch router ended with {markers} markers (see {report})")
    unrouted = [name for name, net in nets.items()
                if net.getWire() is None and net.getITermCount() + net.getBTermCount() > 1]
    if unrouted:
        fail(f"scratch left listed nets unrouted: {' '.join(unrouted)}")
    note(f"scratch: {len(nets)} nets routed clean in {time.time() - started:.0f} s")


# ---------------------------------------------------------------------
# Splice the scratch wires into the input database
# ---------------------------------------------------------------------

class Mapper:
    def __init__(self, target_block):
        self.target = target_block
        self.tech = target_block.getDb().getTech()
        self.created = []

    def layer(self, layer):
        found = self.tech.findLayer(layer.getName())
        if found is None:
            fail(f"layer {layer.getName()} missing in the input database")
        return found

    def rule(self, layer_rule):
        if layer_rule is None:
            return None
        name = layer_rule.getNonDefaultRule().getName()
        rule = self.target.findNonDefaultRule(name) or self.tech.findNonDefaultRule(name)
        if rule is None:
            fail(f"non-default rule {name} missing in the input database")
        found = rule.getLayerRule(self.layer(layer_rule.getLayer()))
        if found is None:
            fail(f"non-default rule {name} has no {layer_rule.getLayer().getName()} rule")
        return found

    def tech_via(self, via):
        found = self.tech.findVia(via.getName())
        if found is None:
            fail(f"tech via {via.getName()} missing in the input database")
        return found

    def block_via(self, via):
        wanted = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for box in via.getBoxes()]
        found = self.target.findVia(via.getName())
        if found is not None:
            have = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    for box in found.getBoxes()]
            if sorted(have) != sorted(wanted):
                fail(f"via {via.getName()} differs between scratch and input")
            return found
        # A via that the scratch router generated is copied shape for
        # shape, so that it needs no generate rule of the input's.
        found = odb.dbVia.create(self.target, via.getName())
        for layer, x1, y1, x2, y2 in wanted:
            odb.dbBox.create(found, self.tech.findLayer(layer), x1, y1, x2, y2)
        self.created.append(via.getName())
        return found

    def iterm(self, iterm):
        inst = self.target.findInst(iterm.getInst().getName())
        found = inst.findITerm(iterm.getMTerm().getName()) if inst else None
        if found is None:
            fail(f"pin {iterm.getName()} missing in the input database")
        return found

    def bterm(self, bterm):
        found = self.target.findBTerm(bterm.getName())
        if found is None:
            fail(f"port {bterm.getName()} missing in the input database")
        return found


def copy_wire(source_wire, target_net, mapper):
    wire = odb.dbWire.create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    decoder = Decoder()
    decoder.begin(source_wire)
    junctions = {}
    patches = None
    while True:
        op = decoder.next()
        if op == Decoder.END_DECODE:
            break
        if op in START:
            layer = mapper.layer(decoder.getLayer())
            kind = decoder.getWireType()
            rule = None
            if decoder.peek() == Decoder.RULE:
                decoder.next()
                rule = mapper.rule(decoder.getRule())
            extra = (rule,) if rule is not None else ()
            if op == Decoder.PATH:
                encoder.newPath(layer, kind, *extra)
            else:
                junction = junctions[decoder.getJunctionValue()]
                if op == Decoder.JUNCTION:
                    encoder.newPath(junction, kind, *extra)
                elif op == Decoder.SHORT:
                    encoder.newPathShort(junction, layer, kind, *extra)
                else:
                    encoder.newPathVirtualWire(junction, layer, kind, *extra)
        elif op == Decoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif op == Decoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext, 0)
        elif op == Decoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(mapper.tech_via(decoder.getTechVia()))
        elif op == Decoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(mapper.block_via(decoder.getVia()))
        elif op == Decoder.RECT:
            if patches is None:
                patches = patch_offsets(source_wire)
            encoder.addRect(*next(patches))
        elif op == Decoder.ITERM:
            encoder.addITerm(mapper.iterm(decoder.getITerm()))
        elif op == Decoder.BTERM:
            encoder.addBTerm(mapper.bterm(decoder.getBTerm()))
        elif op == Decoder.RULE:
            fail(f"net {target_net.getName()}: rule outside a path start")
    encoder.end()
    return wire


def step_splice():
    db, block = read_database(setting("WMP_ECO_IN"))
    scratch_db, scratch = read_database(work_file("scratch_routed.odb"))
    nets = listed_nets(block)
    mapper = Mapper(block)
    for name, net in nets.items():
        source = scratch.findNet(name)
        if source is None:
            fail(f"net {name} missing in the scratch database")
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        if source.getWire() is not None:
            copy_wire(source.getWire(), net, mapper)
    if mapper.created:
        note(f"vias created in the output: {' '.join(mapper.created)}")
    odb.write_db(db, setting("WMP_ECO_OUT"))
    note(f"{len(nets)} nets spliced into {setting('WMP_ECO_OUT')}")


# ---------------------------------------------------------------------
# Checks of the output against the input
# ---------------------------------------------------------------------

def raw_wire(wire):
    if wire is None:
        return None
    size = wire.length()
    return ([wire.getOpcode(index) for index in range(size)],
            [wire.getData(index) for index in range(size)])


def special_wiring(net):
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                shape = ("via", via.getName(), *box.getViaXY())
            else:
                shape = ("box", box.getTechLayer().getName())
            boxes.append((swire.getWireType(), swire.getShield() is not None,
                          box.getWireShapeType(), box.getDirection(),
                          box.xMin(), box.yMin(), box.xMax(), box.yMax()) + shape)
    return boxes


def shape_names(wire):
    if wire is None:
        return None
    rects, vias = wire_shapes(wire)
    return (sorted((layer.getName(),) + box for layer, box in rects),
            sorted((via.getName(), x, y) for via, x, y in vias))


def instance_state(inst):
    return (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
            inst.getPlacementStatus())


def open_terminals(net):
    """Terminals of net that its wire does not join to the first one."""
    terminals = []
    for iterm in net.getITerms():
        shapes = []
        iterator = odb.dbITermShapeItr()
        iterator.begin(iterm)
        shape = odb.dbShape()
        while iterator.next(shape):
            if shape.getTechLayer() is not None:
                shapes.append((shape.getTechLayer().getName(),
                               (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
        terminals.append((iterm.getName(), shapes))
    for bterm in net.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(),
                               (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        terminals.append((bterm.getName(), shapes))
    if len(terminals) < 2:
        return []
    wire = net.getWire()
    if wire is None:
        return [name for name, shapes in terminals]

    groups = [shapes for name, shapes in terminals]
    rects, vias = wire_shapes(wire)
    groups += [[(layer.getName(), box)] for layer, box in rects]
    groups += [[(layer.getName(), box) for layer, box in via_boxes(via, x, y)]
               for via, x, y in vias]

    parent = list(range(len(groups)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    by_layer = {}
    for index, shapes in enumerate(groups):
        for layer, box in shapes:
            by_layer.setdefault(layer, []).append((box, index))
    for items in by_layer.values():
        items.sort()
        for position, (box, index) in enumerate(items):
            for other, other_index in items[position + 1:]:
                if other[0] > box[2]:
                    break
                if other[1] <= box[3] and box[1] <= other[3] and other[2] >= box[0]:
                    parent[root(index)] = root(other_index)
    first = root(0)
    return [terminals[index][0] for index in range(1, len(terminals)) if root(index) != first]


def step_verify():
    started = time.time()
    input_db, before = read_database(setting("WMP_ECO_IN"))
    output_db, after = read_database(setting("WMP_ECO_OUT"))
    nets = listed_nets(after)

    # Held nets
    changed = []
    held = 0
    for net in before.getNets():
        name = net.getName()
        if name in nets:
            continue
        other = after.findNet(name)
        if other is None:
            changed.append(f"{name} (missing)")
            continue
        same = (net.isSpecial() == other.isSpecial()
                and net.getWireType() == other.getWireType()
                and raw_wire(net.getWire()) == raw_wire(other.getWire())
                and special_wiring(net) == special_wiring(other))
        if same:
            held += 1
        else:
            changed.append(name)
    if len(before.getNets()) != len(after.getNets()):
        changed.append(f"net count {len(before.getNets())} to {len(after.getNets())}")

    # Cells and fill
    moved = []
    for inst in before.getInsts():
        other = after.findInst(inst.getName())
        if other is None or instance_state(inst) != instance_state(other):
            moved.append(inst.getName())
    if len(before.getInsts()) != len(after.getInsts()):
        moved.append(f"cell count {len(before.getInsts())} to {len(after.getInsts())}")
    fills = [(fill.getTechLayer().getName(), fill.getRect().ll(), fill.getRect().ur())
             for fill in before.getFills()]
    if fills != [(fill.getTechLayer().getName(), fill.getRect().ll(), fill.getRect().ur())
                 for fill in after.getFills()]:
        moved.append("metal fill")

    # Changed nets
    opens = []
    length = 0
    with open(work_file("routed_nets.txt"), "w") as file:
        for name, net in nets.items():
            wire = net.getWire()
            missing = open_terminals(net)
            if missing:
                opens.append(f"{name} ({' '.join(missing)})")
            if wire is None:
                file.write(f"{name} 0\n")
                continue
            rects, vias = wire_shapes(wire)
            boxes = [box for layer, box in rects]
            boxes += [box for via, x, y in vias for layer, box in via_boxes(via, x, y)]
            box = (min(item[0] for item in boxes), min(item[1] for item in boxes),
                   max(item[2] for item in boxes), max(item[3] for item in boxes))
            length += wire.getLength()
            file.write(f"{name} {wire.getLength()} {' '.join(map(str, box))}\n")
            note(f"routed {name}: {wire.getLength() / after.getDbUnitsPerMicron():.3f} um")

    # Splice against scratch
    spliced = []
    scratch_path = work_file("scratch_routed.odb")
    if os.path.isfile(scratch_path):
        scratch_db, scratch = read_database(scratch_path)
        for name, net in nets.items():
            source = scratch.findNet(name)
            if source is None or shape_names(source.getWire()) != shape_names(net.getWire()):
                spliced.append(name)
    else:
        note("no scratch database, splice not compared")

    unit = after.getDbUnitsPerMicron()
    with open(work_file("verify.txt"), "w") as file:
        file.write(f"{len(nets)} {length / unit:.3f} {held} {unit}\n")
    problems = 0
    if changed:
        note(f"{len(changed)} held nets changed: {' '.join(changed[:50])}")
        problems += 1
    if moved:
        note(f"{len(moved)} cells or fill changed: {' '.join(moved[:50])}")
        problems += 1
    if opens:
        note(f"{len(opens)} listed nets open: {' '.join(opens)}")
        problems += 1
    if spliced:
        note(f"{len(spliced)} listed nets differ from their scratch routing: {' '.join(spliced)}")
        problems += 1
    if problems:
        fail("the output differs from the input beyond the listed nets, or a listed net is open")
    note(f"verify: {held} held nets equal, cells unmoved, {len(nets)} listed nets closed "
         f"in {time.time() - started:.0f} s")


steps = {"export": step_export, "scratch": step_scratch,
         "splice": step_splice, "verify": step_verify}
if len(sys.argv) != 2 or sys.argv[1] not in steps:
    fail(f"usage: route_changed.py {'|'.join(steps)}")
steps[sys.argv[1]]()
