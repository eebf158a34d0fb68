#!/usr/bin/env python3
# ---------------------------------------------------------------------
# cell_account.py: added cells of a level by kind and stage
# ---------------------------------------------------------------------
"""Usage: cell_account.py --netlist SYNTH.v --lef LEF... [--block-lib LIB...]
                       --stages STAGE.def... [--trace FINAL.def]

Prints RST tables of the instances of the last stage by kind and by the
stage that added them, and of its hold cells by the path they delay.
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_reader
from def_reader import plain, read_def

def fail(message):
    print(f"ACCOUNT FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_lines(path):
    return def_reader.read_lines(path, fail)


def code(text):
    return f"``{text}``"


# ---------------------------------------------------------------------
# Kit and slice views
# ---------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.area = None
        self.pins = {}


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for number, line in read_lines(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = macros.setdefault(words[1], Macro(words[1]))
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro.kind = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                match = re.match(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line.strip())
                if not match:
                    fail(f"{path} line {number}: unparsed SIZE")
                macro.area = float(match[1]) * float(match[2])
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                macro.pins.setdefault(pin, None)
            elif words[0] == "DIRECTION" and pin is not None:
                macro.pins[pin] = words[1].rstrip(";").upper()
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    macro = None
    if not macros:
        fail(f"no MACRO in {' '.join(paths)}")
    return macros


def read_block_directions(path, macros):
    """Pin directions of a block from its Liberty view, since its LEF has none."""
    cell = None
    pending = None
    directions = {}
    for _, line in read_lines(path):
        match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if match:
            cell = match[1]
            continue
        match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if match:
            pending = match[2]
            continue
        match = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if match and pending is not None:
            directions.setdefault(pending, match[1].upper())
            pending = None
    if cell is None or cell not in macros:
        fail(f"{path}: no cell that the LEF files define")
    block = macros[cell]
    for pin in block.pins:
        base = pin.split("[")[0]
        direction = directions.get(pin, directions.get(base))
        if direction is None and block.pins[pin] is None and pin not in ("VDD", "VSS"):
            fail(f"{path}: no direction for {cell} pin {pin}")
        if direction is not None:
            block.pins[pin] = direction


# ---------------------------------------------------------------------
# Synthesized netlist
# ---------------------------------------------------------------------

DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def read_netlist(path, top):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][\w]+|\d+|\S", text)

    modules = {}
    module = None
    statement = []
    for token in tokens:
        if token == "endmodule":
            if statement or module is None:
                fail(f"{path}: unparsed statement before endmodule in {module}")
            module = None
            continue
        if token != ";":
            statement.append(token)
            continue
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            if module is not None or len(statement) < 2:
                fail(f"{path}: unparsed module statement")
            module = statement[1]
            modules[module] = {}
        elif module is None:
            fail(f"{path}: statement outside a module: {' '.join(statement[:6])}")
        elif head in DECLARATIONS:
            pass
        elif (len(statement) >= 4 and re.match(r"[A-Za-z_]", head) and
              statement[2] == "(" and statement[-1] == ")"):
            name = plain(statement[1][1:] if statement[1].startswith("\\") else statement[1])
            if name in modules[module]:
                fail(f"{path}: instance {name} appears twice")
            modules[module][name] = head
        else:
            fail(f"{path}: unparsed statement: {' '.join(statement[:6])}")
        statement = []
    if statement or module is not None:
        fail(f"{path}: the netlist ends inside a statement or module")
    if top not in modules:
        fail(f"{path}: no module {top}")
    return modules[top]


# ---------------------------------------------------------------------
# Kinds
# ---------------------------------------------------------------------

# Kinds of instances in the order of the table. Each instance must match
# exactly one rule. An instance of the synthesized netlist is one of the
# first three kinds, whatever its master is now.
KINDS = [
    # name, from synthesis, instance name, master, LEF class
    ("logic from synthesis", True, None, None, None),
    ("clock gates", True, None, r"ICG", None),
    ("slices", True, None, None, "BLOCK"),
    ("taps", False, None, None, "CORE WELLTAP"),
    ("port buffers", False, r"(input|output)\d+", r"(BUF|HB)", None),
    ("tie cells", False, None, None, "CORE TIE(HIGH|LOW)"),
    ("repair buffers, ``rebuffer*``", False, r"rebuffer\d+", r"(BUF|HB|INV)", None),
    ("repair buffers, ``load_slew*``", False, r"load_slew\d+", r"(BUF|HB)", None),
    ("repair buffers, ``max_length*``", False, r"max_length\d+", r"(BUF|HB)", None),
    ("logic rebuilt in repair, ``remap*``", False, r"remap\d+", None, "CORE"),
    ("clock tree buffers", False, r"clkbuf_\w+", r"BUF", None),
    ("``axi_clk`` root delay", False, r"axi_clk_delay\d*", r"(HB|BUF)", None),
    ("``scan_en`` branch buffer", False, r"scan_en_slices_buffer", r"BUF", None),
    ("hold cells", False, r"hold\d+", r"(HB|BUF)", None),
    ("ECO hold cells", False, r"eco_hold\d*", r"(HB|BUF)", None),
    ("stage 1 branch delay cells", False, r"stage1_branch\d*", r"(HB|BUF)", None),
    ("decap", False, None, r"DECAP", "CORE SPACER"),
    ("filler", False, None, r"FILLER", "CORE SPACER"),
]
PHYSICAL = {"slices", "taps", "decap", "filler"}
HOLD_KINDS = ("hold cells", "ECO hold cells", "stage 1 branch delay cells")


def kind_of(name, master, macro, synthesized):
    found = []
    for kind, from_synthesis, name_rule, master_rule, class_rule in KINDS:
        if from_synthesis != synthesized:
            continue
        if name_rule and not re.fullmatch(name_rule, name):
            continue
        if master_rule and not re.match(master_rule, master):
            continue
        if class_rule and not re.fullmatch(class_rule, macro.kind or ""):
            continue
        found.append(kind)
    if synthesized and len(found) > 1:
        found.remove("logic from synthesis")
    if len(found) != 1:
        what = "no kind" if not found else "kinds " + ", ".join(found)
        fail(f"instance {name} ({master}) matches {what}")
    return found[0]


# ---------------------------------------------------------------------
# Hold paths
# ---------------------------------------------------------------------

REGISTER = re.compile(r"(ASYNC_)?(DFF|SDF|DHL|DLL|ICG)")
TRANSPARENT = re.compile(r"(BUF|HB)")


class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for net, wired in design.nets.items():
            drivers = []
            for inst, pin in wired.connections:
                if inst == "PIN":
                    if pin not in design.pins:
                        fail(f"{design.path}: net {net} names port {pin}, which PINS lacks")
                    if design.pins[pin][1] == "INPUT":
                        drivers.append(("port", pin))
                    else:
                        self.loads[net].append(("port", pin))
                    continue
                self.net_of[(inst, pin)] = net
                if inst not in design.components:
                    fail(f"{design.path}: net {net} names instance {inst}, which COMPONENTS lacks")
                direction = self.direction(inst, pin)
                if direction == "OUTPUT":
                    drivers.append((inst, pin))
                elif direction == "INPUT":
                    self.loads[net].append((inst, pin))
            if len(drivers) == 1:
                self.driver[net] = drivers[0]
            elif len(drivers) > 1:
                self.driver[net] = None

    def master(self, inst):
        return self.design.components[inst]

    def direction(self, inst, pin):
        macro = self.macros.get(self.master(inst))
        if macro is None or pin not in macro.pins:
            fail(f"no LEF pin {pin} for {inst} ({self.master(inst)})")
        if macro.pins[pin] is None:
            fail(f"no direction for pin {pin} of {macro.name}; a block needs its Liberty view")
        return macro.pins[pin]

    def is_block(self, inst):
        return self.macros[self.master(inst)].kind == "BLOCK"

    def pin_of(self, inst, direction):
        pins = [pin for pin, pin_direction in self.macros[self.master(inst)].pins.items()
                if pin_direction == direction and (inst, pin) in self.net_of]
        if len(pins) != 1:
            fail(f"{inst} ({self.master(inst)}) has {len(pins)} connected {direction.lower()} pins")
        return pins[0]

    def point(self, inst, pin):
        if inst == "port":
            return ("port", pin)
        if self.is_block(inst):
            return ("slice", inst, pin)
        if REGISTER.match(self.master(inst)):
            return ("register", inst, pin)
        return ("logic", inst, pin)

    def transparent(self, inst):
        return inst != "port" and TRANSPARENT.match(self.master(inst)) and not self.is_block(inst)

    def start(self, inst):
        """Walks back through buffers and delay cells; returns the start and the chain."""
        chain = [inst]
        while True:
            net = self.net_of.get((inst, self.pin_of(inst, "INPUT")))
            driver = self.driver.get(net)
            if driver is None:
                fail(f"net {net} at {inst} has no single driver")
            if not self.transparent(driver[0]):
                return self.point(*driver), chain
            inst = driver[0]
            chain.append(inst)

    def ends(self, inst):
        """Walks forward through buffers and delay cells to every end."""
        found = []
        chain = []
        pending = [inst]
        while pending:
            inst = pending.pop()
            chain.append(inst)
            net = self.net_of.get((inst, self.pin_of(inst, "OUTPUT")))
            if net is None or not self.loads[net]:
                fail(f"{inst} drives no load")
            for load, pin in self.loads[net]:
                if self.transparent(load):
                    pending.append(load)
                else:
                    found.append(self.point(load, pin))
        return found, chain

    def cone(self, inst, backward):
        """Start or end points behind or ahead of a gate, through logic."""
        found = set()
        seen = set()
        pending = [inst]
        while pending:
            inst = pending.pop()
            if inst in seen:
                continue
            seen.add(inst)
            macro = self.macros[self.master(inst)]
            for pin, direction in sorted(macro.pins.items()):
                if direction != ("INPUT" if backward else "OUTPUT") or (inst, pin) not in self.net_of:
                    continue
                net = self.net_of[(inst, pin)]
                if backward:
                    driver = self.driver.get(net)
                    if driver is None:
                        fail(f"net {net} at {inst} has no single driver")
                    others = [driver]
                else:
                    others = self.loads[net]
                for other, other_pin in others:
                    point = self.point(other, other_pin)
                    if point[0] == "logic":
                        pending.append(other)
                    else:
                        found.add(point)
        return found


def port_class(port):
    base = port.split("[")[0]
    for prefix in ("grp_", "s_axi_", "opd_"):
        if base.startswith(prefix):
            return prefix + "*"
    return base


def point_label(point, detail):
    """Port class or name, slice pin, or top module or register with its pin."""
    if point[0] == "port":
        return code(point[1].split("[")[0] if detail else port_class(point[1]))
    if point[0] == "slice":
        return code(f"u_slice_*/{point[2].split('[')[0]}")
    name = point[1]
    if detail:
        name = re.sub(r"\$.*$", "", name)
        name = re.sub(r"\[\d+\]", "[*]", name)
        name = re.sub(r"\[\*\]$", "", name)
    elif "." in name:
        name = name.split(".")[0]
    else:
        name = "top"
    return f"{code(name)} {point[2]}"


def joined(labels, what):
    labels = sorted(labels)
    if len(labels) <= 2:
        return " + ".join(labels)
    return f"{len(labels)} {what}"


# Classes of paths that start or end at a port
PORT_CLASSES = {
    ("start", "res_data"): "``res_data`` into the slices",
    ("start", "grp_*"): "issue group inputs ``grp_*``",
    ("start", "scan_in"): "``scan_in`` to the chains",
    ("start", "scan_en"): "``scan_en`` to the scan flops",
    ("start", "s_axi_*"): "AXI inputs ``s_axi_*``",
    ("end", "opd_*"): "slices to ``opd_*`` outputs",
    ("end", "scan_out"): "chains to ``scan_out``",
    ("end", "s_axi_*"): "AXI outputs ``s_axi_*``",
    ("end", "grp_*"): "stall output ``grp_stall``",
}
BLOCK_CLASSES = ["slice pin to register", "register to slice pin"]
REGISTER_CLASSES = ["scan links", "register to register"]


def path_class(starts, ends):
    start_ports = {port_class(point[1]) for point in starts if point[0] == "port"}
    end_ports = {port_class(point[1]) for point in ends if point[0] == "port"}
    if len(start_ports) > 1 or len(end_ports) > 1:
        return "several port classes"
    if start_ports:
        port = start_ports.pop()
        return PORT_CLASSES.get(("start", port), f"{code(port)} inputs")
    if end_ports:
        port = end_ports.pop()
        return PORT_CLASSES.get(("end", port), f"{code(port)} outputs")
    start_kinds = {point[0] for point in starts}
    end_kinds = {point[0] for point in ends}
    if start_kinds == {"slice"} and end_kinds == {"register"}:
        return "slice pin to register"
    if start_kinds == {"register"} and end_kinds == {"slice"}:
        return "register to slice pin"
    if start_kinds == {"slice"} and end_kinds == {"slice"}:
        return "slice pin to slice pin"
    if start_kinds == {"register"} and end_kinds == {"register"}:
        if all(point[2] == "SI" for point in ends):
            return "scan links"
        return "register to register"
    return "mixed starts and ends"


def listed_classes(design, has_blocks):
    """Classes shown even without hold cells: those of the design's ports and blocks."""
    listed = []
    for (side, port), label in PORT_CLASSES.items():
        wanted = "INPUT" if side == "start" else "OUTPUT"
        if any(port_class(name) == port and direction == wanted
               for name, (_, direction) in design.pins.items()):
            listed.append(label)
    return listed + (BLOCK_CLASSES if has_blocks else []) + REGISTER_CLASSES


