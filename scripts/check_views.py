#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import defaultdict
from pathlib import Path

TOP = "huahine_sss"
CORNERS = ("slow", "fast")

# The model must reproduce the block's own timing within 2 ps. Setup, hold and the clock tree come out of the
# same timer, graph and parasitics, and are printed to 0.01 ps. Clock-to-output comes from a table of the output
# driver's delay against its total load, which leaves out the resistance of the wire to the pin and is
# interpolated linearly between loads. That leaves about a picosecond at the budgeted load.
TOLERANCE_NS = 0.002

# The functional constraints' derates. Setup and hold in the model must carry them. The clock-to-output arcs
# are held to the derated block after the top's own late and early derates of the same size.
DERATE = {"max": 1.05, "min": 0.95}

# Each port group, the clock of its arcs and the arcs that at least one of its ports must have.
GROUPS = {
    "apb_": ("apb_clk", {"setup", "hold", "clock-to-output"}),
    "wave_": ("clk", {"setup", "hold", "clock-to-output"}),
    "gate_": ("clk", {"setup", "hold"}),
    "probe_": ("clk", {"clock-to-output"}),
    "scan_": (None, {"setup", "hold", "clock-to-output"}),
}
SCAN_CLOCKS = {f"scan_{way}[{index}]": "clk" if index < 7 else "apb_clk" for way in ("in", "out") for index in range(8)}

# Nominal conditions of each corner's cell library, which the model copies.
CONDITIONS = {"slow": (1.08, 125.0), "fast": (1.32, -40.0)}

failures = []
notes = []


def fail(message):
    failures.append(message)


def note(message):
    if message not in notes:
        notes.append(message)


def bus_name(pin):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, None)


# LEF
def read_lef(path):
    tokens = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0]
        tokens += [(word, number) for word in line.replace(";", " ; ").split()]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ValueError(f"{path}: unexpected end of file")
        word, number = tokens[position]
        if expected is not None and word != expected:
            raise ValueError(f"{path}:{number}: '{expected}' expected, '{word}' found")
        position += 1
        return word

    def statement():
        words = []
        while (word := take()) != ";":
            words.append(word)
        return words

    def rects(into):
        layer = None
        while True:
            word = take()
            if word == "END":
                return
            if word == "LAYER":
                layer, = statement()
            elif word == "RECT" and layer:
                into.append((layer, *(round(float(value), 3) for value in statement())))
            else:
                raise ValueError(f"{path}:{tokens[position - 1][1]}: '{word}' not understood")

    lef = {"pins": {}, "obs": []}
    while position < len(tokens):
        word = take()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif word == "UNITS":
            take("DATABASE"), take("MICRONS"), statement(), take("END"), take("UNITS")
        elif word == "MACRO":
            lef["macro"] = take()
            while (word := take()) != "END":
                if word == "FOREIGN":
                    lef["foreign"] = statement()
                elif word == "CLASS":
                    lef["class"] = statement()
                elif word == "SIZE":
                    width, by, height = statement()
                    lef["size"] = (round(float(width), 3), round(float(height), 3))
                elif word == "PIN":
                    name = take()
                    pin = lef["pins"][name] = {"rects": []}
                    while (word := take()) != "END":
                        if word in ("DIRECTION", "USE"):
                            pin[word.lower()], = statement()
                        elif word == "PORT":
                            rects(pin["rects"])
                        else:
                            raise ValueError(f"{path}:{tokens[position - 1][1]}: '{word}' not understood in PIN")
                    take(name)
                elif word == "OBS":
                    rects(lef["obs"])
                else:
                    raise ValueError(f"{path}:{tokens[position - 1][1]}: '{word}' not understood in MACRO")
            take(lef["macro"])
        elif word == "END":
            take("LIBRARY")
        else:
            raise ValueError(f"{path}:{tokens[position - 1][1]}: '{word}' not understood")
    if "macro" not in lef:
        raise ValueError(f"{path}: no MACRO")
    return lef


