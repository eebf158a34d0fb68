#!/usr/bin/env python3
# ---------------------------------------------------------------------
# power_breakdown.py: slice sign-off power by group, kind and net
# ---------------------------------------------------------------------

import argparse
import collections
import contextlib
import glob
import io
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_reader
from def_reader import plain, read_def

PLATFORM = "/opt/orfs/flow/platforms/asap7"
CELL_LEFS = [f"{PLATFORM}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
LIBERTY_GLOB = f"{PLATFORM}/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*"
TOLERANCE = 0.01


def fail(message):
    print(f"POWER BREAKDOWN FAIL: {message}", file=sys.__stdout__, flush=True)
    sys.exit(1)


def read_lines(path):
    return def_reader.read_lines(path, fail)


def short(master):
    return master.replace("_ASAP7_75t", "")


def drive_of(master):
    """Function and threshold, and drive strength, of a master such as BUFx6f_ASAP7_75t_R."""
    match = re.fullmatch(r"(.+?)x(p?)(\d+)f?_ASAP7_75t_(\w+)", master)
    if not match or match[1].startswith(("DECAP", "FILLER", "TAPCELL", "HB")):
        return None
    drive = float(f"0.{match[3]}") if match[2] else float(match[3])
    return (match[1], match[4]), drive


def code(text):
    return f"``{text}``"


def agrees(value, reference):
    return abs(value - reference) <= TOLERANCE * max(abs(reference), 1e-12)


# ---------------------------------------------------------------------
# Cell views
# ---------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.area = None
        self.pins = {}
        self.capacitance = {}


def read_lef(paths, macros):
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
                match = re.fullmatch(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line.strip())
                if not match:
                    fail(f"{path} line {number}: unparsed SIZE")
                macro.area = float(match[1]) * float(match[2])
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                macro.pins[pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                macro.pins[pin] = words[1].rstrip(";").upper()
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                del macro.pins[pin]
                pin = None
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    macro = None
    if not macros:
        fail(f"no MACRO in {' '.join(paths)}")


LIBERTY_LINE = re.compile(r"\s*(cell|pin|capacitance|rise_capacitance|fall_capacitance|nom_voltage)\s*"
                          r"(?:\(\s*\"?([^\")]+)\"?\s*\)|:\s*([-\d.eE+]+)\s*;)")


def read_liberty(paths, macros):
    """Input pin capacitance in fF, the larger of rise and fall, and the nominal supply."""
    voltages = set()
    for path in paths:
        cell = None
        pin = None
        unit = None
        for _, line in read_lines(path):
            if unit is None and "capacitive_load_unit" in line:
                unit = re.sub(r"\s", "", line)
                if unit != "capacitive_load_unit(1,ff);":
                    fail(f"{path}: capacitance unit is not 1 fF ({line.strip()})")
            match = LIBERTY_LINE.match(line)
            if not match:
                continue
            key, name, value = match.groups()
            if key == "cell":
                cell = macros.get(name) if name in macros and not macros[name].capacitance else None
                pin = None
            elif key == "pin":
                pin = name
            elif key == "nom_voltage" and value:
                voltages.add(float(value))
            elif cell is not None and pin is not None and value:
                cell.capacitance[pin] = max(cell.capacitance.get(pin, 0.0), float(value))
        if unit is None:
            fail(f"{path}: no capacitive_load_unit")
    if len(voltages) != 1:
        fail(f"the Liberty files give {len(voltages)} nominal supplies: {sorted(voltages)}")
    return voltages.pop()


# ---------------------------------------------------------------------
# Sign-off folder
# ---------------------------------------------------------------------

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "wire_length_um", "wire_capacitance_SS_pf", "placed_cells", "cell_area_um2", "period_ns"]


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as file:
            report = json.load(file)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path}: no figures")
    for key in FIGURES:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: no figure {key}")
    return figures


class Power:
    def __init__(self, cell, internal, switching, leakage, total):
        self.cell = cell
        self.internal = internal
        self.switching = switching
        self.leakage = leakage
        self.total = total


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    powers = {}
    for number, line in read_lines(path):
        fields = line.rstrip("\n").split("\t")
        if number == 1:
            if fields != header:
                fail(f"{path} line 1: header is not {' '.join(header)}")
            continue
        if len(fields) != 6:
            fail(f"{path} line {number}: {len(fields)} fields, not 6")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path} line {number}: unparsed number in '{line.strip()[:70]}'")
        if not agrees(sum(values[:3]), values[3]) and values[3] > 1e-12:
            fail(f"{path} line {number}: the total is not the sum of its parts")
        if fields[0] in powers:
            fail(f"{path} line {number}: instance {fields[0]} appears twice")
        powers[fields[0]] = Power(fields[1], *values)
    if not powers:
        fail(f"{path}: no instances")
    return powers


ACTIVITY_LINE = re.compile(r'set\s+"::so::activity\((.+)\)"\s+\{(\S+)\s+(\S+)\}')


def read_activity(folder):
    """Toggle rate per pin (instance.pin) or port, in toggles per second."""
    path = os.path.join(folder, "activity", "activity.tcl")
    rates = {}
    depth = 0
    for number, line in read_lines(path):
        stripped = line.strip()
        if depth == 0 and stripped.startswith("set "):
            match = ACTIVITY_LINE.fullmatch(stripped)
            if not match:
                fail(f"{path} line {number}: unparsed line '{stripped[:70]}'")
            try:
                rates[plain(match[1])] = float(match[2])
                float(match[3])
            except ValueError:
                fail(f"{path} line {number}: unparsed number in '{stripped[:70]}'")
            continue
        # The file ends in the loop that applies the rates to the pins and ports.
        if depth == 0 and not stripped.startswith("foreach "):
            fail(f"{path} line {number}: unparsed line '{stripped[:70]}'")
        depth += stripped.count("{") - stripped.count("}")
        if depth < 0:
            fail(f"{path} line {number}: unbalanced braces")
    if depth != 0:
        fail(f"{path}: the file ends inside a block")
    if not rates:
        fail(f"{path}: no activity")
    return rates


LOAD_LINE = re.compile(r"set_load\s+-pin_load\s+(\S+)\s+\[get_ports\s+\{(\S+)\}\]")


def read_port_loads(folder):
    """Port loads in fF from the power run's port constraints."""
    path = os.path.join(folder, "power", "ports.sdc")
    loads = {}
    for number, line in read_lines(path):
        stripped = line.strip()
        if not stripped.startswith("set_load"):
            continue
        match = LOAD_LINE.fullmatch(stripped)
        if not match:
            fail(f"{path} line {number}: unparsed line '{stripped[:70]}'")
        loads[match[2]] = float(match[1]) * 1000.0
    return loads


