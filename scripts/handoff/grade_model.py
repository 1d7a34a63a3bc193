#!/usr/bin/env python3
import argparse
import re
import sys

LATE_CHECKS = ("setup_", "recovery_")
EARLY_CHECKS = ("hold_", "removal_")


def fail(reason):
    print(f"grade_model: FAIL {reason}")
    sys.exit(1)


def read_graded(path):
    arcs = {}
    latency = {}
    reference_load = None
    for line in open(path):
        words = line.split()
        if line.startswith("# load"):
            reference_load = float(words[2])
        elif line.startswith("# latency"):
            clock, edge, early, late = words[2:6]
            latency[(clock, edge)] = {"min": float(early), "max": float(late)}
        elif not line.startswith("#"):
            name, clock, kind = words[:3]
            rise_max, rise_min, fall_max, fall_min = words[3:7]
            arcs[(name, clock, kind)] = {("rise", "max"): rise_max, ("rise", "min"): rise_min,
                                         ("fall", "max"): fall_max, ("fall", "min"): fall_min}
    return arcs, latency, reference_load


def graded_value(arcs, key, edge, side):
    if key not in arcs:
        fail(f"arc {' '.join(key)} was not timed")
    value = arcs[key][(edge, side)]
    if value == "-":
        fail(f"arc {' '.join(key)} has no {side} path on the {edge} edge")
    return float(value)


def interpolate(index, values, load):
    for low, high, below, above in zip(index, index[1:], values, values[1:]):
        if load <= high or high == index[-1]:
            return below + (above - below) * (load - low) / (high - low)
    fail("a table has a single entry")


def write(nominal, near, far, latency, out, name, side, comment):
    arcs, near_load = near
    far_arcs, far_load = far
    pin = related = kind = group = capacitance = index = None
    lines = []
    for line in open(nominal):
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\)', stripped)
        if match:
            pin, related, kind, capacitance = match.group(1), None, None, None
        elif stripped.startswith("capacitance") and pin:
            capacitance = float(stripped.split(":")[1].strip(" ;"))
        elif stripped.startswith("index_1("):
            index = [float(value) for value in stripped.split('"')[1].split(",")]
        elif stripped.startswith("timing()"):
            related, kind = None, None
        elif stripped.startswith("related_pin"):
            related = stripped.split('"')[1]
        elif stripped.startswith("timing_type"):
            kind = stripped.split(":")[1].strip(" ;")
        elif re.match(r"\w+\(", stripped) and not stripped.startswith(("values", "index_1")):
            group = stripped.split("(")[0]
        elif stripped.startswith("library ("):
            line = f"library ({name}) {{\n"
        elif stripped.startswith("comment "):
            line = f'  comment                        : "{comment}";\n'
        elif stripped.startswith("values("):
            numbers = [float(value) for value in stripped.split('"')[1].split(",")]
            edge = "rise" if group in ("cell_rise", "rise_constraint") else "fall"
            if group in ("rise_constraint", "fall_constraint"):
                if not kind.startswith(LATE_CHECKS + EARLY_CHECKS):
                    fail(f"pin {pin} has a constraint of type {kind}")
                check_side = "max" if kind.startswith(LATE_CHECKS) else "min"
                numbers = [graded_value(arcs, (pin, related, kind), edge, check_side)]
            elif group in ("cell_rise", "cell_fall") and kind == "rising_edge":
                # The table keeps its shape and is scaled to the graded delays at two loads, by a ratio that is
                # linear in the load between them and held beyond. Its index counts the pin's own capacitance,
                # which the graded timing had beside each load.
                key = (pin, related, kind)
                near_total, far_total = near_load + capacitance, far_load + capacitance
                near_ratio = graded_value(arcs, key, edge, side) / interpolate(index, numbers, near_total)
                far_ratio = graded_value(far_arcs, key, edge, side) / interpolate(index, numbers, far_total)
                numbers = [value * (near_ratio + (far_ratio - near_ratio)
                                    * (min(max(load, near_total), far_total) - near_total) / (far_total - near_total))
                           for load, value in zip(index, numbers)]
            elif group in ("cell_rise", "cell_fall") and kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if (pin, edge) not in latency:
                    fail(f"no graded insertion of {pin}")
                numbers = [latency[(pin, edge)]["min" if kind.startswith("min") else "max"]]
            elif group in ("cell_rise", "cell_fall"):
                fail(f"pin {pin} has a delay of type {kind}")
            text = ",".join(f"{value:.5f}" for value in numbers)
            line = re.sub(r'values\("[^"]*"\)', f'values("{text}")', line)
        lines.append(line)
    with open(out, "w") as library:
        library.writelines(lines)


def main():
    parser = argparse.ArgumentParser(description="Put the grade into the timing model that write_timing_model wrote")
    parser.add_argument("corner")
    parser.add_argument("nominal")
    parser.add_argument("graded", help="graded arcs, outputs at the first load of the tables")
    parser.add_argument("far", help="graded outputs at a second load")
    parser.add_argument("late")
    parser.add_argument("early")
    args = parser.parse_args()

    arcs, latency, near_load = read_graded(args.graded)
    far_arcs, unused, far_load = read_graded(args.far)
    near, far = (arcs, near_load), (far_arcs, far_load)
    write(args.nominal, near, far, latency, args.late, f"aer_top_{args.corner}", "max",
          f"aer_top at the {args.corner} corner with the block's timing grade, late clock-to-output")
    write(args.nominal, near, far, latency, args.early, f"aer_top_{args.corner}_early", "min",
          f"aer_top at the {args.corner} corner with the block's timing grade, early clock-to-output")
    print(f"grade_model: {args.late} and {args.early}, {len(arcs)} arcs")


if __name__ == "__main__":
    main()
