import argparse
import collections
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\\?\S+);")
CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}

# UNITS
# First matching pattern wins; paths are instance paths below aer_top.
UNITS = [
    ("column arbiters (32)", r"g_column\[\d+\]\.u_arbiter"),
    ("tree level 1 (16 nodes)", r"g_tree\[\d+\]\.u_tree\.g_first\[\d+\]"),
    ("tree level 2 (8 nodes)", r"g_tree\[\d+\]\.u_tree\.g_second\[\d+\]"),
    ("tree top nodes (4)", r"g_tree\[\d+\]\.u_tree\.u_top"),
    ("tree leaf inputs (4 trees)", r"g_tree\[\d+\]\.u_tree"),
    ("root tree stages (4)", r"u_root\.g_stage\[\d+\]"),
    ("root pair nodes (2)", r"u_root\.g_pair\[\d+\]"),
    ("root final merge", r"u_root"),
    ("bank router and queues (8)", r"u_router"),
    ("histogram bank engines (8)", r"g_channel\[\d+\]\.u_channel"),
    ("readout", r"u_readout"),
    ("formatter and link", r"u_formatter"),
    ("registers and register port", r"u_registers|u_reg_if"),
    ("frame control", r"u_frame_control"),
    ("reset synchronizers", r"u_core_reset|u_reg_reset"),
]
TOP_UNIT = "top level"
SHARED = "shared by several units"


def unit_of(path):
    for name, pattern in UNITS:
        if re.match(r"(%s)(\.|$)" % pattern, path):
            return name
    return TOP_UNIT


def kind_of(cell_type):
    if cell_type.startswith("RM_"):
        return "macro"
    if cell_type.startswith("sg13g2_buf_"):
        return "buffer"
    if cell_type.startswith("sg13g2_tie"):
        return "tie"
    if re.match(r"sg13g2_s?df", cell_type):
        return "flop"
    if cell_type.startswith("sg13g2_slgcp"):
        return "gate"
    if cell_type.startswith("sg13g2_"):
        return "logic"
    return None


def logic_cells(counter):
    return counter["logic"] + counter["gate"] + counter["flop"]


# NETLIST
def read_netlist(path):
    modules = {}
    ports = {}
    current = None
    instance = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                current = line.split()[1].split("(")[0].lstrip("\\")
                modules[current] = []
                ports[current] = {}
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            if instance is not None:
                match = PIN.match(line)
                if match:
                    nets = [net.strip().lstrip("\\").strip()
                            for net in match.group(2).strip().strip("{}").split(",")]
                    instance[2][match.group(1)] = [net for net in nets if net and "'" not in net]
                elif line.strip() == ");":
                    instance = None
                continue
            match = PORT.match(line)
            if match:
                ports[current][match.group(2).lstrip("\\")] = match.group(1)
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                instance = (match.group(1).lstrip("\\"), match.group(2).lstrip("\\"), {})
                modules[current].append(instance)
    if "aer_top" not in modules:
        sys.exit("no aer_top in %s" % path)
    return modules, ports


def walk(modules, module, path, visit):
    for cell_type, name, _ in modules[module]:
        if cell_type in modules:
            walk(modules, cell_type, path + [name], visit)
        elif kind_of(cell_type) is None:
            sys.exit("unknown cell %s (%s)" % (cell_type, ".".join(path + [name])))
        else:
            visit(path, name, cell_type)


def count_kept(modules):
    counts = collections.defaultdict(collections.Counter)

    def visit(path, name, cell_type):
        counts[unit_of(".".join(path))][kind_of(cell_type)] += 1

    walk(modules, "aer_top", [], visit)
    return counts


def register_names(modules):
    names = set()

    def visit(path, name, cell_type):
        if kind_of(cell_type) == "flop":
            names.add(".".join(path + [re.sub(r"\$_.*$", "", name)]))

    walk(modules, "aer_top", [], visit)
    return names


