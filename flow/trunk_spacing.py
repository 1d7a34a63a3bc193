"""Find signal wires closer to a trunk wire than the trunk's rule spacing.

usage: trunk_spacing.py DESIGN.def OUT.txt [--blocks BLOCKS.txt] [--fail]

The trunk nets are the nets whose routing starts FIXED (the trunk route of flow/clock_route.tcl). Their
wires are drawn at the width of their non-default rule, but the detailed router reads every wire of a
normal net at the layer's default width and holds only the layer's minimum spacing to it. It can
therefore leave a signal wire closer to a trunk wire than the rule's spacing (twice the minimum), and
even closer than the minimum (R7: 0.12 to 0.18 um from 0.4 um Metal4 and Metal5 trunk wires, eight DRC
markers, and 30 places under the rule's 0.42 um).

Each line of OUT.txt names a signal net, the trunk net and a box on one layer around the place: the
trunk wire's drawn rectangle grown by the rule's spacing less the layer's minimum, cut to 1 um around the
signal wire. BLOCKS.txt gets that grown rectangle of every trunk wire on the trunk layers, one
'layer x1 y1 x2 y2' a line. The router holds the layer's minimum spacing to a blockage, so a route with
those rectangles blocked keeps the rule's spacing. With --fail the script exits with 1 if it found a
place, as a check.
"""
import re
import sys
from collections import defaultdict

# Minimum spacing of the layers that the trunk uses (M4.b, M5.b)
SPACING_UM = {"Metal4": 0.21, "Metal5": 0.21}
WINDOW_UM = 1.0
BIN_UM = 20.0

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)")
STATEMENT = re.compile(r"\b(ROUTED|FIXED|COVER|NEW)\s+(\S+)(.*?)(?=\bROUTED\b|\bFIXED\b|\bCOVER\b|\bNEW\b|;|$)",
                       re.S)


def read_def(path):
    units = None
    layer_width = {}
    rules = defaultdict(dict)
    nets = []
    section = None
    rule = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("NONDEFAULTRULES"):
                section = "rules"
            elif stripped.startswith("END NONDEFAULTRULES"):
                section = None
            elif re.match(r"^NETS\s+\d+", stripped):
                section = "nets"
            elif stripped.startswith("END NETS"):
                section = None
            elif section == "rules":
                if stripped.startswith("- "):
                    rule = stripped.split()[1]
                match = re.search(r"\+ LAYER (\S+) WIDTH (\d+)(?: SPACING (\d+))?", stripped)
                if match:
                    spacing = match.group(3)
                    rules[rule][match.group(1)] = (int(match.group(2)), int(spacing) if spacing else None)
            elif section == "nets":
                if stripped.startswith("- ") and text:
                    raise SystemExit(f"trunk_spacing: unterminated net before: {stripped[:80]}")
                text.append(stripped)
                if stripped.endswith(";"):
                    nets.append(" ".join(text))
                    text = []
    if units is None or not nets:
        raise SystemExit(f"trunk_spacing: no units or no nets in {path}")
    return units, rules, nets


