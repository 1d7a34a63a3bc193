"""Compare two synthesized netlists register by register and write the edit list of the change.

usage: netlist_diff.py OLD.v NEW.v EDITS.txt REPORT.txt LIBERTY...
       netlist_diff.py --check FINAL.v NEW.v REPORT.txt LIBERTY...

Both netlists are flattened, with buffers taken as wires. Every net gets a signature, its value under
random patterns on the leaves (register, clock gate and macro outputs, input ports, constants), and a
leaf of the same name gets the same patterns in both netlists. A register, clock gate or macro of the
new netlist whose input pins all keep the signature of the old netlist is unchanged. Equal signatures
are no proof, so the finished database is proved against the new netlist at sign-off.

The fan-in cone of each changed pin is copied from the new netlist. It stops at a leaf, and at a net
whose signature equals that of a net in the old cones of the changed registers, which the database
still holds under its driver's name. Each line of EDITS.txt is one of:

    gate NAME MASTER PIN:REF ...     a new cell (NAME is a number)
    flop NAME MASTER PIN:REF ...     a new register
    connect INST PIN REF             a register of the database whose pin changes
    remove INST                      a register that the new netlist no longer has

where REF is new=NUMBER (a net of the new cells), pin=INST/PIN (an output of the database), port=NAME
or const=0 and const=1. Names are written as the database keeps them.

With --check, FINAL.v is the netlist of the finished database, with its scan flops, tree and repair
buffers, and every register, macro and output port (the scan outputs aside) must keep the signature of
NEW.v. Clock gates are taken as gates there, so that the tree's copies of a gate match their original.
The exit status is 1 on any difference.
"""
import hashlib
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096

# A pin whose signature is nearly constant is simulated again with more patterns
WIDE = 65536

# Nets whose signature is nearly constant say little, so none of them is reused
REUSE_MINIMUM = 16


# LIBERTY
def group_end(text, start):
    """Index just past the brace that closes the group whose body starts at start."""
    depth = 1
    index = start
    while depth:
        brace = re.compile(r"[{}]").search(text, index)
        if brace is None:
            raise SystemExit("netlist_diff: unbalanced Liberty group")
        depth += 1 if brace.group() == "{" else -1
        index = brace.end()
    return index


def top_level(body):
    """A group's own attributes, without its subgroups."""
    out = []
    depth = 0
    for part in re.split(r"([{}])", body):
        if part == "{":
            depth += 1
        elif part == "}":
            depth -= 1
        elif depth == 0:
            out.append(part)
    return "".join(out)


def read_liberty(paths):
    cells = {}
    header = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([^)\"]+?)\"?\s*\)\s*{")
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*{", text):
            end = group_end(text, match.end())
            body = text[match.end():end - 1]
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            pins = {}
            for group in header.finditer(body):
                if group.group(1) == "cell":
                    continue
                attributes = top_level(body[group.end():group_end(body, group.end()) - 1])
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", attributes)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", attributes)
                name = group.group(2).strip()
                if direction and name not in pins:
                    pins[name] = (direction.group(1), function.group(1) if function else None)
            outputs = [(d, f) for d, f in pins.values() if d == "output"]
            cells[match.group(1)] = {"sequential": sequential or any(f is None for _, f in outputs),
                                     "pins": pins}
    return cells


def compile_function(text):
    if text.strip() in ("0", "1"):
        return [], compile("0" if text.strip() == "0" else "-1", "<liberty>", "eval")
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, "<liberty>", "eval")


