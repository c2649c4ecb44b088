# =====================================================================
# view_tables.py  pin and timing tables from the hand-off views
# =====================================================================
# Usage: python3 scripts/view_tables.py [--views build/views] [--run R08]
#          [--reference SLOW.log --reference FAST.log]
#          [--bumps signoff/wmp_bumps.toml] [--chains scan_chains.tsv]
#          [--update doc/integration.rst]
#
# Prints the reStructuredText tables of the integration datasheet, or
# with --update replaces each of them in the datasheet by its title. The
# Liberty arcs are measured from the clock pin, and the SDC budgets from
# the register that each budget names. The logs of
# scripts/clock_reference.tcl give that register's arrival, and without
# them the table of margins is left out.

import argparse
import re
import sys
import tkinter
import tomllib
from pathlib import Path

CORNERS = {"SS": "wmp_slow.lib", "FF": "wmp_fast.lib"}
MODES = ("func", "shift")


def fail(message):
    print(f"view_tables: {message}", file=sys.stderr)
    sys.exit(1)


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def ps(value):
    return f"{value:.1f}"


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    line = lambda cells: "   " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    out = [f".. table:: {title}", "", rule, line(header), rule]
    out += [line(row) for row in rows]
    out += [rule, ""]
    return "\n".join(out)


# ---------------------------------------------------------------------
# Names and groups
# ---------------------------------------------------------------------

BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def bus_of(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def group_of(name):
    base, _ = bus_of(name)
    for prefix, label in (("cmd_", "command"), ("fill_", "fill"), ("pred_", "output"),
                          ("ring_in", "ring"), ("ring_out", "ring"), ("scan_", "scan")):
        if base.startswith(prefix):
            return label
    if base in ("ring_clk", "ring_rst_n"):
        return "ring clock and reset"
    return "clock and reset"


# ---------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------

def read_lef(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE\s+(\w+)", body)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        shapes = []
        layer = None
        for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body):
            if token.group(1):
                layer = token.group(1)
            else:
                shapes.append((layer, *(float(token.group(index)) for index in range(2, 6))))
        pins[name] = {"use": use.group(1) if use else "SIGNAL",
                      "direction": direction.group(1) if direction else "",
                      "shapes": shapes}

    obstructions = {}
    block = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if block:
        layer = None
        for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block.group(1)):
            if token.group(1):
                layer = token.group(1)
            else:
                obstructions.setdefault(layer, []).append(tuple(float(token.group(index)) for index in range(2, 6)))
    return width, height, pins, obstructions


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    if y1 <= 0.0:
        return "south", (x1 + x2) / 2
    if y2 >= height:
        return "north", (x1 + x2) / 2
    if x1 <= 0.0:
        return "west", (y1 + y2) / 2
    if x2 >= width:
        return "east", (y1 + y2) / 2
    return "inside", None


def layer_names(layers):
    """Metal layers in a row as 'M1 to M9', the others by name."""
    metals = sorted(int(layer[1:]) for layer in layers if re.fullmatch(r"M\d+", layer))
    others = [layer for layer in layers if not re.fullmatch(r"M\d+", layer)]
    if metals and metals == list(range(metals[0], metals[-1] + 1)) and len(metals) > 2:
        others.append(f"M{metals[0]} to M{metals[-1]}")
    else:
        others += [f"M{metal}" for metal in metals]
    return ", ".join(others)


def runs(placed):
    """Consecutive pins of one bus in ascending bit order become one row."""
    rows = []
    for name, where in placed:
        base, bit = bus_of(name)
        last = rows[-1] if rows else None
        if last and bit is not None and last["base"] == base and last["bits"][-1] == bit - 1:
            last["bits"].append(bit)
            last["where"].append(where)
        else:
            rows.append({"base": base, "bits": [bit], "where": [where], "name": name})
    return rows


def pitch_text(where):
    if len(where) < 2:
        return "--"
    steps = sorted({round(b - a, 3) for a, b in zip(where, where[1:])})
    mean = (where[-1] - where[0]) / (len(where) - 1)
    if len(steps) == 1:
        return number(steps[0])
    return f"{mean:.3f} ({' or '.join(number(step) for step in steps)})"


