#!/usr/bin/env python3
# ---------------------------------------------------------------------
# eco_patch.py: changed register cones between two netlists
# ---------------------------------------------------------------------
"""Usage: eco_patch.py --base BASE.v --patched PATCHED.v --lef LEF... --lib LIB... --out PATCH.txt
                    [--patterns N]

Compares the synthesized netlist of the frozen RTL (BASE) with that of
the patched RTL (PATCHED), end by end. An end is a register or clock
gate input, a macro input or an output port. Both netlists are simulated
on the same random values of registers, macro outputs and input ports,
with cell functions from Liberty. An end whose value differs in any
pattern, and every register that BASE lacks, is listed with its whole
cone from PATCHED, down to registers, clock gates, macros and ports. The
layout stage copies that list into the routed database. An end that
changed but agrees on every pattern would be missed here and caught by
the equivalence check of the result.

Lines of PATCH.txt:
  cell NAME MASTER           a copied gate or a new register
  pin NAME PIN NET           a connection of a copied cell
  leaf NET reg INST PIN      a net taken from an existing register output
  leaf NET port PORT         a net taken from an input port (its buffer)
  leaf NET macro INST PIN    a net taken from a macro output
  end INST PIN NET           an existing register input that takes NET
  end port PORT NET          an output port that takes NET (its buffer)
  clock NAME GATE            a new register clocked under clock gate GATE
  clock NAME port PORT       a new register clocked straight from PORT
  domain NAME PORT           the clock port of a new register, for its chain
"""

import argparse
import hashlib
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE")


def fail(message):
    print(f"ECO PATCH FAIL: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------
# Pin directions
# ---------------------------------------------------------------------

def read_lef(paths):
    directions = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            pins = directions.setdefault(macro.group(1), {})
            for pin in re.finditer(r"^\s+PIN (\S+)\n\s+DIRECTION (\S+) ;", macro.group(2), re.M):
                pins[pin.group(1)] = pin.group(2)
    if not directions:
        fail("no cell in the LEF files")
    return directions


# ---------------------------------------------------------------------
# Cell functions
# ---------------------------------------------------------------------

PATTERNS = 1 << 14
MASK = (1 << PATTERNS) - 1
FUNCTIONS = {}


# An end that differs only when several rare conditions meet, such as a
# write to one register word with held data, needs far more patterns
# than the default.
def set_patterns(count):
    global PATTERNS, MASK
    if count < 1:
        fail(f"pattern count {count} is not positive")
    PATTERNS = count
    MASK = (1 << PATTERNS) - 1


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    if text.strip() in ("0", "1"):
        constant = MASK if text.strip() == "1" else 0
        return lambda v: constant
    return eval("lambda v: " + expression)


def read_liberty(paths):
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?([^\s\")]+)", text)]
        for index, (start, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\Z)", body, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin.group(2))
                if function and direction and direction.group(1) == "output":
                    FUNCTIONS.setdefault(cell, {})[pin.group(1)] = compile_function(function.group(1))
    if not FUNCTIONS:
        fail("no cell function in the Liberty files")


# ---------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------

IDENT = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*" + IDENT + r"\s+" + IDENT + r"\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?);", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        module = re.search(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S)
        if not module:
            fail(f"{path}: no module")
        body = module.group(2)

        self.path = path
        self.inputs = set()
        self.outputs = set()
        for kind, high, low, name in PORT.findall(body):
            bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)

        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire"):
                continue
            if master not in directions:
                fail(f"{path}: cell {plain(name)} has master {master}, which no LEF holds")
            name = plain(name)
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                elif net:
                    connections[pin] = plain(net)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            fail(f"{path}: no cells")
        self.directions = directions
        self.memo = {}

    def master(self, name):
        return self.cells[name][0]

    def inputs_of(self, name):
        master, connections = self.cells[name]
        return sorted((pin, net) for pin, net in connections.items()
                      if self.directions[master][pin] != "OUTPUT")

    # value of a net over all patterns, one bit a pattern
    def value(self, net, leaf_value):
        if net in self.memo:
            return self.memo[net]
        if re.fullmatch(r"1'b[01]", net):
            result = MASK if net.endswith("1") else 0
        elif net in self.inputs:
            result = leaf_value(f"port {net}")
        elif net not in self.driver:
            fail(f"{self.path}: net {net} has no driver")
        else:
            name, pin = self.driver[net]
            master = self.master(name)
            if self.is_macro(name) or SEQUENTIAL.match(master):
                result = leaf_value(f"leaf {name} {pin}")
            else:
                function = FUNCTIONS.get(master, {}).get(pin)
                if function is None:
                    fail(f"no Liberty function for {master}/{pin}")
                self.memo[net] = None
                values = {p: self.value(n, leaf_value) for p, n in self.inputs_of(name)}
                if None in values.values():
                    fail(f"{self.path}: combinational loop through {name}")
                result = function(values) & MASK
        self.memo[net] = result
        return result

    def is_macro(self, name):
        return self.master(name) == "irf_slice"

    def ends(self):
        found = {}
        for name, (master, connections) in self.cells.items():
            if SEQUENTIAL.match(master) or self.is_macro(name):
                for pin, net in connections.items():
                    if self.directions[master].get(pin) != "OUTPUT":
                        found[(name, pin)] = net
        for port in self.outputs:
            found[("port", port)] = port
        return found


