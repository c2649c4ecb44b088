#!/usr/bin/env python3
# =====================================================================
# sram_paths.py  SRAM probe include for the latency testbench
# =====================================================================
# Finds every fakeram_256x64 below the top module and writes the
# hierarchical names of its pins as an include for latency_tb. A gate
# netlist, flat or hierarchical, is read directly. The RTL is elaborated
# by yosys (read_slang, flattened), whose cell names are then the RTL
# paths through generate scopes.

import argparse
import json
import os
import re
import subprocess
import sys

SRAM = "fakeram_256x64"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign",
            "endmodule", "supply0", "supply1", "tri", "parameter", "localparam"}

IDENT = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*" + IDENT + r"\s+" + IDENT + r"\s*\(")


def fail(text):
    print(f"sram_paths: {text}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------------
# Gate netlists
# ---------------------------------------------------------------------

def read_netlist(path):
    """Module name -> list of (cell type, instance name)."""
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("module "):
                name = re.match(r"module\s+" + IDENT, stripped).group(1)
                current = modules.setdefault(name, [])
                continue
            if stripped.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                current.append((match.group(1), match.group(2)))
    return modules


def plain(name):
    return name[1:] if name.startswith("\\") else name


def reference(name):
    """One component of a hierarchical reference, escaped when needed."""
    name = plain(name)
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def netlist_paths(modules, top):
    if top not in modules:
        fail(f"top module {top} is not in the netlist")
    found = []

    def walk(module, prefix):
        for cell, instance in modules[module]:
            if cell == SRAM:
                found.append(prefix + [reference(instance)])
            elif cell in modules:
                walk(cell, prefix + [reference(instance)])

    walk(top, [])
    return [".".join(parts) for parts in found]


def missing_cells(modules, top, defined):
    """Leaf cell types used below the top that no model file defines."""
    used = set()

    def walk(module):
        for cell, _ in modules[module]:
            if cell in modules:
                walk(cell)
            else:
                used.add(plain(cell))

    walk(top)
    return sorted(used - defined - {SRAM})


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*module\s+" + IDENT, line)
                if match:
                    names.add(plain(match.group(1)))
    return names


# ---------------------------------------------------------------------
# RTL
# ---------------------------------------------------------------------

def rtl_paths(root, top, work):
    design = json.load(open(os.path.join(root, "design.json")))
    files = [os.path.join(root, name) for name in design["files"]]
    stubs = os.path.join(work, "rtl_blackboxes.v")
    with open(stubs, "w") as handle:
        handle.write(f"(* blackbox *) module {SRAM} (output [63:0] rd_out, input [7:0] addr_in,"
                     " input we_in, input [63:0] wd_in, input clk, input ce_in); endmodule\n")
        handle.write("(* blackbox *) module ICGx1_ASAP7_75t_L (output GCLK, input ENA,"
                     " input SE, input CLK); endmodule\n")
    listing = os.path.join(work, "rtl_srams.txt")
    script = (f"read_verilog {stubs}; read_slang {' '.join(files)} --top {top}; "
              f"tee -q -o {listing} select -list t:{SRAM}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail("yosys could not elaborate the RTL:\n" + result.stderr + result.stdout)
    paths = []
    for line in open(listing).read().splitlines():
        if line.startswith(top + "/"):
            paths.append(line.split("/", 1)[1])
    return paths


# ---------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------

def write_include(path, paths, source):
    with open(path, "w") as handle:
        handle.write("// Generated by tests/latency/sram_paths.py from "
                     f"{source}; do not edit.\n")
        handle.write(f"localparam int SRAM_COUNT = {len(paths)};\n")
        handle.write("wire [SRAM_COUNT-1:0] sram_clk;\n")
        handle.write("wire [SRAM_COUNT-1:0] sram_enable;\n")
        handle.write("wire [SRAM_COUNT-1:0] sram_write;\n")
        for index, name in enumerate(paths):
            handle.write(f"assign sram_clk[{index}]    = dut.{name}.clk;\n")
            handle.write(f"assign sram_enable[{index}] = dut.{name}.ce_in;\n")
            handle.write(f"assign sram_write[{index}]  = dut.{name}.we_in;\n")


def write_stubs(path, cells):
    with open(path, "w") as handle:
        handle.write("// Generated by tests/latency/sram_paths.py; do not edit.\n")
        for cell in cells:
            if PHYSICAL.match(cell):
                handle.write(f"module {cell} (); endmodule\n")
            else:
                handle.write(f"module {cell} (output GCLK, input ENA, input SE, input CLK);\n"
                             "  reg open_latch;\n"
                             "  always @(CLK or ENA or SE) if (!CLK) open_latch = ENA | SE;\n"
                             "  assign GCLK = CLK & open_latch;\n"
                             "endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="gate netlist, or 'rtl' for design.json's files")
    parser.add_argument("--top", default="wmp")
    parser.add_argument("--models", nargs="*", default=[], help="cell model files")
    parser.add_argument("--include", required=True, help="probe include to write")
    parser.add_argument("--stubs", help="model file to write for missing physical and ICG cells")
    parser.add_argument("--expect", type=int, default=8, help="SRAM instances expected")
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    work = os.path.dirname(os.path.abspath(arguments.include))

    if arguments.netlist == "rtl":
        paths = rtl_paths(root, arguments.top, work)
        if arguments.stubs:
            write_stubs(arguments.stubs, [])
    else:
        if not os.path.isfile(arguments.netlist):
            fail(f"no netlist {arguments.netlist}")
        modules = read_netlist(arguments.netlist)
        paths = netlist_paths(modules, arguments.top)
        if arguments.stubs:
            missing = missing_cells(modules, arguments.top, defined_modules(arguments.models))
            unknown = [cell for cell in missing
                       if not PHYSICAL.match(cell) and not CLOCK_GATE.match(cell)]
            if unknown:
                fail("no model for cells " + " ".join(unknown))
            write_stubs(arguments.stubs, missing)

    if len(paths) != arguments.expect:
        fail(f"found {len(paths)} {SRAM} instances, expected {arguments.expect}")
    write_include(arguments.include, sorted(paths), arguments.netlist)
    for name in sorted(paths):
        print(f"sram_paths: {name}")


if __name__ == "__main__":
    main()
