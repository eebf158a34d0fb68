# ---------------------------------------------------------------------
# def_reader.py: DEF components, pins, nets and routed wire
# ---------------------------------------------------------------------

import collections
import gzip
import re

SKIPPED = {"VIAS", "SPECIALNETS", "BLOCKAGES", "PROPERTYDEFINITIONS", "NONDEFAULTRULES",
           "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
          "TRACKS", "GCELLGRID", "HISTORY", "TECHNOLOGY"}
COUNTED = ("COMPONENTS", "PINS", "NETS")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(\s+\+.*)?", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
WIRING = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|RECT\s*\([^)]*\)|VIRTUAL\s*\([^)]*\)|"
                    r"MASK\s+\d+|[A-Za-z_][\w\[\].]*")
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "FIXEDBUMP"}


def read_lines(path, fail):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            yield from enumerate(file, 1)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror or error}")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


class Net:
    def __init__(self):
        self.connections = []
        self.use = "SIGNAL"
        self.length = 0.0


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.scale = None
        self.components = {}
        self.pins = {}
        self.nets = {}


def wire_length(text, net, scale, where, fail):
    """Adds the segments of one wiring statement, '*' repeating a coordinate."""
    _, _, rest = text.strip().partition(" ")
    if WIRING.sub("", rest).strip():
        fail(f"{where}: unparsed wiring '{WIRING.sub('', rest).strip()[:40]}'")
    point = None
    for match in WIRING.finditer(rest):
        if match[1] is None:
            continue
        try:
            x = point[0] if match[1] == "*" else int(match[1])
            y = point[1] if match[2] == "*" else int(match[2])
        except (TypeError, ValueError):
            fail(f"{where}: unparsed point '{match[0]}'")
        if point is not None:
            net.length += (abs(x - point[0]) + abs(y - point[1])) / scale
        point = (x, y)


def read_def(path, fail, nets=False, routed=False):
    """Components and pins, with nets the connections, and routed also USE and length."""
    nets = nets or routed
    design = Design(path)
    section = None
    declared = {}
    counted = collections.Counter()
    statement = []
    statement_line = 0
    net = None
    part = None
    ended = False

    def unparsed(number, text):
        fail(f"{path} line {number}: unparsed line '{text.strip()[:70]}'")

    for number, line in read_lines(path, fail):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if ended:
            unparsed(number, line)

        # header and section heads
        if section is None:
            words = stripped.split()
            if words[0] in COUNTED or words[0] in SKIPPED:
                section = words[0]
                if section in COUNTED:
                    if not re.fullmatch(r"\S+\s+\d+\s*;", stripped):
                        unparsed(number, line)
                    declared[section] = int(words[1])
            elif words[0] == "END" and words[1:] == ["DESIGN"]:
                ended = True
            elif words[0] in HEADER:
                if not stripped.endswith(";"):
                    unparsed(number, line)
                if words[0] == "DESIGN":
                    design.name = words[1]
                elif words[0] == "UNITS" and routed:
                    match = re.fullmatch(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", stripped)
                    if not match:
                        unparsed(number, line)
                    design.scale = int(match[1])
            else:
                unparsed(number, line)
            continue

        if stripped == f"END {section}":
            # Each caller keeps its own failure here: the routed reading cites
            # the END line, the other the statement left open.
            if routed and (statement or net is not None):
                unparsed(number, line)
            if statement:
                unparsed(statement_line, " ".join(statement))
            section = None
            continue
        if section in SKIPPED:
            continue
        if section == "NETS" and not nets:
            continue

        # nets
        if section == "NETS":
            ends = stripped.endswith(";")
            body = stripped[:-1] if ends else stripped
            if body.startswith("- "):
                if net is not None:
                    unparsed(number, line)
                words = body.split(None, 2)
                if len(words) < 2:
                    unparsed(number, line)
                name = plain(words[1])
                if name in design.nets:
                    fail(f"{path} line {number}: net {name} appears twice")
                net = design.nets[name] = Net()
                counted["NETS"] += 1
                part = "connections"
                body = words[2] if len(words) > 2 else ""
            elif net is None:
                unparsed(number, line)

            # Without routed, all that follows the first '+' of a net is skipped.
            while body and (routed or part == "connections"):
                if body.startswith("+"):
                    if not routed:
                        part = "options"
                        break
                    words = body[1:].split(None, 2)
                    if not words:
                        unparsed(number, line)
                    if words[0] in ROUTING:
                        part = "wiring"
                        if design.scale is None:
                            fail(f"{path}: no UNITS before the nets")
                        wire_length(body[1:].split(None, 1)[1], net, design.scale,
                                    f"{path} line {number}", fail)
                        body = ""
                    elif words[0] in NET_OPTIONS and len(words) >= 2:
                        if words[0] == "USE":
                            net.use = words[1]
                        body = words[2] if len(words) > 2 else ""
                    else:
                        unparsed(number, line)
                elif body.startswith("NEW "):
                    if part != "wiring":
                        unparsed(number, line)
                    wire_length(body[4:], net, design.scale, f"{path} line {number}", fail)
                    body = ""
                elif part == "wiring":
                    unparsed(number, line)
                else:
                    head, plus, tail = body.partition("+")
                    if CONNECTION.sub("", head).strip():
                        unparsed(number, line)
                    for inst, pin in CONNECTION.findall(head):
                        net.connections.append((plain(inst), plain(pin)))
                    body = plus + tail
            if ends:
                net = None
            continue

        # components and pins
        if not statement:
            if not stripped.startswith("- "):
                unparsed(number, line)
            statement_line = number
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        text = " ".join(statement)[:-1].strip()
        statement = []
        if section == "COMPONENTS":
            match = COMPONENT.fullmatch(text)
            if not match:
                unparsed(statement_line, text)
            name = plain(match[1])
            if name in design.components:
                fail(f"{path} line {statement_line}: component {name} appears twice")
            design.components[name] = match[2]
        elif section == "PINS":
            match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
            if not match:
                unparsed(statement_line, text)
            if not re.search(r"\+\s+SPECIAL\b", text):
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
                if not direction:
                    unparsed(statement_line, text)
                design.pins[plain(match[1])] = (plain(match[2]), direction[1])
        counted[section] += 1

    # sections and counts
    if section is not None:
        fail(f"{path}: the file ends inside {section}")
    if not ended:
        fail(f"{path}: no END DESIGN")
    if "COMPONENTS" not in declared:
        fail(f"{path}: no COMPONENTS section")
    for name in ("PINS", "NETS"):
        if nets and name not in declared:
            fail(f"{path}: no {name} section" if routed else f"{path}: no PINS or NETS section")
    for name, count in declared.items():
        if name == "NETS" and not nets or name == "PINS" and routed:
            continue
        if counted[name] != count:
            fail(f"{path}: {counted[name]} {name.lower()} read, the header says {count}")
    return design