def read_spef(folder):
    """Total capacitance of each net in fF."""
    path = os.path.join(folder, "parasitics", "SS.spef")
    names = {}
    capacitance = {}
    unit = None
    section = "header"
    opened = 0
    for number, line in read_lines(path):
        stripped = line.strip()
        if not stripped:
            continue
        words = stripped.split()
        head = words[0]
        if head == "*C_UNIT":
            scale = {"PF": 1000.0, "FF": 1.0}.get(words[2].upper()) if len(words) == 3 else None
            if scale is None:
                fail(f"{path} line {number}: unparsed unit '{stripped}'")
            unit = float(words[1]) * scale
        elif head == "*NAME_MAP":
            section = "names"
        elif head in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
            section = "ports"
        elif head == "*D_NET":
            if len(words) != 3 or unit is None:
                fail(f"{path} line {number}: unparsed line '{stripped[:70]}'")
            name = plain(names.get(words[1], words[1]))
            try:
                capacitance[name] = float(words[2]) * unit
            except ValueError:
                fail(f"{path} line {number}: unparsed number in '{stripped[:70]}'")
            section = "net"
            opened += 1
        elif head == "*END":
            if section != "net":
                fail(f"{path} line {number}: *END outside a net")
            section = "between"
            opened -= 1
        elif section == "names":
            if len(words) != 2 or not re.fullmatch(r"\*\d+", head):
                fail(f"{path} line {number}: unparsed name map line '{stripped[:70]}'")
            names[head] = words[1]
        elif section == "net":
            if not (head in ("*CONN", "*CAP", "*RES", "*INDUC", "*I", "*P", "*N", "*C")
                    or head.isdigit()):
                fail(f"{path} line {number}: unparsed line '{stripped[:70]}'")
        elif section == "ports":
            if len(words) < 2:
                fail(f"{path} line {number}: unparsed port line '{stripped[:70]}'")
        elif section == "header":
            if not head.startswith("*"):
                fail(f"{path} line {number}: unparsed header line '{stripped[:70]}'")
        else:
            fail(f"{path} line {number}: unparsed line '{stripped[:70]}'")
    if opened != 0 or section == "net":
        fail(f"{path}: the file ends inside a net")
    if not capacitance:
        fail(f"{path}: no nets")
    return capacitance


# ---------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------

REGISTER = re.compile(r"(DFF|SDF|ICG|DHL|DLL)")
FLOP = re.compile(r"(DFF|SDF)")
BUFFER = re.compile(r"(BUF|INV|HB|CKINV)")


class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, master in design.components.items():
            if master not in macros or macros[master].area is None:
                fail(f"no LEF size for {master} of {name}")
        for net_name, net in design.nets.items():
            drivers = []
            for inst, pin in net.connections:
                if inst == "PIN":
                    if pin not in design.pins:
                        fail(f"net {net_name} names port {pin}, which PINS lacks")
                    if design.pins[pin][1] == "INPUT":
                        drivers.append(("port", pin))
                    else:
                        self.loads[net_name].append(("port", pin))
                    continue
                if inst not in design.components:
                    fail(f"net {net_name} names instance {inst}, which COMPONENTS lacks")
                direction = macros[design.components[inst]].pins.get(pin)
                if direction is None:
                    fail(f"no LEF direction for pin {pin} of {inst} ({design.components[inst]})")
                self.net_of[(inst, pin)] = net_name
                if direction == "OUTPUT":
                    drivers.append((inst, pin))
                    self.outputs[inst].append(net_name)
                else:
                    self.loads[net_name].append((inst, pin))
                    self.inputs[inst].append(net_name)
            if len(drivers) > 1:
                fail(f"net {net_name} has {len(drivers)} drivers")
            if drivers:
                self.driver[net_name] = drivers[0]

    def master(self, inst):
        return self.design.components[inst]

    def logic(self, inst):
        return inst != "port" and not REGISTER.match(self.master(inst))

    def single_input(self, inst):
        nets = self.inputs[inst]
        if len(nets) != 1:
            fail(f"{inst} ({self.master(inst)}) has {len(nets)} connected inputs, not 1")
        return nets[0]

    def cone(self, starts, forward, data_pins=None):
        """Logic instances ahead of or behind the given instances, up to registers and ports."""
        found = set()
        pending = list(starts)
        first = set(starts)
        while pending:
            inst = pending.pop()
            if forward:
                nets = self.outputs[inst]
            elif inst in first and data_pins:
                nets = [self.net_of[(inst, pin)] for pin in data_pins if (inst, pin) in self.net_of]
            else:
                nets = self.inputs[inst]
            for net in nets:
                others = self.loads[net] if forward else [self.driver.get(net, ("port", ""))]
                for other, _ in others:
                    if self.logic(other) and other not in found:
                        found.add(other)
                        pending.append(other)
        return found


# ---------------------------------------------------------------------
# Kinds
# ---------------------------------------------------------------------

# Name patterns of layout cells
PATTERNS = [
    ("repair", r"rebuffer\d+", "repair buffers"),
    ("repair", r"split\d+", "repair buffers"),
    ("repair", r"load_slew\d+", "repair buffers"),
    ("remap", r"remap\d+", "logic rebuilt in repair"),
    ("clock", r"clkbuf_\w+", "clock tree buffers"),
    ("clock", r"clkload\d+", "clock tree buffers"),
    ("clock", r"clk_root_delay\d*", "clock tree buffers"),
    ("hold", r"hold\d+", "hold cells"),
    ("input", r"input\d+", "input port buffers"),
    ("output", r"output\d+", "output port buffers"),
    ("branch", r"stage1_branch\d+", "stage 1 branch cells"),
    ("branch", r"stage1_hold\d+", "stage 1 branch cells"),
    ("gate", r"_\d+_", "synthesized logic"),
    ("flop", r"u_\w+\..*\$_\w+_", "flops"),
    ("icg", r"u_array\.g_entry\[\d+\]\.u_gate\.u_icg", "entry clock gates"),
]

