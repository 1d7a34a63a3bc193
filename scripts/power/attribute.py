#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import re
import sys

UNITS = [
    ("column arbiters", r"g_column\[\d+\]\.u_arbiter\."),
    ("tree level 1", r"g_tree\[\d+\]\.u_tree\.g_first\["),
    ("tree level 2", r"g_tree\[\d+\]\.u_tree\.g_second\["),
    ("tree top nodes", r"g_tree\[\d+\]\.u_tree\.u_top\."),
    ("tree stages", r"u_root\.g_stage\["),
    ("root", r"u_root\."),
    ("bank router and queues", r"u_router\."),
    ("histogram channels", r"g_channel\[\d+\]\.u_channel\."),
    ("readout", r"u_readout\."),
    ("formatter", r"u_formatter\."),
    ("reset and sync", r"(u_core_reset|u_reg_reset|u_reg_if\.u_request_sync|u_reg_if\.u_ack_sync)\."),
    ("registers", r"(u_registers|u_reg_if)\."),
    ("frame control", r"u_frame_control\."),
]
UNIT_NAMES = [name for name, _ in UNITS]
UNIT_PATTERNS = [(index, re.compile(pattern)) for index, (_, pattern) in enumerate(UNITS)]
RESET_UNIT = UNIT_NAMES.index("reset and sync")
FILL_UNIT = len(UNIT_NAMES)
ALL_UNITS = UNIT_NAMES + ["fill and spare"]

PORT_UNITS = [
    (r"col_", "column arbiters"),
    (r"link_", "formatter"),
    (r"reg_rst_n$", "reset and sync"),
    (r"rst_n$", "reset and sync"),
    (r"reg_", "registers"),
]

GROUPS = ["clock", "sequential", "combinational", "macro"]

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|dfr|sdf|dl[hl]r?_|dl[hl]rq|dl[hl]q)")
CLOCK_GATE = re.compile(r"^sg13g2_(slgcp|lgcp)")
MACRO = re.compile(r"^RM_")
CLOCK_PINS = {"CLK", "A_CLK", "GATE_N"}
RESET_PINS = {"RESET_B", "SET_B"}
SCAN_PINS = {"SCD", "SCE"}


def fail(message):
    print(f"ATTRIBUTION FAIL {message}", file=sys.stderr)
    sys.exit(1)


def unit_of_name(name):
    for index, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return index
    return None


def unit_of_port(name):
    for pattern, unit in PORT_UNITS:
        if re.match(pattern, name):
            return UNIT_NAMES.index(unit)
    return None


def bits(mask):
    return [index for index in range(FILL_UNIT) if mask >> index & 1]


# INPUTS
def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: not a number in {fields[2:]}")
            # Liberty tables can give a small negative internal power, so only NaN and infinity are refused
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: power {values}")
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-6 * max(abs(values[3]), 1e-12):
                fail(f"{path}:{number}: components do not add up to the total")
            if fields[0] in power:
                fail(f"{path}:{number}: {fields[0]} listed twice")
            power[fields[0]] = (fields[1], *values)
    if not power:
        fail(f"{path}: no instances")
    return power


def read_netlist(path):
    cells = {}
    ports = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2:
                fail(f"{path}:{number}: too few fields")
            name = fields[0].replace("\\", "")
            pins = []
            for field in fields[2:]:
                parts = field.split(":", 2)
                if len(parts) != 3 or parts[1] not in {"I", "O", "B"}:
                    fail(f"{path}:{number}: pin field {field!r}")
                pins.append((parts[0], parts[1], parts[2].replace("\\", "")))
            if fields[1] == "PORT":
                ports[name] = pins[0]
            else:
                cells[name] = (fields[1], pins)
    if not cells:
        fail(f"{path}: no instances")
    return cells, ports


def read_clock_pin(path):
    split = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "internal_w", "clock_pin_internal_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                split[fields[0]] = (float(fields[1]), float(fields[2]))
            except ValueError:
                fail(f"{path}:{number}: not a number")
    return split


