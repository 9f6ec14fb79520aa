#!/usr/bin/env python3
"""Find the registers whose next state differs between two synthesized
netlists, and write the fan-in cones of the new netlist for those
registers as a Tcl script that the ECO sources."""

import argparse
import random
import re
import sys
from collections import defaultdict

CLOCK_PINS = {"CLK", "GATE"}


# NETLIST
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    assigns = re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M)
    if assigns:
        raise SystemExit(f"{path}: assign statements are not handled ({len(assigns)})")
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    instance_re = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({identifier})\s*\((.*?)\)\s*;", re.M | re.S)
    pin_re = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
    instances = {}
    for master, name, body in instance_re.findall(text):
        if master == "module":
            continue
        pins = {}
        for pin, net in pin_re.findall(body):
            net = net.strip()
            if net.startswith("{"):
                items = [clean(item) for item in net.strip("{} ").split(",")]
                for index, item in enumerate(items):
                    pins[f"{pin}[{len(items) - 1 - index}]"] = item
            elif net:
                pins[pin] = clean(net)
        instances[clean(name)] = (master, pins)
    return ports, instances


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


# CELL LIBRARY
def read_directions(lef_files):
    directions = defaultdict(dict)
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def read_functions(liberty):
    functions = {}
    cell = None
    pin = None
    for line in open(liberty):
        found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if found and cell and pin:
            functions.setdefault(cell, {})[pin] = found.group(1)
    return functions


def python_expression(function):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()']", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            text = f"(M^{factor()})"
        elif token == "(":
            text = expression()
            if take() != ")":
                raise ValueError(function)
        elif token in ("0", "1"):
            text = "M" if token == "1" else "0"
        else:
            text = f"v['{token}']"
        while peek() == "'":
            take()
            text = f"(M^{text})"
        return text

    def term():
        text = factor()
        while peek() == "*" or (peek() not in (None, "+", "^", ")", "*")):
            if peek() == "*":
                take()
            text = f"({text}&{factor()})"
        return text

    def expression():
        text = term()
        while peek() in ("+", "^"):
            operator = "|" if take() == "+" else "^"
            text = f"({text}{operator}{term()})"
        return text

    result = expression()
    if position != len(tokens):
        raise ValueError(function)
    return result


def is_sequential(master, functions):
    if master not in functions:
        return True
    return any(re.search(r"\bI?QN?\b|int_", text) for text in functions[master].values())


# SIGNATURES
class Design:
    def __init__(self, ports, instances, directions, functions):
        self.ports = ports
        self.instances = instances
        self.directions = directions
        self.functions = functions
        self.driver = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if directions.get(master, {}).get(pin) == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.sequential = {name for name, (master, _) in instances.items() if is_sequential(master, functions)}

    def source_key(self, net):
        """Name of a cone input that both netlists share, or None for a gate output."""
        if net in ("1'b0", "1'b1"):
            return "const:" + net[-1]
        if net in self.ports and self.ports[net] == "input":
            return "port:" + net
        if net not in self.driver:
            return "undriven:" + net
        name, pin = self.driver[net]
        if name in self.sequential:
            return f"reg:{name}:{pin}"
        return None

    def simulate(self, leaves):
        mask = leaves["_mask"]
        values = {}
        order = []
        compiled = {}
        for master in {m for m, _ in self.instances.values()}:
            if master in self.functions:
                compiled[master] = {pin: compile(python_expression(text), master, "eval")
                                    for pin, text in self.functions[master].items()}

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                key = self.source_key(current)
                if key is not None:
                    if key.startswith("const:"):
                        values[current] = mask if key.endswith("1") else 0
                    else:
                        values[current] = leaves.setdefault(key, random.getrandbits(leaves["_bits"]))
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                master, pins = self.instances[name]
                missing = [pins[p] for p in pins if p != pin and self.directions[master].get(p) == "INPUT"
                           and pins[p] not in values]
                if missing:
                    stack.extend(missing)
                    continue
                inputs = {p: values[pins[p]] for p in pins if self.directions[master].get(p) == "INPUT"}
                inputs.update({p: 0 for p in self.directions[master] if p not in inputs})
                values[current] = eval(compiled[master][pin], {"M": mask}, {"v": inputs}) & mask
                stack.pop()
            return values[current]
        return value


def compare(old, new, bits):
    """Registers of the new netlist whose inputs differ from the old one's."""
    leaves = {"_mask": (1 << bits) - 1, "_bits": bits}
    random.seed(1)
    old_value = old.simulate(leaves)
    new_value = new.simulate(leaves)
    changed = []
    added = []
    for name in sorted(new.sequential):
        master, pins = new.instances[name]
        if name not in old.instances:
            added.append(name)
            continue
        old_master, old_pins = old.instances[name]
        for pin, net in sorted(pins.items()):
            if new.directions[master].get(pin) != "INPUT":
                continue
            if pin not in old_pins or old_value(old_pins[pin]) != new_value(net):
                changed.append((name, pin))
    removed = sorted(name for name in old.sequential if name not in new.instances)
    outputs = [port for port, direction in new.ports.items() if direction == "output"
               and port in old.ports and old_value(port) != new_value(port)]
    return changed, added, removed, outputs