# ---------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------

def number(value, digits=0):
    return f"{value:,.{digits}f}"


def table(intro, header, rows, numeric):
    filled = [row for row in rows if row is not None]
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *filled)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        text = [str(cell).rjust(width) if right else str(cell).ljust(width)
                for cell, width, right in zip(cells, widths, numeric)]
        return "  ".join(text).rstrip()

    print(intro)
    print()
    print(rule)
    print(line(header))
    print(rule)
    for row in rows:
        print(rule.replace("=", "-") if row is None else line(row))
    print(rule)
    print()


def plural(count, word, words):
    return f"{number(count)} {word if count == 1 else words}"


# ---------------------------------------------------------------------
# Cells by kind and stage
# ---------------------------------------------------------------------

def stage_name(path):
    return os.path.splitext(os.path.basename(path))[0]


def first_stages(final, synthesized, synthesis_stage, stages):
    """Stage that added each instance: the first of an unbroken run of stages up to the last."""
    added = {name: synthesis_stage if name in synthesized else None for name in final}
    for stage, components in stages:
        for name in final:
            if name not in components:
                added[name] = None
            elif added[name] is None:
                added[name] = stage
    return added


def kind_table(trace_path, final, macros, kinds, added, stage_order, synthesis_stage):
    counts = collections.Counter()
    areas = collections.Counter()
    for name, kind in kinds.items():
        counts[(kind, added[name])] += 1
        areas[(kind, added[name])] += macros[final[name]].area

    rows = []
    cells = area = new_cells = new_area = 0
    for kind, *_ in KINDS:
        for stage in stage_order:
            key = (kind, stage)
            if not counts[key]:
                continue
            rows.append([kind, stage, number(counts[key]), number(areas[key], 1)])
            if kind not in PHYSICAL:
                cells += counts[key]
                area += areas[key]
                if stage != synthesis_stage:
                    new_cells += counts[key]
                    new_area += areas[key]
    rows.append(None)
    rows.append(["cells (slices, taps, decap and filler aside)", "", number(cells), number(area, 1)])
    rows.append([f"of which added after {synthesis_stage}", "", number(new_cells), number(new_area, 1)])
    table(f"The instances of {code(trace_path)} are listed below by kind and by the stage that "
          "added them, with their area in um2.",
          ["kind", "added in", "cells", "area"], rows, [False, False, True, True])


