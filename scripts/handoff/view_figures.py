#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SIDES = ("north", "south", "west", "east")
CORNERS = ("slow", "fast")
CLOCKS = ("clk", "reg_clk")
PORT_GROUPS = ("col_", "link_", "reg_", "scan_")


def fail(reason):
    print(f"view_figures: FAIL {reason}", file=sys.stderr)
    sys.exit(1)


def view(folder, name):
    path = folder / name
    if not path.is_file():
        fail(f"view {path} not found")
    return path


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        fail(f"{path} line {line}: {text!r} is not a number")


def grouped(value):
    return f"{value:,}"


def signed(value):
    text = f"{value:+.3f}"
    return "0.000" if float(text) == 0 else text


# ABSTRACT
def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    section = None
    for line_number, raw in enumerate(path.read_text().splitlines(), 1):
        words = raw.strip().rstrip(";").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MACRO", "CLASS", "ORIGIN", "FOREIGN",
                       "SYMMETRY", "PORT", "DIRECTION"):
            continue
        if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            size = (number(words[1], path, line_number), number(words[3], path, line_number))
        elif keyword == "PIN" and len(words) == 2:
            pin = pins[words[1]] = {"use": None, "shapes": []}
            section = "pin"
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER" and len(words) == 2:
            layer = words[1]
        elif keyword == "RECT" and len(words) == 5:
            box = tuple(number(word, path, line_number) for word in words[1:])
            if section == "pin":
                pin["shapes"].append((layer, box))
        elif keyword == "END":
            if section == "obs" and len(words) == 1:
                section = None
        else:
            fail(f"{path} line {line_number} cannot be read: {raw.strip()[:60]}")
    if size is None:
        fail(f"{path} has no SIZE")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in pins or pins[name]["use"] != use or not pins[name]["shapes"]:
            fail(f"{path} has no {use} pin {name} with shapes")
    return size, pins


# PIN ORDER
def read_pins(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["pin", "side", "layer", "x_um", "y_um", "column"]:
        fail(f"{path} does not start with the pin order's title line")
    order = []
    for line_number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 6 or words[1] not in SIDES or not re.fullmatch(r"-|\d+", words[5]):
            fail(f"{path} line {line_number} cannot be read: {line[:60]}")
        name, side, layer, x, y, column = words
        order.append((name, side, layer, number(x, path, line_number), number(y, path, line_number), column))
    if not order:
        fail(f"{path} lists no pin")
    return order


# TIMING MODELS
def insertion(path):
    text = path.read_text()
    found = {}
    for clock in CLOCKS:
        block = re.search(r'pin\("' + re.escape(clock) + r'"\)\s*\{(.*?)\n    \}', text, re.S)
        if not block:
            fail(f"{path} has no pin {clock}")
        for kind in ("min", "max"):
            arc = re.search(kind + r"_clock_tree_path;.*?cell_rise\(scalar\)\s*\{\s*values\(\"([^\"]+)\"\)",
                            block.group(1), re.S)
            if not arc:
                fail(f"{path} has no {kind}_clock_tree_path rise value on {clock}")
            found[(clock, kind)] = number(arc.group(1), path, "of pin " + clock)
    conditions = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(key + r"\s*:\s*([-0-9.]+)\s*;", text)
        if not match:
            fail(f"{path} has no {key}")
        conditions[key] = float(match.group(1))
    return found, conditions


def model_check(path):
    largest = {}
    rows = defaultdict(list)
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] == "corner":
            continue
        if words[0] == "compare_arcs:":
            match = re.fullmatch(r"compare_arcs: passed, largest difference ([0-9.]+) ns at (\w+) .*", line)
            if not match:
                fail(f"{path} line {line_number}: the model check did not pass: {line[:80]}")
            largest[match.group(2)] = float(match.group(1))
        elif len(words) == 7 and words[0] in CORNERS:
            rows[words[0]].append((words[3], number(words[6], path, line_number)))
        else:
            fail(f"{path} line {line_number} cannot be read: {line[:60]}")
    if sorted(largest) != sorted(CORNERS) or sorted(rows) != sorted(CORNERS):
        fail(f"{path} does not cover both corners")
    return largest, rows