def pin_tables(path, run):
    width, height, pins, obstructions = read_lef(path)
    out = []

    out.append(table(f"Outline in the abstract ({run})", ["Figure", "Value"], [
        ["Die width um", number(width)],
        ["Die height um", number(height)],
    ]))

    edges = {}
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["shapes"]) != 1:
            fail(f"{path}: pin {name} has {len(pin['shapes'])} shapes")
        edge, along = edge_of(pin["shapes"][0], width, height)
        edges.setdefault(edge, []).append((along, name, pin["shapes"][0]))

    rows = []
    for edge in ("south", "west", "east", "north", "inside"):
        if edge not in edges:
            continue
        items = sorted(edges[edge])
        layers = sorted({shape[0] for _, _, shape in items})
        _, x1, y1, x2, y2 = items[0][2]
        across = min(x2 - x1, y2 - y1)
        depth = max(x2 - x1, y2 - y1)
        rows.append([edge, len(items), " ".join(layers), number(across), number(depth),
                     number(items[0][0]), number(items[-1][0])])
    out.append(table(f"Signal pins by edge ({run})",
                     ["Edge", "Pins", "Layer", "Width um", "Depth um", "First um", "Last um"], rows))

    for edge, axis, order in (("south", "x", "west to east"), ("west", "y", "south to north"),
                              ("east", "y", "south to north")):
        if edge not in edges:
            continue
        placed = [(name, along) for along, name, _ in sorted(edges[edge])]
        rows = []
        for item in runs(placed):
            if item["bits"][0] is None:
                label = f"``{item['name']}``"
            elif len(item["bits"]) == 1:
                label = f"``{item['base']}[{item['bits'][0]}]``"
            else:
                label = f"``{item['base']}[{item['bits'][0]}]`` to ``[{item['bits'][-1]}]``"
            rows.append([group_of(item["name"]), label, len(item["where"]), number(item["where"][0]),
                         number(item["where"][-1]), pitch_text(item["where"])])
        out.append(table(f"{edge.capitalize()} edge, {order}, pin centres in {axis} ({run})",
                         ["Group", "Pins", "Count", f"First {axis} um", f"Last {axis} um", "Pitch um"], rows))

    rows = []
    for name, pin in pins.items():
        if pin["use"] == "SIGNAL":
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        centres = sorted((x1 + x2) / 2 for _, x1, _, x2, _ in pin["shapes"])
        widths = sorted({round(x2 - x1, 3) for _, x1, _, x2, _ in pin["shapes"]})
        spans = sorted({(y1, y2) for _, _, y1, _, y2 in pin["shapes"]})
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        rows.append([name, pin["use"].lower(), " ".join(layers), len(centres),
                     " ".join(number(value) for value in widths), number(centres[0]), number(centres[-1]),
                     " ".join(number(step) for step in steps),
                     " ".join(f"{number(low)} to {number(high)}" for low, high in spans)])
    out.append(table(f"Supply pins, vertical straps ({run})",
                     ["Pin", "Use", "Layer", "Straps", "Width um", "First x um", "Last x um", "Pitch um", "y span um"],
                     rows))

    by_extent = {}
    for layer, boxes in obstructions.items():
        by_extent.setdefault(tuple(boxes), []).append(layer)
    rows = []
    for boxes, layers in by_extent.items():
        area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in boxes)
        rows.append([layer_names(layers), len(boxes), f"{100 * area / (width * height):.1f}",
                     " ".join(f"({number(x1)}, {number(y1)}) to ({number(x2)}, {number(y2)})"
                              for x1, y1, x2, y2 in boxes[:2])])
    out.append(table(f"Obstructions in the abstract ({run})", ["Layers", "Boxes", "Share %", "Extent um"], rows))
    return "\n".join(out)


# ---------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def liberty_tokens(text):
    text = text.replace("\\\n", " ")
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        if match.group(1):
            continue
        yield match.group(2) or match.group(3) or match.group(4)


