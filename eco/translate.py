# =====================================================================
# translate.py  CONTROL bit 2 from spare cells, metal only
# =====================================================================
#
# openroad -python -exit eco/translate.py --odb IN --out OUT --work DIR
#   --chains scan_chains.txt --table scan_chains.tsv
#
# Writes OUT (connections edited, changed nets unrouted), DIR/nets.txt,
# DIR/used_spares.tsv, DIR/scan_chains.txt and DIR/scan_chains.tsv.

import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--table", required=True)
args = parser.parse_args()


def fail(message):
    print(f"WMP translate: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
insts = {plain(inst.getName()): inst for inst in block.getInsts()}
nets = {plain(net.getName()): net for net in block.getNets()}

# ---------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------


def find_inst(pattern):
    found = [inst for name, inst in insts.items() if re.fullmatch(pattern, name)]
    if len(found) != 1:
        fail(f"{len(found)} instances match {pattern}")
    return found[0]


def find_net(name):
    if name not in nets:
        fail(f"no net {name}")
    return nets[name]


def pin(inst, name):
    iterm = inst.findITerm(name)
    if iterm is None:
        fail(f"{plain(inst.getName())} has no pin {name}")
    return iterm


def net_at(inst, name):
    net = pin(inst, name).getNet()
    if net is None:
        fail(f"{plain(inst.getName())}/{name} is not connected")
    return net


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        fail(f"net {plain(net.getName())} has {len(drivers)} drivers")
    return drivers[0].getInst()


def driver_of(inst, name, kind):
    cell = driver(net_at(inst, name))
    if not cell.getMaster().getName().startswith(kind):
        fail(f"{plain(inst.getName())}/{name} is driven by {cell.getMaster().getName()}, not {kind}")
    return cell


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def same(net, other, what):
    if net.getId() != other.getId():
        fail(f"{what}: {plain(net.getName())} is not {plain(other.getName())}")


def scan_link(register, successor):
    """The load pin of the register's QN net that leads to the successor's SI."""
    for iterm in loads(net_at(register, "QN")):
        cell = iterm.getInst()
        if cell.getId() == successor.getId() and iterm.getMTerm().getName() == "SI":
            return iterm
        walk = cell
        while walk.getMaster().getName().startswith("BUF"):
            after = loads(net_at(walk, "Y"))
            if len(after) != 1:
                break
            if after[0].getInst().getId() == successor.getId() and after[0].getMTerm().getName() == "SI":
                return iterm
            walk = after[0].getInst()
    fail(f"no scan link from {plain(register.getName())} to {plain(successor.getName())}")


# ---------------------------------------------------------------------
# Registers of CONTROL bit 0 and the nets that the change taps
# ---------------------------------------------------------------------

accept_ring = find_inst(r"u_ring/control_accept\$.*")
accept_held = find_inst(r"u_ring/ctrl_accept_held\$.*")
accept_core = find_inst(r"u_ring/cfg_accept\$.*")
ack = find_inst(r"u_ring/ctrl_ack\$.*")
req_sync_stage = find_inst(r"u_ring/u_sync_ctrl_req/sync_out\$.*")
read_out = find_inst(r"u_ring/ring_out_data\[2\]\$.*")
det_zero = find_inst(r"u_setup/det_zero\$.*")
status_bits = [find_inst(rf"u_setup/slot_status\[{index}\]\$.*") for index in (1, 3)]

ring_reset = find_net("ring_reset_n")
core_reset = find_net("core_reset_n")
req_sync = find_net("u_ring/ctrl_req_sync")
read_addr = [find_net(f"u_ring/read_addr[{bit}]") for bit in range(3)]
for net in read_addr:
    if not plain(driver(net).getName()).startswith("u_ring/g_read_addr[0]."):
        fail(f"{plain(net.getName())} is not the first nibble's address copy")

# ring register: D = OAI21(AND2(QN, !write), NOR2(data0, !write), ring reset)
ring_gate = driver_of(accept_ring, "D", "OAI21")
same(net_at(ring_gate, "B"), ring_reset, "ring register reset")
keep_gate = driver_of(ring_gate, "A1", "AND2")
not_write = [net for net in (net_at(keep_gate, "A"), net_at(keep_gate, "B"))
             if net.getId() != net_at(accept_ring, "QN").getId()]
if len(not_write) != 1:
    fail("ring register hold term not understood")
not_write = not_write[0]
write_gate = driver_of(ring_gate, "A2", "NOR2")
if not_write.getId() not in (net_at(write_gate, "A").getId(), net_at(write_gate, "B").getId()):
    fail("ring register write term does not share the write enable")
data2 = find_net("u_ring/in_data[2]")
data2_inverter = driver(data2)
if not data2_inverter.getMaster().getName().startswith("INV"):
    fail("u_ring/in_data[2] is not driven by an inverter")
not_data2 = net_at(data2_inverter, "A")

# held copy: D = AOI21(QN, !load, AND3(...)) with !load = NAND2(ring reset, load)
held_gate = driver_of(accept_held, "D", "AOI21")
not_load = net_at(held_gate, "A2")
not_load_gate = driver(not_load)
if not not_load_gate.getMaster().getName().startswith("NAND2"):
    fail("held copy load term is not a NAND2")
if ring_reset.getId() not in (net_at(not_load_gate, "A").getId(), net_at(not_load_gate, "B").getId()):
    fail("held copy load term does not include the ring reset")
same(net_at(held_gate, "A1"), net_at(accept_held, "QN"), "held copy hold term")

# core copy and acknowledge
ack_gate = driver_of(ack, "D", "AND2")
old_ack_d = net_at(ack, "D")
not_ack = net_at(ack, "QN")
not_req_sync = net_at(req_sync_stage, "QN")
same(net_at(driver(req_sync), "A"), not_req_sync, "synchronized request")
status_request = find_inst(r"u_ring/stat_req\$.*")
guard_gate = driver_of(driver_of(status_request, "D", "OA211"), "A2", "AND3")
guard_inputs = {net_at(guard_gate, name).getId() for name in ("A", "B", "C")}
not_guard = [iterm.getInst() for iterm in loads(net_at(guard_gate, "A"))
             if iterm.getInst().getMaster().getName().startswith("NAND3")
             and {net_at(iterm.getInst(), name).getId() for name in ("A", "B", "C")} == guard_inputs]
if len(not_guard) != 1:
    fail(f"{len(not_guard)} NAND3 gates of the guard count's end, not 1")
not_guard = net_at(not_guard[0], "Y")
reset_inverter = driver(core_reset)
if not reset_inverter.getMaster().getName().startswith("INV"):
    fail("core_reset_n is not driven by an inverter")
not_core_reset = net_at(reset_inverter, "A")

# read data bit 2: D = AO21(data, !serve, AOI21(.., .., OR3(!serve, high address, ..)))
old_read_d = net_at(read_out, "D")
read_gate = driver_of(read_out, "D", "AO21")
decode_gate = driver_of(read_gate, "B", "AOI21")
not_served_low = net_at(decode_gate, "B")
if not driver(not_served_low).getMaster().getName().startswith("OR3"):
    fail("read decode term is not an OR3")
not_addr0 = [iterm.getInst() for iterm in loads(read_addr[0])
             if iterm.getInst().getMaster().getName().startswith("INV")]
if not not_addr0:
    fail("no inverter of u_ring/read_addr[0]")
not_addr0 = net_at(min(not_addr0, key=lambda inst: plain(inst.getName())), "Y")

# slot status bit 1 of each slot: AO21(q, hold, AND3(.., write, AOI21(!ab, !gd, det_zero)))
status_value = None
for register in status_bits:
    term = driver_of(driver_of(register, "D", "AO21"), "B", "AND3")
    value = net_at(term, "C")
    if status_value is not None:
        same(value, status_value, "slot status value")
    status_value = value
value_gate = driver(status_value)
if not value_gate.getMaster().getName().startswith("AOI21"):
    fail("slot status value is not an AOI21")
det_zero_gate = driver(net_at(value_gate, "B"))
if not det_zero_gate.getMaster().getName().startswith("INV"):
    fail("slot status det_zero term is not an inverter")
same(net_at(det_zero_gate, "A"), net_at(det_zero, "QN"), "det_zero term")
not_det_zero = net_at(det_zero, "QN")
status_loads = [iterm for iterm in loads(status_value)
                if iterm.getInst().getMaster().getName().startswith("AND3")]
if len(status_loads) != 2:
    fail(f"slot status value has {len(status_loads)} AND3 loads, not 2")

# ---------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------

chain_lines = [line.split(None, 1) for line in open(args.chains).read().splitlines() if line.strip()]
chain_index = {name: position for position, (_, name) in enumerate(chain_lines)}


def successor(register):
    name = plain(register.getName())
    if name not in chain_index:
        fail(f"{name} is in no chain")
    position = chain_index[name]
    if position + 1 >= len(chain_lines) or chain_lines[position + 1][0] != chain_lines[position][0]:
        fail(f"{name} ends its chain")
    return insts[chain_lines[position + 1][1]]


# ---------------------------------------------------------------------
# Free spares
# ---------------------------------------------------------------------

SPARE = re.compile(r"spare_c(\d+)_r(\d+)_([a-z0-9]+)_(\d+)$")
free = {}
for name, inst in insts.items():
    match = SPARE.match(name)
    if not match or match.group(3) in ("tiehi", "tielo"):
        continue
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if any(iterm.getNet() is not None and len(iterm.getNet().getITerms()) > 1 for iterm in outputs):
        continue
    free.setdefault(match.group(3), []).append(inst)


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def take(kind, anchors):
    """The free spare of a kind nearest by x plus y to the anchors."""
    if not free.get(kind):
        fail(f"no free spare {kind} left")
    points = [center(anchor) for anchor in anchors]

    def cost(inst):
        x, y = center(inst)
        return (sum(abs(x - px) + abs(y - py) for px, py in points), plain(inst.getName()))

    chosen = min(free[kind], key=cost)
    free[kind].remove(chosen)
    return chosen


# ---------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------

changed = {}
used = []
edited_groups = set()


def mark(net):
    changed[plain(net.getName())] = net


def new_net(name):
    if block.findNet(name) is not None:
        fail(f"net {name} exists already")
    net = odb.dbNet_create(block, name)
    mark(net)
    return net


def tie(inst, level):
    group = SPARE.match(plain(inst.getName()))
    return find_net(f"spare_c{group.group(1)}_r{group.group(2)}_{level}")


def join(iterm, net):
    """Moves a pin to a net, with the dont_touch marks held clear around the move."""
    held = []
    old = iterm.getNet()
    for touched in (old, net):
        if touched is not None and touched.isDoNotTouch():
            touched.setDoNotTouch(False)
            held.append(touched)
    if old is not None:
        mark(old)
        iterm.disconnect()
    iterm.connect(net)
    mark(net)
    for touched in held:
        if not SPARE.match(plain(touched.getName()) + "_0"):
            touched.setDoNotTouch(True)


def use(kind, anchors, function, connections):
    inst = take(kind, anchors)
    inst.setDoNotTouch(False)
    group = SPARE.match(plain(inst.getName()))
    edited_groups.add((group.group(1), group.group(2)))
    for name, net in connections.items():
        if isinstance(net, str):
            net = tie(inst, net)
        join(pin(inst, name), net)
    used.append((inst, function))
    return inst


def splice(register, inst, net_in, net_out):
    """Puts a new scan flip-flop into the register's chain right after it."""
    link = scan_link(register, successor(register))
    join(link, net_out)
    join(pin(inst, "SI"), net_in)


# Flip-flops beside bit 0's registers, on their clock and scan enable nets
ring_q_n = new_net("eco_translate_ring_q_n")
held_q_n = new_net("eco_translate_held_q_n")
core_q_n = new_net("eco_translate_core_q_n")
ring_d = new_net("eco_translate_ring_d")
held_d = new_net("eco_translate_held_d")
core_d = new_net("eco_translate_core_d")

flops = []
for register, q_n, d, function in (
        (accept_ring, ring_q_n, ring_d, "CONTROL bit 2, ring register"),
        (accept_held, held_q_n, held_d, "CONTROL bit 2, held copy"),
        (accept_core, core_q_n, core_d, "CONTROL bit 2, core copy")):
    flop = use("sdfh", [register, successor(register)], function, {
        "CLK": net_at(register, "CLK"),
        "SE": net_at(register, "SE"),
        "D": d,
        "QN": q_n,
    })
    splice(register, flop, net_at(register, "QN"), q_n)
    flops.append(flop)
ring_flop, held_flop, core_flop = flops

# Ring register: D = ring reset & (write ? data[2] : q)
write = new_net("eco_translate_write")
ring_mux = new_net("eco_translate_ring_mux")
write_inverter = use("inv", [driver(not_write), ring_flop], "write enable of CONTROL",
                     {"A": not_write, "Y": write})
ring_select = use("aoi22", [ring_flop, write_inverter, driver(not_write)], "ring register data select",
                  {"A1": write, "A2": not_data2, "B1": not_write, "B2": ring_q_n, "Y": ring_mux})
use("ao22", [ring_flop, ring_select], "ring register reset",
    {"A1": ring_reset, "A2": ring_mux, "Y": ring_d})

# Held copy: D = load ? ring register : held copy
load = new_net("eco_translate_load")
load_inverter = use("inv", [not_load_gate, held_flop], "held copy load",
                    {"A": not_load, "Y": load})
use("aoi22", [held_flop, ring_flop, load_inverter], "held copy data select",
    {"A1": load, "A2": ring_q_n, "B1": not_load, "B2": held_q_n, "Y": held_d})

# Core copy: D = core reset & (capture ? held copy : core copy)
not_capture = new_net("eco_translate_capture_n")
capture = new_net("eco_translate_capture")
core_mux_n = new_net("eco_translate_core_mux_n")
capture_gate = use("nand2", [ack, core_flop], "capture of the CONTROL request",
                   {"A": not_ack, "B": req_sync, "Y": not_capture})
capture_inverter = use("inv", [capture_gate, core_flop], "capture of the CONTROL request",
                       {"A": not_capture, "Y": capture})
core_select = use("ao22", [core_flop, held_flop, capture_gate], "core copy data select",
                  {"A1": capture, "A2": held_q_n, "B1": not_capture, "B2": core_q_n, "Y": core_mux_n})
use("nor2", [core_flop, core_select], "core copy reset",
    {"A": not_core_reset, "B": core_mux_n, "Y": core_d})

# Acknowledge: D = !core reset | !guard done | synchronized request
guarded = new_net("eco_translate_ack_guarded")
ack_d = new_net("eco_translate_ack_d")
guard_term = use("nor2", [ack, driver(not_guard)], "acknowledge held through the guard time",
                 {"A": not_core_reset, "B": not_guard, "Y": guarded})
use("nand2", [ack, guard_term], "acknowledge held through the guard time",
    {"A": guarded, "B": not_req_sync, "Y": ack_d})
join(pin(ack, "D"), ack_d)
mark(old_ack_d)

# Read data bit 2: D = old D | (read of address 1 & ring register)
served = new_net("eco_translate_read_served")
low_address = new_net("eco_translate_read_low")
address_n = new_net("eco_translate_read_address_n")
old_read_n = new_net("eco_translate_read_old_n")
read_d = new_net("eco_translate_read_d")
served_gate = use("nor2", [driver(not_served_low), read_out], "read of CONTROL bit 2",
                  {"A": not_served_low, "B": ring_q_n, "Y": served})
low_gate = use("nor2", [driver(read_addr[1]), read_out], "read address bits 2:1 zero",
               {"A": read_addr[1], "B": read_addr[2], "Y": low_address})
address_gate = use("nand2", [served_gate, low_gate, read_out], "read of CONTROL bit 2",
                   {"A": served, "B": low_address, "Y": address_n})
old_inverter = use("inv", [read_gate, read_out], "read data bit 2 of release 1.3",
                   {"A": old_read_d, "Y": old_read_n})
use("oai22", [read_out, address_gate, old_inverter], "read data bit 2",
    {"A1": address_n, "A2": not_addr0, "B1": old_read_n, "Y": read_d})
join(pin(read_out, "D"), read_d)

# Slot status bit 1: (shear bad | translate) & !det_zero
translate = new_net("eco_translate_core")
status = new_net("eco_translate_status")
translate_inverter = use("inv", [core_flop, value_gate], "CONTROL bit 2 to the setup unit",
                         {"A": core_q_n, "Y": translate})
use("ao22", [value_gate, translate_inverter] + [iterm.getInst() for iterm in status_loads],
    "slot status reason 2", {"A1": status_value, "A2": "hi", "B1": translate, "B2": not_det_zero, "Y": status})
for iterm in status_loads:
    join(iterm, status)

# ---------------------------------------------------------------------
# Tie nets and results
# ---------------------------------------------------------------------

ties = 0
for net in block.getNets():
    if SPARE.match(plain(net.getName()) + "_0") and re.search(r"_(hi|lo)$", plain(net.getName())):
        net.setDoNotTouch(True)
        ties += 1

for net in changed.values():
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

os.makedirs(args.work, exist_ok=True)
with open(os.path.join(args.work, "nets.txt"), "w") as out:
    for name in sorted(changed):
        out.write(name + "\n")

with open(os.path.join(args.work, "used_spares.tsv"), "w") as out:
    out.write("instance\tmaster\tfunction\tpins\n")
    for inst, function in used:
        pins = " ".join(f"{iterm.getMTerm().getName()}={plain(iterm.getNet().getName())}"
                        for iterm in inst.getITerms()
                        if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND"))
        out.write(f"{plain(inst.getName())}\t{inst.getMaster().getName()}\t{function}\t{pins}\n")

inserted = {plain(register.getName()): plain(flop.getName())
            for register, flop in zip((accept_ring, accept_held, accept_core), flops)}
with open(os.path.join(args.work, "scan_chains.txt"), "w") as out:
    for chain, name in chain_lines:
        out.write(f"{chain} {name}\n")
        if name in inserted:
            out.write(f"{chain} {inserted[name]}\n")

grown = {}
for name in inserted:
    chain = chain_lines[chain_index[name]][0]
    grown[chain] = grown.get(chain, 0) + 1
table = [line.split("\t") for line in open(args.table).read().splitlines()]
with open(os.path.join(args.work, "scan_chains.tsv"), "w") as out:
    out.write("\t".join(table[0]) + "\n")
    for chain, clock, length, inverting in table[1:]:
        added = grown.get(chain, 0)
        out.write(f"{chain}\t{clock}\t{int(length) + added}\t{(int(inverting) + added) % 2}\n")

odb.write_db(db, args.out)
print(f"WMP translate: {len(used)} spares used in {len(edited_groups)} groups, "
      f"{len(changed)} nets changed, {ties} tie nets dont_touch")