# FLAT ATTRIBUTION
# ABC's gates carry no RTL path, so each one goes with the registers, clock gates, macro pins and
# kept modules that it feeds. A gate that feeds more than one unit is counted as shared.
def count_flat(modules, ports):
    instances = modules["aer_top"]
    driver = {}
    for index, (cell_type, name, pins) in enumerate(instances):
        for pin, nets in pins.items():
            if is_output(cell_type, pin, ports):
                for net in nets:
                    driver[net] = index

    owners = [set() for _ in instances]
    counts = collections.defaultdict(collections.Counter)
    for index, (cell_type, name, pins) in enumerate(instances):
        kind = "module" if cell_type in modules else kind_of(cell_type)
        if kind is None:
            sys.exit("unknown cell %s (%s)" % (cell_type, name))
        if kind in ("logic", "buffer", "tie"):
            continue
        unit = unit_of(re.sub(r"\$_.*$", "", name))
        if kind == "module":
            walk(modules, cell_type, [name], lambda path, _, inner: counts[unit_of(".".join(path))].update([kind_of(inner)]))
        else:
            counts[unit][kind] += 1
        stack = [driver[net] for pin, nets in pins.items() if not is_output(cell_type, pin, ports)
                 for net in nets if net in driver]
        while stack:
            source = stack.pop()
            source_type, _, source_pins = instances[source]
            if kind_of(source_type) not in ("logic", "buffer") or unit in owners[source]:
                continue
            owners[source].add(unit)
            stack.extend(driver[net] for pin, nets in source_pins.items() if not is_output(source_type, pin, ports)
                         for net in nets if net in driver)

    # Output ports
    outputs = {port for port, direction in ports["aer_top"].items() if direction == "output"}
    stack = [index for net, index in driver.items() if net.split("[")[0] in outputs]
    while stack:
        source = stack.pop()
        source_type, _, source_pins = instances[source]
        if kind_of(source_type) not in ("logic", "buffer") or TOP_UNIT in owners[source]:
            continue
        owners[source].add(TOP_UNIT)
        stack.extend(driver[net] for pin, nets in source_pins.items() if not is_output(source_type, pin, ports)
                     for net in nets if net in driver)

    for index, (cell_type, name, _) in enumerate(instances):
        kind = kind_of(cell_type)
        if kind not in ("logic", "buffer", "tie"):
            continue
        if not owners[index] and kind != "tie":
            counts["unreached"][kind] += 1
        elif len(owners[index]) == 1:
            counts[next(iter(owners[index]))][kind] += 1
        else:
            counts[SHARED][kind] += 1
    return counts


def is_output(cell_type, pin, ports):
    if cell_type in ports:
        return ports[cell_type].get(pin) == "output"
    return pin in CELL_OUTPUTS


# TABLE
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kept", help="netlist synthesized with each unit kept")
    parser.add_argument("flat", help="the flow's flat netlist")
    parser.add_argument("--two-entry", required=True, help="netlist with each unit kept and MERGE_DEPTH 2")
    parser.add_argument("--spec", help="document whose generated table is replaced")
    arguments = parser.parse_args()

    kept_netlist = read_netlist(arguments.kept)
    flat_netlist = read_netlist(arguments.flat)
    kept = count_kept(kept_netlist[0])
    flat = count_flat(*flat_netlist)
    two_entry = count_kept(read_netlist(arguments.two_entry)[0])
    if flat["unreached"]:
        sys.exit("flat netlist has %d gates that reach no register" % sum(flat["unreached"].values()))

    kept_total = collections.Counter()
    flat_total = collections.Counter()
    two_entry_total = collections.Counter()
    rows = []
    for name in [name for name, _ in UNITS] + [TOP_UNIT, SHARED]:
        kept_total.update(kept[name])
        flat_total.update(flat[name])
        two_entry_total.update(two_entry[name])
        if not logic_cells(kept[name]) and not logic_cells(flat[name]):
            continue
        rows.append([name, logic_cells(kept[name]), kept[name]["flop"], logic_cells(flat[name]), flat[name]["flop"],
                     logic_cells(two_entry[name]), two_entry[name]["flop"]])
    rows.append(["total", logic_cells(kept_total), kept_total["flop"], logic_cells(flat_total), flat_total["flop"],
                 logic_cells(two_entry_total), two_entry_total["flop"]])

    lines = [
        ".. Generated by scripts/size/synth_units.sh (unit_table.py); do not edit.",
        "",
        ".. list-table:: Cells and flops by unit, generated by scripts/size/synth_units.sh",
        "   :header-rows: 1",
        "",
        "   * - unit",
        "     - cells, kept",
        "     - flops, kept",
        "     - cells, flat",
        "     - flops, flat",
        "     - cells, two entries",
        "     - flops, two entries",
    ]
    for row in rows:
        lines.append("   * - " + row[0])
        lines.extend("     - {:,}".format(value) for value in row[1:])
    table = "\n".join(lines) + "\n"
    print("kept: %d cells, %d flops, %d buffers, %d ties, %d macros; flat: %d cells, %d flops, %d buffers, %d ties, %d macros" % (
        logic_cells(kept_total), kept_total["flop"], kept_total["buffer"], kept_total["tie"], kept_total["macro"],
        logic_cells(flat_total), flat_total["flop"], flat_total["buffer"], flat_total["tie"], flat_total["macro"]),
        file=sys.stderr)

    # Registers that the flat netlist merged or dropped, by name with the indices folded
    missing = register_names(kept_netlist[0]) - register_names(flat_netlist[0])
    groups = collections.Counter(re.sub(r"\[\d+\]", "[]", name) for name in missing)
    for name, count in groups.most_common():
        print("kept only: %5d %s" % (count, name), file=sys.stderr)

    if not arguments.spec:
        sys.stdout.write(table)
        return
    with open(arguments.spec) as spec:
        text = spec.read()
    start = text.find(lines[0])
    end = text.find("\n\n", text.find("   * - total", start))
    if start < 0 or end < 0:
        sys.exit("no generated size table in %s" % arguments.spec)
    with open(arguments.spec, "w") as spec:
        spec.write(text[:start] + table.rstrip("\n") + text[end:])


if __name__ == "__main__":
    main()