def change_note(netlist_path, synthesized, final, kinds):
    gone = sorted(name for name in synthesized if name not in final)
    swapped = [name for name, master in synthesized.items()
               if name in final and master.startswith("DFF") and final[name].startswith("SDF")]
    delayed = [name for name, kind in kinds.items()
               if kind not in HOLD_KINDS and final[name].startswith("HB") and
               "axi_clk" not in kind]
    listed = ", ".join(code(name) for name in gone[:4]) + (", ..." if len(gone) > 4 else "")
    print(f"Of the {number(len(synthesized))} instances of {code(netlist_path)}, "
          f"{plural(len(gone), 'is', 'are')} gone" + (f" ({listed})" if gone else "") +
          f" and {plural(len(swapped), 'flop is', 'flops are')} now scan flops. "
          f"{plural(len(delayed), 'buffer of another kind is', 'buffers of other kinds are')} "
          "now delay cells (``HB*``).")
    print()


# ---------------------------------------------------------------------
# Hold cells by path
# ---------------------------------------------------------------------

def hold_tables(netlist, final, macros, kinds, top_groups):
    holds = sorted(name for name, kind in kinds.items() if kind in HOLD_KINDS)
    hold_set = set(holds)
    cones = {}

    def cone(inst, backward):
        if (inst, backward) not in cones:
            cones[(inst, backward)] = netlist.cone(inst, backward)
        return cones[(inst, backward)]

    classes = collections.defaultdict(collections.Counter)
    by_end = collections.defaultdict(collections.Counter)
    by_group = collections.defaultdict(collections.Counter)
    for name in holds:
        start, back_chain = netlist.start(name)
        ends, ahead_chain = netlist.ends(name)
        behind_logic = start[0] == "logic"
        starts = cone(start[1], True) if behind_logic else {start}
        end_points = set()
        for end in ends:
            end_points |= cone(end[1], False) if end[0] == "logic" else {end}
        if not starts or not end_points:
            fail(f"hold cell {name} reaches no start or no end")
        eco = kinds[name] == "ECO hold cells"

        counter = classes[path_class(starts, end_points)]
        counter["cells"] += 1
        counter["area"] += macros[final[name]].area
        counter["logic"] += behind_logic
        counter["eco"] += eco

        end_label = joined({point_label(point, False) for point in end_points}, "ends")
        by_end[end_label]["cells"] += 1
        by_end[end_label]["eco"] += eco

        # Ports name the start where a cone holds any, since no clock launches them.
        port_starts = {point for point in starts if point[0] == "port"}
        group = (joined({point_label(point, True) for point in port_starts or starts}, "starts"),
                 joined({point_label(point, True) for point in end_points}, "ends"))
        by_group[group]["cells"] += 1
        in_series = sum(inst in hold_set for inst in back_chain + ahead_chain) - 1
        by_group[group]["chain"] = max(by_group[group]["chain"], in_series)

    rows = []
    has_blocks = any(macros[master].kind == "BLOCK" for master in final.values())
    listed = listed_classes(netlist.design, has_blocks)
    names = listed + sorted(set(classes) - set(listed))
    for label in sorted(names, key=lambda label: (-classes[label]["cells"], names.index(label))):
        counter = classes[label]
        rows.append([label, number(counter["cells"]), number(counter["logic"]), number(counter["eco"]),
                     number(counter["area"], 2)])
    rows.append(None)
    rows.append(["all", number(len(holds)), number(sum(c["logic"] for c in classes.values())),
                 number(sum(c["eco"] for c in classes.values())),
                 number(sum(c["area"] for c in classes.values()), 2)])
    table("The hold cells of every kind are listed below by the class of path that each one "
          "delays. Each cell's chain of buffers and delay cells is followed back to its start "
          "and forward to every end. A cell behind a gate takes the ports, slice pins and "
          "registers of that gate's input cone as its starts, and a cell before a gate the "
          "ends of its output cone.",
          ["path class", "cells", "behind a gate", "ECO", "area"], rows,
          [False, True, True, True, True])

    rows = [[label, number(by_end[label]["cells"]), number(by_end[label]["eco"])]
            for label in sorted(by_end, key=lambda label: (-by_end[label]["cells"], label))]
    table("The same cells are listed below by the top module and register pin, slice pin or "
          "output port that they end in.",
          ["end", "cells", "ECO"], rows, [False, True, True])

    ranked = sorted(by_group, key=lambda group: (-by_group[group]["cells"], group))
    rows = [[*group, number(by_group[group]["cells"]), number(by_group[group]["chain"])]
            for group in ranked[:top_groups]]
    rest = ranked[top_groups:]
    if rest:
        rows.append(None)
        rows.append([f"{len(rest)} other groups", "", number(sum(by_group[g]["cells"] for g in rest)), ""])
    table(f"The {min(top_groups, len(ranked))} groups of nets with the most hold cells are "
          "listed below by start and end. The chain column gives the most hold cells in series "
          "on one path.",
          ["from", "to", "cells", "chain"], rows, [False, False, True, True])


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------

