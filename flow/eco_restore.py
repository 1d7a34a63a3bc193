"""Write a DEF with the base wiring of the nets whose ECO wires lost a segment.

Reads the list that flow/eco_finish.tcl writes (one net per line: name, then inst master x y orient
for each instance on it) and the routed base's DEF. A net is restored only if its terminals and every
instance on it are the same as in the base, apart from antenna diodes that the ECO added, which are
listed for removal; any other listed net is an error.
"""
import re
import sys


def unescape(name):
    return name.replace("\\", "")


def main(listing, base_def, out_def, out_diodes):
    wanted = {}
    instances = {}
    with open(listing) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            name, rest = fields[0], fields[1:]
            if len(rest) % 5:
                sys.exit(f"eco_restore: unparsed line for {name}")
            cells = {rest[i]: tuple(rest[i + 1:i + 5]) for i in range(0, len(rest), 5)}
            wanted[name] = cells
            instances.update(cells)

    header = []
    components = {}
    entries = {}
    section = None
    current = None
    with open(base_def) as handle:
        for line in handle:
            if section is None and re.match(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS)\b", line):
                header.append(line)
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = "between"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                break
            if section == "components":
                match = re.match(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and unescape(match.group(1)) in instances:
                    components[unescape(match.group(1))] = (match.group(2), match.group(3), match.group(4),
                                                            match.group(5))
            elif section == "nets":
                match = re.match(r"^\s*- (\S+) ", line)
                if match:
                    name = unescape(match.group(1))
                    current = name if name in wanted else None
                    if current:
                        entries[current] = []
                if current:
                    entries[current].append(line)
                    if line.rstrip().endswith(";"):
                        current = None

    failed = []
    restored = []
    diodes = []
    for name, cells in wanted.items():
        if name not in entries:
            failed.append(f"{name}: not in the base DEF")
            continue
        text = " ".join(entries[name])
        pins = set(re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0]))
        base_cells = {unescape(inst) for inst, pin in pins if inst != "PIN"}
        extra = set(cells) - base_cells
        if not base_cells <= set(cells) or any(not cells[inst][0].startswith("sg13g2_antenna") for inst in extra):
            failed.append(f"{name}: terminals differ from the base")
            continue
        moved = [inst for inst, place in cells.items() if inst not in extra and components.get(inst) != place]
        if moved:
            failed.append(f"{name}: {moved[0]} differs from the base")
            continue
        restored.append(name)
        diodes.extend(sorted(extra))

    for reason in failed:
        print(f"eco_restore: cannot restore {reason}")
    with open(out_def, "w") as handle:
        handle.writelines(header)
        handle.write(f"NETS {len(restored)} ;\n")
        for name in restored:
            handle.writelines(entries[name])
        handle.write("END NETS\nEND DESIGN\n")
    with open(out_diodes, "w") as handle:
        handle.writelines(f"{inst}\n" for inst in diodes)
    print(f"eco_restore: {len(restored)} nets restored from the base, {len(failed)} not restored, "
          f"{len(diodes)} diodes of the ECO to remove")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