REGISTERS = [
    ("entry words", r"u_array\.g_entry\[\d+\]\.word\["),
    ("write port registers", r"u_array\.(wr_addr_q|wr_en_q|par_inj_q)\["),
    ("bypass stages", r"u_bypass\.stage[123]\["),
    ("select_q", r"u_bypass\.select_q\["),
    ("bypass one-hot selects", r"u_bypass\.(unit_oh_q|stage_oh_q|now_q)\["),
    ("operand registers", r"u_bypass\.opd_data\["),
    ("rd_addr_q", r"u_read\.rd_addr_q\["),
    ("read data registers", r"u_read\.(rd_data|rd_par)\["),
    ("parity check", r"u_parity\.\w+\["),
]


def register_of(name):
    for label, pattern in REGISTERS:
        if re.match(pattern, name):
            return label
    fail(f"flop {name} belongs to no register group")


def module_of(name):
    return name.split(".")[0]


def pattern_of(name):
    found = [(key, pattern) for key, pattern, _ in PATTERNS if re.fullmatch(pattern, name)]
    return found[0] if len(found) == 1 else (None, None)


class Kinds:
    def __init__(self, netlist, clock_nets):
        self.of = {}
        design = netlist.design
        masters = design.components
        self.patterns = collections.Counter()
        self.pattern_masters = collections.defaultdict(collections.Counter)

        flops = [name for name, master in masters.items() if FLOP.match(master)]
        words = [name for name in flops if register_of(name) == "entry words"]
        readers = [name for name in flops if register_of(name) == "read data registers"]
        ahead = netlist.cone(words, True)
        behind = netlist.cone(readers, False, ["D"])
        self.mux = ahead & behind
        self.clock_instances = {netlist.driver[net][0] for net in clock_nets
                                if netlist.driver.get(net, ("port",))[0] != "port"}

        for name, master in masters.items():
            macro = netlist.macros[master]
            key, pattern = pattern_of(name)
            if pattern is not None:
                self.patterns[pattern] += 1
                self.pattern_masters[pattern][short(master)] += 1
            if macro.kind in ("CORE WELLTAP",) or master.startswith("TAPCELL"):
                kind = "taps"
            elif macro.kind == "CORE SPACER" or re.match(r"(DECAP|FILLER)", master):
                kind = "decap and filler"
            elif key == "flop" and FLOP.match(master):
                kind = f"flops, {module_of(name)}, {short(master)}"
            elif key == "icg" and master.startswith("ICG"):
                kind = "clock gates"
            elif key == "repair" and BUFFER.match(master):
                kind = "repair buffers, " + re.sub(r"\d+$", "*", name)
            elif key == "remap":
                kind = "logic rebuilt in repair, remap*"
            elif key == "clock" and BUFFER.match(master):
                kind = "clock tree buffers"
            elif key == "input" and BUFFER.match(master):
                kind = "input port buffers"
            elif key == "output" and BUFFER.match(master):
                kind = "output port buffers"
            elif key == "hold" and BUFFER.match(master):
                kind = "hold cells"
            elif key == "branch" and BUFFER.match(master):
                kind = "stage 1 branch cells"
            elif key == "gate" and not REGISTER.match(master):
                kind = "read mux cells" if name in self.mux else "other logic"
            else:
                fail(f"instance {name} ({master}) matches no kind")
            self.of[name] = kind

        clock_buffers = {name for name, kind in self.of.items() if kind == "clock tree buffers"}
        gates = {name for name, kind in self.of.items() if kind == "clock gates"}
        if self.clock_instances != clock_buffers | gates:
            odd = sorted(self.clock_instances ^ (clock_buffers | gates))
            fail(f"the clock nets and the clock cell names disagree on {len(odd)} instances "
                 f"({', '.join(odd[:4])})")

    def is_flop(self, name):
        return self.of[name].startswith("flops")

    def is_repair(self, name):
        return name != "port" and self.of[name].startswith("repair buffers")


class ClockTree:
    def __init__(self):
        self.nets = set()
        self.gated = set()
        self.sinks = collections.Counter()
        self.level_of = {}


def trace_clock(netlist, port):
    """Nets from the clock port through buffers and clock gates to the flop clock pins."""
    if port not in netlist.design.pins:
        fail(f"no port {port} in the DEF")
    tree = ClockTree()
    pending = [(netlist.design.pins[port][0], False, 0)]
    while pending:
        net, gated, level = pending.pop()
        if net in tree.nets:
            fail(f"clock net {net} is reached twice")
        tree.nets.add(net)
        if gated:
            tree.gated.add(net)
        for inst, pin in netlist.loads[net]:
            master = "port" if inst == "port" else netlist.master(inst)
            if BUFFER.match(master):
                tree.level_of[inst] = ("behind", 0) if gated else ("tree", level + 1)
                pending.extend((out, gated, level + 1) for out in netlist.outputs[inst])
            elif master.startswith("ICG") and pin == "CLK":
                tree.level_of[inst] = ("gate", 0)
                pending.extend((out, True, level) for out in netlist.outputs[inst])
            elif FLOP.match(master) and pin == "CLK":
                tree.sinks["behind the entry gates" if gated else "on the free-running clock"] += 1
            else:
                fail(f"clock net {net} reaches {inst} pin {pin} ({master})")
    return tree


# ---------------------------------------------------------------------
# Repair buffer trees
# ---------------------------------------------------------------------

ROOT_GROUPS = ["entry words", "bypass stages", "select_q", "rd_addr_q", "flops, u_array",
               "flops, u_bypass", "flops, u_read", "flops, u_parity", "port scan_en",
               "ports res_data", "other ports", "logic gates"]


def root_group(kinds, root):
    inst, pin = root
    if inst == "port":
        base = pin.split("[")[0]
        if base == "scan_en":
            return "port scan_en"
        return "ports res_data" if base == "res_data" else "other ports"
    if kinds.is_flop(inst):
        register = register_of(inst)
        if register in ("entry words", "bypass stages", "select_q", "rd_addr_q"):
            return register
        return f"flops, {module_of(inst)}"
    if kinds.of[inst] in ("read mux cells", "other logic", "logic rebuilt in repair, remap*"):
        return "logic gates"
    fail(f"repair buffer tree starts at {inst} ({kinds.of[inst]})")


class Tree:
    def __init__(self):
        self.roots = set()
        self.buffers = []
        self.levels = 0
        self.nets = set()