# ---------------------------------------------------------------------
# Comparison and cones
# ---------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=PATTERNS)
    args = parser.parse_args()
    set_patterns(args.patterns)

    directions = read_lef(args.lef)
    read_liberty(args.lib)
    base = Netlist(args.base, directions)
    patched = Netlist(args.patched, directions)
    sys.setrecursionlimit(100000)

    base_ends = base.ends()
    patched_ends = patched.ends()
    missing = sorted(f"{name}/{pin}" for name, pin in base_ends if (name, pin) not in patched_ends
                     and name in patched.cells)
    if missing:
        fail(f"ends of the base lost in the patched netlist: {' '.join(missing[:10])}")
    removed = sorted(name for name in base.cells if name not in patched.cells and
                     SEQUENTIAL.match(base.master(name)))
    if removed:
        fail(f"registers of the base missing in the patched netlist: {' '.join(removed[:10])}")

    # the same random value for each leaf in both netlists
    leaf_values = {}

    def leaf_value(key):
        if key not in leaf_values:
            seed = int(hashlib.sha256(key.encode()).hexdigest(), 16)
            leaf_values[key] = random.Random(seed).getrandbits(PATTERNS)
        return leaf_values[key]

    def differs(name, pin, net):
        return patched.value(net, leaf_value) != base.value(base_ends[(name, pin)], leaf_value)

    new_registers = sorted(name for name in patched.cells
                           if SEQUENTIAL.match(patched.master(name)) and name not in base.cells)
    changed = []
    for (name, pin), net in sorted(patched_ends.items()):
        if name in new_registers:
            continue
        if (name, pin) not in base_ends:
            fail(f"end {name}/{pin} is new on an existing cell")
        if pin == "CLK":
            if differs(name, pin, net):
                fail(f"the clock of {name} changed, which the layout stage does not copy")
            continue
        if differs(name, pin, net):
            if name != "port" and (patched.is_macro(name) or GATE.match(patched.master(name))):
                fail(f"end {name}/{pin} changed; only register data inputs and output ports may change")
            changed.append((name, pin, net))

    for name in new_registers:
        master = patched.master(name)
        if not master.startswith("DFFHQN"):
            fail(f"new register {name} is a {master}, not a plain flop")

    # cones of the changed ends and of the new registers' data inputs
    copied = []
    seen = set()
    leaves = {}

    def walk(net):
        if net in seen or net in leaves:
            return
        if re.fullmatch(r"1'b[01]", net):
            fail(f"constant {net} in a cone: synthesis was expected to give tie cells")
        if net in patched.inputs:
            leaves[net] = f"port {net}"
            return
        name, pin = patched.driver[net]
        master = patched.master(name)
        if patched.is_macro(name):
            leaves[net] = f"macro {name} {pin}"
            return
        if SEQUENTIAL.match(master):
            if name in new_registers:
                return
            leaves[net] = f"reg {name} {pin}"
            return
        seen.add(net)
        if name not in copied:
            copied.append(name)
        for _, source in patched.inputs_of(name):
            walk(source)

    for name, pin, net in changed:
        walk(net)
    clocks = {}
    domains = {}
    for name in new_registers:
        connections = patched.cells[name][1]
        walk(connections["D"])
        clock = connections["CLK"]
        if clock in patched.inputs:
            clocks[name] = f"port {clock}"
            domains[name] = clock
            continue
        driver, _ = patched.driver.get(clock, (None, None))
        if driver is None or not GATE.match(patched.master(driver)):
            fail(f"new register {name} is not clocked straight from a clock gate or a clock port")
        root = patched.cells[driver][1].get("CLK")
        if root not in patched.inputs:
            fail(f"clock gate {driver} of new register {name} is not fed straight from a clock port")
        clocks[name] = driver
        domains[name] = root

    # nets that a copied cell drives, or a new register's output, are new
    own_nets = set()
    for name in copied + new_registers:
        master, connections = patched.cells[name]
        for pin, net in connections.items():
            if directions[master][pin] == "OUTPUT":
                own_nets.add(net)

    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/eco_patch.py from {args.patched} against {args.base}\n")
        for name in copied + new_registers:
            out.write(f"cell {name} {patched.master(name)}\n")
        for name in copied + new_registers:
            master, connections = patched.cells[name]
            for pin, net in sorted(connections.items()):
                if name in new_registers and pin == "CLK":
                    continue
                if net not in own_nets and net not in leaves:
                    fail(f"net {net} of {name}/{pin} is neither copied nor a leaf")
                out.write(f"pin {name} {pin} {net}\n")
        for net, text in sorted(leaves.items()):
            out.write(f"leaf {net} {text}\n")
        for name, pin, net in changed:
            if net not in own_nets and net not in leaves:
                fail(f"end {name}/{pin} takes net {net}, which is neither copied nor a leaf")
            out.write(f"end {name} {pin} {net}\n")
        for name in new_registers:
            out.write(f"clock {name} {clocks[name]}\n")
        for name in new_registers:
            out.write(f"domain {name} {domains[name]}\n")

    print(f"eco patch: {len(changed)} changed ends, {len(new_registers)} new registers, "
          f"{len(copied)} copied gates, {len(leaves)} leaf nets, written to {args.out}")
    for name, pin, _ in changed:
        print(f"  changed {name}/{pin}")
    for name in new_registers:
        print(f"  new     {name}")


if __name__ == "__main__":
    main()
