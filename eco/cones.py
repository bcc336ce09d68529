#!/usr/bin/env python3
"""Fan-in cones of the registers whose next state changed, as an edit list for the base database.

Both netlists come from the same synthesis script. Registers are matched by name; a register's
next state is compared by simulating both netlists on the same random register, port and macro
values. The cones of the changed registers are copied from the new netlist, and each cone stops
at a net that the base netlist already drives with the same gate on the same inputs.
"""
import argparse
import hashlib
import random
import re
import sys

WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1
SEQUENTIAL_PINS = ("CLK", "GATE")


# Liberty: pin directions and output functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match and cell is None:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "sequential": False})
                    cell_depth = depth
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', text)
                if match and cell is not None and pin is None:
                    pin = {"name": match.group(2), "direction": None, "function": None}
                    pin_depth = depth
                if cell is not None and re.match(r'(ff|latch|statetable)\s*\(', text):
                    cell["sequential"] = True
                if pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match:
                        pin["function"] = match.group(1)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    if pin["direction"] == "input":
                        cell["inputs"].append(pin["name"])
                    elif pin["direction"] == "output":
                        cell["outputs"][pin["name"]] = pin["function"]
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def python_function(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(text, function, "eval")


# Flat Yosys netlist: instances with named connections, buses split into bits
def bare(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"module\s+\w+\s*\((.*?)\);(.*)endmodule", text, re.S)
    body = module.group(2)
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, re.M):
        bits = [name] if msb == "" else [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
        for bit in bits:
            ports[bit] = direction
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in pattern.findall(body):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(((?:[^()])*)\)", connections):
            net = net.strip()
            if net.startswith("{"):
                bits = [bare(b) for b in re.findall(r"\\\S+\s|[^\s,{}]+", net[1:-1])]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = bare(net)
        instances[bare(name)] = {"master": master, "pins": pins}
    return ports, instances


def register_name(instance):
    return instance.split("$")[0]


class Design:
    def __init__(self, path, library):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        self.registers = {}
        for name, instance in self.instances.items():
            cell = library.get(instance["master"])
            for pin, net in instance["pins"].items():
                base_pin = pin.split("[")[0]
                if cell is None:
                    outputs = {p.split("[")[0] for p in library.get("__macro_outputs__", {})}
                    if base_pin in outputs:
                        self.driver[net] = (name, pin)
                elif pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
            if cell is not None and cell["sequential"] and "D" in cell["inputs"]:
                self.registers[register_name(name)] = name
        self.memo = {}

    def source(self, net):
        """Name of a boundary value (register, port, macro or latch output), or None for a gate's output."""
        driver = self.driver.get(net)
        if driver is None:
            return f"undriven:{net}"
        instance, pin = driver
        if instance == "port":
            return f"port:{pin}"
        master = self.instances[instance]["master"]
        cell = self.library.get(master)
        if cell is None:
            return f"macro:{instance}/{pin}"
        if cell["sequential"] or cell["outputs"].get(pin) is None:
            return f"register:{register_name(instance)}/{pin}"
        return None

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.source(current)
            if source is not None:
                seed = int.from_bytes(hashlib.sha256(source.encode()).digest()[:8], "big")
                self.memo[current] = random.Random(seed).getrandbits(WIDTH)
                stack.pop()
                continue
            instance, pin = self.driver[current]
            entry = self.instances[instance]
            cell = self.library[entry["master"]]
            waiting = [entry["pins"][p] for p in cell["inputs"] if entry["pins"][p] not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            function = cell["outputs"][pin]
            if function in ("0", "1"):
                value = MASK if function == "1" else 0
            else:
                values = {p: self.memo[entry["pins"][p]] for p in cell["inputs"]}
                value = eval(python_function(function), {}, values) & MASK
            self.memo[current] = value
            stack.pop()
        return self.memo[net]

    def support(self, net, limit):
        """Boundary values that a net depends on, or None for more than limit of them."""
        sources = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.source(current)
            if source is not None:
                sources.add(source)
                if len(sources) > limit:
                    return None
                continue
            instance, _ = self.driver[current]
            entry = self.instances[instance]
            stack.extend(entry["pins"][p] for p in self.library[entry["master"]]["inputs"])
        return sources

    def truth_table(self, net, order):
        """A net's value over every assignment of the boundary values in order, one bit each."""
        width = 1 << len(order)
        mask = (1 << width) - 1
        values = {}
        for index, source in enumerate(order):
            pattern = 0
            for row in range(width):
                if row >> index & 1:
                    pattern |= 1 << row
            values[source] = pattern
        memo = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = self.source(current)
            if source is not None:
                memo[current] = values[source]
                stack.pop()
                continue
            instance, pin = self.driver[current]
            entry = self.instances[instance]
            cell = self.library[entry["master"]]
            waiting = [entry["pins"][p] for p in cell["inputs"] if entry["pins"][p] not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            function = cell["outputs"][pin]
            if function in ("0", "1"):
                memo[current] = mask if function == "1" else 0
            else:
                inputs = {p: memo[entry["pins"][p]] for p in cell["inputs"]}
                memo[current] = eval(python_function(function), {}, inputs) & mask
            stack.pop()
        return memo[net]

    def through_buffers(self, net):
        while True:
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                return net
            entry = self.instances[driver[0]]
            if not entry["master"].startswith("sg13g2_buf_"):
                return net
            net = entry["pins"]["A"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="base synthesis netlist")
    parser.add_argument("new", help="new synthesis netlist")
    parser.add_argument("edits", help="Tcl edit list to write")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-outputs", nargs="+", default=["A_DOUT", "B_DOUT"])
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    library["__macro_outputs__"] = {pin: None for pin in args.macro_outputs}
    base = Design(args.base, library)
    new = Design(args.new, library)
    print(f"base: {len(base.instances)} cells, {len(base.registers)} registers; "
          f"new: {len(new.instances)} cells, {len(new.registers)} registers")

    # Registers whose next state changed
    removed = sorted(set(base.registers) - set(new.registers))
    if removed:
        sys.exit(f"error: registers only in the base: {removed[:10]}")
    changed = []
    for name, instance in sorted(new.registers.items()):
        if name not in base.registers:
            changed.append(name)
            continue
        old = base.instances[base.registers[name]]
        entry = new.instances[instance]
        for pin in ("D", "RESET_B"):
            if new.signature(entry["pins"][pin]) != base.signature(old["pins"][pin]):
                changed.append(name)
                break
    added = [name for name in changed if name not in base.registers]
    print(f"registers with a new next state: {len(changed) - len(added)}; added: {len(added)}")
    for name in changed:
        print(f"  {'added  ' if name in added else 'changed'} {name}")

    # Outputs and macro inputs must keep their functions, since only register cones are copied
    for name, direction in new.ports.items():
        if direction == "output" and name in base.ports:
            if new.signature(new.through_buffers(name)) != base.signature(base.through_buffers(name)):
                sys.exit(f"error: output {name} changed")
    for name, entry in new.instances.items():
        if entry["master"] in library and entry["master"] != "__macro_outputs__":
            continue
        for pin, net in entry["pins"].items():
            if pin.split("[")[0] in args.macro_outputs:
                continue
            if name not in base.instances or pin not in base.instances[name]["pins"]:
                sys.exit(f"error: macro pin {name}/{pin} only in the new netlist")
            if new.signature(net) != base.signature(base.instances[name]["pins"][pin]):
                sys.exit(f"error: macro input {name}/{pin} changed")

    # Base gates by type and inputs, buffers seen through
    def key(design, instance):
        entry = design.instances[instance]
        cell = library[entry["master"]]
        return (entry["master"], tuple((p, design.through_buffers(entry["pins"][p])) for p in cell["inputs"]))

    index = {}
    for name, entry in base.instances.items():
        cell = library.get(entry["master"])
        if cell is None or cell["sequential"] or not cell["inputs"] or entry["master"].startswith("sg13g2_buf_"):
            continue
        index.setdefault(key(base, name), name)

    # Base gate outputs by their value on the random patterns, for cones that synthesis mapped
    # differently: a match stands only where both nets depend on the same few boundary values and
    # agree on every assignment of them
    SUPPORT_LIMIT = 12
    by_signature = {}
    for name, entry in base.instances.items():
        cell = library.get(entry["master"])
        if cell is None or cell["sequential"] or not cell["inputs"] or entry["master"].startswith("sg13g2_buf_"):
            continue
        for pin, function in cell["outputs"].items():
            net = entry["pins"].get(pin)
            if net is not None and function is not None:
                by_signature.setdefault(base.signature(net), []).append(net)
    functional = []

    def equal_function(net):
        candidates = by_signature.get(new.signature(net), [])
        if not candidates:
            return None
        sources = new.support(net, SUPPORT_LIMIT)
        if not sources:
            return None
        order = sorted(sources)
        table = new.truth_table(net, order)
        for candidate in candidates:
            if base.support(candidate, SUPPORT_LIMIT) == sources and base.truth_table(candidate, order) == table:
                functional.append((net, candidate, len(order)))
                return candidate
        return None

    mapped = {}

    def base_net(net):
        """The base net equal to a new net by structure, or None."""
        net = new.through_buffers(net)
        if net in mapped:
            return mapped[net]
        result = None
        source = new.source(net)
        if source is not None:
            kind, _, rest = source.partition(":")
            if kind == "port" and rest in base.ports:
                result = rest
            elif kind == "register" and rest.split("/")[0] in base.registers:
                register, pin = rest.rsplit("/", 1)
                result = base.instances[base.registers[register]]["pins"].get(pin)
            elif kind == "macro":
                instance, pin = rest.split("/")
                result = base.instances.get(instance, {"pins": {}})["pins"].get(pin)
        else:
            instance, pin = new.driver[net]
            entry = new.instances[instance]
            cell = library[entry["master"]]
            if cell["inputs"]:
                inputs = [base_net(entry["pins"][p]) for p in cell["inputs"]]
                if None not in inputs:
                    match = index.get((entry["master"], tuple(zip(cell["inputs"], inputs))))
                    if match is not None:
                        result = base.instances[match]["pins"][pin]
            if result is None:
                result = equal_function(net)
        mapped[net] = result
        return result

    def reference(net):
        """Where the database finds a base net: the pin that drives it."""
        net = base.through_buffers(net)
        driver = base.driver[net]
        return ["port", driver[1]] if driver[0] == "port" else ["pin", driver[0], driver[1]]

    # Cones: copy every gate whose output has no base equal
    copied = {}
    new_nets = {}
    connections = []
    flops = []
    rewired = []

    def net_reference(net):
        net = new.through_buffers(net)
        source = new.source(net)
        if source is not None and source.startswith("register:"):
            register = source.split(":")[1].split("/")[0]
            if register in added:
                new_nets.setdefault(net, register)
                return ["new", net]
        equal = base_net(net)
        if equal is not None:
            return reference(equal)
        if source is not None:
            sys.exit(f"error: {source} has no place in the base")
        instance, pin = new.driver[net]
        if instance not in copied:
            copied[instance] = f"eco_cell_{len(copied)}"
            new_nets.setdefault(net, f"eco_net_{len(new_nets)}")
            entry = new.instances[instance]
            for input_pin in library[entry["master"]]["inputs"]:
                connections.append([copied[instance], input_pin, net_reference(entry["pins"][input_pin])])
            connections.append([copied[instance], pin, ["new", net]])
        return ["new", net]

    for name in changed:
        instance = new.registers[name]
        entry = new.instances[instance]
        if name in added:
            flops.append([instance, entry["pins"]["CLK"]])
            for pin in ("D", "RESET_B"):
                connections.append([instance, pin, net_reference(entry["pins"][pin])])
            q_net = new.through_buffers(entry["pins"]["Q"])
            new_nets.setdefault(q_net, name)
            connections.append([instance, "Q", ["new", q_net]])
        else:
            for pin in ("D", "RESET_B"):
                old = base.instances[base.registers[name]]["pins"][pin]
                if new.signature(entry["pins"][pin]) != base.signature(old):
                    rewired.append([base.registers[name], pin, net_reference(entry["pins"][pin])])

    for item in connections + rewired:
        if item[2][0] == "new":
            item[2] = ["new", new_nets[item[2][1]]]

    print(f"cone cells copied: {len(copied)}; new nets: {len(new_nets)}; registers rewired: {len(rewired)}")
    print(f"nets matched by function over every assignment of their inputs: {len(functional)}")
    for net, candidate, count in functional:
        print(f"  {net} = base {candidate} ({count} inputs)")
    masters = {}
    for instance in copied:
        master = new.instances[instance]["master"]
        masters[master] = masters.get(master, 0) + 1
    print("  " + ", ".join(f"{m} {c}" for m, c in sorted(masters.items())))

    def tcl(item):
        return "{" + " ".join(tcl(x) if isinstance(x, list) else "{" + x + "}" for x in item) + "}"

    with open(args.edits, "w") as handle:
        handle.write(f"# Generated by eco/cones.py from {args.base} and {args.new}\n")
        handle.write("set eco_cells {\n" + "".join(
            f"    {{{{{copied[i]}}} {new.instances[i]['master']}}}\n" for i in copied) + "}\n")
        handle.write("set eco_flops {\n" + "".join(f"    {tcl(f)}\n" for f in flops) + "}\n")
        handle.write("set eco_connections {\n" + "".join(f"    {tcl(c)}\n" for c in connections) + "}\n")
        handle.write("set eco_rewired {\n" + "".join(f"    {tcl(r)}\n" for r in rewired) + "}\n")


if __name__ == "__main__":
    main()
