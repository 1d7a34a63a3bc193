#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
CHAINS = 9

# CELL ROLES
SCAN_FLOPS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2"}
PLAIN_FLOPS = {"sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2", "sg13g2_dfrbp_1", "sg13g2_dfrbp_2", "sg13g2_sdfbbp_1"}
FLOP_OUTPUTS = {name: ["Q"] if "bpq" in name else ["Q", "Q_N"] for name in SCAN_FLOPS | PLAIN_FLOPS}
PASS_THROUGH = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
Q_DELAY_NS = 0.1


def fail(reason):
    print(f"scan-flush: FAIL {reason}")
    sys.exit(1)


def require_file(path, what):
    if not Path(path).is_file():
        fail(f"{what} {path} not found")
    return str(path)


def run(command, log, timeout, what):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{what} ran past {timeout} s")
    Path(log).write_text(result.stdout)
    return result


# NETLIST
class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            if "port_directions" not in cell:
                fail(f"cell {name} of type {cell['type']} has no model in the kit's Liberty")
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    for bit in bits:
                        self.loads[bit].append((name, pin))
        self.net_names = {}
        for net, entry in module["netnames"].items():
            for offset, bit in enumerate(entry["bits"]):
                if bit not in self.net_names or entry["hide_name"] == 0:
                    self.net_names[bit] = f"{net}[{offset}]" if len(entry["bits"]) > 1 else net
        self.scan_out = {bit: index for index, bit in enumerate(self.port_bits("scan_out"))}

    def port_bits(self, name):
        if name not in self.ports:
            fail(f"netlist has no port {name}")
        bits = self.ports[name]["bits"]
        if len(bits) != CHAINS:
            fail(f"port {name} has {len(bits)} bits, not {CHAINS}")
        return bits

    def name_of(self, bit):
        return self.net_names.get(bit, f"bit {bit}")

    # Scan inputs and scan outputs that a net reaches through buffers and delay cells
    def stops(self, start):
        found = []
        pending = [start]
        seen = set()
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.scan_out:
                found.append(("port", self.scan_out[bit]))
            for name, pin in self.loads[bit]:
                cell = self.cells[name]
                if cell["type"] in SCAN_FLOPS and pin == "SCD":
                    found.append(("flop", name))
                elif PASS_THROUGH.match(cell["type"]) and pin == "A":
                    pending.append(cell["connections"]["X"][0])
        return found

    def trace(self, index):
        bit = self.port_bits("scan_in")[index]
        flops = []
        visited = set()
        while True:
            if isinstance(bit, str):
                fail(f"chain {index} is tied to constant {bit} after {len(flops)} flops")
            stops = self.stops(bit)
            if not stops:
                fail(f"chain {index} stops at net {self.name_of(bit)} after {len(flops)} flops")
            if len(stops) > 1:
                names = ", ".join(f"{kind} {name}" for kind, name in stops[:4])
                fail(f"chain {index} forks at net {self.name_of(bit)} after {len(flops)} flops, to {names}")
            kind, target = stops[0]
            if kind == "port":
                if target != index:
                    fail(f"chain {index} ends on scan_out[{target}]")
                return flops
            if target in visited:
                fail(f"chain {index} loops back to {target}")
            visited.add(target)
            flops.append(target)
            bit = self.cells[target]["connections"]["Q"][0]


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a stitched aer_top netlist")
    parser.add_argument("netlist", help="structural Verilog with the chains stitched")
    parser.add_argument("--out", help="build folder (default build/checks/scan_flush/<netlist name>)")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    args = parser.parse_args()

    netlist = str(Path(args.netlist).resolve())
    os.chdir(REPO)
    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    library = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    cell_liberty = require_file(library / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib", "cell Liberty")
    sram_liberty = require_file(library / "sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", "SRAM Liberty")
    models = [
        require_file(library / "sg13g2_stdcell/verilog/sg13g2_udp.v", "cell model"),
        require_file(library / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", "cell model"),
        require_file(library / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v", "SRAM model"),
        require_file(library / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "SRAM model"),
    ]
    bench = require_file(HERE / "scan_flush_tb.sv", "testbench")
    require_file(netlist, "netlist")

    out = Path(args.out) if args.out else Path("build/checks/scan_flush") / Path(netlist).stem
    out.mkdir(parents=True, exist_ok=True)

    # CONNECTIVITY
    # Yosys reads the netlist against the kit's Liberty, which gives every cell pin its direction
    script = (f"read_liberty -lib {cell_liberty}; read_liberty -lib {sram_liberty}; "
              f"read_verilog {netlist}; hierarchy -check -top aer_top; write_json {out / 'netlist.json'}")
    result = run(["yosys", "-q", "-p", script], out / "yosys.log", args.timeout, "yosys")
    if result.returncode != 0:
        print("\n".join(result.stdout.splitlines()[-10:]))
        fail(f"yosys could not read {netlist}, log in {out / 'yosys.log'}")
    modules = json.loads((out / "netlist.json").read_text())["modules"]
    designs = [name for name, module in modules.items() if not module.get("attributes", {}).get("blackbox")]
    if designs != ["aer_top"]:
        fail(f"netlist must hold the flat module aer_top alone, it defines {', '.join(designs)}")
    design = Netlist(modules["aer_top"])

    # CHAINS
    chains = [design.trace(index) for index in range(CHAINS)]
    with open(out / "chains.txt", "w") as report:
        for index, flops in enumerate(chains):
            line = f"chain {index} length {len(flops)} first {flops[0] if flops else '-'} last {flops[-1] if flops else '-'}"
            report.write(line + "\n")
            print(f"scan-flush: {line}")
    empty = [str(index) for index, flops in enumerate(chains) if not flops]
    if empty:
        fail(f"chain {', '.join(empty)} holds no flop")

    flops = {name: cell["type"] for name, cell in design.cells.items() if cell["type"] in FLOP_OUTPUTS}
    chained = {name for chain in chains for name in chain}
    plain = sorted(name for name, kind in flops.items() if kind not in SCAN_FLOPS)
    if plain:
        fail(f"{len(plain)} flops have no scan input, first {plain[0]}")
    unchained = sorted(set(flops) - chained)
    if unchained:
        fail(f"{len(unchained)} scan flops are on no chain, first {unchained[0]}")
    print(f"scan-flush: {len(chained)} scan flops, every one on a chain")

    # FLOP DELAYS
    # The kit's cell models have no delays, so a flop behind more clock buffers than its neighbour captures the
    # neighbour's new Q in the same time step and the chain loses a bit. Every flop output gets a small SDF delay.
    for kind in sorted(set(flops.values())):
        paths = " ".join(f"(IOPATH (posedge CLK) {pin} ({Q_DELAY_NS}) ({Q_DELAY_NS}))" for pin in FLOP_OUTPUTS[kind])
        (out / f"{kind}.sdf").write_text(
            "(DELAYFILE\n(SDFVERSION \"3.0\")\n(TIMESCALE 1ns)\n"
            f"(CELL (CELLTYPE \"{kind}\") (INSTANCE)\n (DELAY (ABSOLUTE {paths})))\n)\n")
    lines = [f"length[{index}] = {len(chain)};" for index, chain in enumerate(chains)]
    lines += [f"$sdf_annotate(\"{out / kind}.sdf\", scan_flush_tb.dut.\\{name} );" for name, kind in flops.items()]
    (out / "chain_setup.vh").write_text("\n".join(lines) + "\n")

    # COMPILE
    # FUNCTIONAL selects the SRAM's functional view, which the kit leaves to a define
    options = ["-g2012", "-gspecify", "-DFUNCTIONAL", f"-I{out}", "-s", "scan_flush_tb", "-o", str(out / "sim.vvp")]
    result = run(["iverilog", *options, bench, netlist, *models], out / "compile.log", args.timeout, "compile")
    if result.returncode != 0:
        problems = [line for line in result.stdout.splitlines()
                    if re.search(r"error|sorry|assert|Abort", line) and not re.search(r"ifnone|constant selects", line)]
        for line in dict.fromkeys(problems[:40]):
            print(line)
        fail(f"iverilog stopped with code {result.returncode}, log in {out / 'compile.log'}")

    # SHIFT
    result = run(["vvp", "-n", str(out / "sim.vvp")], out / "sim.log", args.timeout, "simulation")
    for line in result.stdout.splitlines():
        if line.startswith("scan-flush: ") or "SDF" in line:
            print(line)
    if "SDF ERROR" in result.stdout:
        fail(f"flop delays were not annotated, log in {out / 'sim.log'}")
    if result.returncode != 0:
        fail(f"vvp stopped with code {result.returncode}, log in {out / 'sim.log'}")
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("scan-flush tb: ")]
    if len(verdicts) != 1:
        fail(f"the testbench gave no verdict, log in {out / 'sim.log'}")
    if verdicts[0] != "scan-flush tb: PASS":
        fail(verdicts[0].removeprefix("scan-flush tb: FAIL "))
    print("scan-flush: PASS")


if __name__ == "__main__":
    main()
