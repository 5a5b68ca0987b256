#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spice_offsets.py
# Clock offsets by staged ngspice simulation
# -----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CLOCK_PORT = "clk_core"
PARTITION  = "hist_quad"
TOP        = "cabrera_hist"

# ---- Corners ----------------------------------------------------------------

# Each Liberty corner is simulated with the kit's MOS and diode corner
# sections of the same process, at its supply and temperature. A stage is
# simulated for window ns after its input edge.
CORNERS = {
    "slow": {"liberty": "slow_1p08V_125C", "section": "mos_ss", "diodes": "dio_ss",
             "supply": 1.08, "temperature": 125.0, "window": 1.5},
    "fast": {"liberty": "fast_1p32V_m40C", "section": "mos_ff", "diodes": "dio_ff",
             "supply": 1.32, "temperature": -40.0, "window": 0.8},
}

# ---- Plan -------------------------------------------------------------------

BANK_PLAN       = -1.000
LINE_PLAN       = -2.000
TOLERANCE       = 0.200
METHOD_LIMIT    = 0.05

# Liberty slew thresholds of the cell library
SLEW_LOW        = 0.2
SLEW_HIGH       = 0.8

# The SDC drives clk_core through this cell, from an ideal edge
PORT_DRIVER     = ("sg13g2_buf_8", "A", "X")
PORT_SLEW       = 1e-12

# Each stage is driven by the waveform that the stage before it gave at this
# pin, as a piecewise-linear curve through these shares of the swing
SHAPE_LEVELS    = {"c": 0.05, "a": SLEW_LOW, "m": 0.5, "b": SLEW_HIGH, "d": 0.95}

# Stages whose input waveforms agree within this at every level share one
# simulation
SHAPE_BUCKET    = 0.2e-12
STAGES_PER_DECK = 24

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}", flush=True)


def stop(message):
    print(f"FAIL: {message}")
    print("SPICE OFFSETS FAIL")
    sys.exit(1)


def ns(value):
    return f"{value:.3f}"


# ---- Liberty ----------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name     = name
        self.pins     = {}
        self.kind     = "logic"
        self.inverts  = {}
        self.ranges   = {}
        self.tables   = {}


def read_liberty(path):
    if not os.path.isfile(path):
        stop(f"Liberty {path} not found")
    cells     = {}
    cell      = None
    pin       = None
    depth     = 0
    cell_at   = pin_at = table_at = None
    templates = {}
    template  = None
    related   = None
    table     = None
    open_pin  = re.compile(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
    for line in open(path, errors="replace"):
        stripped = line.strip()
        match = re.match(r'^\s*cell\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', line)
        if match and depth == 1:
            cell = cells.setdefault(match.group(1), Cell(match.group(1)))
            cell_at = depth + 1
        match_template = re.match(r'^\s*lu_table_template\s*\(\s*(\w+)\s*\)', line)
        if match_template and depth == 1:
            template = match_template.group(1)
            templates[template] = {}
        if cell is not None:
            match = open_pin.match(line)
            if match and depth == cell_at:
                pin = cell.pins.setdefault(match.group(1), {"direction": None, "capacitance": None, "clock": False})
                pin_at = depth + 1
            elif depth == cell_at:
                if re.match(r'^(ff|ff_bank|latch|latch_bank)\s*\(', stripped) and cell.kind == "logic":
                    cell.kind = "register"
                elif stripped.startswith("clock_gating_integrated_cell"):
                    cell.kind = "gate"
            if pin is not None and depth == pin_at:
                attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;', stripped)
                if attribute:
                    key, value = attribute.groups()
                    if key == "direction":
                        pin["direction"] = value.strip()
                    elif key in ("capacitance", "rise_capacitance") and pin["capacitance"] is None:
                        pin["capacitance"] = float(value)
                    elif key == "clock" and value.strip() == "true":
                        pin["clock"] = True
                    elif key == "function":
                        pin["function"] = value.strip()
                if re.match(r'^timing\s*\(', stripped):
                    related = None
                    table   = None
            if pin is not None and depth == pin_at + 1:
                attribute = re.match(r'^related_pin\s*:\s*"?([^";]*)"?\s*;', stripped)
                if attribute:
                    related = attribute.group(1).strip()
                match = re.match(r'^cell_(rise|fall)\s*\(\s*(\w+)\s*\)', stripped)
                if match:
                    table = [match.group(2), None, None, [], match.group(1), False]
                    table_at = depth + 1
            if table is not None and depth == table_at:
                match = re.match(r'^index_([12])\s*\(\s*"([^"]*)"', stripped)
                if match:
                    table[int(match.group(1))] = [float(value) for value in match.group(2).split(",")]
                elif stripped.startswith("values") or table[5]:
                    table[5] = not stripped.endswith(");")
                    for row in re.findall(r'"([^"]*)"', stripped):
                        table[3].append([float(value) for value in row.split(",")])
        if template is not None and depth == 2:
            match = re.match(r'^index_([12])\s*\(\s*"([^"]*)"', stripped)
            if match:
                templates[template][int(match.group(1))] = [float(value) for value in match.group(2).split(",")]
        depth += line.count("{") - line.count("}")
        if table is not None and depth < table_at:
            slews  = table[1] or templates.get(table[0], {}).get(1)
            loads  = table[2] or templates.get(table[0], {}).get(2)
            owner  = [name for name, value in cell.pins.items() if value is pin]
            if slews and loads and related and owner:
                cell.ranges.setdefault((related, owner[0]), (min(slews), max(slews), min(loads), max(loads)))
                cell.tables[(related, owner[0], table[4])] = (slews, loads, table[3])
            table = None
        if pin is not None and depth < pin_at:
            pin = None
        if cell is not None and depth < cell_at:
            cell = None
        if template is not None and depth < 2:
            template = None
    for cell in cells.values():
        for name, pin in cell.pins.items():
            function = pin.get("function", "")
            if pin["direction"] == "output" and function:
                cell.inverts[name] = function.startswith("!") or function.startswith("(!")
    return cells


# ---- SPICE cell netlists ----------------------------------------------------

def read_subcircuits(path):
    if not os.path.isfile(path):
        stop(f"cell netlist {path} not found")
    subcircuits = {}
    lines = open(path, errors="replace").read().splitlines()
    for number, line in enumerate(lines):
        if line.lower().startswith(".subckt"):
            fields = line.split()
            pins = fields[2:]
            following = number + 1
            while following < len(lines) and lines[following].startswith("+"):
                pins += lines[following][1:].split()
                following += 1
            subcircuits[fields[1]] = [pin for pin in pins if "=" not in pin]
    return subcircuits


def read_bodies(path):
    bodies  = {}
    current = None
    for line in open(path, errors="replace"):
        fields = line.split()
        if not fields or fields[0].startswith("*"):
            continue
        if fields[0].lower() == ".subckt":
            current = fields[1]
            bodies[current] = []
        elif fields[0].lower() == ".ends":
            current = None
        elif current is not None:
            bodies[current].append(fields)
    return bodies


RAILS = {"VDD": "VDD", "VSS": "VSS"}


def input_model(cell, pin, body):
    """The transistors that a pin gates, and the gates that they drive

    A load cell is reduced to the devices whose gate is the pin, with their
    own nodes, and the devices that those nodes gate, held with source and
    drain on their bulk rail. The rest of the cell does not load the pin."""
    first  = [fields for fields in body if fields[0][0] in "Xx" and fields[2] == pin]
    if not first:
        return None
    driven = {node for fields in first for node in (fields[1], fields[3]) if node not in RAILS}
    second = [fields for fields in body if fields[0][0] in "Xx" and fields[2] in driven and fields not in first]
    others = [fields for fields in body if fields[0][0] not in "Xx"]
    if others:
        return None
    name  = f"{cell}__{pin}"
    lines = [f".subckt {name} {pin} VDD VSS"]
    for fields in first:
        lines.append(" ".join(fields))
    for fields in second:
        bulk = fields[4]
        lines.append(" ".join([fields[0], bulk, fields[2], bulk] + fields[4:]))
    lines.append(".ends")
    return name, "\n".join(lines)


# ---- Verilog netlists -------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = {}
        self.instances = {}
        self.assigns   = []


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text + " "):
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def net_expression(items):
    return "".join(value for _, value in items)


