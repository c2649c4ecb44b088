#!/usr/bin/env python3
# =====================================================================
# run_latency.py  latency testbench on the RTL or a netlist
# =====================================================================
# Run from the repository root. Exits 1 unless the bench prints its
# pass line, so a failed build or an early end is a failure too.

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tests", "latency")
LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
SRAM_MODEL = os.path.join(ROOT, "tb", "cells", "fakeram_256x64.v")
ICG_MODEL = os.path.join(ROOT, "tb", "cells", "ICGx1_ASAP7_75t_L.v")


def step(name, command, log, cwd=ROOT):
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    print(f"run_latency: {name} {time.time() - start:.1f} s")
    if result.returncode != 0:
        print(open(log).read()[-4000:])
        print(f"run_latency: FAIL, {name} ended with code {result.returncode} (log {log})")
        sys.exit(1)


# ---------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------

# Function is the same at every corner, so the typical libraries serve.
# The kit's ICG is a statetable cell that yosys skips, and the SRAM's
# model ORs its writes: both come from tb/cells instead.
def cell_models(work):
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        libraries += sorted(glob.glob(os.path.join(LIBERTY, f"asap7sc7p5t_*_{vt}_TT_nldm_2*.lib*")))
    if len(libraries) != 15:
        print(f"run_latency: FAIL, found {len(libraries)} of 15 Liberty files in {LIBERTY}")
        sys.exit(1)
    models = os.path.join(work, "asap7_cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    script += f"write_verilog -noattr {models}"
    step("cell models", ["yosys", "-q", "-p", script], os.path.join(work, "cells.log"))

    # Storage starts at random values as in silicon. The datapath has no
    # reset, and unknown values would otherwise reach the control logic
    # through gates that RTL semantics resolve.
    text = open(models).read()
    text = re.sub(r"^(  reg (\S+);)$", r"\1\n  initial \2 = $random;", text, flags=re.M)
    open(models, "w").write(text)
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="gate netlist, or 'rtl'")
    parser.add_argument("--case", default="ring_jobs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--filter-limit", type=int, default=48)
    parser.add_argument("--setup-limit", type=int, default=96)
    parser.add_argument("--lanes", type=int, default=2, help="horizontal lanes of the RTL (2 or 4)")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    include = os.path.join(work, "sram_paths.svh")
    stubs = os.path.join(work, "extra_cells.v")
    image = os.path.join(work, "latency.vvp")

    # Sources
    if arguments.netlist == "rtl":
        design = json.load(open(os.path.join(ROOT, "design.json")))
        sources = [os.path.join(ROOT, name) for name in design["files"]]
        models = [ICG_MODEL]
    else:
        netlist = os.path.abspath(arguments.netlist)
        if not os.path.isfile(netlist):
            print(f"run_latency: FAIL, no netlist {netlist}")
            sys.exit(1)
        sources = [netlist]
        models = [cell_models(work), ICG_MODEL]
        if arguments.lanes != 2:
            print("run_latency: FAIL, a netlist has the lane count it was built with")
            sys.exit(1)

    # SRAM probes and missing cells
    step("SRAM paths", [sys.executable, os.path.join(HERE, "sram_paths.py"),
                        "--netlist", "rtl" if arguments.netlist == "rtl" else sources[0],
                        "--include", include, "--stubs", stubs, "--models"] + models,
         os.path.join(work, "sram_paths.log"))

    # Build and run. Icarus cannot elaborate the RTL's enum assignments,
    # so the RTL runs on Verilator and the netlists on Icarus.
    files = [os.path.join(HERE, "latency_tb.sv")] + sources + models + [stubs, SRAM_MODEL]
    if arguments.netlist == "rtl":
        build = os.path.join(work, "obj")
        step("compile", ["verilator", "--binary", "--timing", "-j", "1", "-Wno-fatal",
                         "--x-initial", "unique", "--x-assign", "unique",
                         "-Wno-lint", "-Wno-style", "--top-module", "latency_tb",
                         "-I" + work, "--Mdir", build, "-o", "latency_sim"]
                        + ([f"-DWMP_H_LANES={arguments.lanes}"] if arguments.lanes != 2 else []) + files,
             os.path.join(work, "compile.log"))
        run = [os.path.join(build, "latency_sim"), "+verilator+rand+reset+2", "+verilator+seed+1"]
    else:
        step("compile", ["iverilog", "-g2012", "-o", image, "-I", work, "-s", "latency_tb"] + files,
             os.path.join(work, "compile.log"))
        run = ["vvp", "-n", image]
    log = os.path.join(work, "latency.log")
    step("simulation", run + [f"+case={arguments.case}",
                              f"+filter_limit={arguments.filter_limit}",
                              f"+setup_limit={arguments.setup_limit}"], log)

    lines = [line.rstrip() for line in open(log) if line.startswith("latency:")]
    for line in lines:
        print(line)
    if not lines or lines[-1] != "latency: PASS":
        print(f"run_latency: FAIL on {arguments.netlist} (log {log})")
        sys.exit(1)
    print(f"run_latency: PASS on {arguments.netlist}")


if __name__ == "__main__":
    main()