# LIBERTY
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = path.read_text()
    token = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.+\-!\[\]]+)|([(){}:;,])|(\\\n))', re.S)
    tokens = []
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ValueError(f"{path}:{text.count(chr(10), 0, position) + 1}: not understood")
        position = match.end()
        if match.group(1) or match.group(5):
            continue
        line = text.count("\n", 0, match.start()) + 1
        tokens.append((match.group(2) or match.group(3) or match.group(4), line))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise ValueError(f"{path}: unexpected end of file")
        word, line = tokens[index]
        if expected is not None and word != expected:
            raise ValueError(f"{path}:{line}: '{expected}' expected, '{word}' found")
        index += 1
        return word

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            follow = take()
            if follow == ":":
                words = []
                while (word := take()) != ";":
                    words.append(word)
                group.attributes[name] = " ".join(words).strip('"')
            elif follow == "(":
                arguments = []
                while (word := take()) != ")":
                    if word != ",":
                        arguments.append(word.strip('"'))
                after = take()
                if after == "{":
                    child = Group(name, arguments)
                    group.groups.append(child)
                    body(child)
                elif after == ";":
                    group.complex[name].append(arguments)
                else:
                    raise ValueError(f"{path}:{tokens[index - 1][1]}: '{after}' after {name}(...)")
            else:
                raise ValueError(f"{path}:{tokens[index - 1][1]}: '{follow}' after {name}")

    take("library")
    take("(")
    library = Group("library", [take()])
    take(")")
    take("{")
    body(library)
    if index != len(tokens):
        raise ValueError(f"{path}:{tokens[index][1]}: text after the library")
    return library


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def table_value(group, load):
    axis = numbers(group.complex["index_1"][0])
    values = numbers(group.complex["values"][0])
    if len(axis) != len(values) or len(axis) < 2:
        raise ValueError(f"table of {len(values)} values on an axis of {len(axis)}")
    at = min(max(bisect.bisect_left(axis, load), 1), len(axis) - 1)
    x0, x1 = axis[at - 1], axis[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (load - x0) / (x1 - x0)


def liberty_pins(library):
    cells = library.find("cell")
    if len(cells) != 1 or cells[0].arguments != [TOP]:
        raise ValueError(f"one cell {TOP} expected, found {[cell.arguments for cell in cells]}")
    types = {group.arguments[0]: group.attributes for group in library.find("type")}
    pins = {}
    buses = {}
    for pin in cells[0].find("pin"):
        pins[pin.arguments[0]] = pin
    for bus in cells[0].find("bus"):
        name = bus.arguments[0]
        bus_type = types[bus.attributes["bus_type"]]
        buses[name] = (int(bus_type["bit_from"]), int(bus_type["bit_to"]))
        for pin in bus.find("pin"):
            if "direction" not in pin.attributes:
                pin.attributes["direction"] = bus.attributes["direction"]
            pins[pin.arguments[0]] = pin
    return cells[0], pins, buses


# FACTS OF THE ROUTED DATABASE AND THE BLOCK TIMING
FIELDS = {"corner": 1, "block": 1, "die": 4, "bterm": 3, "bpin": 6, "layer": 5, "parasitics": 4,
          "clock_tree": 5, "input": 9, "through": 5, "output": 11, "end": 0}


def read_facts(path):
    facts = defaultdict(list)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        kind, *fields = line.split("\t")
        if FIELDS.get(kind) != len(fields):
            raise ValueError(f"{path}:{number}: record not understood")
        facts[kind].append(fields)
    if "end" not in facts:
        raise ValueError(f"{path}: the session did not finish")
    return facts


# LAYOUT AGAINST THE LEF
def check_abstract(lef, facts):
    block, = facts["block"][0]
    if lef["macro"] != block or lef.get("foreign", [None])[0] != block or lef.get("class") != ["BLOCK"]:
        fail(f"LEF macro {lef['macro']} is not a block named {block}")
    x0, y0, x1, y1 = (float(value) for value in facts["die"][0])
    if (x0, y0) != (0.0, 0.0) or lef.get("size") != (round(x1, 3), round(y1, 3)):
        fail(f"LEF size {lef.get('size')} differs from the die {x1} x {y1}")

    bterms = {name: (direction, use) for name, direction, use in facts["bterm"]}
    boxes = defaultdict(list)
    for name, layer, *box in facts["bpin"]:
        boxes[name].append((layer, *(round(float(value), 3) for value in box)))
    if set(lef["pins"]) != set(bterms):
        fail(f"LEF pins differ from the layout: only in the LEF {sorted(set(lef['pins']) - set(bterms))}, "
             f"only in the layout {sorted(set(bterms) - set(lef['pins']))}")
    for name, pin in lef["pins"].items():
        if name not in bterms:
            continue
        direction, use = bterms[name]
        if pin.get("direction") != direction:
            fail(f"LEF pin {name} is {pin.get('direction')}, the layout's {direction}")
        if pin.get("use") != ("SIGNAL" if use in ("SIGNAL", "CLOCK") else use):
            fail(f"LEF pin {name} is used as {pin.get('use')}, the layout's {use}")
        if sorted(pin["rects"]) != sorted(boxes[name]):
            fail(f"LEF pin {name} shapes {sorted(pin['rects'])} differ from the layout's {sorted(boxes[name])}")
        if use in ("POWER", "GROUND"):
            continue
        sides = lambda rects: {side for _, a0, b0, a1, b1 in rects for side, touch in
                               (("west", a0 == x0), ("east", a1 == x1), ("south", b0 == y0), ("north", b1 == y1)) if touch}
        if len(sides(boxes[name])) != 1:
            fail(f"pin {name} is on edges {sorted(sides(boxes[name]))} of the layout, one expected")
        elif sides(pin["rects"]) != sides(boxes[name]):
            fail(f"LEF pin {name} is on edges {sorted(sides(pin['rects']))}, the layout's {sorted(sides(boxes[name]))}")

    occupied = {layer: tuple(float(value) for value in box) for layer, *box in facts["layer"]}
    obstructed = defaultdict(list)
    for layer, *box in lef["obs"]:
        obstructed[layer].append(box)
    if set(obstructed) != set(occupied):
        fail(f"LEF obstructs layers {sorted(obstructed)}, the layout draws on {sorted(occupied)}")
    for layer, (a0, b0, a1, b1) in occupied.items():
        if not any(c0 <= a0 and d0 <= b0 and c1 >= a1 and d1 >= b1 for c0, d0, c1, d1 in obstructed.get(layer, [])):
            fail(f"the layout's shapes on {layer} ({a0}, {b0}) to ({a1}, {b1}) are not inside one obstruction")
    drawn = set(occupied) | {layer for pin in lef["pins"].values() for layer, *box in pin["rects"]}
    if drawn - set(occupied):
        fail(f"LEF pins on layers {sorted(drawn - set(occupied))} that the layout does not use")
    # A top-level router reads the abstract, so each layer that the block draws on is obstructed over the whole
    # outline by one rectangle, and no strip of the block is left open to the top's wires.
    for layer, boxes_on_layer in obstructed.items():
        for c0, d0, c1, d1 in boxes_on_layer:
            if c0 < x0 or d0 < y0 or c1 > x1 or d1 > y1:
                fail(f"LEF obstruction on {layer} reaches outside the die")
        if not any(tuple(box) == (x0, y0, round(x1, 3), round(y1, 3)) for box in boxes_on_layer):
            c0, d0 = min(box[0] for box in boxes_on_layer), min(box[1] for box in boxes_on_layer)
            c1, d1 = max(box[2] for box in boxes_on_layer), max(box[3] for box in boxes_on_layer)
            fail(f"LEF obstruction on {layer} leaves part of the die open: it spans ({c0}, {d0}) to ({c1}, {d1}) "
                 f"of the die's ({x0}, {y0}) to ({x1}, {y1})")
    return bterms


# LIBERTY AND NETLIST AGAINST THE LEF
def check_pins(lef, pins, buses, label):
    signals = {name: pin for name, pin in lef["pins"].items() if pin.get("use") == "SIGNAL"}
    supplies = {name for name, pin in lef["pins"].items() if pin.get("use") in ("POWER", "GROUND")}
    for name in sorted(supplies & set(pins)):
        note(f"{label}: supply pin {name} is a plain {pins[name]} pin")
    if set(pins) - supplies != set(signals):
        fail(f"{label}: pins differ from the LEF: only in {label} {sorted(set(pins) - set(signals) - supplies)}, "
             f"only in the LEF {sorted(set(signals) - set(pins))}")
    for name, pin in signals.items():
        if name in pins and pins[name] != pin["direction"].lower():
            fail(f"{label}: pin {name} is {pins[name]}, the LEF's {pin['direction']}")
    ranges = defaultdict(list)
    for name in signals:
        base, index = bus_name(name)
        if index is not None:
            ranges[base].append(index)
    lef_buses = {base: (max(indices), min(indices)) for base, indices in ranges.items()}
    for base, indices in ranges.items():
        if sorted(indices) != list(range(min(indices), max(indices) + 1)):
            fail(f"LEF bus {base} has gaps")
    if buses != lef_buses:
        fail(f"{label}: buses {sorted(buses.items())} differ from the LEF's {sorted(lef_buses.items())}")
    return supplies


def netlist_ports(path):
    text = path.read_text()
    match = re.search(rf"module\s+{TOP}\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not match:
        raise ValueError(f"{path}: module {TOP} not found")
    pins, buses = {}, {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              match.group(2), re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                left, right = (int(value) for value in width.strip("[]").split(":"))
                buses[name] = (left, right)
                for index in range(min(left, right), max(left, right) + 1):
                    pins[f"{name}[{index}]"] = direction
            else:
                pins[name] = direction
    return pins, buses


# TIMING MODEL AGAINST THE BLOCK
def check_timing(corner, library, facts, supplies, report):
    voltage, temperature = CONDITIONS[corner]
    if library.arguments != [f"{TOP}_{corner}"]:
        fail(f"{corner}: library {library.arguments} is not {TOP}_{corner}")
    if (float(library.attributes.get("nom_voltage", "nan")), float(library.attributes.get("nom_temperature", "nan"))) \
            != (voltage, temperature):
        fail(f"{corner}: library made at {library.attributes.get('nom_voltage')} V and "
             f"{library.attributes.get('nom_temperature')} C, not the corner's {voltage} V and {temperature} C")
    if facts["corner"][0][0] != corner:
        fail(f"{corner}: the block was timed at {facts['corner'][0][0]}")
    scale, unannotated, partial, loaded = facts["parasitics"][0]
    expected_scale = {"slow": "1.12", "fast": "0.88"}[corner]
    if scale != expected_scale or partial != "0" or loaded != "0":
        fail(f"{corner}: parasitics scaled by {scale} ({expected_scale} expected), {partial} nets partly and "
             f"{loaded} loaded nets wholly without parasitics")

    templates = {group.arguments[0]: group.attributes.get("variable_1") for group in library.find("lu_table_template")}
    cell, pins, buses = liberty_pins(library)
    model = {}
    combinational = set()
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                side = "max" if kind == "setup_rising" else "min"
                for edge in ("rise", "fall"):
                    for table in timing.find(f"{edge}_constraint"):
                        model[("input", name, related, side, edge)] = numbers(table.complex["values"][0])[0]
            elif kind == "rising_edge":
                for edge in ("rise", "fall"):
                    for table in timing.find(f"cell_{edge}"):
                        if templates.get(table.arguments[0]) != "total_output_net_capacitance":
                            raise ValueError(f"{corner}: {name} table {table.arguments[0]} is not indexed by load")
                        model[("output", name, related, edge)] = (table, float(pin.attributes["capacitance"]))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for table in timing.find("cell_rise"):
                    model[("tree", name, kind[:3])] = numbers(table.complex["values"][0])[0]
            elif kind == "combinational":
                combinational.add((related, name))
            else:
                fail(f"{corner}: {name} has an arc of type {kind} that the check does not know")
    for name in supplies:
        if name in pins and (pins[name].find("timing") or float(pins[name].attributes.get("capacitance", 0))):
            fail(f"{corner}: supply pin {name} has timing or capacitance in the model")
    bare = sorted(name for name, pin in pins.items() if name not in supplies and not pin.find("timing"))
    if bare:
        note(f"{corner}: no arc at {', '.join(bare)}")

    # Setup and hold at the inputs
    block = {}
    for port, edge, clock, basis, side, margin, role, path_delay, endpoint in facts["input"]:
        if path_delay != "0":
            fail(f"{corner}: {port} reaches {endpoint} under a path delay exception, which the model does not see")
        key = ("input", port, clock, side, edge)
        value = float(margin)
        block.setdefault(basis, {})
        block[basis][key] = max(value, block[basis].get(key, value))
    block.setdefault("model", {})
    block.setdefault("derated", {})
    through = {(port, output) for port, edge, output, basis, side in facts["through"] if basis == "model"}
    if through != combinational:
        fail(f"{corner}: paths from inputs to outputs {sorted(through)} differ from the model's {sorted(combinational)}")

    # Clock-to-output at the budgeted load and with none, and the earliest output change
    outputs = defaultdict(dict)
    for port, edge, clock, basis, side, load, external, arrival, clock_arrival, start, register in facts["output"]:
        outputs[(port, clock, edge)][(basis, side, load)] = (float(arrival), float(external), float(clock_arrival),
                                                            float(start), register)

    rows = defaultdict(lambda: defaultdict(list))

    def compare(group, what, model_value, block_value):
        difference = model_value - block_value
        rows[group][what].append(difference)
        return abs(difference) <= TOLERANCE_NS

    def group_of(name):
        for prefix in GROUPS:
            if name.startswith(prefix):
                return prefix + "*"
        return name

    expected_inputs = {key for key in model if key[0] == "input"}
    if expected_inputs != set(block["model"]):
        fail(f"{corner}: setup and hold arcs differ from the block's checks: only in the model "
             f"{sorted(expected_inputs - set(block['model']))[:6]}, only in the block "
             f"{sorted(set(block['model']) - expected_inputs)[:6]}")
    if set(block["derated"]) != set(block["model"]):
        fail(f"{corner}: the derated block reaches other input checks than the underated one")

    # A model value below the derated block's would let the top pass a path that the block fails.
    for key in sorted(expected_inputs & set(block["derated"])):
        _, port, clock, side, edge = key
        what = "setup" if side == "max" else "hold"
        derated = block["derated"][key]
        difference = model[key] - derated
        rows[group_of(port)][what].append(difference)
        if difference < -TOLERANCE_NS:
            fail(f"{corner}: {what} of {port} ({edge}) against {clock} is {model[key]:.5f} ns in the model, kinder "
                 f"than the derated block's {derated:.5f} ns")
        elif difference > TOLERANCE_NS:
            fail(f"{corner}: {what} of {port} ({edge}) against {clock} is {model[key]:.5f} ns in the model, more "
                 f"than {TOLERANCE_NS * 1000:.0f} ps above the derated block's {derated:.5f} ns")
        if key in block["model"]:
            rows[group_of(port)][f"{what}, margin over the underated block"].append(model[key] - block["model"][key])

    expected_outputs = {key[1:] for key in model if key[0] == "output"}
    if expected_outputs != set(outputs):
        fail(f"{corner}: clock-to-output arcs differ from the block's paths: only in the model "
             f"{sorted(expected_outputs - set(outputs))[:6]}, only in the block {sorted(set(outputs) - expected_outputs)[:6]}")
    for port, clock, edge in sorted(expected_outputs & set(outputs)):
        table, own_load = model[("output", port, clock, edge)]
        found = outputs[(port, clock, edge)]
        for basis, side, load in (("model", "max", "sdc"), ("model", "max", "none"), ("model", "min", "sdc"),
                                  ("derated", "max", "sdc"), ("derated", "min", "sdc")):
            if (basis, side, load) not in found:
                fail(f"{corner}: no {basis} {side} path to {port} ({edge}) at load {load}")
                continue
            arrival, external, clock_arrival, start, register = found[(basis, side, load)]
            value = table_value(table, own_load + external)
            group = group_of(port)
            if basis == "model" and side == "max":
                label = "clock-to-output" if load == "sdc" else "clock-to-output, unloaded"
                if not compare(group, label, value, arrival):
                    fail(f"{corner}: clock-to-output of {port} ({edge}) at {external * 1000:.1f} fF is {value:.5f} ns in "
                         f"the model, {arrival:.5f} ns in the block")
            elif basis == "model":
                # The model has one clock-to-output for both, so the top's hold checks use it as the earliest change.
                if not compare(group, "earliest output change", value, arrival):
                    fail(f"{corner}: earliest change of {port} ({edge}) is {arrival:.5f} ns in the block, the model "
                         f"gives {value:.5f} ns")
            else:
                # The latest change must not come earlier in the model than in the block, nor the earliest later.
                derated = value * DERATE[side]
                difference = derated - arrival
                rows[group][f"clock-to-output {side}, derated model against derated block"].append(difference)
                if (difference < -TOLERANCE_NS) if side == "max" else (difference > TOLERANCE_NS):
                    fail(f"{corner}: {'latest' if side == 'max' else 'earliest'} change of {port} ({edge}) is "
                         f"{derated:.5f} ns in the model with the top's derate, kinder than the derated block's "
                         f"{arrival:.5f} ns")
                elif abs(difference) > TOLERANCE_NS:
                    fail(f"{corner}: {'latest' if side == 'max' else 'earliest'} change of {port} ({edge}) is "
                         f"{derated:.5f} ns in the model with the top's derate, more than "
                         f"{TOLERANCE_NS * 1000:.0f} ps from the derated block's {arrival:.5f} ns")
        if port == "probe_valid" and edge == "rise":
            arrival, external, clock_arrival, start, register = found[("model", "max", "sdc")]
            report.append(f"{corner}: probe_valid rises {arrival:.3f} ns after the clk pin's edge: clock arrival "
                          f"{clock_arrival:.3f} ns at {register}, clock-to-Q {start - clock_arrival:.3f} ns, "
                          f"then {arrival - start:.3f} ns to the pin; the model gives "
                          f"{table_value(table, own_load + external):.3f} ns at {external * 1000:.0f} fF")

    # Clock tree
    for clock, basis, sinks, early, late in facts["clock_tree"]:
        if basis != "model":
            continue
        for side, value in (("min", float(early)), ("max", float(late))):
            key = ("tree", clock, side)
            if key not in model:
                fail(f"{corner}: the model has no {side}_clock_tree_path at {clock}")
            elif not compare(clock, f"clock tree {side}", model[key], value):
                fail(f"{corner}: {side} clock tree path at {clock} is {model[key]:.5f} ns in the model, "
                     f"{value:.5f} ns over its {sinks} register and SRAM clock pins")
        report.append(f"{corner}: {clock} reaches {sinks} register and SRAM clock pins {float(early):.3f} to "
                      f"{float(late):.3f} ns after its pin, without derates")

    # Port groups
    for prefix, (clock, kinds) in GROUPS.items():
        members = [name for name in pins if name.startswith(prefix)]
        if not members:
            fail(f"{corner}: no port of group {prefix}*")
            continue
        found_kinds = set()
        for key in model:
            if key[0] in ("input", "output") and key[1].startswith(prefix):
                related = key[2]
                wanted = clock or SCAN_CLOCKS.get(key[1])
                if related != wanted:
                    fail(f"{corner}: {key[1]} has an arc against {related}, {wanted} expected")
                if key[0] == "output":
                    found_kinds.add("clock-to-output")
                else:
                    found_kinds.add("setup" if key[3] == "max" else "hold")
        if kinds - found_kinds:
            fail(f"{corner}: group {prefix}* has no {', '.join(sorted(kinds - found_kinds))} arc")

    for group in sorted(rows):
        for what in sorted(rows[group]):
            differences = rows[group][what]
            largest = max(differences, key=abs)
            report.append(f"{corner}\t{group}\t{what}\t{len(differences)}\t{min(differences) * 1000:+.2f}\t"
                          f"{max(differences) * 1000:+.2f}\t{largest * 1000:+.2f}")
    return pins, buses


# GDS
def check_gds(path, lef):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        fail(f"GDS top cells {tops}, {TOP} expected")
        return
    box = layout.top_cell().dbbox()
    width, height = lef["size"]
    if min(box.left, box.bottom) < -0.0005 or box.right > width + 0.0005 or box.top > height + 0.0005:
        fail(f"GDS extent {box} reaches outside the LEF outline {width} x {height}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("facts", type=Path, help="folder of the facts of each corner")
    parser.add_argument("report", type=Path)
    arguments = parser.parse_args()
    views = arguments.views
    report = []

    # FILES
    names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}_func.sdc", f"{TOP}_shift.sdc"]
    names += [f"{TOP}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    for name in names:
        if not (views / name).is_file() or (views / name).stat().st_size == 0:
            fail(f"view {views / name} is missing or empty")
    if failures:
        return finish(arguments.report, report)
    for mode, period in (("func", 7.69), ("shift", 40.0)):   # release 1.4's compute clock
        text = (views / f"{TOP}_{mode}.sdc").read_text()
        clocks = dict(re.findall(r"create_clock -name (\w+) -period ([\d.]+) ", text))
        if set(clocks) != {"clk", "apb_clk"} or float(clocks["clk"]) != period:
            fail(f"{mode} constraints create the clocks {clocks}, clk at {period} ns and apb_clk expected")

    try:
        lef = read_lef(views / f"{TOP}.lef")
        facts = {corner: read_facts(arguments.facts / f"facts_{corner}.tsv") for corner in CORNERS}
        check_abstract(lef, facts["slow"])
        netlist, netlist_buses = netlist_ports(views / f"{TOP}.v")
        supplies = check_pins(lef, netlist, netlist_buses, "netlist")
        for corner in CORNERS:
            library = read_liberty(views / f"{TOP}_{corner}.lib")
            cell, pins, buses = liberty_pins(library)
            check_pins(lef, {name: pin.attributes.get("direction") for name, pin in pins.items()}, buses,
                       f"{corner} Liberty")
            check_timing(corner, library, facts[corner], supplies, report)
        check_gds(views / f"{TOP}.gds", lef)
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"{type(error).__name__}: {error}")
    return finish(arguments.report, report)


def finish(path, report):
    lines = ["corner\tgroup\tcompared\tcount\tleast ps\tmost ps\tlargest ps"] + report
    lines += [f"NOTE {message}" for message in notes]
    lines += [f"FAIL {message}" for message in failures]
    lines.append(f"views: {'FAIL' if failures else 'PASS'}, {len(failures)} failures, tolerance "
                 f"{TOLERANCE_NS * 1000:.1f} ps")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-40:]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
