#!/usr/bin/env python3
"""Netlist change of a functional ECO, from two netlists of the same synthesis script.

Synthesis maps each unit afresh when any of its logic changes, so the two netlists differ in
structure far beyond the change. Inputs of registers, clock gates and macros and the output
ports are therefore compared by function: every net of both netlists is simulated on the same
random values of the leaves (ports, register, clock gate and macro outputs, tie cells). An
input whose values differ is a changed input. Its new cone is copied cell by cell, except for
nets whose values an old net already has, which are taken from the database by the name of
their driver. Equal values are no proof: the sign-off equivalence check proves the result.

The output is a Tcl file of lists for the ECO stage, and a summary on stdout.
"""
import argparse
import collections
import glob
import hashlib
import random
import re
import os
import subprocess
import sys

sys.setrecursionlimit(100000)

BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}

# SIMULATION
# 64 blocks of 128 patterns. In each block a bus takes either random values with a
# probability of 1 from the list below, or values below a random power of two, so that
# decodes of small addresses and counts are met as well as even values.
BLOCKS = 64
BLOCK_BITS = 128
WIDTH = BLOCKS * BLOCK_BITS
MASK = (1 << WIDTH) - 1
PROBABILITIES = (0.5, 0.1, 0.9, 0.02, 0.98)

# A net whose values have fewer ones or zeros than this is not matched to another net, because
# nearly constant nets agree by chance.
RARE = 64


def random_bits(generator, probability):
    if probability == 0.5:
        return generator.getrandbits(BLOCK_BITS)
    bits = 0
    for bit in range(BLOCK_BITS):
        if generator.random() < probability:
            bits |= 1 << bit
    return bits


def bus_of(name):
    """The bus, bit index and polarity of a leaf: a register output, a port or a macro pin"""
    words = name.split(" ")
    if words[0] == "port":
        base, inverted = words[1], False
    else:
        base, inverted = words[1].split("$")[0], words[2] == "QN"
        if not BOUNDARY.match(base) and words[2] not in ("QN", "Q"):
            base = f"{base}.{words[2]}"
    match = re.match(r"^(.*)\[(\d+)\]$", base)
    if match:
        return match.group(1), int(match.group(2)), inverted
    return base, 0, inverted


def leaf_table(names):
    buses = collections.defaultdict(lambda: collections.defaultdict(list))
    for name in sorted(names):
        bus, index, inverted = bus_of(name)
        buses[bus][index].append((name, inverted))
    table = {}
    for bus, bits in sorted(buses.items()):
        seed = int.from_bytes(hashlib.sha256(bus.encode()).digest()[:8], "little")
        generator = random.Random(seed)
        top = max(bits) + 1
        values = {index: 0 for index in bits}
        for block in range(BLOCKS):
            if generator.random() < 0.5:
                cut = generator.randrange(top + 1)
                fill = generator.getrandbits(1)
                chunks = {index: generator.getrandbits(BLOCK_BITS) if index < cut
                          else ((1 << BLOCK_BITS) - 1) * fill for index in bits}
            else:
                probability = PROBABILITIES[generator.randrange(len(PROBABILITIES))]
                chunks = {index: random_bits(generator, probability) for index in bits}
            for index in bits:
                values[index] |= chunks[index] << (block * BLOCK_BITS)
        for index, entries in bits.items():
            for name, inverted in entries:
                table[name] = ~values[index] & MASK if inverted else values[index]
    return table


def cell_function(master):
    base = master.split("_ASAP7")[0]
    return re.sub(r"x(p?\d+)(p\d+)?f?$", "", base)


def read_cells(lef_files, liberty_files):
    """Output pins of every master, and the Liberty function of each output"""
    outputs = collections.defaultdict(set)
    for path in lef_files:
        master = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and master and words[1].rstrip(";") == "OUTPUT":
                outputs[master].add(pin)
    functions = {}
    for path in liberty_files:
        cell = None
        pin = None
        for line in open(path, errors="replace"):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
            if match and cell and pin:
                functions[(cell, pin)] = compile_function(match.group(1))
    return outputs, functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if "'" in expression:
        raise SystemExit(f"eco_netlist: unsupported Liberty function {text}")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, text, "eval")