# CONSTRAINTS AND SET-UP
def port_budgets(path):
    text = path.read_text()
    clocks = {}
    for name, period in re.findall(r"create_clock -name (\S+) -period ([0-9.]+)", text):
        clocks[name] = float(period)
    if sorted(clocks) != sorted(CLOCKS):
        fail(f"{path} defines clocks {', '.join(sorted(clocks)) or 'none'}")
    budgets = defaultdict(set)
    pattern = r"set_(input|output)_delay ([0-9.]+) -clock \[get_clocks \{(\w+)\}\] -max .*?\[get_ports \{(\w+)"
    for direction, delay, clock, port in re.findall(pattern, text):
        group = next((prefix for prefix in PORT_GROUPS if port.startswith(prefix)), None)
        if group:
            budgets[(group, direction)].add((float(delay), clock))
    for group in PORT_GROUPS:
        if not any(key[0] == group for key in budgets):
            fail(f"{path} has no port budget on {group} ports")
    return clocks, budgets


def grade(path):
    text = path.read_text()
    slow = re.search(r"if \{\[string match slow\* \$grade_corner\]\} \{(.*?)\} else \{(.*?)\}", text, re.S)
    nets = re.findall(r"set_timing_derate -(late|early) -net_delay ([0-9.]+)", text)
    limits = [re.search(pattern, text) for pattern in (r"set_max_transition ([0-9.]+) \[current_design\]",
                                                       r"set_max_transition -clock_path ([0-9.]+)",
                                                       r"set_max_fanout (\d+)")]
    if not slow or len(nets) != 2 or not all(limits):
        fail(f"{path} does not hold the grade and limits in the expected form")

    def derates(body):
        return ", ".join(f"{words.replace(' -', ' ')} x{value}" for words, value in
                         re.findall(r"set_timing_derate -(\w+(?: -\w+)?) -cell_delay ([0-9.]+)", body))
    return {
        "slow": derates(slow.group(1)),
        "fast": derates(slow.group(2)),
        "nets": ", ".join(f"{side} x{value}" for side, value in nets),
        "limits": [match.group(1) for match in limits],
    }


