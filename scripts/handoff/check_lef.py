#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"
CLEARANCE_UM = 2.0
SIDE_LAYERS = {"north": "Metal4", "south": "Metal4", "west": "Metal3", "east": "Metal3"}


def read_lef(path):
    size = None
    pins = {}
    obstructions = defaultdict(list)
    layers_seen = set()
    section = None
    pin = None
    layer = None
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        words = line.rstrip(" ;").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            pins[words[1]] = pin
            section = "pin"
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
            layers_seen.add(layer)
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                obstructions[layer].append(box)
            else:
                sys.exit(f"check_lef: FAIL rectangle outside a pin or OBS at line {number}")
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
    return size, pins, obstructions, layers_seen


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def side_of(box, size):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    for side, hit in (("north", y == size[1]), ("south", y == 0), ("west", x == 0), ("east", x == size[0])):
        if hit:
            return side
    return None


def main():
    parser = argparse.ArgumentParser(description="Hold the abstract LEF to the hand-off rules")
    parser.add_argument("lef")
    parser.add_argument("pins", help="pin order written from the same database")
    args = parser.parse_args()

    failures = []
    size, pins, obstructions, layers_seen = read_lef(args.lef)
    if size is None:
        failures.append("no SIZE")
    if "TopMetal2" in layers_seen:
        failures.append("TopMetal2 is used")

    # SIGNAL PINS
    listed = {}
    for line in open(args.pins).read().splitlines()[1:]:
        name, side, layer, x, y, column = line.split()
        listed[name] = (side, layer)
    signals = {name: pin for name, pin in pins.items() if pin["use"] in ("SIGNAL", "CLOCK")}
    for name in sorted(set(listed) - set(signals)):
        failures.append(f"pin {name} of the pin order is not in the LEF")
    for name in sorted(set(signals) - set(listed)):
        failures.append(f"pin {name} of the LEF is not in the pin order")
    for name, pin in sorted(signals.items()):
        if name not in listed:
            continue
        if len(pin["shapes"]) != 1:
            failures.append(f"pin {name} has {len(pin['shapes'])} shapes")
            continue
        layer, box = pin["shapes"][0]
        side = side_of(box, size)
        if (side, layer) != listed[name]:
            failures.append(f"pin {name} is on {side} {layer}, the pin order says {' '.join(listed[name])}")
        elif layer != SIDE_LAYERS[side]:
            failures.append(f"pin {name} is on {layer}, the {side} edge takes {SIDE_LAYERS[side]}")

    # SUPPLY PINS
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None or pin["use"] != use:
            failures.append(f"no {use} pin {name}")
            continue
        layers = {layer for layer, box in pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            failures.append(f"{name} has shapes on {', '.join(sorted(layers))}, not only on {SUPPLY_LAYER}")

    # OBSTRUCTIONS
    if sorted(obstructions) != sorted(BLOCK_LAYERS):
        failures.append(f"obstructions on {', '.join(sorted(obstructions))}, not on {', '.join(BLOCK_LAYERS)}")
    for layer, boxes in obstructions.items():
        for box in boxes:
            if box[0] < 0 or box[1] < 0 or box[2] > size[0] or box[3] > size[1]:
                failures.append(f"{layer} obstruction {box} leaves the outline")
                break

        # An opening in the obstruction is allowed only as clearance around the pins of that layer
        covered = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        clearance = 0.0
        for pin in pins.values():
            for pin_layer, box in pin["shapes"]:
                if pin_layer == layer:
                    left, bottom = max(0, box[0] - CLEARANCE_UM), max(0, box[1] - CLEARANCE_UM)
                    right, top = min(size[0], box[2] + CLEARANCE_UM), min(size[1], box[3] + CLEARANCE_UM)
                    clearance += (right - left) * (top - bottom)
        opening = size[0] * size[1] - covered
        if opening > clearance + 1.0:
            failures.append(f"{layer} leaves {opening:.0f} um2 unobstructed, more than the {clearance:.0f} um2 "
                            f"within {CLEARANCE_UM} um of its pins")
    for name, pin in pins.items():
        for layer, box in pin["shapes"]:
            if any(overlaps(box, other) for other in obstructions.get(layer, [])):
                failures.append(f"pin {name} is covered by an obstruction on {layer}")

    for failure in failures:
        print(f"check_lef: FAIL {failure}")
    if failures:
        sys.exit(1)
    supply = sum(len(pins[name]["shapes"]) for name in ("VDD", "VSS"))
    print(f"check_lef: passed, {len(signals)} signal pins, {supply} supply straps on {SUPPLY_LAYER}, "
          f"obstructions on {', '.join(BLOCK_LAYERS)}")


if __name__ == "__main__":
    main()