def repair_trees(netlist, kinds):
    """Walks up from each repair buffer, through repair and input port buffers, to its root."""
    trees = {group: Tree() for group in ROOT_GROUPS}
    through = 0
    roots = {}
    levels = {}
    for name in sorted(kinds.of):
        if not kinds.is_repair(name):
            continue
        inst = name
        level = 0
        path = []
        while True:
            net = netlist.single_input(inst)
            path.append(net)
            driver = netlist.driver.get(net)
            if driver is None:
                fail(f"net {net} at {inst} has no driver")
            if driver[0] != "port" and kinds.is_repair(driver[0]):
                level += 1
                inst = driver[0]
                continue
            if driver[0] != "port" and kinds.of[driver[0]] == "input port buffers":
                through += 1
                net = netlist.single_input(driver[0])
                path.append(net)
                driver = netlist.driver.get(net)
                if driver is None or driver[0] != "port":
                    fail(f"input port buffer on net {net} is not driven by a port")
            break
        tree = trees[root_group(kinds, driver)]
        roots[name] = driver
        levels[name] = level + 1
        tree.roots.add(driver)
        tree.buffers.append(name)
        tree.levels = max(tree.levels, level + 1)
        tree.nets.update(path)
        tree.nets.update(netlist.outputs[name])
    return trees, through, roots, levels


# ---------------------------------------------------------------------
# Nets and switching
# ---------------------------------------------------------------------

class NetPower:
    def __init__(self):
        self.rate = 0.0
        self.wire = 0.0
        self.pins = 0.0
        self.port_driven = False
        self.reported = None


def net_powers(netlist, powers, rates, wire_caps, port_loads, voltage):
    """Fits the supply so that the modelled switching of all instances matches the report."""
    design = netlist.design
    nets = {}
    for name, net in design.nets.items():
        driver = netlist.driver.get(name)
        loads = netlist.loads[name]
        if driver is None:
            if loads:
                fail(f"net {name} has loads and no driver")
            continue
        if not loads:
            continue
        result = nets[name] = NetPower()
        if name not in wire_caps:
            fail(f"net {name} has loads and no parasitics")
        result.wire = wire_caps[name]
        key = driver[1] if driver[0] == "port" else f"{driver[0]}.{driver[1]}"
        if key not in rates:
            fail(f"no activity for {key}, which drives {name}")
        result.rate = rates[key]
        result.port_driven = driver[0] == "port"
        for inst, pin in loads:
            if inst == "port":
                result.pins += port_loads.get(pin, 0.0)
                continue
            capacitance = netlist.macros[netlist.master(inst)].capacitance
            if pin not in capacitance:
                fail(f"no Liberty capacitance for pin {pin} of {netlist.master(inst)}")
            result.pins += capacitance[pin]

    modelled = 0.0
    reported = 0.0
    for inst, outputs in netlist.outputs.items():
        if inst not in powers:
            fail(f"instance {inst} of the DEF is missing from instances.tsv")
        reported += powers[inst].switching
        modelled += sum(nets[net].rate * (nets[net].wire + nets[net].pins) for net in outputs if net in nets)
    if modelled <= 0:
        fail("no switched capacitance to fit the supply to")
    fitted = (2 * reported / (modelled * 1e-15)) ** 0.5
    if abs(fitted - voltage) > 0.02 * voltage:
        fail(f"the fitted supply {fitted:.4f} V is more than 2% from the Liberty's {voltage} V")

    energy = 0.5 * fitted * fitted * 1e-15
    pin_power = collections.Counter()
    for name, result in nets.items():
        if result.port_driven:
            continue
        for inst, pin in netlist.loads[name]:
            if inst != "port":
                pin_power[inst] += energy * result.rate * netlist.macros[netlist.master(inst)].capacitance[pin]
    for inst, outputs in netlist.outputs.items():
        live = [net for net in outputs if net in nets]
        if len(live) == 1:
            nets[live[0]].reported = powers[inst].switching
    spread = []
    for inst, outputs in netlist.outputs.items():
        modelled_inst = sum(energy * nets[net].rate * (nets[net].wire + nets[net].pins)
                            for net in outputs if net in nets)
        if powers[inst].switching > 1e-9:
            spread.append(abs(modelled_inst / powers[inst].switching - 1))
    spread.sort()
    return nets, fitted, energy, spread, pin_power


def switching(net_power, energy):
    if net_power.reported is not None:
        return net_power.reported
    if net_power.port_driven:
        return 0.0
    return energy * net_power.rate * (net_power.wire + net_power.pins)


# ---------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------

def number(value, digits=0):
    return f"{value:,.{digits}f}"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def percent(part, whole):
    if not whole:
        return "-"
    text = f"{100.0 * part / whole:.1f}%"
    return "0.0%" if text == "-0.0%" else text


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


def heading(text, mark="-"):
    print(text)
    print(mark * len(text))
    print()


# ---------------------------------------------------------------------
# Breakdown of one folder
# ---------------------------------------------------------------------

