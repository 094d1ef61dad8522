#!/usr/bin/env python3
# Functional ECO cones
"""Compare two synthesized netlists of the top and write the cones that changed.

Every register, clock gate and output port of the new netlist is compared with the
old one by the function of its fan-in cone, back to registers, clock gates, macro
pins and input ports, over random values of those. Synthesis restructures logic
far from a change, so the structure alone would flag thousands of cones. The cones
that differ, and the registers that are new, are written as a Tcl file that
flow/eco_cones.tcl applies to the routed database.
"""

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PATH = re.compile(r"^(BUF|INV|HB|CKINV)")
NAME = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def read_lef_directions(paths):
    """Return {master: {pin: direction}} from LEF files."""
    directions = defaultdict(dict)
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def split_bits(text):
    """Split a connection into its bits, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        inner = text[1:-1]
        return [part.strip() for part in re.split(r",(?![^\[]*\])", inner) if part.strip()]
    return [text] if text else []


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    """One flat structural netlist with its drivers and loads."""

    def __init__(self, path, directions):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        with open(path) as netlist:
            text = netlist.read()
        self._read_ports(text)
        self._read_cells(text)
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    raise SystemExit(f"eco_cones: no direction for {master}/{pin}")
                for net in nets:
                    if direction == "OUTPUT":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("port", port)

    def _read_ports(self, text):
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = clean(name)
                bits = [name]
                if width:
                    high, low = (int(v) for v in width[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)

    def _read_cells(self, text):
        body = text[text.index(";") + 1:]
        for match in re.finditer(r"^\s*(\w+)\s+" + NAME + r"\s*\((.*?)\);", body, re.M | re.S):
            master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                bits = [clean(bit) for bit in split_bits(value)]
                if len(bits) > 1:
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - index}]"] = [bit]
                elif bits:
                    pins[pin] = bits
            self.cells[name] = (master, pins)

    def is_boundary(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or not master.endswith(("_R", "_L", "_SL"))

    def points(self):
        """Register and clock gate inputs other than clocks, and output ports."""
        result = {}
        for name, (master, pins) in self.cells.items():
            if SEQUENTIAL.match(master):
                for pin, nets in pins.items():
                    if pin in ("D", "ENA", "SE", "SI"):
                        result[(name, pin)] = nets[0]
        for port in self.outputs:
            result[("port", port)] = port
        return result

    def clock_source(self, name):
        """Follow a clock pin back through buffers and inverters to a gate or a port."""
        nets = self.cells[name][1].get("CLK")
        if not nets:
            return None
        net = nets[0]
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return ("undriven", net)
            if driver[0] == "port":
                return ("port", driver[1])
            master, pins = self.cells[driver[0]]
            if CLOCK_GATE.match(master):
                return ("gate", driver[0])
            if CLOCK_PATH.match(master):
                net = pins["A"][0]
                continue
            return ("cell", driver[0])
        return ("deep", net)


def read_liberty_functions(paths):
    """Return {master: {output pin: compiled function}} from Liberty files."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin and pin not in ("VDD", "VSS"):
                    text = match.group(1)
                    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
                    expression = re.sub(r"[A-Za-z_]\w*", lambda m: f"v[{m.group(0)!r}]", text)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = (names, compile(expression, f"{cell}/{pin}", "eval"))
    return functions


