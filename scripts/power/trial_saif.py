#!/usr/bin/env python3

import argparse
import re
import sys

# OpenSTA's SAIF reader takes no '/' in an instance name, which the flow's repair and buffer names carry
RENAME = "."

INSTANCE = re.compile(r"^ (\w+) (\\\S+|\S+)\s+\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)", re.S)
RECORD = re.compile(r"^\s*\((\S+) (\(T0 \d+\) \(T1 \d+\) .*\(TC \d+\))\)\s*$")


def fail(message):
    print(f"SAIF FAIL {message}")
    sys.exit(1)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


# Records of the NET block in exactly the scope, by plain net name
def read_nets(path, scope):
    header = []
    nets = {}
    stack = []
    in_net = False
    with open(path) as saif:
        for line in saif:
            text = line.strip()
            if not stack and not text.startswith("(INSTANCE") and not text.startswith("(SAIFILE"):
                if text.startswith("("):
                    header.append(text)
                continue
            if text.startswith("(SAIFILE"):
                continue
            if text.startswith("(INSTANCE"):
                stack.append(text.split(None, 1)[1])
            elif text == "(NET":
                in_net = True
            elif text == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
            elif in_net and stack == scope:
                match = RECORD.match(text)
                if not match:
                    fail(f"{path}: unparsed line {text!r}")
                nets[plain(match.group(1))] = match.group(2)
    return header, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the netlist's top, such as aer_tb/dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    scope = args.scope.split("/")
    header, nets = read_nets(args.saif, scope)
    if not nets:
        fail(f"{args.saif}: no net records in scope {args.scope}")

    with open(args.netlist) as netlist:
        text = netlist.read()
    body = text[text.index(";") + 1:]

    # The simulation traces nets only, since tracing every cell port multiplies the model, and read_saif
    # annotates only the pins of the instances that a SAIF names. Each net's record goes to the pins it joins.
    pins = 0
    found = 0
    instances = 0
    lines = []
    for match in INSTANCE.finditer(body):
        if match.group(1) in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        instances += 1
        records = []
        for pin, connection in PIN.findall(match.group(3)):
            connection = connection.strip()
            if not connection:
                continue
            if connection.startswith("{"):
                bits = [plain(bit) for bit in connection[1:-1].split(",")]
                names = [(f"{pin}\\[{len(bits) - 1 - index}\\]", bit) for index, bit in enumerate(bits)]
            else:
                names = [(pin, plain(connection))]
            for name, net in names:
                pins += 1
                if net in nets:
                    found += 1
                    records.append(f"     ({name} {nets[net]})")
        if records:
            instance = plain(match.group(2)).replace("/", RENAME)
            lines.append(f"   (INSTANCE {instance}\n    (NET\n" + "\n".join(records) + "\n    )\n   )")

    if not instances:
        fail(f"{args.netlist}: no instances read")

    with open(args.out, "w") as out:
        out.write("(SAIFILE\n")
        out.write("\n".join(header) + "\n")
        out.write("".join(f" (INSTANCE {name}\n" for name in scope))
        out.write("\n".join(lines) + "\n")
        out.write("".join(" )\n" for name in scope))
        out.write(")\n")
    print(f"SAIF {len(nets)} nets, {instances} instances, {found} of {pins} connected pins with a record")


if __name__ == "__main__":
    main()