class Breakdown:
    def __init__(self, folder, macros, voltage):
        self.folder = folder
        self.figures = read_report(folder)
        self.powers = read_instances(folder)
        rates = read_activity(folder)
        port_loads = read_port_loads(folder)
        self.wire_caps = read_spef(folder)
        self.design = read_def(os.path.join(folder, "layout", "final.def"), fail, routed=True)
        self.netlist = Netlist(self.design, macros)

        missing = set(self.design.components) ^ set(self.powers)
        if missing:
            fail(f"instances.tsv and the DEF differ in {len(missing)} instances "
                 f"({', '.join(sorted(missing)[:4])})")
        for name, master in self.design.components.items():
            if self.powers[name].cell != master:
                fail(f"{name} is {master} in the DEF and {self.powers[name].cell} in instances.tsv")

        self.clock = trace_clock(self.netlist, "clk")
        self.clock_nets = self.clock.nets
        self.kinds = Kinds(self.netlist, self.clock_nets)
        self.trees, self.through, self.tree_root, self.tree_level = repair_trees(self.netlist, self.kinds)
        self.nets, self.voltage, self.energy, self.spread, self.pin_power = net_powers(
            self.netlist, self.powers, rates, self.wire_caps, port_loads, voltage)
        self.frequency = 1e3 / self.figures["period_ns"]
        self.values = {}

    def total(self, names, field="total"):
        return sum(getattr(self.powers[name], field) for name in names)

    def by_kind(self):
        groups = collections.defaultdict(list)
        for name, kind in self.kinds.of.items():
            groups[kind].append(name)
        return groups

    # group totals
    def group_table(self):
        figures = self.figures
        names = list(self.powers)
        kinds = self.kinds.of
        clock = [name for name in names if name in self.kinds.clock_instances]
        flops = [name for name in names if kinds[name].startswith("flops")]
        other = [name for name in names if name not in self.kinds.clock_instances
                 and not kinds[name].startswith("flops")]
        rows = [
            ("total", "power_mw", self.total(names)),
            ("internal", "internal_power_mw", self.total(names, "internal")),
            ("switching", "switching_power_mw", self.total(names, "switching")),
            ("leakage", "leakage_power_mw", self.total(names, "leakage")),
            (None, None, None),
            ("combinational", "combinational_power_mw", self.total(other)),
            ("sequential (flops)", "sequential_power_mw", self.total(flops)),
            ("clock (tree buffers and gates)", "clock_power_mw", self.total(clock)),
        ]
        printed = []
        for label, key, summed in rows:
            if label is None:
                printed.append(None)
                continue
            report = figures[key] * 1e-3
            if not agrees(summed, report):
                fail(f"{label}: report.json gives {mw(report)} mW, the instances sum to {mw(summed)} mW")
            printed.append([label, mw(report), mw(summed), percent(summed - report, report),
                            percent(report, figures["power_mw"] * 1e-3)])
            self.values[f"group {label}"] = report
        table("The power of the slice by group is listed below in mW, from ``report.json`` and "
              "summed over ``power/instances.tsv``. Clock gates and clock tree buffers form the "
              "clock group, the flops the sequential group and every other instance the "
              "combinational group.",
              ["group", "report", "instances", "difference", "share"], printed,
              [False, True, True, True, True])

        summed_cells = sum(1 for kind in kinds.values() if kind not in ("taps", "decap and filler"))
        area = sum(self.netlist.macros[self.design.components[name]].area
                   for name, kind in kinds.items() if kind not in ("taps", "decap and filler"))
        for label, value, key in (("placed cells", summed_cells, "placed_cells"),
                                  ("cell area", area, "cell_area_um2")):
            if not agrees(value, figures[key]):
                fail(f"{label}: report.json gives {figures[key]}, the DEF {value}")
        print(f"The DEF holds {number(summed_cells)} placed cells with {number(area, 1)} um2 of "
              f"cell area, taps, decap and filler aside, as ``report.json`` has it.")
        print()

    # kinds
    def pattern_table(self):
        rows = []
        for _, pattern, label in PATTERNS:
            masters = self.kinds.pattern_masters[pattern]
            listed = ", ".join(f"{master} {count}" for master, count in masters.most_common(3))
            if len(masters) > 3:
                listed += f", {len(masters) - 3} more"
            rows.append([code(pattern), label, number(self.kinds.patterns[pattern]), listed])
        table("The name patterns were checked against the DEF. The instances that match each one "
              "are counted below with their most common masters. Clock tree buffers must also lie "
              "on the nets from port ``clk``, and a pattern that matches no instance is listed "
              "with a count of 0.",
              ["pattern", "meaning", "instances", "masters"], rows, [False, False, True, False])

    def kind_table(self):
        groups = self.by_kind()
        macros = self.netlist.macros
        total = self.total(self.powers)
        order = (["repair buffers, rebuffer*", "repair buffers, split*", "repair buffers, load_slew*",
                  "logic rebuilt in repair, remap*", "clock tree buffers", "clock gates"] +
                 sorted(kind for kind in groups if kind.startswith("flops")) +
                 ["read mux cells", "other logic", "input port buffers", "output port buffers",
                  "hold cells", "stage 1 branch cells", "taps", "decap and filler"])
        rows = []
        counted = 0
        for kind in order:
            names = groups.get(kind, [])
            if not names:
                continue
            counted += len(names)
            area = sum(macros[self.design.components[name]].area for name in names)
            power = self.total(names)
            self.values[f"kind {kind}"] = power
            rows.append([kind, number(len(names)), number(area, 1), mw(self.total(names, "internal")),
                         mw(self.total(names, "switching")), mw(power), percent(power, total)])
        if counted != len(self.kinds.of):
            fail(f"{len(self.kinds.of) - counted} instances fall in no row of the kind table")
        rows.append(None)
        rows.append(["all", number(counted), number(sum(macros[m].area for m in self.design.components.values()), 1),
                     mw(self.total(self.powers, "internal")), mw(self.total(self.powers, "switching")),
                     mw(total), "100.0%"])
        mux = groups.get("read mux cells", [])
        table("The power of the slice by kind of instance is listed below in mW, with the cell "
              "area in um2 from the LEF sizes. Switching is that of the net each instance drives. "
              "Read mux cells are the synthesized gates that lie both in the fan-out cone of the "
              "entry word flops and in the fan-in cone of the D pins of the read data registers "
              "(``u_read.rd_data``, ``u_read.rd_par``), each cone followed through logic up to "
              "flops and ports. Repair buffers on those paths stay under repair buffers.",
              ["kind", "cells", "area", "internal", "switching", "total", "share"], rows,
              [False, True, True, True, True, True, True])
        remapped = sum(1 for name in self.kinds.mux if self.kinds.of[name].startswith("logic rebuilt"))
        repair = sum(1 for name in self.kinds.mux if self.kinds.is_repair(name))
        print(f"Of the instances in both cones, {number(len(mux))} are synthesized gates, "
              f"{number(repair)} repair buffers and {number(remapped)} gates rebuilt in repair.")
        print()

    # repair buffers by root
    def tree_table(self):
        rows = []
        totals = collections.Counter()
        for group in ROOT_GROUPS:
            tree = self.trees[group]
            figures = {
                "roots": len(tree.roots),
                "buffers": len(tree.buffers),
                "internal": self.total(tree.buffers, "internal"),
                "switching": self.total(tree.buffers, "switching"),
                "pins": sum(self.pin_power[name] for name in tree.buffers),
                "leakage": self.total(tree.buffers, "leakage"),
                "total": self.total(tree.buffers),
            }
            self.values[f"repair {group}"] = figures["total"]
            cost = figures["internal"] + figures["leakage"] + figures["pins"]
            self.values[f"repair buffer cost {group}"] = cost
            rows.append([group, number(figures["roots"]), number(figures["buffers"]), number(tree.levels),
                         mw(figures["internal"]), mw(figures["switching"]), mw(figures["total"]),
                         mw(figures["pins"]), mw(cost)])
            for key, value in figures.items():
                totals[key] += value
            totals["levels"] = max(totals["levels"], tree.levels)
        rows.append(None)
        cost = totals["internal"] + totals["leakage"] + totals["pins"]
        self.values["repair buffer cost"] = cost
        rows.append(["all", number(totals["roots"]), number(totals["buffers"]), number(totals["levels"]),
                     mw(totals["internal"]), mw(totals["switching"]), mw(totals["total"]),
                     mw(totals["pins"]), mw(cost)])
        table("The repair buffers are listed below by the root of their tree, in mW. Each buffer "
              "is followed up through repair buffers to the first other driver, and where that is "
              "an input port buffer, on to its port "
              f"({number(self.through)} buffers). Levels give the most repair "
              "buffers in series below a root. Internal, switching and total are those of the "
              "buffers themselves, switching being that of the nets they drive. Input pins are "
              "the modelled switching of the input pins of the buffers, which their drivers pay, "
              "and the buffer cost adds internal power, leakage and input pins. The buffer cost is what "
              "a buffer that is taken out saves, because the wire and loads of the net it drives "
              "stay with whatever drives them instead.",
              ["root", "roots", "buffers", "levels", "internal", "switching", "total", "input pins",
               "buffer cost"],
              rows, [False, True, True, True, True, True, True, True, True])

    def level_table(self):
        rows = []
        totals = collections.Counter()
        for group in ROOT_GROUPS:
            buffers = self.trees[group].buffers
            if not buffers:
                continue
            row = [group]
            for low, high in ((1, 1), (2, 2), (3, None)):
                names = [name for name in buffers
                         if self.tree_level[name] >= low and (high is None or self.tree_level[name] <= high)]
                cost = sum(self.powers[name].internal + self.powers[name].leakage + self.pin_power[name]
                           for name in names)
                row += [number(len(names)), mw(cost)]
                totals[(low, "cells")] += len(names)
                totals[(low, "cost")] += cost
                if low == 3:
                    self.values[f"repair buffer cost below level 2 {group}"] = cost
            rows.append(row)
        rows.append(None)
        rows.append(["all"] + [text for low in (1, 2, 3)
                               for text in (number(totals[(low, "cells")]), mw(totals[(low, "cost")]))])
        table("The repair buffers of each tree are split below by level, with their buffer cost in mW.",
              ["root", "level 1", "cost", "level 2", "cost", "levels 3 to 9", "cost"],
              rows, [False, True, True, True, True, True, True])

    def logic_root_table(self):
        cones = {}
        groups = collections.defaultdict(list)
        for root in self.trees["logic gates"].roots:
            inst = root[0]
            cone = self.netlist.cone([inst], False) | {inst}
            sources = set()
            for gate in cone:
                for net in self.netlist.inputs[gate]:
                    driver = self.netlist.driver.get(net)
                    if driver is None:
                        continue
                    if driver[0] == "port":
                        sources.add(f"port {driver[1].split('[')[0]}")
                    elif self.kinds.is_flop(driver[0]):
                        sources.add(register_of(driver[0]))
            label = " + ".join(sorted(sources)) if 0 < len(sources) <= 2 else f"{len(sources)} sources"
            cones[inst] = label
            groups[label].append(inst)
        buffers = collections.defaultdict(list)
        for name in self.trees["logic gates"].buffers:
            buffers[cones[self.tree_root[name][0]]].append(name)
        rows = []
        for label in sorted(groups, key=lambda label: -self.total(buffers[label])):
            names = buffers[label]
            nets = set()
            for name in names:
                nets.add(self.netlist.single_input(name))
                nets.update(self.netlist.outputs[name])
            length = sum(self.design.nets[net].length for net in nets)
            wire_power = sum(self.energy * self.nets[net].rate * self.nets[net].wire
                             for net in nets if net in self.nets)
            self.values[f"tree wire logic after {label}"] = wire_power
            rows.append([label, number(len(groups[label])), number(len(names)),
                         number(max(self.tree_level[name] for name in names)),
                         mw(self.total(names, "internal")), mw(self.total(names)),
                         number(length), mw(wire_power)])
        table("The logic gates that root a tree are listed below by the registers and ports of "
              "their fan-in cone. Power is in mW, that of the buffers and of the tree's wire, and "
              "wire length in um.",
              ["fan-in of the root", "roots", "buffers", "levels", "internal", "total", "wire",
               "wire switching"],
              rows, [False, True, True, True, True, True, True, True])

    # fan-out nets
    def net_table(self):
        rows = []
        energy = self.energy
        totals = collections.Counter()
        for group in ROOT_GROUPS:
            tree = self.trees[group]
            nets = [self.nets[net] for net in tree.nets if net in self.nets]
            length = sum(self.design.nets[net].length for net in tree.nets)
            wire = sum(net.wire for net in nets)
            pins = sum(net.pins for net in nets)
            switched = sum(switching(net, energy) for net in nets)
            wire_power = sum(energy * net.rate * net.wire for net in nets if not net.port_driven)
            self.values[f"tree wire {group}"] = wire_power
            self.values[f"length tree {group}"] = length * 1e-3
            per_root = length / len(tree.roots) if tree.roots else 0.0
            rows.append([group, number(len(tree.nets)), number(length), number(per_root),
                         number(wire, 1), number(pins, 1), mw(switched), mw(wire_power)])
            for key, value in (("nets", len(tree.nets)), ("length", length), ("wire", wire), ("pins", pins),
                               ("switching", switched), ("wire power", wire_power),
                               ("roots", len(tree.roots))):
                totals[key] += value
        rows.append(None)
        rows.append(["all trees", number(totals["nets"]), number(totals["length"]),
                     number(totals["length"] / totals["roots"]), number(totals["wire"], 1),
                     number(totals["pins"], 1), mw(totals["switching"]), mw(totals["wire power"])])
        table("The nets of each buffered tree, from the net of the root down through every repair "
              "buffer, are summed below. Wire length (um) is taken from the routed segments of the "
              "DEF, wire capacitance (fF) is the total net capacitance of ``SS.spef`` and pin "
              "capacitance (fF) the Liberty input capacitance of the loads. Switching (mW) is the "
              "reported switching of each net's driver, and the wire part is the wire capacitance "
              "times the toggle rate times V^2/2. Nets driven by a port have no switching "
              "in the report.",
              ["root", "nets", "wire", "per root", "wire, fF", "pins, fF", "switching", "of which wire"],
              rows, [False, True, True, True, True, True, True, True])

    def wire_table(self):
        figures = self.figures
        energy = self.energy
        classes = collections.defaultdict(list)
        for name, net in self.nets.items():
            if name in self.clock_nets:
                label = "clock nets"
            elif net.port_driven:
                label = "signal nets driven by ports"
            else:
                label = "signal nets driven by cells"
            classes[label].append(name)
        rows = []
        totals = collections.Counter()
        for label in ("signal nets driven by cells", "signal nets driven by ports", "clock nets"):
            names = classes[label]
            length = sum(self.design.nets[name].length for name in names)
            wire = sum(self.nets[name].wire for name in names)
            pins = sum(self.nets[name].pins for name in names)
            modelled = [energy * self.nets[name].rate for name in names]
            wire_power = sum(rate * self.nets[name].wire for rate, name in zip(modelled, names))
            pin_power = sum(rate * self.nets[name].pins for rate, name in zip(modelled, names))
            reported = sum(switching(self.nets[name], energy) for name in names)
            self.values[f"wire {label}"] = wire_power
            self.values[f"length {label}"] = length * 1e-3
            rows.append([label, number(len(names)), number(length), number(wire / 1e3, 2), number(pins / 1e3, 2),
                         mw(wire_power), mw(pin_power), mw(reported)])
            for key, value in (("nets", len(names)), ("length", length), ("wire", wire), ("pins", pins),
                               ("wire power", wire_power), ("pin power", pin_power), ("reported", reported)):
                totals[key] += value
        rows.append(None)
        rows.append(["all nets with loads", number(totals["nets"]), number(totals["length"]),
                     number(totals["wire"] / 1e3, 2), number(totals["pins"] / 1e3, 2),
                     mw(totals["wire power"]), mw(totals["pin power"]), mw(totals["reported"])])

        length = sum(net.length for net in self.design.nets.values())
        wire_cap = sum(self.wire_caps.values())
        if not agrees(length, figures["wire_length_um"]):
            fail(f"wire length: report.json gives {figures['wire_length_um']} um, the DEF {length:.0f} um")
        if not agrees(wire_cap / 1e3, figures["wire_capacitance_SS_pf"]):
            fail(f"wire capacitance: report.json gives {figures['wire_capacitance_SS_pf']} pF, "
                 f"SS.spef {wire_cap / 1e3:.3f} pF")
        modelled = sum(energy * net.rate * (net.wire + net.pins) for net in self.nets.values()
                       if not net.port_driven)
        switched = figures["switching_power_mw"] * 1e-3
        if not agrees(modelled, switched):
            fail(f"modelled switching {mw(modelled)} mW against the report's {mw(switched)} mW")
        driven = totals["wire power"] - self.values["wire signal nets driven by ports"]
        self.values["wire all"] = driven
        table("Wire length, capacitance (pF) and switching (mW) are totalled below by class of net, "
              "for nets with loads. The wire and pin parts are modelled as C times the toggle rate "
              "of the driver's pin times V^2/2.",
              ["nets", "count", "wire, um", "wire, pF", "pins, pF", "wire", "pins", "report"], rows,
              [False, True, True, True, True, True, True, True])
        within = self.spread[int(0.95 * (len(self.spread) - 1))] if self.spread else 0.0
        print(f"The supply V was fitted so that the modelled switching of the nets driven by cells "
              f"equals ``switching_power_mw``: V = {self.voltage:.4f} V, against 0.63 V in the SS "
              f"Liberty files. With it, 95% of the {number(len(self.spread))} switching instances "
              f"model within {100 * within:.1f}% of their reported switching. The wire part of the "
              f"reported switching is {mw(driven)} mW ({percent(driven, switched)}), and the DEF "
              f"holds {number(length)} um of routed wire and SS.spef {wire_cap / 1e3:.2f} pF, as "
              f"``report.json`` has them.")
        print()

    # clock
    def clock_tables(self):
        macros = self.netlist.macros
        masters = self.design.components
        levels = collections.defaultdict(list)
        for name in self.kinds.clock_instances:
            levels[self.clock.level_of[name]].append(name)
        rows = []
        for level in sorted(levels, key=lambda level: (level[0] == "gate", level)):
            names = levels[level]
            fanout = sum(len(self.netlist.loads[net]) for name in names for net in self.netlist.outputs[name])
            counted = collections.Counter(short(masters[name]) for name in names)
            listed = ", ".join(f"{master} {count}" for master, count in sorted(counted.items()))
            label = {"gate": "entry clock gates", "behind": "buffers behind the gates"}.get(
                level[0], f"buffers, level {level[1]}")
            self.values[f"clock {label}"] = self.total(names)
            rows.append([label, listed, number(len(names)), number(fanout / len(names), 1),
                         number(sum(macros[masters[n]].area for n in names), 1),
                         mw(self.total(names, "internal")), mw(self.total(names, "switching")),
                         mw(self.total(names))])
        cells = sorted(self.kinds.clock_instances)
        rows.append(None)
        rows.append(["all", "", number(len(cells)), "", number(sum(macros[masters[n]].area for n in cells), 1),
                     mw(self.total(cells, "internal")), mw(self.total(cells, "switching")),
                     mw(self.total(cells))])
        sinks = self.clock.sinks
        table(f"The clock nets were traced from port ``clk`` through buffers and the entry clock "
              f"gates to the flop clock pins, {number(sinks['on the free-running clock'])} on the "
              f"free-running clock and {number(sinks['behind the entry gates'])} behind the gates. "
              f"Their cells are listed below by level from ``clk``, with the mean number of loads "
              f"that each one drives, in mW.",
              ["cells", "masters", "count", "loads", "area", "internal", "switching", "total"], rows,
              [False, False, True, True, True, True, True, True])

        energy = self.energy
        rows = []
        for label, names in (("from clk", self.clock.nets - self.clock.gated),
                             ("behind the gates", self.clock.gated)):
            nets = [self.nets[name] for name in names if name in self.nets]
            length = sum(self.design.nets[name].length for name in names)
            wire = sum(net.wire for net in nets)
            pins = sum(net.pins for net in nets)
            wire_power = sum(energy * net.rate * net.wire for net in nets)
            pin_power = sum(energy * net.rate * net.pins for net in nets)
            self.values[f"clock wire {label}"] = wire_power
            self.values[f"length clock {label}"] = length * 1e-3
            rows.append([label, number(len(names)), number(length), number(wire, 1), number(pins, 1),
                         mw(wire_power), mw(pin_power)])
        marked = sum(1 for net in self.design.nets.values() if net.use == "CLOCK")
        if marked != len(self.clock.nets):
            fail(f"{len(self.clock.nets)} clock nets traced, {marked} marked USE CLOCK in the DEF")
        table("The clock nets are summed below, with capacitance in fF and modelled switching in "
              "mW. Every traced net is marked USE CLOCK in the DEF and no other. The modelled "
              "switching includes the net from the port to the first buffer, which the report "
              "leaves out.",
              ["clock nets", "nets", "wire, um", "wire, fF", "pins, fF", "wire", "pins"], rows,
              [False, True, True, True, True, True, True])

        flops = [name for name, kind in self.kinds.of.items() if kind.startswith("flops")]
        self.values["flop internal"] = self.total(flops, "internal")
        registers = collections.defaultdict(list)
        for name in flops:
            registers[register_of(name)].append(name)
        rows = []
        for label, _ in REGISTERS:
            names = registers.get(label, [])
            counted = collections.Counter(short(masters[name]) for name in names)
            listed = ", ".join(f"{master} {count}" for master, count in counted.most_common(2))
            if len(counted) > 2:
                listed += f", {len(counted) - 2} more"
            rows.append([label, number(len(names)), listed, mw(self.total(names, "internal")),
                         mw(self.total(names, "switching")), mw(self.total(names))])
        rows.append(None)
        rows.append(["all flops", number(len(flops)), "", mw(self.total(flops, "internal")),
                     mw(self.total(flops, "switching")), mw(self.total(flops))])
        table(f"The flops are listed below by register group, in mW. A flop's internal power "
              f"includes that of its clock pin. The report gives {mw(self.figures['clock_power_mw'] * 1e-3)} mW "
              f"of clock power, which holds the clock cells above and not the flops.",
              ["registers", "flops", "masters", "internal", "switching", "total"], rows,
              [False, True, False, True, True, True])

    # drive strength
    def drive_table(self):
        macros = self.netlist.macros
        masters = self.design.components
        families = collections.defaultdict(list)
        for master, macro in macros.items():
            parsed = drive_of(master)
            if parsed and macro.capacitance:
                families[parsed[0]].append((parsed[1], master))
        rows = []
        totals = collections.Counter()
        for label, test in (("repair buffers", lambda kind: kind.startswith("repair buffers")),
                            ("logic", lambda kind: kind in ("read mux cells", "other logic",
                                                            "logic rebuilt in repair, remap*")),
                            ("port buffers", lambda kind: kind.endswith("port buffers")),
                            ("flops", lambda kind: kind.startswith("flops"))):
            figures = collections.Counter()
            for name, kind in self.kinds.of.items():
                if not test(kind):
                    continue
                parsed = drive_of(masters[name])
                if not parsed:
                    fail(f"no drive strength in the master {masters[name]} of {name}")
                family, drive = parsed
                smaller = [(size, master) for size, master in families[family] if size < drive]
                figures["cells"] += 1
                if not smaller:
                    continue
                _, step = max(smaller)
                macro = macros[masters[name]]
                area_ratio = min(macros[step].area / macro.area, 1.0)
                now = sum(macro.capacitance.values())
                pin_ratio = min(sum(macros[step].capacitance.values()) / now, 1.0) if now else 1.0
                internal = self.powers[name].internal
                figures["larger"] += 1
                figures["power"] += internal + self.pin_power[name]
                figures["saving"] += (1 - area_ratio) * internal + (1 - pin_ratio) * self.pin_power[name]
            rows.append([label, number(figures["cells"]), number(figures["larger"]), mw(figures["power"]),
                         mw(figures["saving"])])
            for key, value in figures.items():
                totals[key] += value
        rows.append(None)
        rows.append(["all", number(totals["cells"]), number(totals["larger"]), mw(totals["power"]),
                     mw(totals["saving"])])
        self.values["one size down"] = totals["saving"]
        table("Cells with a smaller drive of the same function and threshold in the Liberty files "
              "are counted below. Their power is their internal power and the modelled switching "
              "of their input pins, in mW. The last column models one size down for every such "
              "cell, with internal power scaled by the ratio of cell area and input pin switching "
              "by the ratio of input capacitance. It takes no account of timing.",
              ["cells", "all", "with a smaller size", "internal and input pins", "one size down"],
              rows, [False, True, True, True, True])

    def show(self):
        heading(f"Power breakdown of {self.folder} at {number(self.frequency)} MHz", "=")
        heading("1 Groups")
        self.group_table()
        heading("2 Kinds of instance")
        self.pattern_table()
        self.kind_table()
        self.drive_table()
        heading("3 Repair buffers by root")
        self.tree_table()
        self.level_table()
        self.logic_root_table()
        heading("4 Fan-out nets and wire")
        self.net_table()
        self.wire_table()
        heading("5 Clock")
        self.clock_tables()