def read_verilog(path, modules):
    if not os.path.isfile(path):
        stop(f"netlist {path} not found")
    stream = list(tokens_of(open(path, errors="replace").read()))
    position = 0
    module = None
    while position < len(stream):
        kind, value = stream[position]
        if kind == "id" and value == "module":
            module = Module(stream[position + 1][1])
            modules[module.name] = module
            while stream[position] != ("symbol", ";"):
                position += 1
            position += 1
            continue
        if kind == "id" and value == "endmodule":
            module = None
            position += 1
            continue
        if module is None:
            position += 1
            continue
        if kind == "id" and value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            names = []
            while stream[position] != ("symbol", ";"):
                if stream[position][0] == "id" and stream[position][1] not in ("input", "output", "inout", "wire"):
                    names.append(stream[position][1])
                position += 1
            if value in ("input", "output", "inout"):
                for name in names:
                    module.ports[name] = value
            position += 1
            continue
        if kind == "id" and value == "assign":
            start = position
            while stream[position] != ("symbol", ";"):
                position += 1
            module.assigns.append(" ".join(token for _, token in stream[start + 1:position]))
            position += 1
            continue
        if kind == "id":
            cell = value
            position += 1
            if stream[position] == ("symbol", "#"):
                level = 0
                position += 1
                while True:
                    if stream[position] == ("symbol", "("):
                        level += 1
                    elif stream[position] == ("symbol", ")"):
                        level -= 1
                        if level == 0:
                            break
                    position += 1
                position += 1
            name = stream[position][1]
            position += 1
            if stream[position] != ("symbol", "("):
                stop(f"{path}: instance {name} of {cell} not understood")
            position += 1
            connections = {}
            while stream[position] != ("symbol", ")"):
                if stream[position] == ("symbol", "."):
                    pin = stream[position + 1][1]
                    position += 3
                    level = 1
                    items = []
                    while True:
                        if stream[position] == ("symbol", "("):
                            level += 1
                        elif stream[position] == ("symbol", ")"):
                            level -= 1
                            if level == 0:
                                break
                        items.append(stream[position])
                        position += 1
                    connections[pin] = net_expression(items) if items else None
                position += 1
            module.instances[name] = (cell, connections)
            while stream[position] != ("symbol", ";"):
                position += 1
            position += 1
            continue
        position += 1


# ---- Parasitics -------------------------------------------------------------

UNITS_C = {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9}
UNITS_R = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def unescape(name):
    return name.replace("\\", "")


def read_spef(path, wanted):
    # Only the nets in wanted are kept. Every line inside one of them must be
    # understood, since a skipped resistor or load would move the result.
    if not os.path.isfile(path):
        stop(f"parasitics {path} not found")
    names     = {}
    nets      = {}
    header    = {}
    current   = None
    delimiter = ":"

    def resolve(token):
        if token.startswith("*"):
            head, _, tail = token.partition(delimiter)
            mapped = names.get(head)
            if mapped is None:
                raise ValueError(f"name {head} not in the name map")
            return mapped + (delimiter + tail if tail else "")
        return unescape(token)

    with open(path, errors="replace") as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            key = fields[0]
            if current is False:
                if key == "*END":
                    current = None
                continue
            if current is None:
                if key == "*D_NET":
                    name = resolve(fields[1])
                    current = False
                    if name in wanted:
                        current = {"name": name, "pins": {}, "caps": [], "resistors": [], "section": None}
                elif key in ("*R_NET", "*D_PNET", "*R_PNET"):
                    stop(f"{path}:{number}: {key} nets are not understood")
                elif key.startswith("*") and key[1:].isdigit() and len(fields) == 2:
                    names[key] = unescape(fields[1])
                elif key in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
                    header[key] = (float(fields[1]), fields[2].upper())
                elif key == "*DELIMITER":
                    delimiter = fields[1]
                continue
            try:
                if key == "*END":
                    nets[current["name"]] = current
                    current = None
                elif key in ("*CONN", "*CAP", "*RES"):
                    current["section"] = key
                elif current["section"] == "*CONN" and key in ("*P", "*I"):
                    current["pins"][resolve(fields[1])] = fields[2]
                elif current["section"] == "*CAP" and len(fields) == 3:
                    current["caps"].append((resolve(fields[1]), float(fields[2])))
                elif current["section"] == "*CAP" and len(fields) == 4:
                    # Coupling to a neighbour is taken to ground, as static timing does
                    one, two = resolve(fields[1]), resolve(fields[2])
                    own = current["name"] + delimiter
                    node = one if one.startswith(own) or one in current["pins"] else two
                    current["caps"].append((node, float(fields[3])))
                elif current["section"] == "*RES" and len(fields) == 4:
                    current["resistors"].append((resolve(fields[1]), resolve(fields[2]), float(fields[3])))
                else:
                    raise ValueError("line not understood")
            except (ValueError, IndexError) as error:
                stop(f"{path}:{number}: net {current['name']}: {error}: {line.strip()}")
        if current:
            stop(f"{path}: net {current['name']} has no *END")
    for key in ("*C_UNIT", "*R_UNIT"):
        if key not in header:
            stop(f"{path}: no {key} line")
    c_scale, c_unit = header["*C_UNIT"]
    r_scale, r_unit = header["*R_UNIT"]
    if c_unit not in UNITS_C or r_unit not in UNITS_R:
        stop(f"{path}: units {c_unit} and {r_unit} not understood")
    for net in nets.values():
        net["caps"]      = [(node, value * c_scale * UNITS_C[c_unit]) for node, value in net["caps"]]
        net["resistors"] = [(one, two, value * r_scale * UNITS_R[r_unit]) for one, two, value in net["resistors"]]
        net["delimiter"] = delimiter
    return nets, delimiter


# ---- Clock tree -------------------------------------------------------------

class Stage:
    def __init__(self, key, driver, segments):
        self.key      = key
        self.driver   = driver
        self.segments = segments
        self.loads    = []
        self.children = []
        self.input    = None


def level_of(path):
    return path.split("/")[0] if "/" in path and path.split("/")[0] in PARTITION_INSTANCES else ""


PARTITION_INSTANCES = []