def parse_group(tokens):
    """Returns a list of (name, args, body) for groups and (name, value) for attributes."""
    items = []
    while True:
        token = next(tokens, None)
        if token is None or token == "}":
            return items
        name = token
        token = next(tokens)
        if token == ":":
            value = []
            for token in tokens:
                if token == ";":
                    break
                value.append(token)
            items.append((name, " ".join(value).strip('"')))
        elif token == "(":
            args = []
            for token in tokens:
                if token == ")":
                    break
                if token != ",":
                    args.append(token.strip('"'))
            token = next(tokens)
            if token == "{":
                items.append((name, args, parse_group(tokens)))
            elif token == ";":
                items.append((name, args, None))
            else:
                items.append((name, args, None))
                if token == "}":
                    return items
        else:
            fail(f"Liberty: unexpected token {token!r} after {name!r}")


def values_of(body):
    table_values = {}
    for item in body or []:
        if len(item) == 3 and item[0] in ("values", "index_1"):
            table_values[item[0]] = [float(value) for arg in item[1] for value in arg.split(",") if value.strip()]
    return table_values


def read_liberty(path):
    items = parse_group(liberty_tokens(path.read_text()))
    library = next(item for item in items if len(item) == 3 and item[0] == "library")
    cell = next(item for item in library[2] if len(item) == 3 and item[0] == "cell")
    attributes = {item[0]: item[1] for item in library[2] if len(item) == 2}
    pins = {}

    def visit(entries):
        for entry in entries:
            if len(entry) != 3:
                continue
            kind, args, body = entry
            if kind == "bus":
                visit(body)
            elif kind == "pin":
                pin = {"direction": "", "capacitance": 0.0, "arcs": []}
                for item in body:
                    if len(item) == 2 and item[0] in ("direction", "capacitance"):
                        pin[item[0]] = item[1] if item[0] == "direction" else float(item[1])
                    elif len(item) == 3 and item[0] == "timing":
                        arc = {"related_pin": "", "timing_type": "", "tables": {}}
                        for field in item[2]:
                            if len(field) == 2:
                                arc[field[0]] = field[1]
                            elif field[2] is not None:
                                arc["tables"][field[0]] = values_of(field[2])
                        pin["arcs"].append(arc)
                pins[args[0]] = pin

    visit(cell[2])
    return attributes, pins


def at_load(values, load):
    index, points = values["index_1"], values["values"]
    if len(points) == 1:
        return points[0]
    for position in range(len(index) - 1):
        low, high = index[position], index[position + 1]
        if load <= high or position == len(index) - 2:
            share = (load - low) / (high - low)
            return points[position] + share * (points[position + 1] - points[position])
    return points[-1]


# ---------------------------------------------------------------------
# SDC budgets
# ---------------------------------------------------------------------

# Only the commands that set periods, uncertainties, budgets and loads
# are kept, and the rest run as no-ops, so that the file needs no timer.
# This reads the mode constraints as well as the standalone files that
# the timer writes from them.
SDC_STUBS = r"""
set ::budgets {}
set ::loads {}
set ::periods {}
set ::margins {}
foreach command {get_ports get_clocks get_pins get_cells get_nets get_lib_cells} {
  proc $command {args} { return [lindex $args end] }
}
proc all_outputs {} { return {*} }
proc all_inputs {args} { return {*} }
proc all_clocks {} { return {} }
proc at_mean_arrival {clock} { return [list -clock $clock] }
proc source {args} {}
proc unknown {args} {}

# positional arguments, after dropping the options that take a value
proc positional {arguments valued} {
  set found {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in $valued} {
      incr index
    } elseif {![string match -* $word] || [string is double -strict $word]} {
      lappend found $word
    }
  }
  return $found
}
proc option {arguments name} {
  set index [lsearch -exact $arguments $name]
  return [expr {$index < 0 ? "" : [lindex $arguments [expr {$index + 1}]]}]
}
proc create_clock {args} {
  lappend ::periods [list [option $args -name] [option $args -period]]
}
proc set_clock_uncertainty {args} {
  lassign [positional $args {}] value objects
  set side [expr {[lsearch $args -setup] >= 0 ? "setup" : "hold"}]
  if {[lsearch $args -setup] < 0 && [lsearch $args -hold] < 0} { set side both }
  foreach object $objects { lappend ::margins [list $object $side $value] }
}
proc record_delay {kind arguments} {
  lassign [positional $arguments {-clock -reference_pin}] value ports
  set side [expr {[lsearch $arguments -max] >= 0 ? "max" : [lsearch $arguments -min] >= 0 ? "min" : "both"}]
  foreach port $ports {
    foreach each [expr {$side eq "both" ? {min max} : $side}] {
      lappend ::budgets [list $kind [option $arguments -clock] $each $value $port]
    }
  }
}
proc set_input_delay {args} { record_delay input $args }
proc set_output_delay {args} { record_delay output $args }
proc set_load {args} {
  lassign [positional $args {-subtract_pin_load}] value ports
  foreach port $ports { lappend ::loads [list $port $value] }
}
"""