# CONES
def cone(design, net, cells, stops):
    """Collects the gates behind net up to shared sources; returns the net's reference."""
    key = design.source_key(net)
    if key is not None:
        stops.add(key)
        return key
    name, pin = design.driver[net]
    master, pins = design.instances[name]
    if master.startswith("sg13g2_buf_"):
        return cone(design, pins["A"], cells, stops)
    if name not in cells:
        cells[name] = None
        connections = {}
        for cell_pin, cell_net in pins.items():
            if design.directions[master].get(cell_pin) == "INPUT":
                connections[cell_pin] = cone(design, cell_net, cells, stops)
            else:
                connections[cell_pin] = "net:" + cell_net
        cells[name] = (master, connections)
    return "net:" + net


class TclList(str):
    pass


def tcl_list(items):
    return TclList("{" + " ".join(tcl_word(item) for item in items) + "}")


def tcl_word(text):
    if isinstance(text, TclList):
        return text
    return "{" + text + "}" if re.search(r"[\s\[\]$\\;\"{}]", text) or not text else text


def reference_name(reference, numbers):
    """New cells and nets get names of their own, in the order they are met."""
    if not reference.startswith("net:"):
        return reference
    net = reference[4:]
    if net not in numbers:
        numbers[net] = f"eco_net_{len(numbers) + 1}"
    return "net:" + numbers[net]


def patch_netlist(path, old, new, flops, cells, targets, numbers, output):
    """The frozen synthesized netlist with the cones copied in and dead gates swept."""
    text = open(path).read()

    def old_net(reference):
        kind, _, rest = reference.partition(":")
        if kind == "net":
            return escape(rest)
        if kind == "port":
            return escape(rest) if not re.match(r"^\w+(\[\d+\])?$", rest) else rest
        if kind == "const":
            return "1'b" + rest
        name, pin = rest.rsplit(":", 1)
        if name in old.instances:
            return escape(old.instances[name][1][pin])
        for flop in flops:
            if flop[0] == name:
                return escape(reference_name(flop[3], numbers)[4:])
        raise SystemExit(f"no net for {reference}")

    for name, master, data, flop_output, twins in flops:
        reference_name(data, numbers)
        reference_name(flop_output, numbers)
    for master, connections in cells.values():
        for reference in connections.values():
            reference_name(reference, numbers)

    # new D nets and the gates that lose their last load
    rewired = {}
    for name, pin, reference in targets:
        rewired[(name, pin)] = old_net(reference_name(reference, numbers))
    loads = defaultdict(int)
    for name, (master, pins) in old.instances.items():
        for pin, net in pins.items():
            if old.directions.get(master, {}).get(pin) == "INPUT" and (name, pin) not in rewired:
                loads[net] += 1
    for port, direction in old.ports.items():
        if direction == "output":
            loads[port] += 1
    dead = set()
    pending = [old.instances[name][1][pin] for name, pin in rewired]
    while pending:
        net = pending.pop()
        if loads[net] > 0 or net not in old.driver:
            continue
        name, _ = old.driver[net]
        if name in old.sequential or name in dead:
            continue
        master, pins = old.instances[name]
        outputs = [n for p, n in pins.items() if old.directions[master].get(p) == "OUTPUT"]
        if any(loads[n] > 0 for n in outputs):
            continue
        dead.add(name)
        for pin, net_in in pins.items():
            if old.directions[master].get(pin) == "INPUT":
                loads[net_in] -= 1
                pending.append(net_in)

    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    instance_re = re.compile(rf"^(\s*)([A-Za-z_]\w*)\s+({identifier})\s*\((.*?)\)\s*;\n?", re.M | re.S)

    def edit(match):
        master, name = match.group(2), clean(match.group(3))
        if master == "module":
            return match.group(0)
        if name in dead:
            return ""
        body = match.group(0)
        for (target, pin), net in rewired.items():
            if target == name:
                body, count = re.subn(rf"\.{pin}\s*\((.*?)\)", f".{pin}({net})", body, count=1, flags=re.S)
                if count != 1:
                    raise SystemExit(f"{name} has no pin {pin}")
        return body

    text = instance_re.sub(edit, text)
    wires = "".join(f"  wire {escape(net)};\n" for net in sorted(set(numbers.values())))
    first_wire = text.index("\n  wire ") + 1
    text = text[:first_wire] + wires + text[first_wire:]
    lines = []
    for name, master, data, flop_output, twins in flops:
        clock = escape(old.instances[twins["CLK"][0]][1]["CLK"])
        reset = escape(old.instances[twins["RESET_B"][0]][1]["RESET_B"])
        q = escape(reference_name(flop_output, numbers)[4:])
        d = old_net(reference_name(data, numbers))
        lines.append(f"  {master} {escape(name)} (.CLK({clock}), .D({d}), .Q({q}), .RESET_B({reset}));")
    for index, (cell, (master, connections)) in enumerate(cells.items()):
        pins = ", ".join(f".{pin}({old_net(reference_name(reference, numbers))})"
                         for pin, reference in sorted(connections.items()))
        lines.append(f"  {master} eco_cell_{index + 1} ({pins});")
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    open(output, "w").write(text)
    return dead