def trace_tree(modules, libraries):
    top = modules[TOP]
    partition = modules[PARTITION]
    for module in (top, partition):
        if CLOCK_PORT not in module.ports:
            stop(f"{module.name} has no port {CLOCK_PORT}")

    # Loads of every net at each level
    def load_map(module):
        loads = {}
        for name, (cell, connections) in module.instances.items():
            for pin, net in connections.items():
                if net is not None:
                    loads.setdefault(net, []).append((name, cell, pin))
        return loads

    top_loads       = load_map(top)
    partition_loads = load_map(partition)
    for module in (top, partition):
        if module.assigns:
            stop(f"{module.name} has assign statements, which this check does not follow: {module.assigns[0]}")
    for name, (cell, _) in top.instances.items():
        if cell == PARTITION:
            PARTITION_INSTANCES.append(name)
    PARTITION_INSTANCES.sort()

    stages = []
    unknown = set()

    # A flat net is a list of (prefix, net) segments joined at partition pins
    def grow(stage, prefix, net):
        stage.segments.append((prefix, net))
        loads = (partition_loads if prefix else top_loads).get(net, [])
        for name, cell, pin in loads:
            full = f"{prefix}/{name}" if prefix else name
            if stage.driver and full == stage.driver["instance"] and pin == stage.driver["output"]:
                continue
            if cell == PARTITION and not prefix:
                if pin != CLOCK_PORT:
                    stop(f"{net} reaches {name}/{pin}, not the partition's clock port")
                stage.joins.append(name)
                grow(stage, name, CLOCK_PORT)
                continue
            library = libraries.get(cell)
            if library is None:
                unknown.add(cell)
                continue
            direction = library.pins.get(pin, {}).get("direction")
            if direction != "input":
                stop(f"{full}/{pin} ({cell}) on clock net {net} is not an input")
            load = {"instance": full, "cell": cell, "pin": pin, "prefix": prefix, "local": name}
            outputs = [other for other, value in library.pins.items() if value["direction"] == "output"]
            inputs  = [other for other, value in library.pins.items() if value["direction"] == "input"]
            if library.kind == "register" and library.pins[pin]["clock"]:
                load["kind"] = "macro" if cell.startswith("RM_") else "register"
            elif library.kind == "gate" and library.pins[pin]["clock"] and len(outputs) == 1:
                load["kind"] = "pass"
            elif library.kind == "logic" and len(inputs) == 1 and len(outputs) == 1:
                load["kind"] = "pass"
            elif cell.startswith("RM_") and library.pins[pin]["clock"]:
                load["kind"] = "macro"
            elif library.kind == "logic" and not outputs:
                load["kind"] = "load"
                load["diode"] = True
            else:
                stop(f"clk_core reaches {full}/{pin} ({cell}), a cell that this check does not follow")
            if load["kind"] == "pass":
                load["output"] = outputs[0]
                load["inverts"] = library.inverts.get(outputs[0], False)
                # Dummy clock loads drive nothing
                driven = connections(prefix, name).get(outputs[0])
                if driven is None or len((partition_loads if prefix else top_loads).get(driven, [])) < 2:
                    load["kind"] = "load"
            stage.loads.append(load)

    def connections(prefix, instance):
        module = partition if prefix else top
        return module.instances[instance][1]

    root = Stage("port", None, [])
    root.joins = []
    grow(root, "", CLOCK_PORT)
    stages.append(root)
    pending = [root]
    while pending:
        stage = pending.pop()
        for load in stage.loads:
            if load["kind"] != "pass":
                continue
            net = connections(load["prefix"], load["local"]).get(load["output"])
            if net is None:
                stop(f"{load['instance']}/{load['output']} is not connected")
            driver = {"instance": load["instance"], "cell": load["cell"], "input": load["pin"],
                      "output": load["output"], "prefix": load["prefix"], "local": load["local"],
                      "inverts": load["inverts"]}
            child = Stage(load["instance"], driver, [])
            child.joins = []
            grow(child, load["prefix"], net)
            child.parent = stage
            stage.children.append(child)
            stages.append(child)
            pending.append(child)
    if unknown:
        stop(f"no Liberty cell for {', '.join(sorted(unknown))} on the clock tree")
    return stages


# ---- Stage decks ------------------------------------------------------------

def spice_name(text):
    return re.sub(r"[^A-Za-z0-9_]", "_", text)


class Network:
    """Nodes joined into sets"""

    def __init__(self):
        self.parent = {}

    def find(self, node):
        while self.parent.get(node, node) != node:
            node = self.parent[node]
        return node

    def join(self, one, two):
        self.parent.setdefault(one, one)
        self.parent.setdefault(two, two)
        first, second = self.find(one), self.find(two)
        if first != second:
            self.parent[second] = first


def pin_node(prefix, instance, pin, delimiter):
    return (prefix, f"{instance}{delimiter}{pin}")


def stage_network(stage, parasitics, scale):
    """Resistors and capacitors of the stage's nets, with its pins' nodes"""
    aliases   = Network()
    connected = Network()
    resistors = []
    caps      = []
    stage.spef_pins = set()
    for prefix, net in stage.segments:
        level = PARTITION if prefix else TOP
        nets, delimiter = parasitics[level]
        record = nets.get(net)
        if record is None:
            stop(f"{level} net {net} has no parasitics in the SPEF")
        factor = scale.get((level, net), 1.0)
        for one, two, value in record["resistors"]:
            resistors.append(((prefix, one), (prefix, two), value * factor))
            connected.join((prefix, one), (prefix, two))
        for node, value in record["caps"]:
            caps.append(((prefix, node), value * factor))
        stage.delimiter = delimiter
        stage.spef_pins |= {(prefix, node) for node in record["pins"]}
    for instance in stage.joins:
        outside, inside = ("", f"{instance}{stage.delimiter}{CLOCK_PORT}"), (instance, CLOCK_PORT)
        aliases.join(outside, inside)
        connected.join(outside, inside)
    stage.connected = connected
    return aliases, resistors, caps


def build_deck(batch, corner, paths, libraries, subcircuits, inputs, parasitics, scale, name, stretch=1,
               length=None):
    setting  = CORNERS[corner]
    supply   = setting["supply"]
    lines    = [f"* {name}: clk_core stages, {corner} corner ({setting['liberty']})",
                f".lib {paths['models']}/cornerMOSlv.lib {setting['section']}",
                f".lib {paths['models']}/cornerDIO.lib {setting['diodes']}",
                f".include {paths['cells']}",
                f".include {paths['inputs']}",
                f".temp {setting['temperature']}",
                ".option klu",
                f"vsupply vdd 0 {supply}"]
    measures = []
    longest  = 0.0
    for index, (stage, rising, shape) in enumerate(batch):
        tag = f"s{index}"
        network, resistors, caps = stage_network(stage, parasitics, scale)
        nodes = {}

        def node_of(key):
            root = network.find(key)
            if root not in nodes:
                nodes[root] = f"{tag}n{len(nodes)}"
            return nodes[root]

        # Driver
        if stage.driver is None:
            cell, input_pin, output_pin = PORT_DRIVER
            driver_node = node_of(("", CLOCK_PORT))
            prefix = ""
        else:
            cell       = stage.driver["cell"]
            input_pin  = stage.driver["input"]
            output_pin = stage.driver["output"]
            prefix     = stage.driver["prefix"]
            key = pin_node(prefix, stage.driver["local"], output_pin, stage.delimiter)
            if key not in stage.spef_pins:
                stop(f"driver {stage.driver['instance']}/{output_pin} not in the SPEF net {stage.segments[0][1]}")
            driver_node = node_of(key)
        if cell not in subcircuits:
            stop(f"cell {cell} has no SPICE netlist")
        start  = 0.05e-9
        points = waveform(shape)
        shift  = start - points[0][0]
        curve  = " ".join(f"{time + shift:.5e} {(share if rising else 1 - share) * supply:.4f}"
                          for time, share in points)
        lines.append(f"v{tag} {tag}in 0 pwl(0 {(0 if rising else 1) * supply:.4f} {curve})")
        lines.append(tied_instance(f"x{tag}d", cell, subcircuits[cell], libraries[cell],
                                   {input_pin: f"{tag}in", output_pin: driver_node}, tag + "d"))
        stage.middle = shift
        longest = max(longest, points[-1][0] + shift)

        # Wires
        for number, (one, two, value) in enumerate(resistors):
            lines.append(f"r{tag}_{number} {node_of(one)} {node_of(two)} {max(value, 1e-3):.6g}")
        for number, (node, value) in enumerate(caps):
            if value > 0:
                lines.append(f"c{tag}_{number} {node_of(node)} 0 {value:.6g}")

        # Loads
        probes = [("driver", driver_node, output_pin)]
        for number, load in enumerate(stage.loads):
            key = pin_node(load["prefix"], load["local"], load["pin"], stage.delimiter)
            if key not in stage.spef_pins:
                stop(f"load {load['instance']}/{load['pin']} not in the SPEF of its net")
            if stage.connected.find(key) != stage.connected.find(driver_node_key(stage)):
                stop(f"load {load['instance']}/{load['pin']} has no resistive path to its driver")
            node = node_of(key)
            # The kit's antenna diode model stalls the time step at 125 C, and
            # a reverse-biased diode is only its junction capacitance anyway
            if load["kind"] == "macro" or load.get("diode"):
                capacitance = libraries[load["cell"]].pins[load["pin"]]["capacitance"]
                if capacitance is None:
                    stop(f"{load['cell']} pin {load['pin']} has no capacitance in its Liberty view")
                lines.append(f"c{tag}m{number} {node} 0 {capacitance * 1e-12:.6g}")
            else:
                if load["cell"] not in subcircuits:
                    stop(f"cell {load['cell']} has no SPICE netlist")
                model = inputs.get((load["cell"], load["pin"]))
                if model is None:
                    stop(f"cell {load['cell']} pin {load['pin']} gates no transistor in its SPICE netlist")
                lines.append(f"x{tag}l{number} {node} vdd 0 {model}")
            if load["kind"] != "load":
                probes.append((number, node, load["pin"]))
        for instance in stage.joins:
            probes.append((f"join:{instance}", node_of((instance, CLOCK_PORT)), CLOCK_PORT))
        edge   = "rise" if rising ^ stage_inverts(stage) else "fall"
        for probe, node, _ in probes:
            for label, share in SHAPE_LEVELS.items():
                level = share if edge == "rise" else 1 - share
                measures.append((f"{tag}_{label}_{spice_name(str(probe))}", index, probe, label))
                lines.append(f".meas tran {measures[-1][0]} when v({node})={level * supply:.4f} {edge}=1")
    stop_time = length or longest + setting["window"] * stretch * 1e-9
    lines += [f".tran 10p {stop_time:.4e}", ".end"]
    return "\n".join(lines) + "\n", measures