# TABLE
def main():
    parser = argparse.ArgumentParser(description="Figures of the integration notes, read from the hand-off views")
    parser.add_argument("handoff", help="the folder that make handoff wrote")
    parser.add_argument("--run", required=True, help="the run that built the views, as the table names it")
    args = parser.parse_args()
    folder = Path(args.handoff)

    size, lef_pins = read_lef(view(folder, "aer_top.lef"))
    order = read_pins(view(folder, "aer_top.pins"))
    signals = {name for name, pin in lef_pins.items() if pin["use"] in ("SIGNAL", "CLOCK")}
    listed = [entry[0] for entry in order]
    if set(listed) != signals or len(listed) != len(signals):
        fail(f"the LEF holds {len(signals)} signal pins and the pin order {len(listed)}, not the same set")

    rows = [("outline", f"{size[0]:.2f} x {size[1]:.2f} um", "LEF")]
    rows.append(("signal pins", grouped(len(listed)), "LEF, pin order"))

    # Pins by edge, in the pin order's own sequence
    for side in SIDES:
        pins = [entry for entry in order if entry[1] == side]
        if not pins:
            fail(f"no pin on the {side} edge")
        layers = sorted({entry[2] for entry in pins})
        along = 3 if side in ("north", "south") else 4
        rows.append((f"{side} edge", f"{grouped(len(pins))} pins on {', '.join(layers)}, from ``{pins[0][0]}`` "
                     f"({pins[0][along]:.2f} um) to ``{pins[-1][0]}`` ({pins[-1][along]:.2f} um)", "pin order"))
    columns = Counter(entry[5] for entry in order if entry[1] == "north")
    if "-" in columns:
        fail("a north pin has no column")
    counts = sorted(set(columns.values()))
    per_column = str(counts[0]) if len(counts) == 1 else f"{counts[0]} to {counts[-1]}"
    rows.append(("north pins by column", f"{per_column} pins in each of {len(columns)} columns, "
                 f"slices of {size[0] / len(columns):.2f} um", "pin order"))
    for clock in CLOCKS:
        entry = next((entry for entry in order if entry[0] == clock), None)
        if entry is None:
            fail(f"clock pin {clock} is not in the pin order")
        position = f"x {entry[3]:.2f} um" if entry[1] in ("north", "south") else f"y {entry[4]:.2f} um"
        rows.append((f"``{clock}`` pin", f"{entry[1]} edge, {entry[2]}, {position}", "pin order"))
    beyond = max(max(-box[0], -box[1], box[2] - size[0], box[3] - size[1])
                 for name in signals for layer, box in lef_pins[name]["shapes"])
    rows.append(("signal pins beyond the outline", f"{beyond:.2f} um", "LEF"))

    # Supply straps
    centres = {}
    for net in ("VDD", "VSS"):
        shapes = lef_pins[net]["shapes"]
        layers = sorted({layer for layer, box in shapes})
        widths = sorted({round(box[2] - box[0], 3) for layer, box in shapes})
        xs = sorted((box[0] + box[2]) / 2 for layer, box in shapes)
        pitches = sorted({round(right - left, 3) for left, right in zip(xs, xs[1:])})
        bottom = min(box[1] for layer, box in shapes)
        top = max(box[3] for layer, box in shapes)
        lengths = sorted({round(box[3] - box[1], 2) for layer, box in shapes})
        centres[net] = xs
        length = f"{lengths[0]:.2f} um" if len(lengths) == 1 else f"{lengths[0]:.2f} to {lengths[-1]:.2f} um"
        pitch = f"{pitches[0]:.2f} um" if len(pitches) == 1 else f"{pitches[0]:.2f} to {pitches[-1]:.2f} um"
        rows.append((f"``{net}`` straps", f"{len(shapes)} on {', '.join(layers)}, "
                     f"{'/'.join(f'{width:.2f}' for width in widths)} um wide, pitch {pitch}, "
                     f"x {xs[0]:.2f} to {xs[-1]:.2f} um, y {bottom:.2f} to {top:.2f} um, {length} long", "LEF"))
    offsets = sorted({round(min((vdd - vss for vdd in centres["VDD"] if vdd > vss), default=-1), 3)
                      for vss in centres["VSS"]})
    offset = f"{offsets[0]:.2f} um" if len(offsets) == 1 else f"{offsets[0]:.2f} to {offsets[-1]:.2f} um"
    rows.append(("``VSS`` strap west of its ``VDD`` strap", f"{offset}, centre to centre", "LEF"))

    # Clock insertion of each model
    for corner in CORNERS:
        late, conditions = insertion(view(folder, f"aer_top_{corner}.lib"))
        early, unused = insertion(view(folder, f"aer_top_{corner}_early.lib"))
        if late != early:
            fail(f"the {corner} models carry different clock insertion")
        label = f"{conditions['nom_voltage']:g} V, {conditions['nom_temperature']:g} C"
        for clock in CLOCKS:
            rows.append((f"``{clock}`` insertion, {corner} corner ({label})",
                         f"{late[(clock, 'min')]:.3f} to {late[(clock, 'max')]:.3f} ns, earliest to latest sink, "
                         f"rising edge", f"``aer_top_{corner}.lib``, ``aer_top_{corner}_early.lib``"))

    # Model against the block
    largest, arcs = model_check(view(folder, "model_check.txt"))
    for corner in CORNERS:
        inputs = max(abs(difference) for kind, difference in arcs[corner] if not kind.endswith("_output"))
        outputs = [difference for kind, difference in arcs[corner] if kind.endswith("_output")]
        rows.append((f"model against the block, {corner} corner, 20 fF",
                     f"{len(arcs[corner])} arcs, largest difference {largest[corner]:.3f} ns, inputs within "
                     f"{inputs:.3f} ns, clock-to-output {signed(min(outputs))} to {signed(max(outputs))} ns",
                     "``model_check.txt``"))

    # Constraints and grade
    clocks, budgets = port_budgets(view(folder, "aer_top_func.sdc"))
    shift_clocks, unused = port_budgets(view(folder, "aer_top_shift.sdc"))
    rows.append(("clock periods, func / shift", ", ".join(f"``{clock}`` {clocks[clock]:g} / {shift_clocks[clock]:g} ns"
                                                          for clock in CLOCKS), "SDC"))
    for group in PORT_GROUPS:
        parts = []
        for direction in ("input", "output"):
            for delay, clock in sorted(budgets.get((group, direction), ())):
                parts.append(f"{direction} {delay:g} ns on ``{clock}``")
        rows.append((f"``{group}`` port budgets, func", ", ".join(parts), "``aer_top_func.sdc``"))
    setup = grade(view(folder, "aer_top_setup.tcl"))
    rows.append(("grade, slow corner", f"cells {setup['slow']}, nets {setup['nets']}", "set-up script"))
    rows.append(("grade, fast corner", f"cells {setup['fast']}, nets {setup['nets']}", "set-up script"))
    transition, clock_transition, fanout = setup["limits"]
    rows.append(("limits", f"transition {transition} ns on data, {clock_transition} ns on clock paths, "
                 f"fanout {fanout}", "set-up script"))

    print(f".. Generated by scripts/handoff/view_figures.py from the views that make handoff wrote for {args.run}.")
    print()
    print(f".. list-table:: Figures of the hand-off views, {args.run}")
    print("   :header-rows: 1")
    print()
    for figure, value, source in [("figure", "value", "view")] + rows:
        print(f"   * - {figure}\n     - {value}\n     - {source}")


if __name__ == "__main__":
    main()