def read_sdc(path):
    tcl = tkinter.Tcl()
    tcl.eval(SDC_STUBS)
    tcl.eval(f"namespace eval :: {{ {path.read_text()} }}")
    split = lambda text: [tcl.splitlist(item) for item in tcl.splitlist(text)]
    budgets = [(kind, clock, side, float(value), port) for kind, clock, side, value, port in split(tcl.eval("set ::budgets"))]
    loads = [(port, float(value)) for port, value in split(tcl.eval("set ::loads"))]
    periods = {name: float(period) for name, period in split(tcl.eval("set ::periods"))}
    margins = {}
    for clock, side, value in split(tcl.eval("set ::margins")):
        if clock in periods:
            for each in (("setup", "hold") if side == "both" else (side,)):
                margins[(clock, each)] = float(value)
    if not periods or not budgets:
        fail(f"{path}: no clock or no port budget read")
    return {"budgets": budgets, "loads": loads, "periods": periods, "margins": margins}


def pattern_match(pattern, name):
    regex = "^" + re.escape(pattern).replace(r"\*", ".*") + "$"
    return re.match(regex, name) is not None


# ---------------------------------------------------------------------
# Timing tables
# ---------------------------------------------------------------------

# Port groups of the interface, in datasheet order.
GROUPS = [
    ("command in", ["cmd_valid", "cmd_data[*]"]),
    ("command out", ["cmd_ready"]),
    ("fill in", ["fill_valid", "fill_data[*]"]),
    ("fill out", ["fill_ready"]),
    ("output in", ["pred_ready"]),
    ("output out", ["pred_valid", "pred_data[*]", "pred_last", "pred_invalid"]),
    ("ring in", ["ring_in_valid", "ring_in_data[*]"]),
    ("ring out", ["ring_out_valid", "ring_out_data[*]"]),
    ("scan chain 0 in", ["scan_in[0]"]),
    ("scan chain 0 out", ["scan_out[0]"]),
    ("scan chains 1-15 in", [f"scan_in[{chain}]" for chain in range(1, 16)]),
    ("scan chains 1-15 out", [f"scan_out[{chain}]" for chain in range(1, 16)]),
    ("scan enable", ["scan_en"]),
    ("core reset", ["rst_n"]),
    ("ring reset", ["ring_rst_n"]),
]


def members(patterns, names):
    return [name for name in names if any(pattern_match(pattern, name) for pattern in patterns)]


def constraints(pins, names, kind):
    """Largest setup or hold constraint of the names for each clock, with its pin."""
    found = {}
    for name in names:
        for arc in pins[name]["arcs"]:
            if arc["timing_type"] != kind:
                continue
            for table_name in ("rise_constraint", "fall_constraint"):
                if table_name in arc["tables"]:
                    value = max(arc["tables"][table_name]["values"])
                    clock = arc["related_pin"]
                    if clock not in found or value > found[clock][0]:
                        found[clock] = (value, name)
    return found


def load_of(loads, name):
    return next((value for port, value in reversed(loads) if pattern_match(port, name)), 0.0)


def clock_to_output(pins, names, loads, pick):
    """Latest (max) or earliest (min) clock-to-output of the names at their SDC load, by clock."""
    found = {}
    for name in names:
        load = load_of(loads, name)
        for arc in pins[name]["arcs"]:
            if arc["timing_type"] != "rising_edge":
                continue
            for table_name in ("cell_rise", "cell_fall"):
                if table_name in arc["tables"]:
                    value = at_load(arc["tables"][table_name], load)
                    clock = arc["related_pin"]
                    if clock not in found or pick(value, found[clock][0]) == value:
                        found[clock] = (value, name, load)
    return found