def whole_path(pin, result, corner, paths, libraries, subcircuits, inputs, parasitics, scale, work):
    """One path from the port in a single deck, every stage joined to the next

    Each following stage's driver takes its input from the node where the
    stage before it loads that pin, in place of that pin's input model and
    ramp, so the deck holds the path's real waveforms."""
    chain = path_stages(result[2])
    batch = [(stage, stage.rising, stage.shape_in) for stage in chain]
    name  = f"{corner}_path_{spice_name(pin[0])}_{pin[1]}"
    deck, measures = build_deck(batch, corner, paths, libraries, subcircuits, inputs, parasitics, scale, name,
                                length=result[0] * 1.3 + CORNERS[corner]["window"] * 1e-9)
    lines = deck.splitlines()
    for index in range(1, len(chain)):
        before = chain[index - 1]
        number = next(position for position, load in enumerate(before.loads)
                      if load["instance"] == chain[index].driver["instance"] and load["kind"] == "pass")
        model  = next(line for line in lines if line.startswith(f"xs{index - 1}l{number} "))
        node   = model.split()[1]
        lines  = [line for line in lines if line is not model and not line.startswith(f"vs{index} ")]
        lines  = [" ".join(node if field == f"s{index}in" else field for field in line.split())
                  if line.startswith(f"xs{index}d ") else line for line in lines]
    last   = chain[-1]
    number = next(position for position, load in enumerate(last.loads)
                  if (load["instance"], load["pin"]) == pin)
    wanted = f"s{len(chain) - 1}_m_{number}"
    values, problems, _ = run_deck("\n".join(lines) + "\n", os.path.join(work, name + ".sp"), paths["osdi"])
    if problems or wanted not in values:
        stop(f"{corner} whole-path deck of {pin[0]}/{pin[1]}: {', '.join(problems) or 'no crossing'}")
    return values[wanted] - chain[0].middle


def waveform(shape):
    """Times and shares of the swing of an edge, from its crossings"""
    early, low, high, late = shape
    first = early - (low - early) * SHAPE_LEVELS["c"] / (SHAPE_LEVELS["a"] - SHAPE_LEVELS["c"])
    last  = late + (late - high) * (1 - SHAPE_LEVELS["d"]) / (SHAPE_LEVELS["d"] - SHAPE_LEVELS["b"])
    return [(first, 0.0), (early, SHAPE_LEVELS["c"]), (low, SHAPE_LEVELS["a"]), (0.0, 0.5),
            (high, SHAPE_LEVELS["b"]), (late, SHAPE_LEVELS["d"]), (last, 1.0)]


def ramp_shape(slew):
    full = slew / (SLEW_HIGH - SLEW_LOW)
    return tuple((SHAPE_LEVELS[label] - 0.5) * full for label in "cabd")


def driver_node_key(stage):
    if stage.driver is None:
        return ("", CLOCK_PORT)
    return pin_node(stage.driver["prefix"], stage.driver["local"], stage.driver["output"], stage.delimiter)


def stage_inverts(stage):
    if stage.driver is None:
        return False
    return stage.driver.get("inverts", False)


def tied_instance(name, cell, pins, library, connected, tag):
    # Inputs off the clock are held where the clock passes: clock gates
    # enabled, flops out of reset, everything else low
    nodes = []
    for pin in pins:
        if pin in connected:
            nodes.append(connected[pin])
        elif pin in ("VDD", "VPWR"):
            nodes.append("vdd")
        elif pin in ("VSS", "VGND"):
            nodes.append("0")
        else:
            direction = library.pins.get(pin, {}).get("direction")
            if direction == "input":
                nodes.append("vdd" if pin in ("GATE", "RESET_B", "SET_B") else "0")
            elif direction == "output":
                nodes.append(f"{tag}_{spice_name(pin)}")
            else:
                stop(f"{cell} pin {pin} of its SPICE netlist is not in its Liberty view")
    return f"{name} {' '.join(nodes)} {cell}"


MEASURE = re.compile(r"^([sp]\d+_[mabcd]_\S+)\s*=\s*([-+0-9.eE]+)")


def run_deck(deck, path, osdi):
    with open(path, "w") as handle:
        loads = "".join(f"pre_osdi {model}\n" for model in osdi)
        handle.write(deck.replace(".end\n", f".control\n{loads}run\nquit\n.endc\n.end\n"))
    started = time.time()
    result = subprocess.run(["ngspice", "-b", path], capture_output=True, text=True, cwd=os.path.dirname(path),
                            env=dict(os.environ, OMP_NUM_THREADS="1"))
    output = result.stdout + result.stderr
    with open(path.replace(".sp", ".log"), "w") as log:
        log.write(output)
    values = {}
    for line in output.splitlines():
        match = MEASURE.match(line.strip())
        if match:
            values[match.group(1).lower()] = float(match.group(2))
    problems = []
    if result.returncode != 0:
        problems.append(f"ngspice exit {result.returncode}")
    for line in output.splitlines():
        for pattern in ("timestep too small", "singular matrix", "no convergence", "Error", "error:",
                        "Unknown model type", "unknown subckt"):
            # A measure without its crossing is judged by the caller
            if pattern in line and "measure" not in line:
                problems.append(pattern)
    return values, problems, time.time() - started


