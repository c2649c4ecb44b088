# =====================================================================
# cell_models.py  generates ASAP7 cell models for netlist simulation
# =====================================================================
# Run as: cell_models.py --out FILE [--lef LEF]... LIB...
# Logic cells, flip-flops and latches come from the Liberty functions
# through Yosys. Clock gates and the supply-only cells of the LEF (taps,
# fillers, decaps) are written here. Any other cell that is left without
# a model stops the run.

import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile

ICG_MODEL = """\
module {name} ({out}, {clock}, {enable}, {test});
  output {out};
  input  {clock}, {enable}, {test};
  reg    open_latch;
  always @({clock} or {enable} or {test})
    if (!{clock})
      open_latch = {enable} | {test};
  assign {out} = {clock} & open_latch;
endmodule
"""


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# ---------------------------------------------------------------------
# Liberty cells
# ---------------------------------------------------------------------

def liberty_cells(text):
    """Cell name and body text of each cell of one Liberty file."""
    cells = {}
    starts = [(m.start(), m.group(1)) for m in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        cells[name] = text[start:end]
    return cells


def clock_gate_model(name, body):
    """Latch model of a latch_posedge_precontrol clock gate."""
    kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
    if not kind or kind.group(1) != "latch_posedge_precontrol":
        return None
    roles = {}
    for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
        flag = re.search(role + r"\s*:\s*true", body)
        if flag:
            pins = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body[:flag.start()])
            roles[role] = pins[-1]
    if len(roles) != 4:
        return None
    return ICG_MODEL.format(name=name,
                            out=roles["clock_gate_out_pin"],
                            clock=roles["clock_gate_clock_pin"],
                            enable=roles["clock_gate_enable_pin"],
                            test=roles["clock_gate_test_pin"])


# ---------------------------------------------------------------------
# Physical-only cells
# ---------------------------------------------------------------------

def lef_macros(text):
    """Macro name and its pins with their USE of one LEF file."""
    macros = {}
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", match.group(2), re.M | re.S):
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            pins[pin.group(1)] = use.group(1) if use else "SIGNAL"
        macros[match.group(1)] = pins
    return macros


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    liberty = {}
    for lib in args.libs:
        liberty.update(liberty_cells(read_text(lib)))

    # Liberty functions. opt_clean drops the unused second state register
    # that read_liberty gives each flip-flop, which would double its cost
    # in simulation.
    with tempfile.TemporaryDirectory() as work:
        logic = os.path.join(work, "logic.v")
        script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in args.libs)
        script += f"opt_clean; write_verilog -noattr {logic}"
        result = subprocess.run([args.yosys, "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"cell_models: yosys failed\n{result.stdout}{result.stderr}")
        logic_text = open(logic).read()
    modeled = set(re.findall(r"^module\s+(\w+)", logic_text, re.M))

    # clock gates and other cells without a function
    extra = []
    missing = []
    for name in sorted(set(liberty) - modeled):
        model = clock_gate_model(name, liberty[name])
        if model:
            extra.append(model)
        else:
            missing.append(name)

    # supply-only cells of the LEF
    empty = 0
    for lef in args.lef:
        for name, pins in sorted(lef_macros(read_text(lef)).items()):
            if name in liberty:
                continue
            if any(use not in ("POWER", "GROUND") for use in pins.values()):
                missing.append(name)
                continue
            ports = ", ".join(pins)
            declare = f"  inout {ports};\n" if pins else ""
            extra.append(f"module {name} ({ports});\n{declare}endmodule\n")
            empty += 1

    if missing:
        sys.exit("cell_models: no model for " + " ".join(sorted(set(missing))))

    with open(args.out, "w") as out:
        out.write("// Generated by tests/netlist/cell_models.py from the Liberty and LEF\n")
        out.write("// files of the ASAP7 platform. Do not edit.\n\n")
        out.write(logic_text)
        out.write("\n")
        out.write("\n".join(extra))
    print(f"cell_models: {len(modeled)} Liberty cells, {len(extra) - empty} clock gates, "
          f"{empty} supply-only cells in {args.out}")


if __name__ == "__main__":
    main()