def insertion(pins, clock):
    found = {}
    for arc in pins.get(clock, {"arcs": []})["arcs"]:
        if arc["timing_type"] in ("min_clock_tree_path", "max_clock_tree_path"):
            values = [arc["tables"][name]["values"][0] for name in ("cell_rise", "cell_fall") if name in arc["tables"]]
            found[arc["timing_type"].split("_")[0]] = (min(values), max(values))
    return found


def budget_of(sdc, names, kind, side):
    return {value for entry_kind, _, entry_side, value, port in sdc["budgets"]
            if entry_kind == kind and entry_side == side and port in names}


def worst_pin(entry, group):
    return entry[1] if len(group) > 1 else ""


def find_sdc(views, mode):
    for name in (f"wmp_{mode}.sdc", f"{mode}.sdc"):
        if (views / name).is_file():
            return views / name
    fail(f"no SDC of mode {mode} in {views}")


def timing_tables(views, references, run):
    libraries = {corner: read_liberty(views / file) for corner, file in CORNERS.items()}
    sdcs = {mode: read_sdc(find_sdc(views, mode)) for mode in MODES}
    pins = {corner: library[1] for corner, library in libraries.items()}
    out = []

    names = list(pins["SS"])
    for corner in CORNERS:
        if set(pins[corner]) != set(names):
            fail(f"{CORNERS[corner]} and {CORNERS['SS']} differ in their pins")

    rows = []
    for corner, (attributes, _) in libraries.items():
        for clock in ("clk", "ring_clk"):
            tree = insertion(pins[corner], clock)
            row = [corner, attributes.get("nom_voltage", ""), number(float(attributes.get("nom_temperature", 0))),
                   clock, f"{pins[corner][clock]['capacitance']:.1f}", ps(tree["min"][0]), ps(tree["max"][1])]
            if references:
                row += [ps(arrival(references, None, clock, corner))]
                row += [ps(arrival(references, mode, clock, corner)) for mode in MODES]
            rows.append(row)
    header = ["Corner", "V", "C", "Clock", "Pin fF", "Earliest", "Latest"]
    if references:
        header += ["Register mean"] + [f"{mode} reference" for mode in MODES]
    out.append(table(f"Clock insertion, ps from the clock pin ({run})", header, rows))

    inputs, outputs = [], []
    for label, patterns in GROUPS:
        group = members(patterns, names)
        if not group:
            fail(f"no pin of group {label} in the models")
        if pins["SS"][group[0]]["direction"] == "input":
            setup = {corner: constraints(pins[corner], group, "setup_rising") for corner in CORNERS}
            hold = {corner: constraints(pins[corner], group, "hold_rising") for corner in CORNERS}
            for clock in sorted(set(setup["SS"]) | set(hold["SS"])):
                cell = lambda found, corner: ps(found[corner][clock][0]) if clock in found[corner] else "--"
                inputs.append([label, len(group), clock, cell(setup, "SS"), cell(setup, "FF"),
                               cell(hold, "SS"), cell(hold, "FF"),
                               worst_pin(hold["FF"][clock], group) if clock in hold["FF"] else ""])
        else:
            loads = sdcs["func"]["loads"]
            latest = {corner: clock_to_output(pins[corner], group, loads, max) for corner in CORNERS}
            earliest = {corner: clock_to_output(pins[corner], group, loads, min) for corner in CORNERS}
            for clock in sorted(latest["SS"]):
                outputs.append([label, len(group), clock, number(latest["SS"][clock][2]),
                                ps(latest["SS"][clock][0]), ps(earliest["SS"][clock][0]),
                                ps(latest["FF"][clock][0]), ps(earliest["FF"][clock][0]),
                                worst_pin(earliest["FF"][clock], group)])
    out.append(table(f"Input constraints, worst of each group, ps from the clock pin ({run})",
                     ["Group", "Pins", "Clock", "Setup SS", "Setup FF", "Hold SS", "Hold FF", "Worst FF hold"],
                     inputs))
    out.append(table(f"Clock to output, each group at its SDC load, ps from the clock pin ({run})",
                     ["Group", "Pins", "Clock", "Load fF", "Latest SS", "Earliest SS", "Latest FF", "Earliest FF",
                      "Earliest pin"], outputs))

    if references:
        out.append(budget_table(pins, sdcs, references, names, run))
    return "\n".join(out)