def simulate(stages, corner, paths, libraries, subcircuits, inputs, parasitics, scale, work, processes, keep):
    """Stage by stage from the port, each stage driven by its parent's waveform"""
    os.makedirs(work, exist_ok=True)

    # One thread a process, so that the process count bounds the cores
    with open(os.path.join(work, ".spiceinit"), "w") as handle:
        handle.write("set num_threads=1\n")
    root = stages[0]
    root.arrival_in = 0.0
    root.slew_in    = PORT_SLEW
    root.shape_in   = ramp_shape(PORT_SLEW)
    root.rising     = True
    results = {}
    cache   = {}
    ready   = [root]
    deck_count = 0
    seconds = 0.0
    while ready:
        # Partition stages repeat in every instance, so one simulation serves
        # every instance whose input waveform falls in the same bucket
        jobs = {}
        for stage in ready:
            key = (stage_identity(stage), stage.rising,
                   tuple(round(value / SHAPE_BUCKET) for value in stage.shape_in))
            stage.cache_key = key
            if key not in cache:
                jobs.setdefault(key, stage)
        batches = []
        pending = list(jobs.items())
        for start in range(0, len(pending), STAGES_PER_DECK):
            batches.append(pending[start:start + STAGES_PER_DECK])
        with concurrent.futures.ThreadPoolExecutor(max_workers=processes()) as pool:
            futures = {}
            for batch in batches:
                name = f"{corner}_{deck_count:04d}"
                deck_count += 1
                members = [(stage, stage.rising, tuple(value * SHAPE_BUCKET for value in key[2]))
                           for key, stage in batch]
                deck, measures = build_deck(members, corner, paths, libraries, subcircuits, inputs, parasitics,
                                            scale, name)
                future = pool.submit(run_deck, deck, os.path.join(work, name + ".sp"), paths["osdi"])
                futures[future] = (name, batch, members, measures)
            for future in concurrent.futures.as_completed(futures):
                name, batch, members, measures = futures[future]
                values, problems, elapsed = future.result()
                seconds += elapsed

                # A slow stage gets one run with a window five times as long
                if not problems and any(measure[0].lower() not in values for measure in measures):
                    deck, measures = build_deck(members, corner, paths, libraries, subcircuits, inputs,
                                                parasitics, scale, name, stretch=5)
                    values, problems, elapsed = run_deck(deck, os.path.join(work, name + "_long.sp"), paths["osdi"])
                    seconds += elapsed
                if problems:
                    stop(f"{corner} deck {name}: {', '.join(sorted(set(problems)))} (see {work}/{name}.log)")
                for index, (key, stage) in enumerate(batch):
                    middle = members[index][0].middle
                    found = {}
                    for measure, owner, probe, label in measures:
                        if owner != index:
                            continue
                        if measure.lower() not in values:
                            stop(f"{corner} deck {name}: no crossing at {probe_name(stage, probe)} "
                                 f"({label} level), stage driven by {stage.key}")
                        found.setdefault(probe, {})[label] = values[measure.lower()]
                    cache[key] = {probe: (times["m"] - middle, times["b"] - times["a"],
                                          tuple(times[label] - times["m"] for label in "cabd"))
                                  for probe, times in found.items()}
        following = []
        for stage in ready:
            measured = cache[stage.cache_key]
            stage.edge_out = "rise" if stage.rising ^ stage_inverts(stage) else "fall"
            delay, slew, _ = measured["driver"]
            stage.output = (stage.arrival_in + delay, slew)
            stage.probes = {}
            for probe, (delay, slew, shape) in measured.items():
                stage.probes[probe] = (stage.arrival_in + delay, slew, shape)
            for number, load in enumerate(stage.loads):
                if load["kind"] == "load":
                    continue
                arrival, slew, _ = stage.probes[number]
                results[(load["instance"], load["pin"])] = (arrival, slew, stage)
            for child in stage.children:
                number = next(index for index, load in enumerate(stage.loads)
                              if load["instance"] == child.driver["instance"] and load["kind"] == "pass")
                child.arrival_in, child.slew_in, child.shape_in = stage.probes[number]
                child.rising = (stage.edge_out == "rise")
                if keep(child):
                    following.append(child)
        ready = following
    return results, deck_count, seconds, len(cache)


def stage_identity(stage):
    if stage.driver is None:
        return "port"
    if stage.driver["prefix"]:
        return f"{PARTITION}:{stage.driver['local']}"
    return stage.driver["instance"]


def probe_name(stage, probe):
    if probe == "driver":
        return f"{stage.key} output"
    if isinstance(probe, int):
        load = stage.loads[probe]
        return f"{load['instance']}/{load['pin']}"
    return probe


# ---- Cells at a table point -------------------------------------------------

def table_points(corner, cells, paths, libraries, subcircuits, work):
    """Each driving cell at its table's second slew and load, SPICE against Liberty"""
    setting = CORNERS[corner]
    supply  = setting["supply"]
    lines   = [f"* cell delays at a Liberty table point, {corner} corner",
               f".lib {paths['models']}/cornerMOSlv.lib {setting['section']}",
               f".include {paths['cells']}",
               f".temp {setting['temperature']}",
               f"vsupply vdd 0 {supply}"]
    points = {}
    for index, (cell, input_pin, output_pin) in enumerate(sorted(cells)):
        table = libraries[cell].tables.get((input_pin, output_pin, "rise"))
        if table is None or len(table[0]) < 2 or len(table[1]) < 2 or len(table[2]) < 2:
            stop(f"{cell} has no rise delay table from {input_pin} to {output_pin}")
        slew, load, liberty = table[0][1], table[1][1], table[2][1][1]
        ramp = slew / (SLEW_HIGH - SLEW_LOW) * 1e-9
        lines.append(f"vp{index} p{index}in 0 pwl(0 0 50p 0 {50e-12 + ramp:.4e} {supply})")
        lines.append(tied_instance(f"xp{index}", cell, subcircuits[cell], libraries[cell],
                                   {input_pin: f"p{index}in", output_pin: f"p{index}out"}, f"p{index}"))
        lines.append(f"cp{index} p{index}out 0 {load * 1e-12:.6g}")
        lines.append(f".meas tran p{index}_m_delay when v(p{index}out)={supply / 2:.4f} rise=1")
        points[f"p{index}_m_delay"] = (cell, slew, load, liberty, 50e-12 + ramp / 2)
    lines += [f".tran 1p {4e-9 + setting['window'] * 1e-9:.4e}", ".end"]
    values, problems, _ = run_deck("\n".join(lines) + "\n", os.path.join(work, f"{corner}_table_points.sp"),
                                   paths["osdi"])
    if problems:
        stop(f"{corner} table point deck: {', '.join(sorted(set(problems)))}")
    result = {}
    for measure, (cell, slew, load, liberty, middle) in points.items():
        if measure not in values:
            stop(f"{corner} table point deck: no crossing at the output of {cell}")
        result[cell] = (slew, load, liberty, (values[measure] - middle) * 1e9)
    return result


# ---- Register sample --------------------------------------------------------

def output_edge(stage):
    rising = True
    for member in path_stages(stage):
        if member.driver and member.driver["inverts"]:
            rising = not rising
    return "rise" if rising else "fall"


def leaf(stage):
    return not stage.children and any(load["kind"] == "register" for load in stage.loads)


def sampled_leaves(stages, static, every):
    """Every n-th leaf stage by name, and those of each level's first and last register"""
    names = sorted({stage_identity(stage) for stage in stages if leaf(stage)})
    chosen = set(names[::every])
    extremes = {}
    for stage in stages:
        if not leaf(stage):
            continue
        for load in stage.loads:
            if load["kind"] != "register":
                continue
            arrival = static[(load["instance"], load["pin"])][output_edge(stage)][0]
            level = level_of(load["instance"]) or "top"
            first, last = extremes.get(level, ((None, None), (None, None)))
            if first[0] is None or arrival < first[0]:
                first = (arrival, stage_identity(stage))
            if last[0] is None or arrival > last[0]:
                last = (arrival, stage_identity(stage))
            extremes[level] = (first, last)
    for first, last in extremes.values():
        chosen |= {first[1], last[1]}
    return chosen


# ---- Static timing ----------------------------------------------------------