def bit_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, outputs, functions):
        text = open(path).read()
        module = re.search(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M).group(2)
        self.outputs_of = outputs
        self.functions = functions
        self.inputs = set()
        self.outputs = set()
        for direction, high, low, name in re.findall(
                r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", module, re.M):
            names = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [bit_name(name)]
            (self.inputs if direction == "input" else self.outputs).update(names)
        self.aliases = {}
        for left, right in re.findall(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", module, re.M):
            self.aliases[bit_name(left)] = bit_name(right)
        self.cells = {}
        self.driver = {}
        for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", module, re.S | re.M):
            if master in ("input", "output", "wire", "assign", "module"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()\s]*)\s*\)", body, re.S):
                if net.startswith("{"):
                    bits = [bit for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        if bit.strip():
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = self.net(bit)
                elif net.strip():
                    pins[pin] = self.net(net)
            name = bit_name(name)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.driver[net] = (name, pin)
        self.values = {}
        self.touches = {}
        self.leaves = {}
        self.new_registers = set()

    def leaf_names(self):
        names = set()
        for net in list(self.driver) + list(self.inputs):
            if self.is_leaf(net):
                name = self.leaf_name(net)
                if name not in ("const0", "const1"):
                    names.add(name)
        return names

    def net(self, name):
        name = bit_name(name)
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name

    def is_leaf(self, net):
        if net in ("1'b0", "1'b1") or net not in self.driver:
            return True
        master = self.cells[self.driver[net][0]][0]
        return bool(BOUNDARY.match(master)) or master.startswith("TIE")

    def leaf_name(self, net):
        if net == "1'b0" or (net in self.driver and self.cells[self.driver[net][0]][0].startswith("TIELO")):
            return "const0"
        if net == "1'b1" or (net in self.driver and self.cells[self.driver[net][0]][0].startswith("TIEHI")):
            return "const1"
        if net in self.driver:
            cell, pin = self.driver[net]
            return f"leaf {cell} {pin}"
        if net in self.inputs:
            return f"port {net}"
        raise SystemExit(f"eco_netlist: net {net} has no driver")

    def value(self, net):
        """The simulated values of net, computed without recursion"""
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if self.is_leaf(current):
                name = self.leaf_name(current)
                self.values[current] = 0 if name == "const0" else MASK if name == "const1" else self.leaves[name]
                self.touches[current] = name.startswith("leaf") and name.split(" ")[1] in self.new_registers
                stack.pop()
                continue
            cell, pin = self.driver[current]
            master, pins = self.cells[cell]
            missing = [n for p, n in pins.items() if p not in self.outputs_of[master] and n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            names, code = self.functions[(master, pin)]
            scope = {name: self.values[pins[name]] for name in names}
            self.values[current] = eval(code, {}, scope) & MASK
            self.touches[current] = any(self.touches[n] for p, n in pins.items()
                                        if p not in self.outputs_of[master])
            stack.pop()
        return self.values[net]

    def endpoints(self):
        """Every input of a register, clock gate or macro, and every output port"""
        points = {}
        for cell, (master, pins) in self.cells.items():
            if BOUNDARY.match(master):
                for pin, net in pins.items():
                    if pin not in self.outputs_of[master]:
                        points[(cell, pin)] = net
        for port in self.outputs:
            points[("port", port)] = self.net(port)
        return points


def cone_module(netlist, name, points, leaf_ports):
    """A module of the cones of the given inputs, cut at the leaves, for the proof below"""
    cells = {}
    stack = [net for key, net in points]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or netlist.is_leaf(net):
            continue
        seen.add(net)
        cell, pin = netlist.driver[net]
        cells[cell] = netlist.cells[cell]
        master, pins = cells[cell]
        stack.extend(n for p, n in pins.items() if p not in netlist.outputs_of[master])

    def wire(net):
        if netlist.is_leaf(net):
            leaf = netlist.leaf_name(net)
            if leaf == "const0":
                return "1'b0"
            if leaf == "const1":
                return "1'b1"
            return leaf_ports.setdefault(leaf, f"leaf_{len(leaf_ports)}")
        return f"{name}_" + re.sub(r"\W", "_", net)

    lines = []
    for cell, (master, pins) in sorted(cells.items()):
        connections = ", ".join(f".{p}({wire(n)})" for p, n in sorted(pins.items()))
        lines.append(f"  {master} {name}_cell_{re.sub(chr(92) + 'W', '_', cell)} ({connections});")
    outputs = [f"  assign point_{index} = {wire(net)};" for index, (key, net) in enumerate(points)]
    wires = sorted({wire(n) for c, (m, pins) in cells.items() for n in pins.values()
                    if wire(n).startswith(f"{name}_")})
    body = [f"  wire {w};" for w in wires] + lines + outputs
    return body


def prove_equal(old, new, pairs, folder):
    """The inputs among pairs whose old and new cones a SAT proof finds equal"""
    if not pairs:
        return set()
    leaf_ports = {}
    gold = cone_module(old, "gold", [(key, old_net) for key, old_net, new_net in pairs], leaf_ports)
    gate = cone_module(new, "gate", [(key, new_net) for key, old_net, new_net in pairs], leaf_ports)
    ports = [f"input {p}" for p in sorted(leaf_ports.values())] + \
            [f"output point_{index}" for index in range(len(pairs))]
    path = f"{folder}/eco_cones.v"
    with open(path, "w") as out:
        for name, body in (("gold", gold), ("gate", gate)):
            out.write(f"module {name} ({', '.join(ports)});\n" + "\n".join(body) + "\nendmodule\n")
    script = f"{folder}/eco_cones.ys"
    with open(script, "w") as out:
        for library in LIBERTY_FILES:
            out.write(f"read_liberty -ignore_miss_func {library}\n")
        out.write(f"read_verilog {path}\nflatten -wb\nequiv_make gold gate equiv\nhierarchy -top equiv\n"
                  f"equiv_simple\nequiv_status\n")
    result = subprocess.run(["yosys", "-q", "-s", script, "-l", f"{folder}/eco_cones.log"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"eco_netlist: the cone proof did not run, see {folder}/eco_cones.log")
    log = open(f"{folder}/eco_cones.log").read()
    unproven = set(int(index) for index in re.findall(r"Unproven \$equiv .*?point_(\d+)", log))
    if "Found" not in log:
        raise SystemExit(f"eco_netlist: no equiv_status result in {folder}/eco_cones.log")
    return {key for index, (key, old_net, new_net) in enumerate(pairs) if index not in unproven}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--present", required=True,
                        help="netlist of the start database, whose instances alone can be reused")
    parser.add_argument("--prefix", default="eco_")
    args = parser.parse_args()

    global LIBERTY_FILES
    LIBERTY_FILES = [f for p in args.liberty for f in glob.glob(p)]
    outputs, functions = read_cells([f for p in args.lef for f in glob.glob(p)], LIBERTY_FILES)
    old = Netlist(args.old, outputs, functions)
    new = Netlist(args.new, outputs, functions)

    # CHANGED INPUTS
    # An input changes where its values differ, or where its new cone reads a new register.
    old_points = old.endpoints()
    new_points = new.endpoints()
    new_registers = sorted({cell for cell, pin in new_points if cell != "port" and cell not in old.cells})
    registers_gone = sorted({cell for cell, pin in old_points if cell != "port" and cell not in new.cells})
    new.new_registers = set(new_registers)
    leaves = leaf_table(old.leaf_names() | new.leaf_names())
    old.leaves = new.leaves = leaves
    changed = []
    doubtful = []
    for key, net in sorted(new_points.items()):
        if key not in old_points or old.value(old_points[key]) != new.value(net):
            changed.append(key)
        elif new.touches[net]:
            doubtful.append((key, old_points[key], net))
    by_values = len(changed)

    # An input with equal values whose new cone reads a new register may differ only where
    # the patterns never reach, so its two cones are compared by a SAT proof.
    proven = prove_equal(old, new, doubtful, os.path.dirname(os.path.abspath(args.out)))
    by_register = len(doubtful) - len(proven)
    changed = sorted(changed + [key for key, old_net, new_net in doubtful if key not in proven])
    removed = sorted(key for key in old_points if key not in new_points)

    # OLD NETS BY VALUE
    # Every net of the old netlist's logic, and its complement, so that a new net can be
    # taken from the database directly or through one inverter.
    for net in old.driver:
        old.value(net)
    # Only cells that the start database still holds can be reused: the flow's repairs
    # removed or replaced some of synthesis' buffers.
    present = set(bit_name(name) for name in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", open(args.present).read(), re.M))
    by_value = collections.defaultdict(list)
    for net, (cell, pin) in old.driver.items():
        master = old.cells[cell][0]
        if BOUNDARY.match(master) or master.startswith("TIE") or cell not in present:
            continue
        value = old.values[net]
        ones = bin(value).count("1")
        if RARE <= ones <= WIDTH - RARE:
            by_value[value].append((cell, pin))

    # COPY
    # A new net is taken from the old netlist where an old net has the same values and a
    # SAT proof confirms it. A net whose cone reads a new register is always copied.
    refused = set()
    while True:
        copied = {}
        net_keys = {}
        reused = {}
        counter = [0]

        def key_of(net):
            if net in net_keys:
                return net_keys[net]
            if new.is_leaf(net):
                name = new.leaf_name(net)
                if name in ("const0", "const1"):
                    key = ("tie", "TIELOx1_ASAP7_75t_L" if name == "const0" else "TIEHIx1_ASAP7_75t_L")
                elif name.startswith("port"):
                    key = ("port", name.split(" ", 1)[1])
                else:
                    _, cell, pin = name.split(" ")
                    key = ("leaf", cell, pin)
                net_keys[net] = key
                return key
            value = new.value(net)
            if value in by_value and net not in refused and not new.touches[net]:
                cell, pin = by_value[value][0]
                key = ("old", cell, pin)
                reused[net] = old.cells[cell][1][pin]
                net_keys[net] = key
                return key
            cell, pin = new.driver[net]
            master, pins = new.cells[cell]
            counter[0] += 1
            name = f"{args.prefix}{counter[0]}"
            key = ("new", name, pin)
            net_keys[net] = key
            connections = {}
            for input_pin, input_net in pins.items():
                connections[input_pin] = ("out",) if input_pin in outputs[master] else key_of(input_net)
            copied[name] = (master, connections, cell)
            return key

        connections = [(point, key_of(new_points[point])) for point in changed]
        pairs = [(net, old_net, net) for net, old_net in sorted(reused.items())]
        proven_nets = prove_equal(old, new, pairs, os.path.dirname(os.path.abspath(args.out)))
        wrong = {net for net, old_net, new_net in pairs if net not in proven_nets}
        print(f"eco_netlist: {len(copied)} cells to add, {len(reused)} old nets taken, "
              f"{len(wrong)} of them refused by the proof")
        if not wrong:
            break
        refused |= wrong

    # OUTPUT
    def word(text):
        return "{" + str(text) + "}"

    def key_text(key):
        return "{" + " ".join(word(part) for part in key) + "}"

    with open(args.out, "w") as out:
        out.write("# Generated by flow/eco_netlist.py from the two synthesized netlists\n")
        out.write("set eco_new_registers {\n")
        for name in new_registers:
            out.write(f"  {{{word(name)} {new.cells[name][0]}}}\n")
        out.write("}\n")
        out.write(f"set eco_registers_gone {{{' '.join(word(r) for r in registers_gone)}}}\n")
        out.write(f"set eco_removed_inputs {{{' '.join(key_text(k) for k in removed)}}}\n")
        out.write("set eco_cells {\n")
        for name in sorted(copied, key=lambda n: int(n[len(args.prefix):])):
            master, pins, source = copied[name]
            pin_text = " ".join(f"{word(p)} {key_text(k)}" for p, k in sorted(pins.items()))
            out.write(f"  {{{name} {master} {{{pin_text}}} {word(source)}}}\n")
        out.write("}\n")
        out.write("set eco_connections {\n")
        for (cell, pin), key in connections:
            out.write(f"  {{{word(cell)} {word(pin)} {key_text(key)}}}\n")
        out.write("}\n")

    print(f"eco_netlist: {len(old.cells)} cells before, {len(new.cells)} after synthesis")
    print(f"eco_netlist: {by_values} inputs changed by value, {len(doubtful)} more read a new register, "
          f"of which {len(proven)} were proved unchanged and {by_register} not")
    print(f"eco_netlist: {len(changed)} changed inputs, {len(removed)} removed, "
          f"{len(new_registers)} new registers, {len(registers_gone)} registers gone")
    by_unit = collections.Counter(cell.split(".")[0] for cell, pin in changed)
    print("eco_netlist: changed inputs by unit: " + ", ".join(f"{u} {c}" for u, c in by_unit.most_common()))
    for (cell, pin), key in connections:
        print(f"eco_netlist: {cell}/{pin} <- {' '.join(map(str, key[:3]))}")


if __name__ == "__main__":
    main()
