#!/usr/bin/env python3
"""Fan-in cones of an ECO's changed registers, from the synthesized netlist of
the patched RTL, written as Tcl lists for the layout stage to build."""

import argparse
import re
import sys


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").lower()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions


def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text.strip("{} ").split(",")]
    return [text]


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.ports = {}
        self.driver = {}
        with open(path) as source:
            text = source.read()
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    msb, lsb = (int(x) for x in width.strip("[] ").split(":"))
                    for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("port", port)
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in pattern.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", body):
                nets = split_connection(connection)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
            if master not in directions:
                sys.exit(f"eco_cones: no LEF for {master} ({name})")
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                direction = directions[master].get(pin, directions[master].get(base))
                if direction is None:
                    sys.exit(f"eco_cones: {master} has no pin {pin}")
                if direction == "output" and net:
                    self.driver[net] = ("cell", name, pin)

    def is_register(self, name):
        return self.cells[name][0].startswith(("DFF", "SDF"))

    def is_macro(self, name):
        return self.cells[name][0] in ("xru_part", "fakeram_256x128")

    def inputs(self, name, directions):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in pins.items()
                if directions[master].get(pin, directions[master].get(pin.split("[")[0])) == "input"]

    def support(self, net, directions, memo):
        """Registers, ports and macro pins that a net's cone reads."""
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        source = self.driver.get(net)
        if source is None:
            result = frozenset(["open"])
        elif source[0] == "port":
            result = frozenset(["port:" + source[1]])
        elif self.is_register(source[1]) or self.is_macro(source[1]):
            result = frozenset([f"{source[1]}/{source[2]}"])
        else:
            result = frozenset().union(*(self.support(n, directions, memo) for _, n in self.inputs(source[1], directions)))
        memo[net] = result
        return result


def tcl(word):
    return "{" + word + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", nargs="+", required=True, help="existing registers whose next state changes (regular expressions)")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    new = Netlist(args.netlist, directions)
    old = Netlist(args.frozen, directions)

    new_registers = sorted(name for name in new.cells if new.is_register(name) and name not in old.cells)
    gone = sorted(name for name in old.cells if old.is_register(name) and name not in new.cells)
    if gone:
        sys.exit(f"eco_cones: registers of the frozen netlist missing from the new one: {gone[:10]}")
    changed = sorted(name for name in new.cells if new.is_register(name) and name not in new_registers
                     and any(re.fullmatch(pattern, name) for pattern in args.changed))
    if not changed:
        sys.exit("eco_cones: no register matches --changed")

    # registers whose D cone reads other leaves than in the frozen netlist
    old_memo, new_memo = {}, {}
    differing = []
    for name, (master, pins) in new.cells.items():
        if name in new_registers or not new.is_register(name):
            continue
        if old.support(old.cells[name][1]["D"], directions, old_memo) != new.support(pins["D"], directions, new_memo):
            differing.append(name)

    # the cones, from each register's D back to registers, ports and macros
    gates = []
    seen = set()
    leaves = {}
    work = [new.cells[name][1]["D"] for name in changed + new_registers]
    while work:
        net = work.pop()
        source = new.driver.get(net)
        if source is None:
            sys.exit(f"eco_cones: net {net} has no driver")
        if source[0] == "port":
            leaves[net] = ("port", source[1])
            continue
        name, pin = source[1], source[2]
        if new.is_register(name):
            leaves[net] = ("new", name, pin) if name in new_registers else ("register", name, pin)
            continue
        if new.is_macro(name):
            leaves[net] = ("macro", name, pin)
            continue
        if new.cells[name][0].startswith("ICG"):
            sys.exit(f"eco_cones: a cone reaches the clock gate {name}")
        if name in seen:
            continue
        seen.add(name)
        gates.append(name)
        work.extend(net for _, net in new.inputs(name, directions))

    def net_ref(net):
        leaf = leaves.get(net)
        if leaf is None or leaf[0] == "new":
            return ["net", args.prefix + "n" + net.strip("_")]
        if leaf[0] == "port":
            return ["port", leaf[1]]
        return [leaf[0], leaf[1], leaf[2]]

    with open(args.out, "w") as out:
        out.write("# generated by flow/eco_cones.py from " + args.netlist + "\n")
        out.write(f"# {len(gates)} gates, {len(new_registers)} new registers, {len(changed)} changed registers, "
                  f"{len(leaves)} leaf nets\n")
        out.write("set eco_gates {\n")
        for name in sorted(gates):
            out.write(f"    {{{tcl(args.prefix + name.strip('_'))} {new.cells[name][0]}}}\n")
        out.write("}\n")
        out.write("set eco_new_registers {\n")
        for name in new_registers:
            out.write(f"    {{{tcl(name)} {new.cells[name][0]}}}\n")
        out.write("}\n")
        out.write("set eco_changed_registers {\n")
        for name in changed:
            out.write(f"    {tcl(name)}\n")
        out.write("}\n")
        # every pin of the new cells, and the D pins that move
        out.write("set eco_connections {\n")
        for name in sorted(gates):
            for pin, net in sorted(new.cells[name][1].items()):
                out.write("    {" + " ".join(tcl(word) for word in [args.prefix + name.strip("_"), pin] + net_ref(net)) + "}\n")
        for name in new_registers + changed:
            pins = new.cells[name][1]
            refs = [("D", pins["D"])]
            if name in new_registers:
                refs.append(("QN", pins["QN"]))
            for pin, net in refs:
                if pin == "QN":
                    ref = ["net", args.prefix + "n" + net.strip("_")]
                else:
                    ref = net_ref(net)
                out.write("    {" + " ".join(tcl(word) for word in [name, pin] + ref) + "}\n")
        out.write("}\n")
        out.write("set eco_differing {\n")
        for name in sorted(differing):
            out.write(f"    {tcl(name)}\n")
        out.write("}\n")

    print(f"eco_cones: {len(gates)} gates, {len(new_registers)} new registers, {len(changed)} changed registers, "
          f"{len(leaves)} leaf nets, {len(differing)} registers whose cone reads other leaves")


if __name__ == "__main__":
    main()