# VERILOG
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\(\*.*?\*\))|(\S)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, attribute, symbol = match.groups()
        if attribute:
            continue
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        value = 0
    else:
        value = int(digits, base)
    width = int(size) if size else 32
    return ["const=%d" % ((value >> bit) & 1) for bit in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


def parse_verilog(path):
    modules = {}
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    stream = list(tokens(text))
    position = 0

    def expect(value):
        nonlocal position
        kind, text = stream[position]
        if text != value:
            raise SystemExit(f"netlist_diff: expected {value!r}, found {text!r} in {path}")
        position += 1

    def expression():
        nonlocal position
        kind, text = stream[position]
        if text == "{":
            position += 1
            parts = []
            while stream[position][1] != "}":
                parts.append(expression())
                if stream[position][1] == ",":
                    position += 1
            position += 1
            return ("concat", parts)
        position += 1
        if kind == "const":
            return ("const", text)
        if kind != "name":
            raise SystemExit(f"netlist_diff: unparsed expression at {text!r} in {path}")
        if stream[position][1] == "[":
            high = int(stream[position + 1][1])
            if stream[position + 2][1] == ":":
                low = int(stream[position + 3][1])
                position += 5
                return ("slice", text, high, low)
            position += 3
            return ("bit", text, high)
        return ("name", text)

    module = None
    while position < len(stream):
        kind, text = stream[position]
        if module is None:
            if text == "module":
                module = Module(stream[position + 1][1])
                position += 2
                while stream[position][1] != ";":
                    position += 1
                position += 1
            else:
                position += 1
            continue
        if text == "endmodule":
            modules[module.name] = module
            module = None
            position += 1
        elif text in ("input", "output", "inout", "wire", "reg"):
            position += 1
            width = None
            if stream[position][1] == "[":
                width = (int(stream[position + 1][1]), int(stream[position + 3][1]))
                position += 5
            while True:
                name = stream[position][1]
                position += 1
                if text != "wire" or name not in module.ranges:
                    module.ranges[name] = width
                if text in ("input", "output", "inout"):
                    module.directions[name] = text
                    module.ports.append(name)
                if stream[position][1] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif text == "assign":
            position += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            module.assigns.append((left, right))
        elif kind == "name":
            master = text
            name = stream[position + 1][1]
            position += 2
            expect("(")
            connections = {}
            while stream[position][1] != ")":
                expect(".")
                pin = stream[position][1]
                position += 1
                expect("(")
                if stream[position][1] == ")":
                    connections[pin] = None
                else:
                    connections[pin] = expression()
                expect(")")
                if stream[position][1] == ",":
                    position += 1
            position += 1
            expect(";")
            module.instances.append((master, name, connections))
        else:
            raise SystemExit(f"netlist_diff: unparsed statement at {text!r} in {module.name} of {path}")
    return modules


class UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        parent = self.parent
        root = item
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(item, item) != root:
            parent[item], item = root, parent[item]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        # A constant stays the representative
        if b.startswith("const="):
            a, b = b, a
        self.parent[b] = a


class Netlist:
    """The flat netlist: cells with their pin nets, and the drivers of nets."""

    def __init__(self, path, library):
        modules = parse_verilog(path)
        instantiated = {master for m in modules.values() for master, _, _ in m.instances}
        tops = [m for m in modules.values() if m.name not in instantiated]
        if len(tops) != 1:
            raise SystemExit(f"netlist_diff: {len(tops)} top modules in {path}")
        self.top = tops[0]
        self.library = library
        self.alias = UnionFind()
        self.cells = {}
        self.flatten(modules, self.top, "", None)
        self.finish()

    def bits(self, module, prefix, item):
        if item[0] == "const":
            return constant_bits(item[1])
        if item[0] == "concat":
            return [bit for part in item[1] for bit in self.bits(module, prefix, part)]
        name = item[1]
        width = module.ranges.get(name)
        if item[0] == "name":
            if width is None:
                return [prefix + name]
            high, low = width
            step = -1 if high >= low else 1
            return [f"{prefix}{name}[{bit}]" for bit in range(high, low + step, step)]
        if item[0] == "bit":
            return [f"{prefix}{name}[{item[2]}]"]
        high, low = item[2], item[3]
        step = -1 if high >= low else 1
        return [f"{prefix}{name}[{bit}]" for bit in range(high, low + step, step)]

    def flatten(self, modules, module, prefix, bindings):
        if bindings is not None:
            for port, nets in bindings.items():
                inner = self.bits(module, prefix, ("name", port))
                if len(inner) != len(nets):
                    raise SystemExit(f"netlist_diff: width of {prefix}{port} differs from its connection")
                for a, b in zip(inner, nets):
                    self.alias.union(b, a)
        for left, right in module.assigns:
            for a, b in zip(self.bits(module, prefix, left), self.bits(module, prefix, right)):
                self.alias.union(b, a)
        for master, name, connections in module.instances:
            if master in modules:
                child = modules[master]
                bindings = {pin: self.bits(module, prefix, item) for pin, item in connections.items() if item}
                self.flatten(modules, child, f"{prefix}{name}/", bindings)
                continue
            cell = self.library.get(master)
            if cell is None:
                raise SystemExit(f"netlist_diff: no Liberty view of {master}")
            pins = {}
            for pin, item in connections.items():
                if item is None:
                    continue
                nets = self.bits(module, prefix, item)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
            function = None
            outputs = [p for p, (d, f) in cell["pins"].items() if d == "output"]
            if not cell["sequential"] and len(outputs) == 1:
                function = cell["pins"][outputs[0]][1]
            if function == "A" and "A" in pins and outputs[0] in pins:
                self.alias.union(pins["A"], pins[outputs[0]])
                continue
            self.cells[prefix + name] = (master, pins)

    def direction(self, master, pin):
        pins = self.library[master]["pins"]
        base = pin.split("[")[0]
        entry = pins.get(pin) or pins.get(base)
        if entry is None or entry[0] is None:
            raise SystemExit(f"netlist_diff: no direction for {master}/{pin}")
        return entry[0]

    def finish(self):
        find = self.alias.find
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in list(pins.items()):
                net = find(net)
                pins[pin] = net
                if self.direction(master, pin) == "output":
                    if net in self.driver:
                        raise SystemExit(f"netlist_diff: {net} has several drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.inputs = {}
        self.outputs = {}
        for port in self.top.ports:
            for bit in self.bits(self.top, "", ("name", port)):
                net = find(bit)
                if self.top.directions[port] == "input":
                    self.inputs[net] = bit
                else:
                    self.outputs[bit] = net

    def sequential(self, name):
        return self.library[self.cells[name][0]]["sequential"]


# SIGNATURES
def leaf_value(name, width):
    """Patterns of a leaf: the first half uniform, the second half leaning to 0 or 1 by a bias of the leaf's own."""
    seed = int.from_bytes(hashlib.sha1(name.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    half = width // 2
    uniform = generator.getrandbits(half)
    words = [generator.getrandbits(half) for _ in range(3)]
    bias = seed % 4
    if bias == 0:
        leaning = words[0] & words[1] & words[2]
    elif bias == 1:
        leaning = words[0] & words[1]
    elif bias == 2:
        leaning = words[0] | words[1]
    else:
        leaning = words[0] | words[1] | words[2]
    return uniform | (leaning << half)


class Simulator:
    def __init__(self, netlist, functions, width):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}

    def leaf_name(self, net):
        """The leaf that drives a net, or None for a combinational net."""
        netlist = self.netlist
        if net.startswith("const="):
            return net
        if net in netlist.inputs:
            return "port=" + netlist.inputs[net]
        driver = netlist.driver.get(net)
        if driver is None:
            return "undriven"
        name, pin = driver
        if netlist.sequential(name):
            return f"pin={name}/{pin}"
        return None

    def value(self, net):
        values = self.values
        if net in values:
            return values[net]
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = self.leaf_name(current)
            if leaf is not None:
                if leaf == "const=0" or leaf == "undriven":
                    values[current] = 0
                elif leaf == "const=1":
                    values[current] = self.mask
                else:
                    values[current] = leaf_value(leaf, self.width)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, pins = netlist.cells[name]
            names, code = self.functions[master]
            missing = [pins[p] for p in names if pins[p] not in values]
            if missing:
                stack.extend(missing)
                continue
            values[current] = eval(code, {}, {p: values[pins[p]] for p in names}) & self.mask
            stack.pop()
        return values[net]


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def database_ref(leaf):
    kind, _, rest = leaf.partition("=")
    if kind == "pin":
        instance, _, pin = rest.rpartition("/")
        return f"pin={database_name(instance)}/{pin}"
    return leaf


def check(final_path, new_path, report_path, library):
    for cell in library.values():
        if "GCLK" in cell["pins"]:
            cell["sequential"] = False
            cell["pins"]["GCLK"] = ("output", "CLK&(GATE|SCE)")
    functions = {}
    for master, cell in library.items():
        outputs = [p for p, (d, f) in cell["pins"].items() if d == "output"]
        if not cell["sequential"] and len(outputs) == 1 and cell["pins"][outputs[0]][1]:
            functions[master] = compile_function(cell["pins"][outputs[0]][1])
    final = Netlist(final_path, library)
    new = Netlist(new_path, library)
    final_sim = Simulator(final, functions, WIDTH)
    new_sim = Simulator(new, functions, WIDTH)
    final_state = {name for name in final.cells if final.sequential(name)}
    new_state = {name for name in new.cells if new.sequential(name)}
    faults = [f"missing {name}" for name in sorted(new_state - final_state)]
    faults += [f"extra {name}" for name in sorted(final_state - new_state)]

    # A scan flop of any drive stands for the plain flop
    def kind(master):
        return re.sub(r"_\d+$", "", master.replace("sg13g2_sdfrbp", "sg13g2_dfrbp"))

    pins_compared = 0
    for name in sorted(new_state & final_state):
        master, pins = new.cells[name]
        final_pins = final.cells[name][1]
        if kind(master) != kind(final.cells[name][0]):
            faults.append(f"{name} is a {final.cells[name][0]} for a {master}")
            continue
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "output":
                continue
            pins_compared += 1
            if pin not in final_pins or new_sim.value(net) != final_sim.value(final_pins[pin]):
                faults.append(f"{name}/{pin} differs")
    for port, net in sorted(new.outputs.items()):
        if port.startswith("scan_out"):
            continue
        pins_compared += 1
        if port not in final.outputs or new_sim.value(net) != final_sim.value(final.outputs[port]):
            faults.append(f"output {port} differs")
    with open(report_path, "w") as report:
        for fault in faults:
            report.write(fault + "\n")
        summary = (f"netlist_diff: {len(new_state & final_state)} registers and macros, {pins_compared} pins and "
                   f"outputs compared, {len(faults)} differences")
        report.write(summary + "\n")
    for fault in faults[:20]:
        print("  " + fault)
    print(summary)
    if faults:
        sys.exit(1)


def main():
    if sys.argv[1:2] == ["--check"]:
        if len(sys.argv) < 6:
            raise SystemExit(__doc__)
        check(sys.argv[2], sys.argv[3], sys.argv[4], read_liberty(sys.argv[5:]))
        return
    if len(sys.argv) < 6:
        raise SystemExit(__doc__)
    old_path, new_path, edits_path, report_path = sys.argv[1:5]
    library = read_liberty(sys.argv[5:])
    functions = {}
    for master, cell in library.items():
        outputs = [p for p, (d, f) in cell["pins"].items() if d == "output"]
        if not cell["sequential"] and len(outputs) == 1 and cell["pins"][outputs[0]][1]:
            functions[master] = compile_function(cell["pins"][outputs[0]][1])
    old = Netlist(old_path, library)
    new = Netlist(new_path, library)
    old_sim = Simulator(old, functions, WIDTH)
    new_sim = Simulator(new, functions, WIDTH)
    old_wide = Simulator(old, functions, WIDE)
    new_wide = Simulator(new, functions, WIDE)
    report = open(report_path, "w")

    def log(text):
        print(text)
        report.write(text + "\n")

    # CHANGED REGISTERS
    def state_cells(netlist):
        return {name for name in netlist.cells if netlist.sequential(name)}

    old_state = state_cells(old)
    new_state = state_cells(new)
    for name in old_state & new_state:
        if old.cells[name][0] != new.cells[name][0]:
            raise SystemExit(f"netlist_diff: {name} is a {old.cells[name][0]} in the old netlist and a "
                             f"{new.cells[name][0]} in the new one")
    added = sorted(new_state - old_state)
    vanished = sorted(old_state - new_state)
    for name in added + vanished:
        master = (new.cells.get(name) or old.cells[name])[0]
        if not master.startswith("sg13g2_dfrbp"):
            raise SystemExit(f"netlist_diff: {name} ({master}) is only in one netlist; only registers may be")
    changed = []
    weak = []
    for name in sorted(old_state & new_state):
        master, pins = new.cells[name]
        old_pins = old.cells[name][1]
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "output":
                continue
            if pin not in old_pins:
                raise SystemExit(f"netlist_diff: {name}/{pin} is not connected in the old netlist")
            value = new_sim.value(net)
            if value != old_sim.value(old_pins[pin]):
                changed.append((name, pin))
            elif 0 < bin(value).count("1") < REUSE_MINIMUM or 0 < WIDTH - bin(value).count("1") < REUSE_MINIMUM:
                wide = new_wide.value(net)
                if wide != old_wide.value(old_pins[pin]):
                    changed.append((name, pin))
                else:
                    weak.append(f"{name}/{pin} ({min(bin(wide).count('1'), WIDE - bin(wide).count('1'))} of {WIDE})")
    for port, net in sorted(new.outputs.items()):
        if new_sim.value(net) != old_sim.value(old.outputs[port]):
            raise SystemExit(f"netlist_diff: output {port} changed; only register inputs may change")
    for name, pin in changed:
        if not new.cells[name][0].startswith("sg13g2_dfrbp") or pin not in ("D", "RESET_B", "CLK"):
            raise SystemExit(f"netlist_diff: {name}/{pin} changed; only register inputs may change")

    log(f"netlist_diff: {len(old_state)} state cells in the old netlist, {len(new_state)} in the new one")
    log(f"netlist_diff: {len(added)} registers added, {len(vanished)} vanished, {len(changed)} register pins changed")
    log(f"netlist_diff: {len(weak)} unchanged pins with a nearly constant signature, equal again under {WIDE} patterns")
    for item in weak:
        log(f"  nearly constant: {item}")

    # REUSABLE NETS
    # Nets of the old cones of the changed registers, and the clock and reset nets of every register, by
    # signature, driven by a gate that the database keeps
    reusable = {}
    seen = set()
    pending = [old.cells[name][1][pin] for name, pin in changed]
    for name in sorted(old_state):
        master, pins = old.cells[name]
        pending.extend(net for pin, net in sorted(pins.items())
                       if pin in ("CLK", "RESET_B") and old.direction(master, pin) == "input")
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if old_sim.leaf_name(net) is not None:
            continue
        gate, _ = old.driver[net]
        value = old_sim.value(net)
        ones = bin(value).count("1")
        if REUSE_MINIMUM <= ones <= WIDTH - REUSE_MINIMUM:
            reusable.setdefault(value, net)
        master, pins = old.cells[gate]
        pending.extend(pins[p] for p in functions[master][0])

    # CONES
    new_nets = {}
    gates = []
    reused = set()

    def reference(net):
        leaf = new_sim.leaf_name(net)
        if leaf == "undriven":
            raise SystemExit(f"netlist_diff: {net} of the new netlist is undriven")
        if leaf is not None:
            return database_ref(leaf)
        value = new_sim.value(net)
        if value in reusable:
            old_net = reusable[value]
            gate, pin = old.driver[old_net]
            reused.add(old_net)
            return f"pin={database_name(gate)}/{pin}"
        if net not in new_nets:
            new_nets[net] = len(new_nets)
            gate, out_pin = new.driver[net]
            master, pins = new.cells[gate]
            gates.append((gate, master, pins))
        return f"new={new_nets[net]}"

    connections = []
    for name, pin in changed:
        connections.append((name, pin, reference(new.cells[name][1][pin])))
    flops = []
    for name in added:
        master, pins = new.cells[name]
        refs = []
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "output":
                continue
            refs.append(f"{pin}:{reference(net)}")
        flops.append((name, master, refs))

    # Gates are expanded after the roots, so that every net of a gate is named before it is written
    index = 0
    lines = []
    while index < len(gates):
        gate, master, pins = gates[index]
        refs = []
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "output":
                refs.append(f"{pin}:new={new_nets[net]}")
            else:
                refs.append(f"{pin}:{reference(net)}")
        lines.append(f"gate {index} {master} {' '.join(refs)}")
        index += 1

    with open(edits_path, "w") as out:
        for name in vanished:
            out.write(f"remove {database_name(name)}\n")
        for name, pin, ref in connections:
            out.write(f"connect {database_name(name)} {pin} {ref}\n")
        for name, master, refs in flops:
            out.write(f"flop {database_name(name)} {master} {' '.join(refs)}\n")
        for line in lines:
            out.write(line + "\n")

    masters = defaultdict(int)
    for _, master, _ in gates:
        masters[master] += 1
    log(f"netlist_diff: {len(gates)} gates copied, {len(reused)} nets of the old cones reused")
    log("netlist_diff: gates by master: " + ", ".join(f"{m} {c}" for m, c in sorted(masters.items())))
    for name in added:
        log(f"  added {name}")
    for name in vanished:
        log(f"  vanished {name}")
    for name, pin, ref in connections:
        log(f"  changed {name}/{pin} -> {ref}")
    report.close()


main()