def compare(reference, current):
    heading(f"Comparison with {reference.folder}", "=")
    rows = []
    for key in current.values:
        if key not in reference.values:
            continue
        before = reference.values[key]
        after = current.values[key]
        unit = "mm" if key.startswith("length") else "mW"
        scale = 1 if unit == "mm" else 1e3
        rows.append([key, unit, f"{before * scale:.3f}", f"{after * scale:.3f}",
                     f"{(after - before) * scale:+.3f}", percent(after - before, before)])
    for key in sorted(set(reference.values) ^ set(current.values)):
        rows.append([key, "", "" if key not in reference.values else "present",
                     "" if key not in current.values else "present", "", ""])
    table(f"The figures of this run ({current.folder}) are set against those of the reference "
          f"({reference.folder}) below.",
          ["figure", "unit", "reference", "this run", "change", "relative"], rows,
          [False, False, True, True, True, True])


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------

class Parser(argparse.ArgumentParser):
    def error(self, message):
        fail(message)


def main():
    parser = Parser(description="Power breakdown of a slice sign-off folder.")
    parser.add_argument("folder", help="sign-off output folder")
    parser.add_argument("--compare", metavar="DIR", help="reference sign-off folder")
    parser.add_argument("--lef", nargs="+", default=CELL_LEFS, help="cell LEF files")
    parser.add_argument("--liberty", nargs="+", help="SS Liberty files, for pin capacitance")
    arguments = parser.parse_args()

    for folder in [arguments.folder] + ([arguments.compare] if arguments.compare else []):
        if not os.path.isdir(folder):
            fail(f"no folder {folder}")
    liberty = arguments.liberty or sorted(glob.glob(LIBERTY_GLOB))
    if not liberty:
        fail(f"no Liberty files match {LIBERTY_GLOB}")

    macros = {}
    read_lef(arguments.lef, macros)
    voltage = read_liberty(liberty, macros)

    reference = None
    if arguments.compare:
        reference = Breakdown(arguments.compare, macros, voltage)
        with contextlib.redirect_stdout(io.StringIO()):
            reference.show()
    current = Breakdown(arguments.folder, macros, voltage)
    current.show()
    if reference is not None:
        compare(reference, current)


if __name__ == "__main__":
    try:
        main()
    except (KeyboardInterrupt, SystemExit):
        raise
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