def net_rects(statement_text, width_of, units):
    """Rectangles of a net's wire segments and patches, as (kind, layer, x1, y1, x2, y2)."""
    rects = []
    for kind, layer, rest in STATEMENT.findall(statement_text):
        if layer not in SPACING_UM:
            continue
        width = width_of(layer)
        rect = re.search(r"RECT\s*\(\s*([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)\s*\)", rest)
        points = POINT.findall(rest.split("RECT")[0])
        if not points:
            raise SystemExit(f"trunk_spacing: unparsed route statement: {kind} {layer} {rest[:80]}")
        coordinates = []
        last_x = last_y = None
        for x, y, extension in points:
            x = last_x if x == "*" else int(x)
            y = last_y if y == "*" else int(y)
            coordinates.append((x, y, int(extension) if extension else width // 2))
            last_x, last_y = x, y
        if rect:
            x, y, _ = coordinates[0]
            dx1, dy1, dx2, dy2 = (int(value) for value in rect.groups())
            rects.append((kind, layer, x + dx1, y + dy1, x + dx2, y + dy2))
            continue
        half = width // 2
        for (x1, y1, e1), (x2, y2, e2) in zip(coordinates, coordinates[1:]):
            if y1 == y2:
                low, high = (x1, e1), (x2, e2)
                if x1 > x2:
                    low, high = high, low
                rects.append((kind, layer, low[0] - low[1], y1 - half, high[0] + high[1], y1 + half))
            elif x1 == x2:
                low, high = (y1, e1), (y2, e2)
                if y1 > y2:
                    low, high = high, low
                rects.append((kind, layer, x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))
            else:
                raise SystemExit(f"trunk_spacing: diagonal segment on {layer}: {rest[:80]}")
    return rects


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def main():
    args = sys.argv[1:]
    fail = "--fail" in args
    args = [arg for arg in args if arg != "--fail"]
    blocks_path = None
    if "--blocks" in args:
        index = args.index("--blocks")
        if index + 1 >= len(args):
            raise SystemExit(__doc__)
        blocks_path = args[index + 1]
        del args[index:index + 2]
    if len(args) != 2:
        raise SystemExit(__doc__)
    units, rules, nets = read_def(args[0])
    trunk = defaultdict(list)
    signal = []
    for text in nets:
        name = text.split()[1]
        routed = re.search(r"\+\s+(ROUTED|FIXED|COVER)\s", text)
        if routed is None:
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
        layers = rules.get(rule.group(1), {}) if rule else {}
        width_of = lambda layer, layers=layers: layers.get(layer, (int(0.2 * units), None))[0]
        rects = net_rects(text[routed.start():], width_of, units)
        if routed.group(1) == "FIXED":
            for _, layer, *box in rects:
                spacing = layers.get(layer, (0, None))[1]
                if spacing is None:
                    raise SystemExit(f"trunk_spacing: trunk net {name} has no rule spacing on {layer}")
                trunk[layer].append((name, box, spacing))
        else:
            signal.append((name, rects))
    if not trunk:
        raise SystemExit("trunk_spacing: no FIXED trunk wire found")
    bin_size = int(BIN_UM * units)
    bins = defaultdict(list)
    widest = 0
    for layer, items in trunk.items():
        for item in items:
            box = item[1]
            widest = max(widest, item[2])
            for bx in range(box[0] // bin_size, box[2] // bin_size + 1):
                for by in range(box[1] // bin_size, box[3] // bin_size + 1):
                    bins[(layer, bx, by)].append(item)

    # Growth of a trunk wire's blocked rectangle
    def grown(layer, box, spacing):
        margin = spacing - int(round(SPACING_UM[layer] * units))
        return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)

    window = int(WINDOW_UM * units)
    places = set()
    for name, rects in signal:
        for _, layer, *box in rects:
            seen = set()
            for bx in range((box[0] - widest) // bin_size, (box[2] + widest) // bin_size + 1):
                for by in range((box[1] - widest) // bin_size, (box[3] + widest) // bin_size + 1):
                    for trunk_name, trunk_box, spacing in bins.get((layer, bx, by), ()):
                        key = (trunk_name, tuple(trunk_box))
                        if key in seen:
                            continue
                        seen.add(key)
                        if gap(box, trunk_box) < spacing:
                            blocked = grown(layer, trunk_box, spacing)
                            cut = (max(blocked[0], box[0] - window), max(blocked[1], box[1] - window),
                                   min(blocked[2], box[2] + window), min(blocked[3], box[3] + window))
                            places.add((name, trunk_name, layer) + cut)
    with open(args[1], "w") as out:
        for place in sorted(places):
            out.write(" ".join(str(value) for value in place) + "\n")
    if blocks_path:
        with open(blocks_path, "w") as out:
            for layer, items in sorted(trunk.items()):
                for _, box, spacing in items:
                    out.write(" ".join(str(value) for value in (layer,) + grown(layer, box, spacing)) + "\n")
    print(f"trunk_spacing: {len(places)} places where a signal wire is closer than the rule spacing to a trunk "
          f"wire, {sum(len(items) for items in trunk.values())} trunk segments, {len(signal)} signal nets")
    for place in sorted(places)[:20]:
        name, trunk_name, layer, x1, y1, x2, y2 = place
        print(f"  {name} by {trunk_name} on {layer} at {x1 / units:.3f} {y1 / units:.3f} {x2 / units:.3f} {y2 / units:.3f}")
    if fail and places:
        sys.exit(1)


main()