def static_timing(corner, pins, arguments, work):
    listing = os.path.join(work, f"sta_{corner}_pins.txt")
    output  = os.path.join(work, f"sta_{corner}.txt")
    with open(listing, "w") as handle:
        for prefix, instance, pin in pins:
            handle.write(f"{prefix}\t{instance}\t{pin}\n")
    environment = dict(os.environ,
                       LIBS=" ".join(getattr(arguments, f"{corner}_libs")),
                       PARTITION_NETLIST=arguments.partition_netlist, TOP_NETLIST=arguments.top_netlist,
                       PARTITION_SPEF=getattr(arguments, f"partition_{corner}_spef"),
                       TOP_SPEF=getattr(arguments, f"top_{corner}_spef"),
                       PINS=listing, OUTPUT=output)
    log = open(os.path.join(work, f"sta_{corner}.log"), "w")
    return subprocess.Popen(["sta", "-no_init", "-exit", os.path.join(ROOT, "scripts", "spice_offsets_sta.tcl")],
                            env=environment, stdout=log, stderr=subprocess.STDOUT), output


def read_static(output, corner):
    if not os.path.isfile(output):
        stop(f"static timing at the {corner} corner wrote no arrivals")
    arrivals = {}
    missing  = []
    for line in open(output):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "MISSING":
            missing.append("/".join(part for part in fields[1:] if part))
            continue
        prefix, instance, pin = fields[1:4]
        values = [None if value == "none" else float(value) * 1e-9 for value in fields[4:8]]
        full = f"{prefix}/{instance}" if prefix else instance
        arrivals[(full, pin)] = {"rise": (values[0], values[2]), "fall": (values[1], values[3])}
    if missing:
        stop(f"static timing at the {corner} corner does not find {len(missing)} pins, first {missing[0]}")
    return arrivals


# ---- Comparison -------------------------------------------------------------

def path_stages(stage):
    chain = []
    while stage is not None:
        chain.append(stage)
        stage = getattr(stage, "parent", None)
    return list(reversed(chain))


def driver_pins(stage):
    if stage.driver is None:
        return None, ("", CLOCK_PORT)
    return (stage.driver["instance"], stage.driver["input"]), (stage.driver["instance"], stage.driver["output"])


def stage_load(stage, libraries, parasitics, scale):
    _, _, caps = stage_network(stage, parasitics, scale)
    total = sum(value for _, value in caps)
    for load in stage.loads:
        capacitance = libraries[load["cell"]].pins[load["pin"]]["capacitance"] or 0.0
        total += capacitance * 1e-12
    return total


def explain(pin, result, static, edge_of, libraries, parasitics, scale, points):
    """The path's gap by cause, each with its largest stage"""
    arrival, _, last = result
    totals = {"cell": 0.0, "wire": 0.0}
    causes = {}
    chain = path_stages(last)
    for position, stage in enumerate(chain):
        input_pin, output_pin = driver_pins(stage)
        if position + 1 < len(chain):
            following = chain[position + 1]
            end_pin = (following.driver["instance"], following.driver["input"])
            spice_end = following.arrival_in
        else:
            end_pin = pin
            spice_end = arrival
        spice_in  = stage.arrival_in if stage.driver else 0.0
        spice_out = stage.output[0]
        static_in  = static[input_pin][edge_of(stage, "in")][0] if input_pin else 0.0
        static_out = static[output_pin][edge_of(stage, "out")][0]
        static_end = static[end_pin][edge_of(stage, "out")][0]

        # Static timing keeps no arrival at the port itself, so the port
        # driver and its net are taken as one cell delay
        if stage.driver is None and static_out is None:
            spice_out, static_out = spice_end, static_end
        if None in (static_in, static_out, static_end):
            return f"static timing gives no arrival on the stage of {stage.key}"
        parts = {"cell": ((spice_out - spice_in), (static_out - static_in)),
                 "wire": ((spice_end - spice_out), (static_end - static_out))}
        for part, (spice_delay, static_delay) in parts.items():
            gap = spice_delay - static_delay
            totals[part] += gap
            category, text = cause(part, stage, spice_delay, static_delay, input_pin, end_pin, static, edge_of,
                                   libraries, parasitics, scale, points)
            entry = causes.setdefault(category, [0.0, 0, None, ""])
            entry[0] += gap
            entry[1] += 1
            if entry[2] is None or abs(gap) > abs(entry[2]):
                entry[2], entry[3] = gap, text
    ranked = sorted(causes.items(), key=lambda item: -abs(item[1][0]))[:2]
    return (f"cells {totals['cell'] * 1e12:+.0f} ps, wires {totals['wire'] * 1e12:+.0f} ps over {len(chain)} "
            "stages; " + "; ".join(f"{category} {total * 1e12:+.0f} ps in {count} "
                                   f"{'stage' if count == 1 else 'stages'}, largest {text}"
                                   for category, (total, count, _, text) in ranked))


def cause(part, stage, spice_delay, static_delay, input_pin, end_pin, static, edge_of, libraries, parasitics,
          scale, points):
    cell = stage.driver["cell"] if stage.driver else PORT_DRIVER[0]
    name = stage.driver["instance"] if stage.driver else f"port driver {PORT_DRIVER[0]}"
    if part == "wire":
        return ("wire model", f"net of {name} to {end_pin[0]}/{end_pin[1]}, SPICE {ns(spice_delay * 1e9)} ns, "
                f"static timing {ns(static_delay * 1e9)} ns")
    static_slew = static[input_pin][edge_of(stage, "in")][1] if input_pin else 0.0
    spice_slew  = stage.slew_in
    load        = stage_load(stage, libraries, parasitics, scale)
    ranges      = libraries[cell].ranges.get((PORT_DRIVER[1] if not stage.driver else stage.driver["input"],
                                              PORT_DRIVER[2] if not stage.driver else stage.driver["output"]))
    text = (f"{name} ({cell}), cell delay SPICE {ns(spice_delay * 1e9)} ns, static timing "
            f"{ns(static_delay * 1e9)} ns, input slew SPICE {spice_slew * 1e12:.1f} ps, static timing "
            f"{static_slew * 1e12:.1f} ps, load {load * 1e15:.1f} fF")
    if ranges:
        low_slew, high_slew, low_load, high_load = ranges
        if static_slew * 1e9 < low_slew or static_slew * 1e9 > high_slew:
            return "Liberty table's range", f"{text}, slew index {low_slew * 1e3:.1f} to {high_slew * 1e3:.1f} ps"
        if load * 1e12 < low_load or load * 1e12 > high_load:
            return "Liberty table's range", f"{text}, load index {low_load * 1e3:.1f} to {high_load * 1e3:.1f} fF"
    if abs(spice_slew - static_slew) > 0.2 * max(static_slew, 1e-12):
        return "input slew", text
    if cell in points:
        slew, load, liberty, spice = points[cell]
        text += (f"; at the table point {slew * 1e3:.1f} ps, {load * 1e3:.1f} fF the Liberty table gives "
                 f"{liberty * 1e3:.1f} ps and the cell's netlist {spice * 1e3:.1f} ps")
    return "cell model", text


