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


# CELL ROLES
# Read from the kit's Liberty, so that a cell that a later repair or ECO brings in has a role: a register is
# a cell with an ff or latch group, a scan flop is one with a test cell, and a cell passes a chain through
# when its only output is a copy of its only input (buffers and delay cells).
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.register = False
        self.clock_gate = False
        self.clock = None
        self.scan_in = None
        self.scan_out = None


def cell_roles(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    cells = {}
    stack = []
    cell = None
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        head = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if not head and "{" in line:
            fail(f"{path} line {number} opens a group that cannot be read: {line[:60]}")
        if head:
            kind, argument = head.group(1), head.group(2).strip().strip('"')
            stack.append((kind, argument))
            if len(stack) == 2 and kind == "cell":
                cell = cells[argument] = Cell(argument)
            elif len(stack) == 3 and kind in ("ff", "latch", "ff_bank", "latch_bank"):
                cell.register = True
        else:
            attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;$", line)
            if attribute and cell is not None and len(stack) >= 2:
                key, value = attribute.group(1), attribute.group(2).strip('"')
                path_kinds = [kind for kind, _ in stack[1:]]
                if path_kinds == ["cell"] and key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif path_kinds == ["cell", "pin"] and key == "direction":
                    pin = stack[-1][1]
                    if value == "input":
                        cell.inputs.append(pin)
                    elif value in ("output", "inout"):
                        cell.outputs[pin] = None
                elif path_kinds == ["cell", "pin"] and key == "function":
                    cell.outputs[stack[-1][1]] = value
                elif path_kinds == ["cell", "ff"] and key == "clocked_on":
                    cell.clock = value
                elif path_kinds == ["cell", "test_cell", "pin"] and key == "signal_type":
                    if value == "test_scan_in":
                        cell.scan_in = stack[-1][1]
                    elif value == "test_scan_out":
                        cell.scan_out = stack[-1][1]
        for _ in range(line.count("}") - line.count("{") + (1 if head else 0)):
            if not stack:
                fail(f"{path} line {number} closes a group that was never opened")
            stack.pop()
            if len(stack) < 2:
                cell = None
    if stack:
        fail(f"{path} ends inside group {stack[-1][0]}")

    scan = {name: cell for name, cell in cells.items() if cell.register and cell.scan_in and cell.scan_out and cell.clock}
    registers = {name for name, cell in cells.items() if cell.register and not cell.clock_gate}
    through = {}
    for name, cell in cells.items():
        if cell.register or cell.clock_gate or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            continue
        output, function = next(iter(cell.outputs.items()))
        if function == cell.inputs[0]:
            through[name] = (cell.inputs[0], output)
    if not scan or not through:
        fail(f"{path} gave {len(scan)} scan flops and {len(through)} buffers")
    return scan, registers, through


# NETLIST
class Netlist:
    def __init__(self, module, scan, through):
        self.scan = scan
        self.through = through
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
                kind = cell["type"]
                if kind in self.scan and pin == self.scan[kind].scan_in:
                    found.append(("flop", name))
                elif kind in self.through and pin == self.through[kind][0]:
                    pending.append(cell["connections"][self.through[kind][1]][0])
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
            cell = self.cells[target]
            bit = cell["connections"][self.scan[cell["type"]].scan_out][0]


# STITCH RECORD
# The placement stage's stitch writes one line per chain. A later stage or an ECO may add flops at the end
# of a chain, but every stitched flop keeps its place.
def stitch_record(path):
    chains = []
    for number, line in enumerate(Path(require_file(path, "stitch record")).read_text().splitlines(), 1):
        if not line.strip():
            continue
        entry = re.fullmatch(r"chain (\d+) clock (\S+) flops (\d+) first (\S+) last (\S+)", line.strip())
        if not entry:
            fail(f"{path} line {number} cannot be read: {line[:60]}")
        index, clock, length, first, last = entry.groups()
        if int(index) != len(chains):
            fail(f"{path} line {number} holds chain {index}, expected chain {len(chains)}")
        unescape = lambda name: re.sub(r"\\(.)", r"\1", name)
        chains.append((clock, int(length), unescape(first), unescape(last)))
    if len(chains) != CHAINS:
        fail(f"{path} records {len(chains)} chains, not {CHAINS}")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a stitched aer_top netlist")
    parser.add_argument("netlist", help="structural Verilog with the chains stitched")
    parser.add_argument("--stitch-record", required=True, help="the chain report that the scan stitch wrote")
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
    stitched = stitch_record(args.stitch_record)
    scan, registers, through = cell_roles(cell_liberty)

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
    design = Netlist(modules["aer_top"], scan, through)

    # CHAINS
    chains = [design.trace(index) for index in range(CHAINS)]
    with open(out / "chains.txt", "w") as report:
        for index, flops in enumerate(chains):
            clock, length, first, last = stitched[index]
            line = (f"chain {index} clock {clock} length {len(flops)} ({length} stitched, {len(flops) - length} added)"
                    f" first {flops[0] if flops else '-'} last {flops[-1] if flops else '-'}")
            report.write(line + "\n")
            print(f"scan-flush: {line}")
    for index, flops in enumerate(chains):
        clock, length, first, last = stitched[index]
        if len(flops) < length:
            fail(f"chain {index} holds {len(flops)} flops, the stitch placed {length}")
        if flops[0] != first:
            fail(f"chain {index} starts at {flops[0]}, the stitch started it at {first}")
        if flops[length - 1] != last:
            fail(f"chain {index} holds {flops[length - 1]} at place {length}, the stitch ended it at {last}")

    flops = {name: cell["type"] for name, cell in design.cells.items() if cell["type"] in registers}
    chained = {name for chain in chains for name in chain}
    plain = sorted(name for name, kind in flops.items() if kind not in scan)
    if plain:
        fail(f"{len(plain)} registers have no scan input, first {plain[0]} ({flops[plain[0]]})")
    unchained = sorted(set(flops) - chained)
    if unchained:
        fail(f"{len(unchained)} scan flops are on no chain, first {unchained[0]}")
    added = sum(len(flops) for flops in chains) - sum(length for _, length, _, _ in stitched)
    print(f"scan-flush: {len(chained)} scan flops, every one on a chain, {added} added after the stitch")

    # FLOP DELAYS
    # The kit's cell models have no delays, so a flop behind more clock buffers than its neighbour captures the
    # neighbour's new Q in the same time step and the chain loses a bit. Every flop output gets a small SDF delay.
    for kind in sorted(set(flops.values())):
        paths = " ".join(f"(IOPATH (posedge {scan[kind].clock}) {pin} ({Q_DELAY_NS}) ({Q_DELAY_NS}))"
                         for pin in scan[kind].outputs)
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
