#!/usr/bin/env python3
"""DC current density of the supply grid, from the drop check's per-segment currents."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# The specification's target: under 70% of the limit at 1.25 times the power-virus power. The drop check runs
# at the workload's own power, so every current is scaled here.
POWER_SCALE = 1.25
SHARE_OF_LIMIT = 0.70

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 2.0
NEAREST_ROW_UM = 50.0
EPSILON = 1e-6


class CheckError(Exception):
    pass


# LEF

def lef_tokens(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    return re.findall(r'"[^"]*"|\S+', text)


def block_end(tokens, start, name):
    for index in range(start, len(tokens) - 1):
        if tokens[index].upper() == "END" and tokens[index + 1] == name:
            return index
    raise CheckError(f"no END {name} in LEF")


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def generated_via(rule):
    """Cut and metal rectangles of a via given by a via rule, centred on its origin."""
    cut_width, cut_height = rule["CUTSIZE"]
    bottom, cut, top = rule["LAYERS"]
    space_x, space_y = rule["CUTSPACING"]
    bottom_x, bottom_y, top_x, top_y = rule["ENCLOSURE"]
    rows, columns = (int(value) for value in rule.get("ROWCOL", (1, 1)))
    origin_x, origin_y = rule.get("ORIGIN", (0.0, 0.0))
    offset = rule.get("OFFSET", (0.0, 0.0, 0.0, 0.0))
    if "PATTERN" in rule:
        raise CheckError("a via with a cut PATTERN is not supported")
    width = columns * cut_width + (columns - 1) * space_x
    height = rows * cut_height + (rows - 1) * space_y
    left, low = origin_x - width / 2, origin_y - height / 2
    shapes = defaultdict(list)
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_width + space_x)
            y = low + row * (cut_height + space_y)
            shapes[cut].append((x, y, x + cut_width, y + cut_height))
    shapes[bottom].append((left - bottom_x + offset[0], low - bottom_y + offset[1],
                           left + width + bottom_x + offset[0], low + height + bottom_y + offset[1]))
    shapes[top].append((left - top_x + offset[2], low - top_y + offset[3],
                        left + width + top_x + offset[2], low + height + top_y + offset[3]))
    return shapes


class Library:
    def __init__(self):
        self.layers = {}
        self.order = []
        self.vias = {}
        self.macros = {}

    def read(self, path):
        tokens = lef_tokens(path)
        index = 0
        while index < len(tokens):
            word = tokens[index].upper()
            if word == "LAYER" and index + 2 < len(tokens) and tokens[index + 2] != ";":
                name = tokens[index + 1]
                end = block_end(tokens, index + 2, name)
                self.read_layer(name, tokens[index + 2:end])
                index = end + 2
            elif word == "VIA" and index + 1 < len(tokens):
                name = tokens[index + 1]
                end = block_end(tokens, index + 2, name)
                self.vias[name] = self.read_via(tokens[index + 2:end])
                index = end + 2
            elif word == "MACRO":
                name = tokens[index + 1]
                end = block_end(tokens, index + 2, name)
                self.macros[name] = self.read_macro(name, tokens[index + 2:end])
                index = end + 2
            elif word in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                index = block_end(tokens, index + 2, tokens[index + 1]) + 2
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                index = block_end(tokens, index + 1, tokens[index]) + 2
            else:
                index += 1

    def read_layer(self, name, body):
        layer = {"type": None, "limit": None, "table": False}
        for statement in statements(body):
            key = statement[0].upper()
            if key == "TYPE":
                layer["type"] = statement[1].upper()
            elif key == "DCCURRENTDENSITY":
                if len(statement) == 3 and statement[1].upper() == "AVERAGE":
                    layer["limit"] = float(statement[2])
                else:
                    layer["table"] = True
        self.layers[name] = layer
        if layer["type"] in ("ROUTING", "CUT"):
            self.order.append(name)

    def read_via(self, body):
        shapes = defaultdict(list)
        rule = {}
        layer = None
        for statement in statements(body):
            key = statement[0].upper()
            values = [value for value in statement[1:] if value.upper() != "MASK"]
            if key == "LAYER":
                layer = statement[1]
            elif key == "RECT":
                numbers = [float(value) for value in values[-4:]]
                shapes[layer].append((min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                      max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
            elif key == "POLYGON":
                raise CheckError("a via drawn as a POLYGON is not supported")
            elif key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                rule[key] = [float(value) for value in statement[1:]]
            elif key == "LAYERS":
                rule[key] = statement[1:]
            elif key == "PATTERN":
                rule[key] = statement[1:]
        return generated_via(rule) if "CUTSIZE" in rule else shapes

    def read_macro(self, name, body):
        macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
        index = 0
        while index < len(body):
            word = body[index].upper()
            if word == "SIZE":
                macro["size"] = (float(body[index + 1]), float(body[index + 3]))
                index += 4
            elif word == "ORIGIN":
                macro["origin"] = (float(body[index + 1]), float(body[index + 2]))
                index += 3
            elif word == "PIN":
                pin = body[index + 1]
                end = block_end(body, index + 2, pin)
                macro["pins"][pin] = self.read_pin(name, body[index + 2:end])
                index = end + 2
            elif word == "OBS":
                end = index + 1
                while body[end].upper() != "END":
                    end += 1
                index = end + 1
            else:
                index += 1
        if macro["size"] is None:
            raise CheckError(f"macro {name} has no SIZE")
        return macro

    def read_pin(self, macro, body):
        shapes = []
        layer = None
        for statement in statements(body):
            while len(statement) > 1 and statement[0].upper() in ("PORT", "END"):
                statement = statement[1:]
            key = statement[0].upper()
            if key == "LAYER":
                layer = statement[1]
            elif key == "RECT":
                values = [value for value in statement[1:] if value.upper() != "MASK"]
                numbers = [float(value) for value in values[-4:]]
                shapes.append((layer, (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))
            elif key == "POLYGON":
                raise CheckError(f"a pin of {macro} is drawn as a POLYGON, which is not supported")
            elif key == "VIA":
                via_x, via_y, name = float(statement[-3]), float(statement[-2]), statement[-1]
                for via_layer, rects in self.vias.get(name, {}).items():
                    shapes.extend((via_layer, shift(rect, via_x, via_y)) for rect in rects)
        return shapes

    def adjacent_cut(self, lower, upper):
        if lower not in self.order or upper not in self.order:
            return None
        first, second = sorted((self.order.index(lower), self.order.index(upper)))
        if second - first != 2 or self.layers[self.order[first + 1]]["type"] != "CUT":
            return None
        return self.order[first + 1]


# Geometry

def shift(rect, x, y):
    return (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)


def orient_point(x, y, orient):
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FW": (y, x), "FS": (x, -y), "FE": (-y, -x),
    }[orient]


def orient_rect(rect, orient):
    x0, y0 = orient_point(rect[0], rect[1], orient)
    x1, y1 = orient_point(rect[2], rect[3], orient)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def place_rect(rect, macro, x, y, orient):
    """A macro's rectangle on the die: turned by the orientation, with the turned outline's corner at (x, y)."""
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    outline = orient_rect((0.0, 0.0, width, height), orient)
    turned = orient_rect(shift(rect, origin_x, origin_y), orient)
    return shift(turned, x - outline[0], y - outline[1])


# DEF

class Layout:
    def __init__(self):
        self.units = 1000.0
        self.vias = {}
        self.components = {}
        self.pins = defaultdict(list)
        self.nets = {}

    def um(self, value):
        return float(value) / self.units


def def_statements(stream, section):
    lines = []
    for line in stream:
        text = line.strip()
        if text.startswith("END " + section):
            return
        if not text:
            continue
        lines.append(text)
        if text.endswith(";"):
            yield " ".join(lines).split()
            lines = []
    raise CheckError(f"DEF ends inside {section}")


def read_def(path, wanted, library):
    layout = Layout()
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout.units = float(words[3])
            elif words[0] == "VIAS":
                for tokens in def_statements(stream, "VIAS"):
                    read_def_via(layout, tokens)
            elif words[0] == "COMPONENTS":
                for tokens in def_statements(stream, "COMPONENTS"):
                    read_component(layout, tokens)
            elif words[0] == "PINS":
                for tokens in def_statements(stream, "PINS"):
                    read_def_pin(layout, tokens, wanted)
            elif words[0] == "SPECIALNETS":
                for tokens in def_statements(stream, "SPECIALNETS"):
                    if len(tokens) > 1 and tokens[1] in wanted:
                        layout.nets[tokens[1]] = read_special_net(layout, tokens, library)
    return layout


def read_def_via(layout, tokens):
    name = tokens[1]
    rule, shapes = {}, defaultdict(list)
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        key = tokens[index + 1]
        if key == "RECT":
            layer = tokens[index + 2]
            numbers = [layout.um(value) for value in tokens[index + 3:index + 11] if value not in "()"]
            shapes[layer].append((min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                  max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
            index += 3
        elif key == "POLYGON":
            raise CheckError(f"DEF via {name} is drawn as a POLYGON, which is not supported")
        elif key in ("CUTSIZE", "CUTSPACING", "ORIGIN"):
            rule[key] = [layout.um(value) for value in tokens[index + 2:index + 4]]
            index += 4
        elif key in ("ENCLOSURE", "OFFSET"):
            rule[key] = [layout.um(value) for value in tokens[index + 2:index + 6]]
            index += 6
        elif key == "ROWCOL":
            rule[key] = [int(value) for value in tokens[index + 2:index + 4]]
            index += 4
        elif key == "LAYERS":
            rule[key] = tokens[index + 2:index + 5]
            index += 5
        elif key == "PATTERN":
            rule[key] = tokens[index + 2]
            index += 3
        else:
            index += 2
    layout.vias[name] = generated_via(rule) if "CUTSIZE" in rule else shapes


def read_component(layout, tokens):
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER"):
            x, y, orient = layout.um(tokens[index + 2]), layout.um(tokens[index + 3]), tokens[index + 5]
            layout.components[tokens[1]] = (tokens[2], x, y, orient)
            return


def read_def_pin(layout, tokens, wanted):
    if "NET" not in tokens or tokens[tokens.index("NET") + 1] not in wanted:
        return
    net = tokens[tokens.index("NET") + 1]
    text = " ".join(tokens)
    ports = text.split("+ PORT") if "+ PORT" in text else [text]
    for port in ports:
        words = port.split()
        rects = []
        placement = None
        for index, word in enumerate(words):
            if word == "LAYER" and words[index - 1] == "+":
                numbers = [value for value in words[index + 2:] if value not in "()"]
                start = 0
                while not re.match(r"^-?\d", numbers[start]):
                    start += 2
                values = [layout.um(value) for value in numbers[start:start + 4]]
                rects.append((words[index + 1], (min(values[0], values[2]), min(values[1], values[3]),
                                                  max(values[0], values[2]), max(values[1], values[3]))))
            elif word == "POLYGON" and words[index - 1] == "+":
                raise CheckError(f"a pin of {net} is drawn as a POLYGON, which is not supported")
            elif word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                placement = (layout.um(words[index + 2]), layout.um(words[index + 3]), words[index + 5])
        if rects and placement is None:
            raise CheckError(f"a pin of {net} has shapes but no placement")
        for layer, rect in rects:
            x, y, orient = placement
            layout.pins[net].append((layer, shift(orient_rect(rect, orient), x, y)))


def read_special_net(layout, tokens, library):
    net = {"connections": [], "shapes": defaultdict(list), "cuts": defaultdict(list)}
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] == "(":
            net["connections"].append((tokens[index + 1], tokens[index + 2]))
            index += 4
        else:
            index += 1

    def add_via(name, x, y):
        shapes = layout.vias.get(name) or library.vias.get(name)
        if shapes is None:
            raise CheckError(f"via {name} is defined neither in the DEF nor in a LEF")
        for layer, rects in shapes.items():
            kind = library.layers.get(layer, {}).get("type")
            for rect in rects:
                placed = shift(rect, x, y)
                if kind == "CUT":
                    net["cuts"][layer].append(((placed[0] + placed[2]) / 2, (placed[1] + placed[3]) / 2))
                elif kind == "ROUTING":
                    net["shapes"][layer].append(placed)

    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            index += 2 if token == "SHIELD" else 1
            layer, width = tokens[index], layout.um(tokens[index + 1])
            index += 2
            while index < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            points = []
            while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
                if tokens[index] == "(":
                    end = tokens.index(")", index)
                    values = tokens[index + 1:end]
                    previous = points[-1] if points else (0.0, 0.0)
                    x = previous[0] if values[0] == "*" else layout.um(values[0])
                    y = previous[1] if values[1] == "*" else layout.um(values[1])
                    points.append((x, y))
                    index = end + 1
                elif tokens[index] == "DO":
                    raise CheckError("via arrays (DO ... BY ...) in special wiring are not supported")
                else:
                    add_via(tokens[index], *points[-1])
                    index += 1
            if width > 0:
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    if abs(x0 - x1) > EPSILON and abs(y0 - y1) > EPSILON:
                        raise CheckError(f"a diagonal wire on {layer} is not supported")
                    half = width / 2
                    if abs(y0 - y1) <= EPSILON:
                        net["shapes"][layer].append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
                    else:
                        net["shapes"][layer].append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
        elif token == "RECT" and tokens[index - 1] == "+":
            values = [layout.um(value) for value in tokens[index + 2:index + 10] if value not in "()"]
            net["shapes"][tokens[index + 1]].append((min(values[0], values[2]), min(values[1], values[3]),
                                                     max(values[0], values[2]), max(values[1], values[3])))
            index += 10
        elif token == "POLYGON" and tokens[index - 1] == "+":
            raise CheckError("a special wire drawn as a POLYGON is not supported")
        elif token == "VIA" and tokens[index - 1] == "+":
            name = tokens[index + 1]
            index += 2
            if tokens[index] not in ("(", "+", ";"):
                raise CheckError(f"a turned via {name} in special wiring is not supported")
            while index < len(tokens) and tokens[index] == "(":
                add_via(name, layout.um(tokens[index + 1]), layout.um(tokens[index + 2]))
                index += 4
        else:
            index += 1
    return net


# Metal of one net on each layer

def join(rects, axis):
    """Rectangles with equal extents across the axis that touch or overlap along it, joined into one."""
    across = 1 - axis
    groups = defaultdict(list)
    for rect in rects:
        groups[(round(rect[across], 4), round(rect[across + 2], 4))].append(rect)
    joined = []
    for group in groups.values():
        group.sort(key=lambda rect: rect[axis])
        current = list(group[0])
        for rect in group[1:]:
            if rect[axis] <= current[axis + 2] + EPSILON:
                current[axis + 2] = max(current[axis + 2], rect[axis + 2])
            else:
                joined.append(tuple(current))
                current = list(rect)
        joined.append(tuple(current))
    return joined


class Metal:
    def __init__(self):
        self.rects = defaultdict(list)
        self.buckets = defaultdict(lambda: defaultdict(list))

    def add(self, layer, rect):
        self.rects[layer].append(rect)

    def finish(self):
        """Join rectangles that continue one another with the same cross-section, then index them."""
        for layer, rects in self.rects.items():
            for axis in (0, 1):
                rects = join(rects, axis)
            self.rects[layer] = rects
            buckets = self.buckets[layer]
            for number, rect in enumerate(rects):
                for column in range(math.floor(rect[0] / BUCKET_UM), math.floor(rect[2] / BUCKET_UM) + 1):
                    for row in range(math.floor(rect[1] / BUCKET_UM), math.floor(rect[3] / BUCKET_UM) + 1):
                        buckets[(column, row)].append(number)

    def width_at(self, layer, x, y):
        """Short side of the widest rectangle under (x, y), or None where the net has no metal."""
        rects = self.rects[layer]
        widest = None
        for number in self.buckets[layer].get((math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM)), ()):
            x0, y0, x1, y1 = rects[number]
            if x0 - EPSILON <= x <= x1 + EPSILON and y0 - EPSILON <= y <= y1 + EPSILON:
                side = min(x1 - x0, y1 - y0)
                if widest is None or side > widest:
                    widest = side
        return widest


def net_metal(name, layout, library):
    net = layout.nets[name]
    metal = Metal()
    for layer, rects in net["shapes"].items():
        for rect in rects:
            metal.add(layer, rect)
    for layer, rect in layout.pins.get(name, []):
        metal.add(layer, rect)
    wildcards = {pin for instance, pin in net["connections"] if instance == "*"}
    explicit = [(instance, pin) for instance, pin in net["connections"] if instance not in ("*", "PIN")]
    members = []
    if wildcards:
        for instance, (master, *_rest) in layout.components.items():
            pins = library.macros.get(master, {}).get("pins", {})
            members.extend((instance, pin) for pin in wildcards if pin in pins)
    members.extend(explicit)
    missing = set()
    for instance, pin in members:
        if instance not in layout.components:
            raise CheckError(f"{name} connects to {instance}, which is not placed in the DEF")
        master, x, y, orient = layout.components[instance]
        macro = library.macros.get(master)
        if macro is None or pin not in macro["pins"]:
            missing.add(f"{master}/{pin}")
            continue
        for layer, rect in macro["pins"][pin]:
            if library.layers.get(layer, {}).get("type") == "ROUTING":
                metal.add(layer, place_rect(rect, macro, x, y, orient))
    if missing:
        raise CheckError(f"{name}: no LEF gives the pins {', '.join(sorted(missing)[:3])}")
    metal.finish()
    return metal


# Currents

def read_segments(path, library):
    wires, vias, unparsed = [], [], []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != HEADER:
            raise CheckError(f"{path} does not start with the header of analyze_power_grid -em_outfile")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != 7:
                    raise ValueError("not 7 fields")
                lower, upper = row[0], row[3]
                x0, y0, x1, y1, amps = (float(row[i]) for i in (1, 2, 4, 5, 6))
                if not all(math.isfinite(value) for value in (x0, y0, x1, y1, amps)):
                    raise ValueError("not a finite number")
                if lower == upper:
                    if library.layers.get(lower, {}).get("type") != "ROUTING":
                        raise ValueError(f"{lower} is not a routing layer")
                    wires.append((lower, x0, y0, x1, y1, abs(amps)))
                else:
                    cut = library.adjacent_cut(lower, upper)
                    if cut is None:
                        raise ValueError(f"{lower} and {upper} are not joined by one cut layer")
                    vias.append((cut, x0, y0, x1, y1, abs(amps)))
            except ValueError as error:
                unparsed.append(f"line {number}: {error}")
    return wires, vias, unparsed


def wire_width(metal, layer, x0, y0, x1, y1):
    """Narrowest width met along the segment.

    The solver slices the metal into rectangles and gives each connection the short side of its own, so the
    short side of the widest rectangle under a point stands for the width there. Abutted pieces, such as the
    rail of a row of pad fillers, have been joined before."""
    widths = []
    for shares in ((0.25, 0.5, 0.75), (0.0, 1.0)):
        for share in shares:
            width = metal.width_at(layer, x0 + share * (x1 - x0), y0 + share * (y1 - y0))
            if width is not None:
                widths.append(width)
        if widths:
            return min(widths)
    return None


def via_cuts(vias, cuts):
    """Cuts behind each via row: every cut of the net counts for the row nearest to it."""
    counts = [0] * len(vias)
    rows_by_layer = defaultdict(lambda: defaultdict(list))
    for number, (layer, x0, y0, x1, y1, _amps) in enumerate(vias):
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        rows_by_layer[layer][(math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM))].append((x, y, number))
    stray = 0
    for layer, centres in cuts.items():
        buckets = rows_by_layer.get(layer, {})
        for x, y in centres:
            column, row = math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM)
            best = None
            for ring in range(int(NEAREST_ROW_UM / BUCKET_UM) + 1):
                if best is not None and best[0] < (ring - 1) * BUCKET_UM:
                    break
                for dx in range(-ring, ring + 1):
                    for dy in range(-ring, ring + 1):
                        if max(abs(dx), abs(dy)) != ring:
                            continue
                        for row_x, row_y, number in buckets.get((column + dx, row + dy), ()):
                            distance = math.hypot(row_x - x, row_y - y)
                            if best is None or distance < best[0]:
                                best = (distance, number)
            if best is None:
                stray += 1
            else:
                counts[best[1]] += 1
    return counts, stray


def judge(path, layout, library, worst_count, failures):
    name = Path(path).name.removesuffix(".current.csv")
    if name not in layout.nets:
        failures.append(f"{path}: the DEF has no special net {name}")
        return
    wires, vias, unparsed = read_segments(path, library)
    if unparsed:
        failures.append(f"{path}: lines not understood: {len(unparsed)}, first {unparsed[0]}")
    if not wires and not vias:
        failures.append(f"{path}: no segments")
        return
    metal = net_metal(name, layout, library)
    counts, stray = via_cuts(vias, layout.nets[name]["cuts"])

    results = defaultdict(list)
    no_metal, no_cut = [], 0
    for layer, x0, y0, x1, y1, amps in wires:
        if amps == 0.0:
            results[layer].append((0.0, None))
            continue
        width = wire_width(metal, layer, x0, y0, x1, y1)
        if width is None or width <= 0.0:
            no_metal.append(f"{layer} ({x0:.3f}, {y0:.3f}) - ({x1:.3f}, {y1:.3f})")
            continue
        density = POWER_SCALE * amps * 1e3 / width
        results[layer].append((density, (x0, y0, x1, y1, amps, width, "um")))
    for (layer, x0, y0, x1, y1, amps), cuts in zip(vias, counts):
        if cuts == 0:
            # No cut lies nearer to this row than to another, so the row is taken as a single cut.
            no_cut += 1
            cuts = 1
        density = POWER_SCALE * amps * 1e3 / cuts
        results[layer].append((density, (x0, y0, x1, y1, amps, cuts, "cuts")))
    if no_metal:
        failures.append(f"{name}: segments on no metal of the net: {len(no_metal)}, first {no_metal[0]}")

    print(f"{name}: {len(wires)} wire and {len(vias)} via segments from {path}")
    print(f"  {sum(counts)} cuts matched to via segments, {stray} cuts further than {NEAREST_ROW_UM:g} um from any, "
          f"{no_cut} via segments taken as one cut")
    print(f"  currents scaled by {POWER_SCALE:g}, each against {100 * SHARE_OF_LIMIT:g}% of its layer's limit")
    print(f"  {'layer':<10} {'limit':>14} {'segments':>9} {'worst':>8}")
    order = {layer: position for position, layer in enumerate(library.order)}
    for layer in sorted(results, key=lambda layer: order.get(layer, 0)):
        entry = library.layers[layer]
        unit = "mA/um" if entry["type"] == "ROUTING" else "mA/cut"
        if entry["table"]:
            failures.append(f"{name}: {layer} gives DCCURRENTDENSITY as a table, which is not supported")
            continue
        if entry["limit"] is None:
            failures.append(f"{name}: {layer} has no DCCURRENTDENSITY in the LEF")
            continue
        limit = entry["limit"]
        ranked = sorted(results[layer], key=lambda result: result[0], reverse=True)
        print(f"  {layer:<10} {limit:>8g} {unit:<6}{len(ranked):>9} {100 * ranked[0][0] / limit:>7.1f}%")
        for density, detail in ranked[:worst_count]:
            if detail is None:
                break
            x0, y0, x1, y1, amps, size, kind = detail
            print(f"      ({x0:.3f}, {y0:.3f}) - ({x1:.3f}, {y1:.3f})  {POWER_SCALE * amps * 1e3:.3f} mA over "
                  f"{size:g} {kind}  {density:.3f} {unit}  {100 * density / limit:.1f}%")
        over = [result for result in ranked if result[0] > SHARE_OF_LIMIT * limit]
        if over:
            x0, y0, *_rest = over[0][1]
            failures.append(f"{name}: segments on {layer} over {100 * SHARE_OF_LIMIT:g}% of the limit: {len(over)}, "
                            f"worst {100 * over[0][0] / limit:.1f}% at ({x0:.3f}, {y0:.3f})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the analysed layout")
    parser.add_argument("--worst", type=int, default=3, help="segments shown per layer")
    parser.add_argument("currents", nargs="+", help="NET.current.csv from analyze_power_grid -em_outfile")
    arguments = parser.parse_args()

    failures = []
    try:
        library = Library()
        for path in arguments.lef:
            library.read(path)
        wanted = {Path(path).name.removesuffix(".current.csv") for path in arguments.currents}
        layout = read_def(arguments.layout, wanted, library)
        for path in arguments.currents:
            judge(path, layout, library, arguments.worst, failures)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        failures.append(f"{type(error).__name__}: {error}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("CURRENT DENSITY FAIL" if failures else "CURRENT DENSITY PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