# CONNECTIVITY
class Design:
    def __init__(self, cells, ports):
        self.cells = cells
        self.drivers = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, direction, net in pins:
                if direction in {"O", "B"}:
                    self.drivers[net].append((name, pin))
                if direction in {"I", "B"}:
                    self.sinks[net].append((name, pin))
        self.port_source = {}
        self.port_sink = {}
        for name, (_, direction, net) in ports.items():
            if direction in {"I", "B"}:
                self.port_source[net] = name
            if direction in {"O", "B"}:
                self.port_sink[net] = name

    def kind(self, name):
        master = self.cells[name][0]
        if MACRO.match(master):
            return "macro"
        if CLOCK_GATE.match(master):
            return "gate"
        if SEQUENTIAL.match(master):
            return "flop"
        return "logic"

    def outputs(self, name):
        return [net for pin, direction, net in self.cells[name][1] if direction in {"O", "B"}]

    def inputs(self, name):
        return [(pin, net) for pin, direction, net in self.cells[name][1] if direction in {"I", "B"}]


def clock_network(design, roots):
    # Forward from the clock ports through buffers, inverters and the gates' CLK to GCLK, as the timer
    # propagates a clock, so that leaf buffers that only drive a balancing load are included
    clock_nets = set()
    pending = list(roots)
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for sink, pin in design.sinks[net]:
            kind = design.kind(sink)
            if kind == "logic" or (kind == "gate" and pin == "CLK"):
                pending.extend(design.outputs(sink))
            elif kind in {"flop", "macro"} and pin not in CLOCK_PINS:
                fail(f"clock net {net} reaches {sink} pin {pin}")

    clock_cells = set()
    for net in clock_nets:
        clock_cells.update(driver for driver, _ in design.drivers[net])
        # balancing loads and diodes drive nothing
        clock_cells.update(sink for sink, _ in design.sinks[net]
                           if design.kind(sink) == "logic" and not design.outputs(sink))
    return clock_nets, clock_cells


def clock_shares(design, clock_nets, clock_cells, register_unit):
    # Flops and macros below every clock net, by unit
    memo = {}

    def below(net):
        if net in memo:
            return memo[net]
        counts = collections.Counter()
        memo[net] = counts
        for sink, pin in design.sinks[net]:
            kind = design.kind(sink)
            if kind in {"flop", "macro"} and pin in CLOCK_PINS:
                counts[register_unit[sink]] += 1
            elif sink in clock_cells and (kind == "logic" or pin == "CLK"):
                for out in design.outputs(sink):
                    if out in clock_nets:
                        counts.update(below(out))
        return counts

    sys.setrecursionlimit(100000)
    shares = {}
    for cell in clock_cells:
        counts = collections.Counter()
        outs = [net for net in design.outputs(cell) if net in clock_nets]
        for net in outs:
            counts.update(below(net))
        # a balancing load, or a buffer that drives only one, takes the registers beside it
        upstream = cell
        while not counts:
            nets = [net for pin, net in design.inputs(upstream) if net in clock_nets]
            if not nets:
                break
            for net in nets:
                counts.update(below(net))
            drivers = [driver for driver, _ in design.drivers[nets[0]]]
            if not drivers:
                break
            upstream = drivers[0]
        shares[cell] = counts
    return shares


def logic_masks(design, clock_cells, register_unit, gate_unit):
    logic = [name for name in design.cells if design.kind(name) == "logic" and name not in clock_cells]
    logic_set = set(logic)

    # endpoints by the kind of pin they reach
    forward = {}

    def endpoint(sink, pin):
        kind = design.kind(sink)
        if kind in {"flop", "macro"}:
            if pin in CLOCK_PINS:
                return (0, 0, 0)
            unit = 1 << register_unit[sink]
            if pin in RESET_PINS:
                return (0, unit, 0)
            if pin in SCAN_PINS:
                return (0, 0, unit)
            return (unit, 0, 0)
        if kind == "gate":
            return (gate_unit[sink], 0, 0)
        return None

    def net_forward(net):
        data = reset = scan = 0
        for sink, pin in design.sinks[net]:
            if sink in logic_set:
                d, r, s = forward[sink]
            else:
                found = endpoint(sink, pin)
                if found is None:
                    continue
                d, r, s = found
            data |= d
            reset |= r
            scan |= s
        port = design.port_sink.get(net)
        if port is not None and unit_of_port(port) is not None:
            data |= 1 << unit_of_port(port)
        return data, reset, scan

    # reverse topological order over the logic cells
    fanin_count = {name: 0 for name in logic}
    successors = collections.defaultdict(list)
    for name in logic:
        for net in design.outputs(name):
            for sink, _ in design.sinks[net]:
                if sink in logic_set:
                    successors[name].append(sink)
                    fanin_count[sink] += 1
    order = []
    ready = [name for name in logic if fanin_count[name] == 0]
    while ready:
        name = ready.pop()
        order.append(name)
        for sink in successors[name]:
            fanin_count[sink] -= 1
            if fanin_count[sink] == 0:
                ready.append(sink)
    if len(order) != len(logic):
        fail(f"combinational loop among {len(logic) - len(order)} cells")

    for name in reversed(order):
        data = reset = scan = 0
        for net in design.outputs(name):
            d, r, s = net_forward(net)
            data |= d
            reset |= r
            scan |= s
        forward[name] = (data, reset, scan)

    # sources feeding each cell
    backward = {}

    def net_backward(net):
        mask = 0
        for driver, _ in design.drivers[net]:
            if driver in logic_set:
                mask |= backward[driver]
            elif driver in register_unit:
                mask |= 1 << register_unit[driver]
        port = design.port_source.get(net)
        if port is not None and unit_of_port(port) is not None:
            mask |= 1 << unit_of_port(port)
        return mask

    for name in order:
        mask = 0
        for _, net in design.inputs(name):
            mask |= net_backward(net)
        backward[name] = mask

    # pin-only cells (antenna diodes) take the masks of the net they sit on
    for name in logic:
        if not design.outputs(name):
            data = reset = scan = 0
            mask = 0
            for _, net in design.inputs(name):
                d, r, s = net_forward(net)
                data |= d
                reset |= r
                scan |= s
                mask |= net_backward(net)
            forward[name] = (data, reset, scan)
            backward[name] = mask
    return logic, forward, backward