class Simulation:
    """Bit-parallel random simulation of a netlist's logic between registers."""

    def __init__(self, netlist, functions, width, seed):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.memo = {}

    def _leaf(self, key):
        digest = b""
        counter = 0
        while len(digest) * 8 < self.width:
            digest += hashlib.sha256(f"{self.seed}:{key}:{counter}".encode()).digest()
            counter += 1
        return int.from_bytes(digest, "little") & self.mask

    def _constant(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.mask
        return None

    def _inputs(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] == "port" or self.netlist.is_boundary(driver[0]):
            return None
        master, pins = self.netlist.cells[driver[0]]
        return driver, {pin: nets[0] for pin, nets in pins.items()
                        if self.netlist.driver.get(nets[0], ("",))[0] != driver[0]}

    def value(self, net):
        # Walk the cone depth first without recursion, since adder chains run deep
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            constant = self._constant(current)
            if constant is not None:
                self.memo[current] = constant
                stack.pop()
                continue
            found = self._inputs(current)
            if found is None:
                driver = self.netlist.driver.get(current)
                key = "undriven:" + current if driver is None else (
                    "port:" + driver[1] if driver[0] == "port" else f"pin:{driver[0]}/{driver[1]}")
                self.memo[current] = self._leaf(key)
                stack.pop()
                continue
            driver, inputs = found
            pending = [input_net for input_net in inputs.values() if input_net not in self.memo]
            if pending:
                if len(stack) > 4 * len(self.netlist.cells):
                    raise SystemExit(f"eco_cones: combinational loop through {current}")
                stack.extend(pending)
                continue
            master = self.netlist.cells[driver[0]][0]
            if driver[1] not in self.functions.get(master, {}):
                raise SystemExit(f"eco_cones: no function for {master}/{driver[1]}")
            names, function = self.functions[master][driver[1]]
            values = {name: self.memo[inputs[name]] for name in names}
            self.memo[current] = eval(function, {}, {"v": values}) & self.mask
            stack.pop()
        return self.memo[net]


def cone_cells(netlist, nets):
    """Return the combinational cells in the fan-in of the nets, up to the boundary."""
    found = []
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port" or netlist.is_boundary(driver[0]) or driver[0] in seen:
            continue
        seen.add(driver[0])
        found.append(driver[0])
        master, pins = netlist.cells[driver[0]]
        for pin, pin_nets in pins.items():
            if netlist.driver.get(pin_nets[0], ("",))[0] != driver[0]:
                stack.extend(pin_nets)
    return sorted(found)


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--rounds", type=int, default=16)
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco_1_1")
    args = parser.parse_args()

    # Read both netlists
    directions = read_lef_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    print(f"eco_cones: old netlist {len(old.cells)} cells, new netlist {len(new.cells)} cells")

    # Compare every point by its function, over random values of the registers, ports and macro pins
    # Points whose values agree in every round are taken as unchanged; the equivalence check of the
    # ECO's sign-off proves the result.
    functions = read_liberty_functions(args.lib)
    old_points = old.points()
    new_points = new.points()
    common = sorted(point for point in new_points if point in old_points)
    changed = set()
    for round_index in range(args.rounds):
        old_simulation = Simulation(old, functions, args.width, round_index)
        new_simulation = Simulation(new, functions, args.width, round_index)
        for point in common:
            if point in changed:
                continue
            if old_simulation.value(old_points[point]) != new_simulation.value(new_points[point]):
                changed.add(point)
    changed = sorted(changed)
    print(f"eco_cones: {len(common)} points compared over {args.rounds * args.width} random patterns")
    new_registers = sorted(name for name, (master, _) in new.cells.items()
                           if SEQUENTIAL.match(master) and name not in old.cells)
    removed_registers = sorted(name for name, (master, _) in old.cells.items()
                               if SEQUENTIAL.match(master) and name not in new.cells)
    clock_changed = sorted(name for name, (master, _) in new.cells.items()
                           if SEQUENTIAL.match(master) and name in old.cells
                           and old.clock_source(name) != new.clock_source(name))
    for point in changed:
        print(f"eco_cones: changed cone {point[0]}/{point[1]}")
    for name in new_registers:
        print(f"eco_cones: new register {name} ({new.cells[name][0]}), clock {new.clock_source(name)}")
    for name in removed_registers:
        print(f"eco_cones: removed register {name}")
    for name in clock_changed:
        print(f"eco_cones: changed clock {name}: {old.clock_source(name)} to {new.clock_source(name)}")
    if removed_registers or clock_changed:
        raise SystemExit("eco_cones: removed registers and changed clocks are not carried by this ECO")
    for name in new_registers:
        source = new.clock_source(name)
        if source is None or source[0] not in ("port", "gate"):
            raise SystemExit(f"eco_cones: the clock of {name} comes from {source}")

    # Collect the cones to copy: every changed point, and every input of a new register
    targets = [net for point, net in new_points.items() if point in changed]
    for name in new_registers:
        for pin, nets in new.cells[name][1].items():
            if pin != "CLK" and directions[new.cells[name][0]].get(pin) == "INPUT":
                targets.extend(nets)
    cells = cone_cells(new, targets)
    print(f"eco_cones: {len(changed)} changed points, {len(new_registers)} new registers, {len(cells)} cone cells")

    # Name every net that the copy touches: cone nets get new names, boundary nets name their driver
    net_names = {}

    def token(net):
        if net in net_names:
            return net_names[net]
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            raise SystemExit(f"eco_cones: constant {net} in a cone")
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_cones: net {net} has no driver")
        if driver[0] == "port":
            value = f"port {driver[1]}"
        elif driver[0] in cells:
            value = f"new {args.prefix}_net_{len(net_names)}"
        elif driver[0] in new_registers:
            value = f"new {args.prefix}_net_{len(net_names)}"
        else:
            value = f"pin {driver[0]} {driver[1]}"
        net_names[net] = value
        return value

    # Write the Tcl data
    with open(args.out, "w") as out:
        out.write("# Generated by flow/eco_cones.py from the synthesized netlists; do not edit\n")
        out.write("set eco_cells {\n")
        for index, name in enumerate(cells):
            master, pins = new.cells[name]
            connections = " ".join(f"{pin} {{{token(nets[0])}}}" for pin, nets in sorted(pins.items()))
            out.write(f"  {{{args.prefix}_{index} {master} {{{connections}}} {{{name}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name in new_registers:
            master, pins = new.cells[name]
            connections = " ".join(f"{pin} {{{token(nets[0])}}}" for pin, nets in sorted(pins.items()) if pin != "CLK")
            siblings = sorted(other for other in new.cells
                              if other != name and other in old.cells and SEQUENTIAL.match(new.cells[other][0])
                              and not CLOCK_GATE.match(new.cells[other][0])
                              and new.clock_source(other) == new.clock_source(name))
            out.write(f"  {{{{{name}}} {master} {{{connections}}} {tcl_list(siblings)}}}\n")
        out.write("}\n")
        out.write("set eco_points {\n")
        for point in changed:
            out.write(f"  {{{{{point[0]}}} {point[1]} {{{token(new_points[point])}}}}}\n")
        out.write("}\n")
    print(f"eco_cones: wrote {args.out}")


if __name__ == "__main__":
    main()