def budget_table(pins, sdcs, references, names, run):
    """Margins of the models against the SDC budgets of each mode, with the SDC uncertainties."""
    rows = []
    for label, patterns in GROUPS:
        group = members(patterns, names)
        is_input = pins["SS"][group[0]]["direction"] == "input"
        kind = "input" if is_input else "output"
        for mode in MODES:
            sdc = sdcs[mode]
            low, high = budget_of(sdc, group, kind, "min"), budget_of(sdc, group, kind, "max")
            if not low or not high:
                continue
            if len(low) > 1 or len(high) > 1:
                fail(f"group {label} has several budgets in {mode}")
            low, high = low.pop(), high.pop()
            setup_margins, hold_margins = [], []
            for corner in CORNERS:
                arrivals = {clock: {corner: arrival(references, mode, clock, corner)} for clock in sdc["periods"]}
                if is_input:
                    setups = constraints(pins[corner], group, "setup_rising")
                    holds = constraints(pins[corner], group, "hold_rising")
                else:
                    setups = clock_to_output(pins[corner], group, sdc["loads"], max)
                    holds = clock_to_output(pins[corner], group, sdc["loads"], min)
                for clock, entry in setups.items():
                    period = sdc["periods"][clock]
                    uncertainty = sdc["margins"].get((clock, "setup"), 0.0)
                    delay = entry[0] if is_input else entry[0] - arrivals[clock][corner]
                    reference = arrivals[clock][corner] if is_input else 0.0
                    setup_margins.append((period - uncertainty - high - reference - delay, corner, clock))
                for clock, entry in holds.items():
                    uncertainty = sdc["margins"].get((clock, "hold"), 0.0)
                    if is_input:
                        hold_margins.append((arrivals[clock][corner] + low - entry[0] - uncertainty, corner, clock))
                    else:
                        hold_margins.append((entry[0] - arrivals[clock][corner] - low - uncertainty, corner, clock))
            setup, hold = min(setup_margins), min(hold_margins)
            rows.append([label, mode, setup[2], number(sdc["periods"][setup[2]]), f"{number(low)} to {number(high)}",
                         f"{ps(setup[0])} ({setup[1]})", f"{ps(hold[0])} ({hold[1]})"])
    return table(f"Margins of the models against the SDC budgets, ps ({run})",
                 ["Group", "Mode", "Clock", "Period", "Budget", "Setup margin", "Hold margin"], rows)


# ---------------------------------------------------------------------
# Bump feed points and scan chains
# ---------------------------------------------------------------------

def clusters(values, gap):
    values = sorted(set(values))
    found = [[values[0]]]
    for value in values[1:]:
        if value - found[-1][-1] > gap:
            found.append([])
        found[-1].append(value)
    return found


def span(cluster):
    return number(cluster[0]) if len(cluster) == 1 else f"{number(cluster[0])} to {number(cluster[-1])}"


def bump_table(path, run):
    sources = tomllib.loads(path.read_text())["power"]["sources"]
    rows = []
    for net, points in sources.items():
        layers = sorted({layer for layer, _, _ in points})
        columns = clusters([x for _, x, _ in points], 16.0)
        lines = clusters([y for _, _, y in points], 16.0)
        pads = {(next(i for i, c in enumerate(columns) if x in c), next(j for j, c in enumerate(lines) if y in c))
                for _, x, y in points}
        rows.append([net, " ".join(layers), len(points), len(pads),
                     ", ".join(span(column) for column in columns), ", ".join(span(line) for line in lines)])
    return table(f"Supply feed points of the drop analysis ({run})",
                 ["Net", "Layer", "Points", "Pads", "Strap x um", "Feed y um"], rows)