def escape(name):
    if re.match(r"^[A-Za-z_][\w$]*$", name) or re.match(r"^1'b[01]$", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--bits", type=int, default=1024, help="random patterns per signal")
    parser.add_argument("--refuted", help="registers that the equivalence check found changed, one a line")
    parser.add_argument("--tcl", required=True, help="cones for the ECO script")
    parser.add_argument("--netlist", required=True, help="the frozen synthesized netlist with the cones")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    old = Design(*read_netlist(args.old), directions, functions)
    new = Design(*read_netlist(args.new), directions, functions)
    changed, added, removed, outputs = compare(old, new, args.bits)
    found = len(changed)
    if args.refuted:
        for line in open(args.refuted):
            name = line.strip()
            if name and (name, "D") not in changed:
                if name not in new.instances or name not in old.instances:
                    raise SystemExit(f"refuted register {name} is not in both netlists")
                changed.append((name, "D"))
    if outputs:
        raise SystemExit(f"outputs whose logic changed: {outputs[:10]}")
    if removed:
        raise SystemExit(f"registers that the patch removes: {removed[:10]}")
    unsupported = [name for name in added if new.instances[name][0] not in
                   ("sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2", "sg13g2_dfrbp_1", "sg13g2_dfrbp_2")]
    if unsupported:
        raise SystemExit(f"new sequential cells of another kind: {unsupported}")

    # cones of the data pins; clocks and resets join the existing trees
    cells = {}
    stops = set()
    targets = []
    for name, pin in changed:
        if pin in CLOCK_PINS or pin == "RESET_B":
            raise SystemExit(f"{name}/{pin}: a changed clock or reset is not handled")
        targets.append((name, pin, cone(new, new.instances[name][1][pin], cells, stops)))
    flops = []
    for name in added:
        master, pins = new.instances[name]
        data = cone(new, pins["D"], cells, stops)
        output = "net:" + pins["Q"]
        twins = {}
        for pin in ("CLK", "RESET_B"):
            twins[pin] = sorted(other for other in old.instances
                                if other in new.instances and other in new.sequential
                                and new.instances[other][1].get(pin) == pins[pin])
            if not twins[pin]:
                raise SystemExit(f"{name}/{pin}: no existing register shares its net")
        flops.append((name, master, data, output, twins))
    for key in stops:
        if key.startswith("undriven:"):
            raise SystemExit(f"a cone reads an undriven net: {key}")
        if key.startswith("reg:") and key.split(":")[1] not in old.instances and key.split(":")[1] not in added:
            raise SystemExit(f"a cone reads a register that the frozen netlist lacks: {key}")

    # New flops drive nets named after their registers.
    numbers = {}
    for name, master, data, output, twins in flops:
        register = name.split("$")[0]
        if register in old.driver or any(register in pins.values() for _, pins in old.instances.values()):
            raise SystemExit(f"net name {register} is taken in the frozen netlist")
        numbers[output[4:]] = register
    dead = patch_netlist(args.old, old, new, flops, cells, targets, numbers, args.netlist)

    with open(args.tcl, "w") as out:
        out.write(f"# Generated by eco/cones.py from {args.new}; do not edit.\n")
        out.write("set eco_flops {\n")
        for name, master, data, output, twins in flops:
            out.write("  " + tcl_list([name, master, reference_name(data, numbers), reference_name(output, numbers),
                                       tcl_list(twins["CLK"]), tcl_list(twins["RESET_B"])]) + "\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for index, (name, (master, connections)) in enumerate(cells.items()):
            pins = []
            for pin, reference in sorted(connections.items()):
                pins += [pin, reference_name(reference, numbers)]
            out.write("  " + tcl_list([f"eco_cell_{index + 1}", master, tcl_list(pins)]) + "\n")
        out.write("}\n")
        out.write("set eco_targets {\n")
        for name, pin, reference in targets:
            out.write("  " + tcl_list([name, pin, reference_name(reference, numbers)]) + "\n")
        out.write("}\n")

    masters = defaultdict(int)
    for master, _ in cells.values():
        masters[master] += 1
    with open(args.report, "w") as out:
        out.write(f"registers compared       {len(new.sequential)}\n")
        out.write(f"random patterns          {args.bits}\n")
        out.write(f"registers added          {len(added)}\n")
        for name in added:
            out.write(f"  added    {name}\n")
        out.write(f"register pins changed    {len(changed)} ({found} by simulation, "
                  f"{len(changed) - found} refuted by the equivalence check)\n")
        for name, pin in changed:
            out.write(f"  changed  {name}/{pin}\n")
        out.write(f"cone gates               {len(cells)}\n")
        for master in sorted(masters):
            out.write(f"  {master:24s} {masters[master]}\n")
        out.write(f"cone sources             {len(stops)}\n")
        out.write(f"gates swept              {len(dead)}\n")
        for name in sorted(dead):
            out.write(f"  swept    {name}\n")
    print(open(args.report).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