def logic_share(forward, backward):
    data, reset, scan = forward
    both = data & backward
    for mask, rule in ((both, "data and source"), (data, "data"), (scan & backward, "scan and source"), (scan, "scan")):
        if mask:
            units = bits(mask)
            return {unit: 1.0 / len(units) for unit in units}, rule
    if reset:
        return {RESET_UNIT: 1.0}, "reset"
    if backward:
        units = bits(backward)
        return {unit: 1.0 / len(units) for unit in units}, "source"
    return {FILL_UNIT: 1.0}, "none"


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="signoff run folder holding power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="netlist.tcl's dump of the database the run read")
    parser.add_argument("--clock-pin", help="clock_pin.tcl's flop table")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--clock-ports", nargs="+", default=["clk", "reg_clk"])
    args = parser.parse_args()

    power = read_power(f"{args.run}/power/instances.tsv")
    cells, ports = read_netlist(args.netlist)
    missing = set(power) - set(cells)
    extra = set(cells) - set(power)
    if missing:
        fail(f"{len(missing)} instances of the power table not in the netlist, e.g. {sorted(missing)[:3]}")
    if extra:
        fail(f"{len(extra)} netlist instances not in the power table, e.g. {sorted(extra)[:3]}")
    for name, (master, _) in cells.items():
        if power[name][0] != master:
            fail(f"{name} is {master} in the netlist and {power[name][0]} in the power table")
    design = Design(cells, ports)

    # registers and macros by name
    register_unit = {}
    for name in cells:
        if design.kind(name) in {"flop", "macro"}:
            unit = unit_of_name(name)
            if unit is None:
                fail(f"register {name} ({cells[name][0]}) matches no unit")
            register_unit[name] = unit

    roots = [net for name, (_, _, net) in ports.items() if name in args.clock_ports]
    if len(roots) != len(args.clock_ports):
        fail(f"clock ports {args.clock_ports} not all found")
    clock_nets, clock_cells = clock_network(design, roots)
    shares = clock_shares(design, clock_nets, clock_cells, register_unit)
    for cell, counts in shares.items():
        if not counts:
            fail(f"clock cell {cell} reaches no register")
    gate_unit = {}
    for name in cells:
        if design.kind(name) == "gate":
            if name not in shares:
                fail(f"clock gate {name} is not on the clock network")
            mask = 0
            for unit in shares[name]:
                mask |= 1 << unit
            gate_unit[name] = mask

    logic, forward, backward = logic_masks(design, clock_cells, register_unit, gate_unit)

    # attribution of every instance
    table = collections.defaultdict(float)
    component = collections.defaultdict(float)
    rule_count = collections.Counter()
    attributed = {}
    for name, (master, internal, switching, leakage, total) in power.items():
        kind = design.kind(name)
        if name in clock_cells:
            group = "clock"
            count = sum(shares[name].values())
            split = {unit: value / count for unit, value in shares[name].items()}
            rule_count["clock by sinks"] += 1
        elif kind == "macro":
            group = "macro"
            split = {register_unit[name]: 1.0}
        elif kind == "flop":
            group = "sequential"
            split = {register_unit[name]: 1.0}
        elif kind == "gate":
            fail(f"clock gate {name} outside the clock network")
        else:
            group = "combinational"
            split, rule = logic_share(forward[name], backward[name])
            rule_count[f"logic by {rule}"] += 1
        attributed[name] = (group, split)
        for unit, fraction in split.items():
            table[group, unit] += total * fraction
            component[group, unit, "internal"] += internal * fraction
            component[group, unit, "switching"] += switching * fraction
            component[group, unit, "leakage"] += leakage * fraction

    # CHECKS
    total_power = math.fsum(entry[4] for entry in power.values())
    attributed_power = math.fsum(table.values())
    if abs(total_power - attributed_power) > 1e-9 * total_power:
        fail(f"attributed {attributed_power * 1e3:.6f} mW against {total_power * 1e3:.6f} mW in the table")

    # clock-pin internal power of the flops
    clock_pin = collections.defaultdict(float)
    if args.clock_pin:
        split = read_clock_pin(args.clock_pin)
        flops = {name for name in cells if design.kind(name) == "flop"}
        if set(split) != flops:
            fail(f"clock-pin table holds {len(split)} flops, the netlist {len(flops)}")
        for name, (internal, clock_only) in split.items():
            if abs(internal - power[name][1]) > 1e-3 * max(power[name][1], 1e-9):
                fail(f"{name}: internal {internal} W against {power[name][1]} W in the run")
            clock_pin[register_unit[name]] += clock_only

    # OUTPUT
    milli = 1e3
    with open(f"{args.out}/attribution.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit"] + [f"{group}_mw" for group in GROUPS] + ["total_mw", "flop_clock_pin_mw",
                         "flops", "clock_cells"])
        for unit, unit_name in enumerate(ALL_UNITS):
            values = [table[group, unit] * milli for group in GROUPS]
            flops = sum(1 for name, u in register_unit.items() if u == unit and design.kind(name) == "flop")
            clock_count = sum(fraction for group, split in attributed.values() if group == "clock"
                              for u, fraction in split.items() if u == unit)
            writer.writerow([unit_name] + [f"{value:.3f}" for value in values] + [f"{sum(values):.3f}",
                            f"{clock_pin[unit] * milli:.3f}", flops, f"{clock_count:.1f}"])
        values = [sum(table[group, unit] for unit in range(len(ALL_UNITS))) * milli for group in GROUPS]
        writer.writerow(["total"] + [f"{value:.3f}" for value in values] + [f"{sum(values):.3f}",
                        f"{sum(clock_pin.values()) * milli:.3f}", len(register_unit) - sum(
                            1 for name in register_unit if design.kind(name) == "macro"), len(clock_cells)])

    with open(f"{args.out}/attribution_components.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "unit", "internal_mw", "switching_mw", "leakage_mw"])
        for group in GROUPS:
            for unit, unit_name in enumerate(ALL_UNITS):
                writer.writerow([group, unit_name] + [f"{component[group, unit, part] * milli:.4f}"
                                for part in ("internal", "switching", "leakage")])

    masters = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (master, internal, switching, leakage, total) in power.items():
        entry = masters[master, attributed[name][0]]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
    with open(f"{args.out}/cells.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cell", "group", "count", "internal_mw", "switching_mw", "total_mw"])
        for (master, group), entry in sorted(masters.items(), key=lambda item: -item[1][4]):
            writer.writerow([master, group, entry[0]] + [f"{value * milli:.3f}" for value in
                            (entry[1], entry[2], entry[4])])

    with open(f"{args.out}/instances.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "group", "unit_shares", "total_uw"])
        for name, (group, split) in sorted(attributed.items()):
            if power[name][4] == 0:
                continue
            shares_text = ";".join(f"{ALL_UNITS[unit]}={fraction:.3f}" for unit, fraction in sorted(split.items()))
            writer.writerow([name, power[name][0], group, shares_text, f"{power[name][4] * 1e6:.3f}"])

    print(f"instances {len(power)}, clock nets {len(clock_nets)}, clock cells {len(clock_cells)}, "
          f"registers and macros {len(register_unit)}, logic {len(logic)}")
    for rule, count in sorted(rule_count.items()):
        print(f"{rule}: {count}")
    print(f"total {total_power * milli:.3f} mW, attributed {attributed_power * milli:.3f} mW")
    for group in GROUPS:
        print(f"{group}: {sum(table[group, unit] for unit in range(len(ALL_UNITS))) * milli:.3f} mW")
    print("ATTRIBUTION PASS")


if __name__ == "__main__":
    main()