class Parser(argparse.ArgumentParser):
    def error(self, message):
        fail(message)


def main():
    parser = Parser(description="Added cells of a level by kind, stage and hold path.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and block LEF files")
    parser.add_argument("--block-lib", nargs="*", default=[], help="Liberty views of blocks, for pin directions")
    parser.add_argument("--stages", nargs="+", required=True, help="DEF of each stage, in order")
    parser.add_argument("--trace", help="DEF to trace, with the instances of the last stage")
    parser.add_argument("--top-groups", type=int, default=12)
    arguments = parser.parse_args()

    macros = read_lef(arguments.lef)
    for path in arguments.block_lib:
        read_block_directions(path, macros)

    stages = [(stage_name(path), read_def(path, fail).components) for path in arguments.stages[:-1]]
    last_path = arguments.stages[-1]
    trace_path = arguments.trace or last_path
    if arguments.trace:
        stages.append((stage_name(last_path), read_def(last_path, fail).components))
    design = read_def(trace_path, fail, nets=True)
    if not arguments.trace:
        stages.append((stage_name(last_path), design.components))
    elif design.components != stages[-1][1]:
        fail(f"{trace_path} does not hold the instances of {last_path}")
    final = design.components
    synthesized = read_netlist(arguments.netlist, design.name)
    synthesis_stage = stage_name(arguments.netlist)
    if synthesis_stage in [stage for stage, _ in stages]:
        fail(f"the netlist and a DEF share the stage name {synthesis_stage}")

    kinds = {}
    for name, master in final.items():
        macro = macros.get(master)
        if macro is None or macro.area is None:
            fail(f"no LEF size for {master} of {name}")
        kinds[name] = kind_of(name, master, macro, name in synthesized)

    added = first_stages(final, synthesized, synthesis_stage, stages)
    stage_order = [synthesis_stage] + [stage for stage, _ in stages]
    kind_table(trace_path, final, macros, kinds, added, stage_order, synthesis_stage)
    change_note(arguments.netlist, synthesized, final, kinds)
    hold_tables(Netlist(design, macros), final, macros, kinds, arguments.top_groups)


if __name__ == "__main__":
    try:
        main()
    except (KeyboardInterrupt, SystemExit):
        raise
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