# ---- Main -------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    for corner in CORNERS:
        parser.add_argument(f"--partition-{corner}-spef")
        parser.add_argument(f"--top-{corner}-spef")
        parser.add_argument(f"--{corner}-libs", nargs="+")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--pdk", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2"))
    parser.add_argument("--scale-net", action="append", default=[],
                        help="LEVEL:NET=FACTOR, both R and C of one net scaled, for tests")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--run", default="unnamed")
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--sample", type=int, default=1,
                        help="simulate every n-th leaf stage of the register trees, and the extremes")
    arguments = parser.parse_args()
    started = time.time()

    corners = arguments.corners.split(",")
    for corner in corners:
        if corner not in CORNERS:
            stop(f"unknown corner {corner}")
        for option in (f"partition_{corner}_spef", f"top_{corner}_spef", f"{corner}_libs"):
            if not getattr(arguments, option):
                stop(f"--{option.replace('_', '-')} is not given")
    paths = {"models": os.path.join(arguments.pdk, "libs.tech", "ngspice", "models"),
             "osdi":   [os.path.join(arguments.pdk, "libs.tech", "ngspice", "osdi", model)
                        for model in ("psp103.osdi", "psp103_nqs.osdi")],
             "cells":  os.path.join(arguments.pdk, "libs.ref", "sg13g2_stdcell", "spice", "sg13g2_stdcell.spice")}
    for label in ("cornerMOSlv.lib", "sg13g2_moslv_mod.lib", "cornerDIO.lib", "diodes.lib"):
        if not os.path.isfile(os.path.join(paths["models"], label)):
            stop(f"model file {paths['models']}/{label} not found")
    for path in paths["osdi"] + [paths["cells"]]:
        if not os.path.isfile(path):
            stop(f"{path} not found")
    scale = {}
    for item in arguments.scale_net:
        match = re.fullmatch(r"(\w+):(.+)=([0-9.]+)", item)
        if not match:
            stop(f"--scale-net {item} not understood")
        scale[(match.group(1), match.group(2))] = float(match.group(3))
    os.makedirs(arguments.work, exist_ok=True)

    # Netlists and the tree
    modules = {}
    read_verilog(arguments.partition_netlist, modules)
    read_verilog(arguments.top_netlist, modules)
    for name in (TOP, PARTITION):
        if name not in modules:
            stop(f"module {name} not found in the netlists")
    subcircuits = read_subcircuits(paths["cells"])
    libraries = {corner: {} for corner in corners}
    for corner in corners:
        for path in getattr(arguments, f"{corner}_libs"):
            libraries[corner].update(read_liberty(path))
    stages = trace_tree(modules, libraries[corners[0]])

    # Input models of every load pin
    bodies = read_bodies(paths["cells"])
    inputs = {}
    models = []
    for stage in stages:
        for load in stage.loads:
            key = (load["cell"], load["pin"])
            if key in inputs or load["kind"] == "macro" or load.get("diode") or load["cell"] not in bodies:
                continue
            model = input_model(load["cell"], load["pin"], bodies[load["cell"]])
            if model:
                inputs[key] = model[0]
                models.append(model[1])
    paths["inputs"] = os.path.join(arguments.work, "input_models.spice")
    with open(paths["inputs"], "w") as handle:
        handle.write("* Input models of the clock tree's load pins\n" + "\n".join(models) + "\n")
    wanted = {TOP: set(), PARTITION: set()}
    for stage in stages:
        for prefix, net in stage.segments:
            wanted[PARTITION if prefix else TOP].add(net)
    for level, nets in scale:
        if nets not in wanted.get(level, ()):
            stop(f"--scale-net: {level} net {nets} is not on the clock tree")

    sinks = [(load["instance"], load["pin"], load["kind"]) for stage in stages for load in stage.loads
             if load["kind"] in ("register", "macro")]
    pins = set()
    for stage in stages:
        input_pin, output_pin = driver_pins(stage)
        for item in (input_pin, output_pin):
            if item:
                pins.add(item)
        for load in stage.loads:
            if load["kind"] != "load":
                pins.add((load["instance"], load["pin"]))

    def split(item):
        instance, pin = item
        level = level_of(instance)
        return (level, instance[len(level) + 1:] if level else instance, pin)

    # Static timing, both corners beside each other
    sessions = {corner: static_timing(corner, sorted(split(item) for item in pins), arguments, arguments.work)
                for corner in corners}

    static_read = {}

    def static_of(corner):
        if corner not in static_read:
            process, output = sessions[corner]
            if process.wait() != 0:
                stop(f"static timing at the {corner} corner failed (see {arguments.work}/sta_{corner}.log)")
            static_read[corner] = read_static(output, corner)
        return static_read[corner]

    # Static timing sessions count against the process limit while they run
    def spice_processes():
        running = sum(1 for process, _ in sessions.values() if process.poll() is None)
        return max(1, arguments.processes - running)

    report = []

    def say(line=""):
        report.append(line)
        print(line, flush=True)

    say(f"SPICE clock offsets of {TOP}, run {arguments.run}")
    say()
    say("Corners, each Liberty corner against the kit's MOS corner section")
    say(f"{'corner':<8} {'Liberty':<18} {'models':<8} {'supply':>7} {'temperature':>12}")
    for corner in corners:
        setting = CORNERS[corner]
        say(f"{corner:<8} {setting['liberty']:<18} {setting['section']:<8} {setting['supply']:>5.2f} V "
            f"{setting['temperature']:>10.0f} C")
    pin_stage = {(load["instance"], load["pin"]): stage for stage in stages for load in stage.loads}
    registers = {}
    for instance, pin, kind in sinks:
        if kind == "register":
            registers.setdefault(level_of(instance) or "top", []).append((instance, pin))
    say()
    say(f"Stages: {len(stages)} (drivers of clk_core nets, partition stages once per instance)")
    say(f"Registers: " + ", ".join(f"{level} {len(registers.get(level, []))}"
                                    for level in ["top"] + PARTITION_INSTANCES))
    say(f"Macro clock pins: {sum(1 for sink in sinks if sink[2] == 'macro')}")
    if arguments.sample > 1:
        say(f"Sample: every {arguments.sample}th leaf stage of the register trees, and those of each level's "
            f"earliest and latest register by static timing")
    for (level, net), factor in sorted(scale.items()):
        say(f"Scaled: {level} net {net}, resistance and capacitance times {factor:g} in SPICE only, "
            f"static timing reads the SPEF as written")

    for corner in corners:
        nets = {}
        for level, path in ((PARTITION, getattr(arguments, f"partition_{corner}_spef")),
                            (TOP, getattr(arguments, f"top_{corner}_spef"))):
            nets[level] = read_spef(path, wanted[level])
        for level in (TOP, PARTITION):
            absent = wanted[level] - set(nets[level][0])
            if absent:
                more = f" and {len(absent) - 1} more" if len(absent) > 1 else ""
                stop(f"{level} net {sorted(absent)[0]}{more} not in the {corner} SPEF")
        corner_started = time.time()
        # Leaf stages are chosen once static timing has given the extremes
        chosen = {}

        def keep(stage):
            if arguments.sample <= 1 or not leaf(stage):
                return True
            if not chosen:
                chosen.update(dict.fromkeys(sampled_leaves(stages, static_of(corner), arguments.sample)))
            return stage_identity(stage) in chosen

        results, decks, seconds, simulations = simulate(
            stages, corner, paths, libraries[corner], subcircuits, inputs, nets, scale,
            os.path.join(arguments.work, corner), spice_processes, keep)
        say()
        say(f"{corner} corner: {simulations} stage simulations in {decks} decks, "
            f"{time.time() - corner_started:.0f} s ({seconds:.0f} s of ngspice)")

        drivers = {(stage.driver["cell"], stage.driver["input"], stage.driver["output"])
                   for stage in stages if stage.driver} | {PORT_DRIVER}
        points = table_points(corner, drivers, paths, libraries[corner], subcircuits,
                              os.path.join(arguments.work, corner))
        say()
        say(f"Cell delays at a Liberty table point, {corner} corner, rising output")
        say(f"{'cell':<16} {'slew ps':>8} {'load fF':>8} {'Liberty ps':>10} {'SPICE ps':>9} {'%':>6}")
        for cell, (slew, load, liberty, spice) in sorted(points.items()):
            say(f"{cell:<16} {slew * 1e3:>8.1f} {load * 1e3:>8.1f} {liberty * 1e3:>10.1f} {spice * 1e3:>9.1f} "
                f"{(spice - liberty) / liberty * 100:>6.1f}")

        # The stages' error: a few paths simulated whole
        macros  = sorted(pin for pin in results if any(load["kind"] == "macro" and
                                                        (load["instance"], load["pin"]) == pin
                                                        for load in results[pin][2].loads))
        samples = [pin for pin in macros if level_of(pin[0])][:1] + [pin for pin in macros if not level_of(pin[0])][:1]
        for level in ["top"] + PARTITION_INSTANCES[:1]:
            pins = sorted((pin for pin in registers.get(level, []) if pin in results), key=lambda pin: results[pin][0])
            samples += [pins[0], pins[-1]] if pins else []
        say()
        say(f"Whole paths in one deck against the stages, {corner} corner, ns from the clk_core port")
        say(f"{'pin':<44} {'stages':>7} {'whole':>7} {'ps':>7}")
        for pin in samples:
            whole = whole_path(pin, results[pin], corner, paths, libraries[corner], subcircuits, inputs, nets,
                               scale, os.path.join(arguments.work, corner))
            say(f"{pin[0] + '/' + pin[1]:<44} {results[pin][0] * 1e9:>7.3f} {whole * 1e9:>7.3f} "
                f"{(results[pin][0] - whole) * 1e12:>7.1f}")

        static = static_of(corner)

        def edge_of(stage, side):
            if side == "in":
                return "rise" if stage.rising else "fall"
            return stage.edge_out

        def static_arrival(instance, pin):
            return static[(instance, pin)][output_edge(pin_stage[(instance, pin)])][0]

        report_corner(say, corner, results, static, registers, sinks, stages, static_arrival, edge_of,
                      libraries[corner], nets, scale, points)

    say()
    say(f"Run time {time.time() - started:.0f} s with at most {arguments.processes} processes")
    if failures:
        report.extend(f"FAIL: {failure}" for failure in failures)
        say(f"SPICE OFFSETS FAIL: {len(failures)} {'failure' if len(failures) == 1 else 'failures'}")
    else:
        say("SPICE OFFSETS PASS")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    sys.exit(1 if failures else 0)


