#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

# Storage cells of the kit and the outputs that take a clock-to-output delay
FLOP_OUTPUTS = {
    "sg13g2_dfrbp_1": ["Q", "Q_N"],
    "sg13g2_dfrbp_2": ["Q", "Q_N"],
    "sg13g2_dfrbpq_1": ["Q"],
    "sg13g2_dfrbpq_2": ["Q"],
    "sg13g2_sdfrbp_1": ["Q", "Q_N"],
    "sg13g2_sdfrbp_2": ["Q", "Q_N"],
    "sg13g2_sdfrbpq_1": ["Q"],
    "sg13g2_sdfrbpq_2": ["Q"],
    "sg13g2_sdfbbp_1": ["Q", "Q_N"],
}
Q_DELAY_NS = 0.1


def fail(reason):
    print(f"four-state: FAIL {reason}")
    sys.exit(1)


def require_file(path, what):
    if not Path(path).is_file():
        fail(f"{what} {path} not found")
    return str(path)


def require_tool(name):
    if shutil.which(name) is None:
        fail(f"{name} not found on PATH")


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    library = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    return [
        require_file(library / "sg13g2_stdcell/verilog/sg13g2_udp.v", "cell model"),
        require_file(library / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", "cell model"),
        require_file(library / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v", "SRAM model"),
        require_file(library / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "SRAM model"),
    ]


def rtl_sources():
    design = json.loads(Path(require_file("design.json", "design description")).read_text())
    files = [require_file(name, "RTL file") for name in design["files"]]
    includes = [f"-I{name}" for name in design.get("inc", [])]
    return files, includes


# FLOP DELAYS
# The kit's cell models have no delays, so a flop behind more clock buffers than its neighbour captures the
# neighbour's new Q in the same time step. Every flop output is given a small delay by SDF to avoid that race.
def write_flop_delays(netlist, out):
    text = Path(netlist).read_text()
    modules = re.findall(r"^\s*module\s+([\w$]+)", text, re.MULTILINE)
    if modules != ["aer_top"]:
        fail(f"netlist must hold the flat module aer_top alone, it defines {', '.join(modules) or 'no module'}")

    instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
    flops = [(cell, name) for cell, name in instance.findall(text) if cell in FLOP_OUTPUTS]
    if not flops:
        fail(f"no flop of the kit found in {netlist}")

    for cell in sorted({cell for cell, _ in flops}):
        paths = " ".join(f"(IOPATH (posedge CLK) {pin} ({Q_DELAY_NS}) ({Q_DELAY_NS}))" for pin in FLOP_OUTPUTS[cell])
        (out / f"{cell}.sdf").write_text(
            "(DELAYFILE\n(SDFVERSION \"3.0\")\n(TIMESCALE 1ns)\n"
            f"(CELL (CELLTYPE \"{cell}\") (INSTANCE)\n (DELAY (ABSOLUTE {paths})))\n)\n")

    lines = [f"$sdf_annotate(\"{out / cell}.sdf\", four_state_tb.dut.{name.rstrip()} );" for cell, name in flops]
    (out / "flop_delays.vh").write_text("\n".join(lines) + "\n")
    return len(flops)


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of aer_top in Icarus")
    parser.add_argument("netlist", nargs="?", help="gate-level netlist; the RTL of design.json without it")
    parser.add_argument("--out", help="build folder (default build/checks/four_state/<rtl or netlist name>)")
    parser.add_argument("--cycles", type=int, default=1000, help="quiet clk cycles checked after release")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for compile and simulation each")
    args = parser.parse_args()

    netlist = str(Path(args.netlist).resolve()) if args.netlist else None
    os.chdir(REPO)
    for tool in ("iverilog", "vvp"):
        require_tool(tool)
    models = kit_models()
    bench = require_file(HERE / "four_state_tb.sv", "testbench")

    name = Path(netlist).stem if netlist else "rtl"
    out = Path(args.out) if args.out else Path("build/checks/four_state") / name
    out.mkdir(parents=True, exist_ok=True)

    # SOURCES
    # FUNCTIONAL selects the SRAM's functional view, which the kit leaves to a define
    options = ["-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", str(out / "sim.vvp")]
    if netlist:
        flops = write_flop_delays(require_file(netlist, "netlist"), out)
        print(f"four-state: {netlist}, {flops} flops with a {Q_DELAY_NS} ns clock-to-output delay")
        options += ["-gspecify", "-DGATE_LEVEL", f"-I{out}"]
        sources = [netlist]
    else:
        sources, includes = rtl_sources()
        options += includes
        print(f"four-state: RTL, {len(sources)} files of design.json")

    # COMPILE
    log = out / "compile.log"
    try:
        result = subprocess.run(["iverilog", *options, bench, *sources, *models],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"compile ran past {args.timeout} s")
    log.write_text(result.stdout)
    if result.returncode != 0:
        problems = [line for line in result.stdout.splitlines()
                    if re.search(r"error|sorry|assert|Abort", line) and not re.search(r"ifnone|constant selects", line)]
        for line in dict.fromkeys(problems[:40]):
            print(line)
        fail(f"iverilog stopped with code {result.returncode}, log in {log}")

    # SIMULATE
    log = out / "sim.log"
    try:
        result = subprocess.run(["vvp", "-n", str(out / "sim.vvp"), f"+cycles={args.cycles}"],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    log.write_text(result.stdout)
    for line in result.stdout.splitlines():
        if line.startswith("four-state") or "SDF" in line:
            print(line)
    if "SDF ERROR" in result.stdout:
        fail(f"flop delays were not annotated, log in {log}")
    if result.returncode != 0:
        fail(f"vvp stopped with code {result.returncode}, log in {log}")
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("four-state tb: ")]
    if len(verdicts) != 1:
        fail(f"the testbench gave no verdict, log in {log}")
    if verdicts[0] != "four-state tb: PASS":
        fail(verdicts[0].removeprefix("four-state tb: FAIL "))
    print("four-state: PASS")


if __name__ == "__main__":
    main()