def chain_table(path, run):
    lines = [line.split("\t") for line in path.read_text().splitlines() if line.strip()]
    entries = [dict(zip(lines[0], line)) for line in lines[1:]]
    kinds = {}
    for entry in entries:
        key = (entry["clock"], int(entry["length"]), entry["inverting"] == "1")
        kinds.setdefault(key, []).append(int(entry["chain"]))
    rows = [[", ".join(str(chain) for chain in chains), clock, length, "yes" if inverting else "no"]
            for (clock, length, inverting), chains in sorted(kinds.items(), key=lambda item: item[1][0])]
    total = sum(int(entry["length"]) for entry in entries)
    rows.append([f"all {len(entries)}", "", total, ""])
    return table(f"Scan chains ({run})", ["Chains", "Clock", "Flip-flops", "Inverting"], rows)


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------

REFERENCE = re.compile(r"^WMP clock reference: (\w+) (SS|FF) (-?[\d.]+) ps (?:over \d+ registers|at \S+ in wmp_(\w+)\.sdc)\s*$")


def read_references(paths):
    """{(mode, clock, corner): ps}, mode None for the mean over the registers."""
    found = {}
    for path in paths or []:
        for line in Path(path).read_text().splitlines():
            match = REFERENCE.match(line)
            if match:
                clock, corner, value, mode = match.groups()
                found[(mode, clock, corner)] = float(value)
    return found


def arrival(references, mode, clock, corner):
    """The register that the mode's budgets name, else the mean over the registers."""
    for key in ((mode, clock, corner), (None, clock, corner)):
        if key in references:
            return references[key]
    fail(f"no clock reference for {clock} at {corner} in {mode}")


# ---------------------------------------------------------------------
# Datasheet update
# ---------------------------------------------------------------------

TITLE = re.compile(r"^\.\. table:: (.*?)(?: \((R\d+\w*)\))?$")


def table_blocks(lines):
    """Start and end line of each table directive, by title without run."""
    blocks = {}
    index = 0
    while index < len(lines):
        match = TITLE.match(lines[index])
        if not match:
            index += 1
            continue
        start = index
        index += 1
        rules = 0
        while index < len(lines) and rules < 3:
            if re.match(r"^\s+=+(\s+=+)*\s*$", lines[index]):
                rules += 1
            index += 1
        if rules < 3:
            fail(f"table '{match.group(1)}' at line {start + 1} has no closing rule")
        blocks[match.group(1)] = (start, index)
    return blocks


def update(path, generated):
    lines = path.read_text().split("\n")
    new = {}
    for block in generated:
        block_lines = block.rstrip("\n").split("\n")
        match = TITLE.match(block_lines[0])
        if not match:
            fail(f"generated table without a title: {block_lines[0]}")
        new[match.group(1)] = block_lines
    found = table_blocks(lines)
    missing = sorted(set(new) - set(found))
    if missing:
        fail(f"{path} has no table titled {', '.join(missing)}")
    for title, (start, end) in sorted(found.items(), key=lambda item: -item[1][0]):
        if title in new:
            lines[start:end] = new[title]
    path.write_text("\n".join(lines))
    print(f"view_tables: {len(new)} tables replaced in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, default=Path("build/views"))
    parser.add_argument("--run", default="R08")
    parser.add_argument("--reference", action="append",
                        help="log of scripts/clock_reference.tcl, one for each corner")
    parser.add_argument("--bumps", type=Path)
    parser.add_argument("--chains", type=Path)
    parser.add_argument("--update", type=Path,
                        help="datasheet whose tables are replaced by title")
    args = parser.parse_args()

    for file in ["wmp.lef", *CORNERS.values()]:
        if not (args.views / file).is_file():
            fail(f"{args.views / file} is missing")

    sections = [pin_tables(args.views / "wmp.lef", args.run),
                timing_tables(args.views, read_references(args.reference), args.run)]
    if args.bumps:
        sections.append(bump_table(args.bumps, args.run))
    if args.chains:
        sections.append(chain_table(args.chains, args.run))

    if not args.update:
        for section in sections:
            print(section)
        return
    blocks = re.split(r"\n(?=\.\. table:: )", "\n".join(sections))
    update(args.update, [block for block in blocks if block.startswith(".. table:: ")])


if __name__ == "__main__":
    main()