def report_corner(say, corner, results, static, registers, sinks, stages, static_arrival, edge_of,
                  libraries, nets, scale, points):
    def row(name, spice, stat, note=""):
        gap = spice - stat
        share = gap / stat * 100 if stat else 0.0
        say(f"{name:<44} {spice * 1e9:>7.3f} {stat * 1e9:>7.3f} {gap * 1e12:>7.1f} {share:>6.1f}  {note}")
        return share

    def header(title):
        say()
        say(title)
        say(f"{'pin':<44} {'SPICE':>7} {'STA':>7} {'ps':>7} {'%':>6}")

    over = []

    # Partition entries
    header(f"Partition entry, {corner} corner, ns from the clk_core port")
    entries = {}
    for stage in stages:
        for instance in stage.joins:
            entries[instance] = stage.probes[f"join:{instance}"][0]
    for instance in PARTITION_INSTANCES:
        say(f"{instance + '/clk_core (SPICE only)':<44} {entries[instance] * 1e9:>7.3f}")
        roots = sorted((load["instance"], load["pin"]) for stage in stages for load in stage.loads
                       if load["prefix"] == instance and load["kind"] == "pass" and stage.joins)
        for pin in roots:
            share = row(f"{pin[0]}/{pin[1]}", results[pin][0], static_arrival(*pin), "partition root")
            if abs(share) > METHOD_LIMIT * 100:
                over.append(pin)

    # Macro clock pins
    header(f"Macro clock pins, {corner} corner, ns from the clk_core port")
    macros = sorted((instance, pin) for instance, pin, kind in sinks if kind == "macro")
    for pin in macros:
        level = level_of(pin[0])
        note = f"{results[pin][0] * 1e9 - entries[level] * 1e9:.3f} from {level}/clk_core" if level else ""
        share = row(f"{pin[0]}/{pin[1]}", results[pin][0], static_arrival(*pin), note)
        if abs(share) > METHOD_LIMIT * 100:
            over.append(pin)

    # Register means
    say()
    say(f"Register arrivals, {corner} corner, ns from the clk_core port")
    say(f"{'level':<10} {'registers':>12} {'SPICE mean':>10} {'STA mean':>9} {'ps':>7} {'%':>6} "
        f"{'SPICE first':>11} {'SPICE last':>10} {'over 5%':>8} {'mean from pin':>13}")
    means = {}
    register_over = []
    for level in ["top"] + PARTITION_INSTANCES:
        pins = registers.get(level, [])
        if not pins:
            fail(f"clk_core reaches no register in {level}")
            continue
        # A sample's mean is static timing's mean of every register plus
        # the sample's mean gap, which varies far less than the arrivals
        every = [static_arrival(*pin) for pin in pins]
        pins  = [pin for pin in pins if pin in results]
        spice = [results[pin][0] for pin in pins]
        stat  = [static_arrival(*pin) for pin in pins]
        static_mean = sum(every) / len(every)
        means[level] = (static_mean + (sum(spice) - sum(stat)) / len(pins), static_mean)
        count = 0
        for pin, one, two in zip(pins, spice, stat):
            if abs(one - two) > METHOD_LIMIT * two:
                count += 1
                register_over.append((abs(one - two) / two, pin))
        gap = means[level][0] - means[level][1]
        say(f"{level:<10} {f'{len(pins)} of {len(every)}':>12} {means[level][0] * 1e9:>10.3f} {means[level][1] * 1e9:>9.3f} "
            f"{gap * 1e12:>7.1f} {gap / means[level][1] * 100:>6.1f} {min(spice) * 1e9:>11.3f} "
            f"{max(spice) * 1e9:>10.3f} {count:>8} "
            f"{ns((means[level][0] - entries[level]) * 1e9) if level in entries else '-':>13}")

    # Offsets
    say()
    say(f"Offsets, {corner} corner, ns against the mean register arrival of the group's level")
    say(f"{'group':<18} {'plan':>7} {'window':>17} {'SPICE':>17} {'STA':>17} {'within':>6}")
    groups = {}
    for pin in macros:
        level = level_of(pin[0])
        group = f"{level} banks" if level else "top line buffers"
        reference = means.get(level or "top")
        if reference is None:
            continue
        groups.setdefault(group, []).append((results[pin][0] - reference[0], static_arrival(*pin) - reference[1]))
    for group in sorted(groups):
        plan = LINE_PLAN if group.startswith("top") else BANK_PLAN
        spice = [value[0] * 1e9 for value in groups[group]]
        stat  = [value[1] * 1e9 for value in groups[group]]
        within = "-"
        if corner == "slow":
            passed = all(abs(value - plan) <= TOLERANCE + 1e-9 for value in spice)
            within = "yes" if passed else "no"
            if not passed:
                fail(f"{group}: offset {min(spice):.3f} to {max(spice):.3f} ns by SPICE at the slow corner, "
                     f"window {plan - TOLERANCE:.3f} to {plan + TOLERANCE:.3f}")
        say(f"{group:<18} {plan:>7.3f} {plan - TOLERANCE:>7.3f} to {plan + TOLERANCE:>6.3f} "
            f"{min(spice):>7.3f} to {max(spice):>6.3f} {min(stat):>7.3f} to {max(stat):>6.3f} {within:>6}")

    # Causes
    say()
    say(f"Paths whose methods differ by more than {METHOD_LIMIT * 100:.0f}%, {corner} corner")
    register_over.sort(reverse=True)
    listed = over + [pin for _, pin in register_over[:5]]
    if not listed:
        say("none")
    for pin in listed:
        say(f"{pin[0]}/{pin[1]}: {explain(pin, results[pin], static, edge_of, libraries, nets, scale, points)}")
    if len(register_over) > 5:
        say(f"and {len(register_over) - 5} more registers")


if __name__ == "__main__":
    main()
