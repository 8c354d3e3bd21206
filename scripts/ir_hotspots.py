#!/usr/bin/env python3
"""Hot spots of one level's static IR drop at 1.25 times the virus power, with the figures behind each."""

import argparse
import bisect
import csv
import json
import math
import os
import re
import statistics
import sys
import tomllib

from ir_report import CORNER_VOLTS, VIRUS_SCALE

RAILS = ("VDD", "VSS")
CAUSE_LAYERS = ("M5", "M6", "M7")
CUT_PAIRS = ("M5-M6", "M6-M7", "M7-M8")
CATEGORIES = ("macros", "clock", "flops", "logic")
SEQUENTIAL = re.compile(r"^(S?DF|DH|DL|ASYNC)")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def plain(name):
    return name.replace("\\", "")


def open_text(path, what):
    try:
        return open(path, newline="")
    except OSError as error:
        fail(f"{what}: cannot read {path} ({error.strerror})")


# layout

class Box:
    __slots__ = ("x1", "y1", "x2", "y2")

    def __init__(self, x1, y1, x2, y2):
        self.x1, self.y1, self.x2, self.y2 = min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)

    def overlaps(self, other):
        return self.x1 < other.x2 and other.x1 < self.x2 and self.y1 < other.y2 and other.y1 < self.y2

    def holds(self, x, y):
        return self.x1 <= x <= self.x2 and self.y1 <= y <= self.y2

    def area(self):
        return (self.x2 - self.x1) * (self.y2 - self.y1)

    def overlap_area(self, other):
        width = min(self.x2, other.x2) - max(self.x1, other.x1)
        height = min(self.y2, other.y2) - max(self.y1, other.y1)
        return width * height if width > 0 and height > 0 else 0.0

    def grown(self, margin):
        return Box(self.x1 - margin, self.y1 - margin, self.x2 + margin, self.y2 + margin)

    def clipped(self, other):
        return Box(max(self.x1, other.x1), max(self.y1, other.y1), min(self.x2, other.x2), min(self.y2, other.y2))

    def centre(self):
        return (self.x1 + self.x2) / 2, (self.y1 + self.y2) / 2

    def distance(self, x, y):
        dx = max(self.x1 - x, 0.0, x - self.x2)
        dy = max(self.y1 - y, 0.0, y - self.y2)
        return math.hypot(dx, dy)

    def text(self):
        return f"({self.x1:.1f}, {self.y1:.1f}) to ({self.x2:.1f}, {self.y2:.1f})"


def place_point(origin_x, origin_y, orient, width, height, x, y):
    # a LEF point of a master of width x height, placed at origin with a DEF orientation
    table = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    dx, dy = table[orient]
    return origin_x + dx, origin_y + dy


def turn_point(orient, x, y):
    # a pin shape relative to its DEF placement point
    table = {
        "N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
        "W": (-y, x), "E": (y, -x), "FW": (-y, -x), "FE": (y, x),
    }
    return table[orient]


def read_lef(paths):
    masters = {}
    for path in paths:
        with open_text(path, "LEF") as handle:
            macro = pin = use = layer = None
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) == 2:
                    macro = {"class": "", "size": None, "supply": {}}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif key == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin, use = words[1], None
                elif key == "USE" and pin is not None:
                    use = words[1]
                elif key == "LAYER" and pin is not None:
                    layer = words[1]
                elif key == "RECT" and pin is not None and use in ("POWER", "GROUND"):
                    values = [float(word) for word in words[1:5]]
                    macro["supply"].setdefault(pin, []).append((layer, values))
                elif key == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif macro is not None and words[1] in masters and masters[words[1]] is macro:
                        macro = None
    for name, master in masters.items():
        if master["size"] is None:
            fail(f"LEF: macro {name} has no SIZE")
    return masters


def statements(handle):
    parts = []
    for line in handle:
        if not parts and line.lstrip().startswith("END "):
            yield "END"
            return
        while ";" in line:
            head, _, line = line.partition(";")
            parts.append(head)
            yield " ".join(parts)
            parts = []
        if line.strip():
            parts.append(line)


POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Layout:
    def __init__(self):
        self.die = None
        self.scale = 1000.0
        self.components = {}
        self.pins = []
        self.blockages = []
        self.straps = []
        self.vias = []
        self.via_defs = {}
        self.unknown_vias = {}
        self.nets = {}


def read_def(path, keep_nets=None):
    layout = Layout()
    with open_text(path, "DEF") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS":
                layout.scale = float(words[3])
            elif key == "DIEAREA":
                points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                layout.die = Box(min(xs) / layout.scale, min(ys) / layout.scale,
                                 max(xs) / layout.scale, max(ys) / layout.scale)
            elif key == "VIAS":
                read_via_defs(handle, layout)
            elif key == "COMPONENTS":
                read_components(handle, layout)
            elif key == "PINS":
                read_pins(handle, layout)
            elif key == "BLOCKAGES":
                read_blockages(handle, layout)
            elif key == "SPECIALNETS":
                read_special_nets(handle, layout)
            elif key == "NETS" and keep_nets is not None:
                read_nets(handle, layout, keep_nets)
    if layout.die is None:
        fail(f"DEF {path}: no DIEAREA")
    if not layout.components:
        fail(f"DEF {path}: no COMPONENTS")
    return layout


def read_via_defs(handle, layout):
    for statement in statements(handle):
        words = statement.split()
        if not words or words[0] == "END":
            return
        name = words[1]
        layers = cuts = None
        if "LAYERS" in words:
            index = words.index("LAYERS")
            layers = (words[index + 1], words[index + 3])
            cuts = 1
            if "ROWCOL" in words:
                index = words.index("ROWCOL")
                cuts = int(words[index + 1]) * int(words[index + 2])
        else:
            metals = []
            cuts = 0
            for index, word in enumerate(words):
                if word == "RECT":
                    layer = words[index + 1]
                    if layer.startswith("M"):
                        if layer not in metals:
                            metals.append(layer)
                    else:
                        cuts += 1
            if len(metals) == 2:
                layers = tuple(sorted(metals, key=lambda layer: int(layer[1:])))
        if layers:
            layout.via_defs[name] = (f"{layers[0]}-{layers[1]}", cuts)


COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_components(handle, layout):
    for statement in statements(handle):
        if statement.lstrip().startswith("END"):
            return
        match = COMPONENT.search(statement)
        if not match:
            continue
        name, master, _, x, y, orient = match.groups()
        layout.components[plain(name)] = (master, int(x) / layout.scale, int(y) / layout.scale, orient)


def read_pins(handle, layout):
    for statement in statements(handle):
        if statement.lstrip().startswith("END"):
            return
        words = statement.split()
        if "USE" not in words:
            continue
        use = words[words.index("USE") + 1]
        net = words[words.index("NET") + 1] if "NET" in words else words[1]
        ports = statement.split("+ PORT") if "+ PORT" in statement else [statement]
        for port in ports:
            shapes = re.findall(r"LAYER\s+(\S+)(?:\s+\S+\s+\S+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if not shapes or not place:
                continue
            origin_x, origin_y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
            for layer, x1, y1, x2, y2 in shapes:
                ax, ay = turn_point(orient, int(x1), int(y1))
                bx, by = turn_point(orient, int(x2), int(y2))
                box = Box((origin_x + ax) / layout.scale, (origin_y + ay) / layout.scale,
                          (origin_x + bx) / layout.scale, (origin_y + by) / layout.scale)
                layout.pins.append((words[1], net, use, layer, box))


def read_blockages(handle, layout):
    for statement in statements(handle):
        if statement.lstrip().startswith("END"):
            return
        words = statement.split()
        if len(words) < 3:
            continue
        points = [(int(x), int(y)) for x, y in POINT.findall(statement)]
        if len(points) < 2:
            continue
        kind = words[1]
        layer = words[2] if kind == "LAYER" else None
        box = Box(points[0][0] / layout.scale, points[0][1] / layout.scale,
                  points[1][0] / layout.scale, points[1][1] / layout.scale)
        layout.blockages.append((kind, layer, box))


ROUTE_WORDS = {"ROUTED", "FIXED", "COVER", "SHIELD", "NEW"}


def read_special_nets(handle, layout):
    for statement in statements(handle):
        if statement.lstrip().startswith("END"):
            return
        tokens = statement.split()
        if len(tokens) < 2:
            continue
        net = tokens[1]
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token in ROUTE_WORDS and index + 2 < len(tokens) and (token == "NEW" or tokens[index - 1] == "+"):
                index = read_route(tokens, index + 1, net, layout)
            else:
                index += 1


def read_route(tokens, index, net, layout):
    scale = layout.scale
    layer = tokens[index]
    try:
        width = int(tokens[index + 1]) / scale
    except ValueError:
        return index + 1
    index += 2
    shape = ""
    while index < len(tokens) and tokens[index] == "+":
        if tokens[index + 1] == "SHAPE":
            shape = tokens[index + 2]
        index += 3
    points = []
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = points[-1][0] if values[0] == "*" else int(values[0]) / scale
            y = points[-1][1] if values[1] == "*" else int(values[1]) / scale
            points.append((x, y))
            index = end + 1
        elif token in ROUTE_WORDS or token == "+" or token == ";":
            break
        else:
            if points:
                x, y = points[-1]
                pair, cuts = layout.via_defs.get(token, (None, 1))
                if pair is None:
                    layout.unknown_vias[token] = layout.unknown_vias.get(token, 0) + 1
                else:
                    layout.vias.append((net, pair, x, y, cuts))
            index += 1
            if index < len(tokens) and tokens[index] == "DO":
                index += 6
    half = width / 2
    for (xa, ya), (xb, yb) in zip(points, points[1:]):
        if ya == yb:
            box = Box(xa, ya - half, xb, ya + half)
        else:
            box = Box(xa - half, ya, xa + half, yb)
        layout.straps.append((net, layer, shape, box))
    return index


def read_nets(handle, layout, keep):
    name = None
    wanted = False
    members = []
    head = True
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END NETS"):
            break
        if stripped.startswith("- "):
            if wanted:
                layout.nets[name] = members
            name = plain(stripped.split()[1])
            members = []
            wanted = False
            head = True
        if not head:
            continue
        part = stripped
        for stop in ("+", ";"):
            if stop in part:
                part = part.split(stop)[0]
                head = False
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part):
            instance = plain(instance)
            members.append((instance, pin))
            if instance in keep:
                wanted = True
    if wanted:
        layout.nets[name] = members


# analysis results

def read_nodes(path, rail, volts):
    handle = open_text(path, f"{rail} voltage")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header:
            fail(f"{rail}: {path} is empty")
        columns = [name.strip().lower() for name in header]
        try:
            name_at = columns.index("instance")
            x_at = next(i for i, name in enumerate(columns) if name.startswith("x"))
            y_at = next(i for i, name in enumerate(columns) if name.startswith("y"))
            v_at = columns.index("voltage")
        except (ValueError, StopIteration):
            fail(f"{rail}: {path} lacks the Instance, X, Y or Voltage column")
        ground = rail.upper().startswith("VSS")
        nodes = []
        for number, row in enumerate(reader, start=2):
            try:
                x, y, v = float(row[x_at]), float(row[y_at]), float(row[v_at])
            except (IndexError, ValueError):
                fail(f"{rail}: unreadable row {number} in {path}: {','.join(row)}")
            if not all(map(math.isfinite, (x, y, v))):
                fail(f"{rail}: non-finite row {number} in {path}")
            drop = v if ground else volts - v
            nodes.append((plain(row[name_at]), x, y, drop * VIRUS_SCALE))
    if not nodes:
        fail(f"{rail}: {path} holds no nodes")
    return nodes


def read_segments(path, rail):
    handle = open_text(path, f"{rail} current")
    segments = []
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) < 7 or "current" not in header[6].lower():
            fail(f"{rail}: {path} is not a segment current table")
        for number, row in enumerate(reader, start=2):
            try:
                segments.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                                 float(row[6])))
            except (IndexError, ValueError):
                fail(f"{rail}: unreadable row {number} in {path}: {','.join(row)}")
    if not segments:
        fail(f"{rail}: {path} holds no segments")
    return segments


def read_power(path):
    handle = open_text(path, "power")
    power = {}
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if not header or "instance" not in header or "total_w" not in header:
            fail(f"power: {path} lacks the instance or total_w column")
        name_at, cell_at, total_at = header.index("instance"), header.index("cell"), header.index("total_w")
        for number, row in enumerate(reader, start=2):
            try:
                total = float(row[total_at])
            except (IndexError, ValueError):
                fail(f"power: unreadable row {number} in {path}: {' '.join(row)}")
            if not math.isfinite(total) or total < 0:
                fail(f"power: bad figure in row {number} of {path}")
            power[plain(row[name_at])] = (row[cell_at], total)
    if not power:
        fail(f"power: {path} holds no instances")
    return power


def read_setup(path):
    # the analysis set-up holds the instance powers as one Tcl list of names and watts
    handle = open_text(path, "analysis set-up")
    watts = {}
    with handle:
        for line in handle:
            if line.startswith("set ::so::watts"):
                values = re.findall(r'"((?:[^"\\]|\\.)*)"', line)
                for name, value in zip(values[0::2], values[1::2]):
                    try:
                        watts[plain(name)] = float(value)
                    except ValueError:
                        fail(f"analysis set-up {path}: unreadable power {value} of {name}")
    if not watts:
        fail(f"analysis set-up {path}: no instance powers")
    return watts


def read_sources(path):
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"sources {path}: {error}")
    points = {}
    for rail in RAILS:
        entries = table.get("power", {}).get("sources", {}).get(rail)
        if not entries:
            fail(f"sources {path}: no points for {rail}")
        points[rail] = [(float(entry[1]), float(entry[2])) for entry in entries]
    return points


def bumps(points, pad=16.0):
    # the feed points of one bump lie within its pad, so close points are merged into one bump
    groups = []
    for x, y in sorted(points):
        for group in groups:
            if abs(group[0][0] - x) <= pad and abs(group[0][1] - y) <= pad:
                group.append((x, y))
                break
        else:
            groups.append([(x, y)])
    return [(sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group)) for group in groups]


def load_limits(level, path):
    path = path or f"signoff/{level}.limits.toml"
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"limits {path}: {error}")
    share = limits.get("limits", {}).get("ir_drop_pct")
    corner = limits.get("power", {}).get("corner")
    if share is None or corner not in CORNER_VOLTS:
        fail(f"{path} gives no ir_drop_pct or no known power corner")
    return share * VIRUS_SCALE, CORNER_VOLTS[corner], limits.get("power", {}).get("macro_mw", {})


def read_config(path):
    # a sign-off configuration with the files that it includes, whose tables add up
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: {error}; give --lef")
    merged = {"vars": dict(config.get("vars", {})), "macro": list(config.get("macro", []))}
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        other = read_config(name)
        merged["vars"].update(other["vars"])
        merged["macro"].extend(other["macro"])
    return merged


def macro_lefs(level):
    # the level's sign-off configuration names the LEF of every macro it places
    path = f"signoff/{level}.toml"
    config = read_config(path)
    names = dict(os.environ)
    names.update(config["vars"])
    paths = []
    for macro in config["macro"]:
        lef = re.sub(r"\$\{?(\w+)\}?", lambda match: names.get(match.group(1), match.group(0)), macro.get("lef", ""))
        if "$" in lef:
            fail(f"{path}: cannot resolve {macro.get('lef')}; give --lef")
        paths.append(lef)
    if not paths:
        fail(f"{path} and its includes name no macro; give --lef")
    return paths


def rail_pairs(items, option):
    pairs = {}
    for item in items or []:
        rail, _, path = item.partition("=")
        if not path:
            fail(f"{option} {item}: give RAIL=FILE")
        pairs[rail] = path
    missing = [rail for rail in RAILS if rail not in pairs]
    if missing:
        fail(f"{option}: no file for {', '.join(missing)}")
    return pairs


# places

class Place:
    def __init__(self, name, kind, box):
        self.name, self.kind, self.box = name, kind, box


def macro_boxes(layout, masters):
    boxes = {}
    for name, (master, x, y, orient) in layout.components.items():
        info = masters.get(master)
        if not info or info["class"] != "BLOCK":
            continue
        width, height = info["size"]
        ax, ay = place_point(x, y, orient, width, height, 0, 0)
        bx, by = place_point(x, y, orient, width, height, width, height)
        boxes[name] = (master, Box(ax, ay, bx, by))
    return boxes


def short_name(instance):
    return re.sub(r"\.u_macro$", "", instance).removeprefix("u_")


def bank_places(layout, masters):
    macros = macro_boxes(layout, masters)
    if not macros:
        fail("no macro found in the bank's DEF")
    row = sorted(macros.items(), key=lambda item: item[1][1].x1)
    places = [Place(short_name(name), "macro", box) for name, (_, box) in row]

    # channels
    # The window between two facing macros spans from the last supply strap over one to the
    # first over the next, because that whole width is fed only from the straps around it.
    for (west_name, (_, west)), (east_name, (_, east)) in zip(row, row[1:]):
        if east.x1 - west.x2 < 1.0:
            continue
        low, high = max(west.y1, east.y1), min(west.y2, east.y2)
        west_edge = max((s.x2 for net, layer, shape, s in layout.straps
                         if layer == "M5" and shape == "STRIPE" and west.x1 <= s.x1 and s.x2 <= west.x2
                         and s.y1 < high and s.y2 > low), default=west.x2)
        east_edge = min((s.x1 for net, layer, shape, s in layout.straps
                         if layer == "M5" and shape == "STRIPE" and east.x1 <= s.x1 and s.x2 <= east.x2
                         and s.y1 < high and s.y2 > low), default=east.x1)
        places.append(Place(f"channel {short_name(west_name)}/{short_name(east_name)}", "channel",
                            Box(west_edge, low, east_edge, high)))

    # pin edge toward the spine
    signal = [(name, box) for name, net, use, layer, box in layout.pins if use == "SIGNAL"]
    if not signal:
        fail("no signal pin found in the bank's DEF")
    top = max(box.y2 for _, box in signal)
    edge = [(name, box) for name, box in signal if top - box.y2 < 1.0]
    supply = sorted({box.y1 for name, net, use, layer, box in layout.pins if use == "POWER"})
    if len(supply) < 2:
        fail("fewer than two VDD pin shapes in the bank's DEF")
    depth = 2 * statistics.median(b - a for a, b in zip(supply, supply[1:]))
    groups = {"west ports": re.compile(r"^(quad|ticket)_"), "east ports": re.compile(r"^(entry|release|grant)_")}
    for label, pattern in list(groups.items()) + [("middle pins", None)]:
        if pattern is None:
            chosen = [box for name, box in edge if not any(p.match(name) for p in groups.values())]
        else:
            chosen = [box for name, box in edge if pattern.match(name)]
        if not chosen:
            fail(f"no {label} on the bank's pin edge")
        x1, x2 = min(box.x1 for box in chosen), max(box.x2 for box in chosen)
        places.append(Place(f"pin edge, {label}", "pin edge", Box(x1, layout.die.y2 - depth, x2, layout.die.y2)))
    return places, macros


def top_places(layout, masters):
    macros = macro_boxes(layout, masters)
    banks = {name: value for name, value in macros.items() if masters[value[0]]["supply"]}
    if not banks:
        fail("no partition with supply pins found in the top's DEF")
    places = []
    for name, (master, box) in sorted(banks.items()):
        places.append(Place(f"{name} supply pins", "bank pins", box))

    # keep-out
    cell_blocks = [box for kind, layer, box in layout.blockages if kind == "PLACEMENT"]
    if not cell_blocks:
        fail("no placement blockage (monitor keep-out) in the top's DEF")
    keepout = cell_blocks[0]
    openings = [box for kind, layer, box in layout.blockages
                if kind == "LAYER" and layer in ("M8", "M9") and box.overlaps(keepout.grown(1.0))]
    if not openings:
        fail("no M8/M9 opening over the keep-out in the top's DEF")
    opening = openings[0]
    spine = spine_box(layout, banks)
    ring = opening.grown((opening.x2 - opening.x1) / 2).clipped(spine)
    places.append(Place("spine round the keep-out", "keep-out", ring))

    # ticket-store clock gates
    gates = {}
    for name, (master, x, y, orient) in layout.components.items():
        if master.startswith("ICG") and ".g_store" in name:
            gates.setdefault(name.split(".g_store")[0], []).append((name, x, y))
    if not gates:
        fail("no ticket-store clock gate found in the top's DEF")
    # each store's gates spread over tens of um, so its window is the square that holds most of them
    side = 12.0
    for group, members in sorted(gates.items()):
        best = max(members, key=lambda gate: sum(1 for _, x, y in members
                                                 if abs(x - gate[1]) <= side / 2 and abs(y - gate[2]) <= side / 2))
        box = Box(best[1] - side / 2, best[2] - side / 2, best[1] + side / 2, best[2] + side / 2).clipped(spine)
        place = Place(f"clock gates {group}", "clock gates", box)
        place.gates = sum(1 for _, x, y in members if box.holds(x, y))
        place.spread = Box(min(x for _, x, _ in members), min(y for _, _, y in members),
                           max(x for _, x, _ in members), max(y for _, _, y in members))
        places.append(place)
    return places, macros, banks, keepout, opening, spine, gates


def spine_box(layout, banks):
    below = [box.y2 for _, box in banks.values() if box.y1 < layout.die.centre()[1]]
    above = [box.y1 for _, box in banks.values() if box.y1 >= layout.die.centre()[1]]
    low = max(below) if below else layout.die.y1
    high = min(above) if above else layout.die.y2
    return Box(layout.die.x1, low, layout.die.x2, high)


# figures

class Grid:
    def __init__(self, items, key, step):
        self.step = step
        self.cells = {}
        for item in items:
            x, y = key(item)
            self.cells.setdefault((int(x // step), int(y // step)), []).append(item)

    def within(self, box):
        for i in range(int(box.x1 // self.step), int(box.x2 // self.step) + 1):
            for j in range(int(box.y1 // self.step), int(box.y2 // self.step) + 1):
                yield from self.cells.get((i, j), ())


def category(name, master, masters):
    info = masters.get(master)
    if info and info["class"] == "BLOCK":
        return "macros"
    if master.startswith("ICG") or name.startswith("clk") or "CKINV" in master:
        return "clock"
    if SEQUENTIAL.match(master):
        return "flops"
    return "logic"


class Figures:
    def __init__(self, layout, masters, power, extra_watts, macros, volts):
        self.layout = layout
        self.volts = volts
        self.macros = macros
        self.cells = []
        self.total = 0.0
        missing = []
        for name, (master, x, y, orient) in layout.components.items():
            cell, watts = power.get(name, (master, None))
            if name in extra_watts:
                watts = extra_watts[name]
            if watts is None:
                if not master.startswith(("FILLER", "TAPCELL", "DECAP")):
                    missing.append(name)
                continue
            self.total += watts
            if name in macros:
                continue
            self.cells.append((x, y, category(name, master, masters), watts))
        if len(missing) > 0.01 * len(layout.components):
            fail(f"power: {len(missing)} placed instances have no power figure, e.g. {missing[0]}")
        self.grid = Grid(self.cells, lambda cell: (cell[0], cell[1]), 10.0)
        self.block_watts = {}
        for name in macros:
            watts = extra_watts.get(name, power.get(name, ("", None))[1])
            self.block_watts[name] = watts or 0.0
        self.strap_index = {}
        for net, layer, shape, box in layout.straps:
            if shape in ("STRIPE", "RING", "") and layer in CAUSE_LAYERS + ("M8", "M9"):
                self.strap_index.setdefault((net, layer), []).append(box)
        self.via_grid = {}
        for net, pair, x, y, cuts in layout.vias:
            self.via_grid.setdefault((net, pair), []).append((x, y, cuts))
        self.via_index = {key: Grid(items, lambda via: (via[0], via[1]), 10.0) for key, items in self.via_grid.items()}
        self.stacks = {}
        for net, pair, x, y, cuts in layout.vias:
            if pair == "M2-M3":
                self.stacks.setdefault((net, round(y, 2)), []).append(x)
        for xs in self.stacks.values():
            xs.sort()

    def current(self, box):
        split = dict.fromkeys(CATEGORIES, 0.0)
        for x, y, kind, watts in self.grid.within(box):
            if box.holds(x, y):
                split[kind] += watts
        for name, (master, macro) in self.macros.items():
            share = box.overlap_area(macro) / macro.area()
            split["macros"] += share * self.block_watts[name]
        return {kind: watts / self.volts * 1000 for kind, watts in split.items()}

    def stack_reach(self, rail, x, y):
        # distance along a cell's rail to the nearest via stack that ties the rail to the straps
        for key in (round(y, 2), round(y - 0.01, 2), round(y + 0.01, 2)):
            xs = self.stacks.get((rail, key))
            if xs:
                index = bisect.bisect_left(xs, x)
                near = [abs(xs[i] - x) for i in (index - 1, index) if 0 <= i < len(xs)]
                sides = sum(1 for i in (index - 1, index) if 0 <= i < len(xs) and abs(xs[i] - x) < 6.0)
                return min(near), sides
        return None

    def straps(self, rail, box):
        return {layer: sum(1 for strap in self.strap_index.get((rail, layer), ()) if strap.overlaps(box))
                for layer in CAUSE_LAYERS}

    def cuts(self, rail, box):
        counts = {}
        for pair in CUT_PAIRS:
            grid = self.via_index.get((rail, pair))
            counts[pair] = sum(cuts for x, y, cuts in grid.within(box) if box.holds(x, y)) if grid else 0
        return counts


def nearest(points, x, y):
    return min(math.hypot(px - x, py - y) for px, py in points)


class Level:
    def __init__(self, arguments):
        self.name = arguments.level
        self.limit_pct, self.volts, self.macro_mw = load_limits(self.name, arguments.limits)
        self.voltage = rail_pairs(arguments.voltage, "--voltage")
        self.current = rail_pairs(arguments.current, "--current")
        lefs = arguments.lef or macro_lefs(self.name)
        self.masters = read_lef(lefs)
        self.power = read_power(arguments.power)
        self.setup_watts = read_setup(arguments.setup) if arguments.setup else {}
        self.is_top = arguments.sources is not None
        self.sources = read_sources(arguments.sources) if self.is_top else None
        self.nodes = {rail: read_nodes(self.voltage[rail], rail, self.volts) for rail in RAILS}
        self.segments = {rail: read_segments(self.current[rail], rail) for rail in RAILS}
        gate_names = {name for name, (cell, _) in self.power.items() if cell.startswith("ICG")} if self.is_top else None
        self.layout = read_def(arguments.def_path, gate_names)


def extra_power(level, macros):
    # sign-off adds each macro's stated power to what Liberty gives it
    extra = {}
    for name, (master, box) in macros.items():
        if name in level.setup_watts:
            extra[name] = level.setup_watts[name]
        elif master in level.macro_mw:
            extra[name] = level.power.get(name, (master, 0.0))[1] + level.macro_mw[master] / 1000
    return extra


def hot_tiles(nodes, area, step, count, skip):
    worst = {}
    for name, x, y, drop in nodes:
        if not area.holds(x, y) or any(box.holds(x, y) for box in skip):
            continue
        key = (int(x // step), int(y // step))
        if drop > worst.get(key, (0.0,))[0]:
            worst[key] = (drop, x, y, name)
    chosen = []
    for key, value in sorted(worst.items(), key=lambda item: -item[1][0]):
        if all(max(abs(key[0] - other[0]), abs(key[1] - other[1])) > 2 for other, _ in chosen):
            chosen.append((key, value))
        if len(chosen) == count:
            break
    return [(Box(i * step, j * step, (i + 1) * step, (j + 1) * step).clipped(area), x, y)
            for (i, j), (_, x, y, _) in chosen]


def worst_in(node_grid, box):
    best = None
    for name, x, y, drop in node_grid.within(box):
        if box.holds(x, y) and (best is None or drop > best[3]):
            best = (name, x, y, drop)
    return best


def name_of(level_places, x, y, fallback):
    for place in level_places:
        if place.kind in ("macro", "channel", "pin edge", "keep-out", "clock gates") and place.box.holds(x, y):
            return place.name
    return fallback(x, y)


def describe_cause(row, typical):
    if row["kind"] == "bank pins":
        over = row["bumps_over"]
        share = row["current_total"] / over if over else float("inf")
        return (f"{row['current_total']:.1f} mA into the pins from {over} bump{'' if over == 1 else 's'} of the rail over the bank "
                f"({share:.1f} mA a bump), nearest {row['source']:.1f} um from the terminal")
    if row["local"]:
        reach, sides = row["reach"]
        side = "the row's only stack" if sides == 1 else "the nearest stack"
        load = row["load"]
        kind = max(load, key=load.get)
        return (f"drop made on the cell rail ({row['surround_mv']:.2f} mV around it): ``{row['node']}`` is "
                f"{reach:.1f} um from {side}, with {sum(load.values()):.3f} mA within 3 um, most of it {kind}")
    scores = []
    density = row["current_total"] / max(row["box"].area(), 1e-9)
    if typical["density"] > 0:
        scores.append((density / typical["density"],
                       f"current {density / typical['density']:.1f} times the mean density, most of it {row['main']}"))
    if typical["source"]:
        scores.append((row["source"] / typical["source"],
                       f"{row['source']:.1f} um from the nearest bump, {row['source'] / typical['source']:.1f} "
                       f"times the typical"))
    for layer in CAUSE_LAYERS:
        expected = row["strap_expected"].get(layer, 0.0)
        if expected >= 1.0:
            actual = row["straps"][layer]
            scores.append((expected / max(actual, 0.5) if actual < expected else 0.0,
                           f"{actual} {layer} straps where the surroundings give {expected:.0f}"))
    for pair in CUT_PAIRS:
        expected = row["cut_expected"].get(pair, 0.0)
        if expected >= 4.0:
            actual = row["cuts"][pair]
            scores.append((expected / max(actual, 1.0) if actual < expected else 0.0,
                           f"{actual} {pair} cuts where the surroundings give {expected:.0f}"))
    score, text = max(scores, key=lambda item: item[0])
    if score > 1.2:
        return text
    return "no local excess, so the drop is carried in from the grid above"


def evaluate(level, figures, places, node_grids, extra_places, source_distance, typical_source, floor,
             bump_sites=None):
    rows = {rail: [] for rail in RAILS}
    mean_density = sum(figures.current(floor).values()) / floor.area()
    for rail in RAILS:
        for place in places + extra_places.get(rail, []):
            hit = place.fixed.get(rail) if hasattr(place, "fixed") else None
            if hit is None:
                hit = worst_in(node_grids[rail], place.box)
            if hit is None:
                fail(f"{place.name}: no {rail} node in {place.box.text()}")
            name, x, y, drop = hit
            split = figures.current(place.box)
            total = sum(split.values())
            neighbourhood = place.box.grown(10.0).clipped(level.layout.die)
            scale = place.box.area() / neighbourhood.area()
            strap_near = figures.straps(rail, neighbourhood)
            width = {layer: (place.box.x2 - place.box.x1) / (neighbourhood.x2 - neighbourhood.x1)
                     if layer in ("M5", "M7") else (place.box.y2 - place.box.y1) / (neighbourhood.y2 - neighbourhood.y1)
                     for layer in CAUSE_LAYERS}
            cut_near = figures.cuts(rail, neighbourhood)
            around = [node[3] for node in node_grids[rail].within(neighbourhood)
                      if neighbourhood.holds(node[1], node[2]) and node[0] not in figures.macros]
            surround = statistics.median(around) if around else 0.0
            reach = figures.stack_reach(rail, x, y)
            local = (name not in figures.macros and reach is not None
                     and drop > 2 * surround and drop - surround > 0.0005)
            row = {
                "place": place.name, "kind": place.kind, "box": place.box, "node": name, "x": x, "y": y,
                "drop_mv": drop * 1000, "drop_pct": drop / level.volts * 100,
                "split": split, "current_total": total,
                "main": max(split, key=split.get) if total > 0 else "none",
                "straps": figures.straps(rail, place.box), "cuts": figures.cuts(rail, place.box),
                "strap_expected": {layer: strap_near[layer] * width[layer] for layer in CAUSE_LAYERS},
                "cut_expected": {pair: cut_near[pair] * scale for pair in CUT_PAIRS},
                "source": source_distance(rail, x, y),
                "surround_mv": surround * 1000, "local": local, "reach": reach,
                "load": figures.current(Box(x - 3.0, y - 0.3, x + 3.0, y + 0.3)) if local else None,
                "bumps_over": sum(1 for bx, by in bump_sites[rail] if place.box.holds(bx, by)) if bump_sites else 0,
            }
            row["cause"] = describe_cause(row, {"density": mean_density, "source": typical_source[rail]})
            rows[rail].append(row)
    return rows


def bank_analysis(level):
    places, macros = bank_places(level.layout, level.masters)
    figures = Figures(level.layout, level.masters, level.power, extra_power(level, macros), macros, level.volts)
    pins = {rail: [box for name, net, use, layer, box in level.layout.pins if net == rail and use in ("POWER", "GROUND")]
            for rail in RAILS}
    for rail in RAILS:
        if not pins[rail]:
            fail(f"no {rail} supply pin in the bank's DEF")

    def source_distance(rail, x, y):
        return min(box.distance(x, y) for box in pins[rail])

    typical = {rail: statistics.median(source_distance(rail, x, y) for _, x, y, _ in level.nodes[rail][::50])
               for rail in RAILS}
    node_grids = {rail: Grid(level.nodes[rail], lambda node: (node[1], node[2]), 5.0) for rail in RAILS}
    pitch = 5.4
    extra = {}
    for rail in RAILS:
        extra[rail] = [Place(name_of(places, x, y, lambda x, y: bank_area_name(macros, x, y)), "hot spot", tile)
                       for tile, x, y in hot_tiles(level.nodes[rail], level.layout.die, pitch, 5, [])]
    rows = evaluate(level, figures, places, node_grids, extra, source_distance, typical, level.layout.die)
    return {"rows": rows, "figures": figures, "notes": []}


def bank_area_name(macros, x, y):
    row_top = max(box.y2 for _, box in macros.values())
    if y <= row_top:
        return "macro row, beside the macros"
    above = min(macros.items(), key=lambda item: abs(item[1][1].centre()[0] - x))[0]
    return f"logic above {short_name(above)}"


def top_analysis(level):
    places, macros, banks, keepout, opening, spine, gates = top_places(level.layout, level.masters)
    extra_watts = extra_power(level, macros)
    for name in banks:
        if name not in extra_watts and level.power.get(name, ("", 0.0))[1] == 0.0:
            fail(f"{name}: no power figure (give --setup, the top's ir/VDD.tcl)")
    figures = Figures(level.layout, level.masters, level.power, extra_watts, macros, level.volts)

    def source_distance(rail, x, y):
        return nearest(level.sources[rail], x, y)

    typical = {rail: statistics.median(source_distance(rail, x, y) for _, x, y, _ in level.nodes[rail][::50])
               for rail in RAILS}
    node_grids = {rail: Grid(level.nodes[rail], lambda node: (node[1], node[2]), 10.0) for rail in RAILS}

    # drop at each bank's pins is the drop at its terminal node
    by_name = {rail: {name: (name, x, y, drop) for name, x, y, drop in level.nodes[rail]} for rail in RAILS}
    for place in places:
        if place.kind == "bank pins":
            bank = place.name.split()[0]
            place.fixed = {}
            for rail in RAILS:
                if bank not in by_name[rail]:
                    fail(f"{bank}: no {rail} terminal node in the top's analysis")
                place.fixed[rail] = by_name[rail][bank]

    # clock buffers on the ticket-store gates' clock nets
    gate_names = {name for members in gates.values() for name, _, _ in members}
    buffers = {}
    for net, members in level.layout.nets.items():
        if not any(name in gate_names for name, _ in members):
            continue
        for name, pin in members:
            if name.startswith("clk") and name in level.layout.components:
                buffers[name] = level.layout.components[name]
    for place in places:
        if place.kind == "clock gates":
            inside = [name for name, (master, x, y, orient) in buffers.items() if place.box.holds(x, y)]
            place.buffers = len(inside)

    skip = [box for _, box in banks.values()]
    extra = {}
    for rail in RAILS:
        extra[rail] = [Place(name_of(places, x, y, lambda x, y: spine_name(spine, x, y)), "hot spot", tile)
                       for tile, x, y in hot_tiles(level.nodes[rail], spine, 10.0, 5, skip)]
    sites = {rail: bumps(level.sources[rail]) for rail in RAILS}
    rows = evaluate(level, figures, places, node_grids, extra, source_distance, typical, spine, sites)

    bank_feed = bank_currents(level, banks, by_name)
    notes = [f"keep-out {keepout.text()}, M8/M9 opening {opening.text()}, spine {spine.y1:.2f} to {spine.y2:.2f} um",
             f"{len(sites['VDD'])} VDD and {len(sites['VSS'])} VSS bumps in the feed points",
             f"{sum(len(m) for m in gates.values())} ticket-store clock gates in {len(gates)} groups, "
             f"{len(buffers)} clock buffers on their clock nets"]
    for rail in RAILS:
        ends = {}
        for layer, edge in (("M7", keepout), ("M8", opening), ("M9", opening)):
            near = edge.grown(8.0)
            ends[layer] = sum(1 for box in figures.strap_index.get((rail, layer), ())
                              if any(near.holds(x, y) for x, y in strap_ends(box)))
        notes.append(f"{rail} straps that end within 8 um of the keep-out (M7) or of its opening (M8, M9): "
                     + ", ".join(f"{count} on {layer}" for layer, count in ends.items()))
    for place in places:
        if place.kind == "clock gates":
            notes.append(f"{place.name}: {len(gates[place.name.split()[-1]])} gates spread over "
                         f"{place.spread.text()}, {place.gates} of them and {place.buffers} of the clock buffers "
                         f"in the window")
    return {"rows": rows, "figures": figures, "notes": notes, "banks": banks, "feed": bank_feed}


def strap_ends(box):
    if box.x2 - box.x1 > box.y2 - box.y1:
        middle = (box.y1 + box.y2) / 2
        return (box.x1, middle), (box.x2, middle)
    middle = (box.x1 + box.x2) / 2
    return (middle, box.y1), (middle, box.y2)


def spine_name(spine, x, y):
    third = (spine.x2 - spine.x1) / 3
    part = ("west", "middle", "east")[min(2, int((x - spine.x1) // third))]
    return f"spine, {part} third"


def bank_currents(level, banks, by_name):
    # The solver draws an instance's current at one node per pin shape, the shape's centre, so
    # the segments that meet there show how a bank's current splits between its pins.
    feed = {}
    for rail in RAILS:
        centres = {}
        for bank, (master, box) in banks.items():
            _, x, y, _ = by_name[rail][bank]
            info = level.masters[master]
            origin = level.layout.components[bank][1:4]
            feed[(rail, bank)] = {"terminal": (x, y), "pins": {}}
            for layer, (x1, y1, x2, y2) in info["supply"].get(rail, []):
                cx, cy = place_point(*origin, *info["size"], (x1 + x2) / 2, (y1 + y2) / 2)
                centres.setdefault((layer, round(cy, 3)), []).append((cx, bank))

        # the solver merges a centre into a grid node closer than its node pitch
        for layer0, x0, y0, layer1, x1, y1, current in level.segments[rail]:
            for layer, x, y in ((layer0, x0, y0), (layer1, x1, y1)):
                for cx, bank in centres.get((layer, round(y, 3)), ()):
                    if abs(x - cx) < 0.1:
                        pins = feed[(rail, bank)]["pins"]
                        pins[y] = pins.get(y, 0.0) + current
    return feed


# output

def cell(value, digits=2):
    return f"{value:.{digits}f}"


def table(rows, level):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    header = ["place", "window (um)", "worst drop (mV)", f"% of {level.volts} V", "current (mA)",
              "macros", "clock", "flops", "logic", "straps M5/M6/M7", "cuts M5-M6/M6-M7/M7-M8",
              "nearest feed (um)", "rail stack (um)", "cause"]
    body = []
    for row in rows:
        split = row["split"]
        body.append([
            row["place"], row["box"].text(), cell(row["drop_mv"]), cell(row["drop_pct"], 3),
            cell(row["current_total"], 3), cell(split["macros"], 3), cell(split["clock"], 3),
            cell(split["flops"], 3), cell(split["logic"], 3),
            "/".join(str(row["straps"][layer]) for layer in CAUSE_LAYERS),
            "/".join(str(row["cuts"][pair]) for pair in CUT_PAIRS),
            cell(row["source"], 1), cell(row["reach"][0], 1) if row["reach"] else "",
            row["cause"],
        ])
    for values in [header] + body:
        lines.append(f"   * - {values[0]}")
        lines += [f"     - {value}" for value in values[1:]]
    return lines


def write_outputs(level, result, out, bank_summary):
    os.makedirs(out, exist_ok=True)
    title = f"{level.name} IR hot spots"
    lines = [title, "=" * len(title), ""]
    lines.append(f"Static drop at {VIRUS_SCALE} times the virus power, in mV and in percent of {level.volts} V. "
                 f"The level's share is {level.limit_pct:.2f}%. The current of a window is its instances' power "
                 f"over {level.volts} V, and a macro's is shared out by area.")
    lines.append("")
    summary = {"level": level.name, "volts": level.volts, "limit_pct": level.limit_pct,
               "power_mw": result["figures"].total * 1000, "rails": {}}
    for rail in RAILS:
        rows = result["rows"][rail]
        worst = max(level.nodes[rail], key=lambda node: node[3])
        summary["rails"][rail] = {"worst_mv": worst[3] * 1000, "worst_pct": worst[3] / level.volts * 100,
                                  "at": [worst[1], worst[2]], "instance": worst[0]}
        heading = f"{rail}, worst {worst[3] * 1000:.2f} mV ({worst[3] / level.volts * 100:.3f}%) at ``{worst[0]}``"
        lines += [heading, "-" * len(heading), ""]
        fixed = [row for row in rows if row["kind"] != "hot spot"]
        found = sorted((row for row in rows if row["kind"] == "hot spot"), key=lambda row: -row["drop_mv"])
        lines += ["Places of the floorplan:", ""] + table(fixed, level) + [""]
        lines += ["Worst windows:", ""] + table(found, level) + [""]
        if "banks" in result:
            summary["rails"][rail]["banks"] = {row["place"].split()[0]: row["drop_mv"]
                                               for row in rows if row["kind"] == "bank pins"}
    notes = list(result["notes"])
    if level.layout.unknown_vias:
        notes.append(f"vias with no definition in the DEF, left out of the cut counts: "
                     f"{', '.join(f'{name} ({count})' for name, count in sorted(level.layout.unknown_vias.items()))}")
    if notes:
        lines += ["Notes", "-----", ""] + [f"* {note}" for note in notes] + [""]
    if "feed" in result:
        lines += feed_section(level, result)
    with open(os.path.join(out, "hotspots.rst"), "w") as handle:
        handle.write("\n".join(lines))
    with open(os.path.join(out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)

    if bank_summary and level.is_top:
        idle = [name for name in result["banks"] if not result["figures"].block_watts.get(name)]
        void = f"the top's analysis draws no current at {', '.join(sorted(idle))}" if idle else ""
        with open(os.path.join(out, "unit.txt"), "w") as handle:
            handle.write(unit_text(level, summary, bank_summary, void))
        if void:
            fail(f"unit figure void, because {void}; the tables are written")
    return summary


def feed_section(level, result):
    lines = ["Bank current in the top's analysis", "----------------------------------", ""]
    lines += [feed_sentence(level, result), "", ".. list-table::", "   :header-rows: 1", "",
              "   * - bank", "     - rail", "     - power (mW)", "     - pins drawn at", "     - current at them (mA)",
              "     - most (y um, mA)", "     - least (y um, mA)"]
    for bank in sorted(result["banks"]):
        for rail in RAILS:
            pins = sorted(result["feed"][(rail, bank)]["pins"].items(), key=lambda item: item[1])
            watts = result["figures"].block_watts.get(bank, 0.0)
            most = f"{pins[-1][0]:.2f}, {pins[-1][1] * 1000:.2f}" if pins else ""
            least = f"{pins[0][0]:.2f}, {pins[0][1] * 1000:.2f}" if pins else ""
            lines += [f"   * - {bank}", f"     - {rail}", f"     - {watts * 1000:.2f}", f"     - {len(pins)}",
                      f"     - {sum(current for _, current in pins) * 1000:.2f}", f"     - {most}", f"     - {least}"]
    lines.append("")
    return lines


def feed_sentence(level, result):
    banks = sorted(result["banks"])
    if not level.setup_watts:
        return "The analysis set-up was not given, so where the top's analysis draws each bank's current is not stated here."
    first = banks[0]
    master = result["banks"][first][0]
    pins = level.masters[master]["supply"]
    layers = ", ".join(sorted({layer for rects in pins.values() for layer, _ in rects}))
    x, y = result["feed"][("VDD", first)]["terminal"]
    drawn = result["feed"][("VDD", first)]["pins"]
    xs = sorted({round(place_point(*level.layout.components[first][1:4], *level.masters[master]["size"],
                                   (x1 + x2) / 2, (y1 + y2) / 2)[0], 3) for _, (x1, y1, x2, y2) in pins["VDD"]})
    place = (f"at the centre of each of the bank's {len(pins['VDD'])} VDD and {len(pins['VSS'])} VSS pin shapes "
             f"on {layers} (x = {', '.join(f'{value:.3f}' for value in xs)} um for {first}), each tied to one "
             f"terminal node at their mean ({x:.3f}, {y:.3f} um), so the split between the pins follows the grid's "
             f"resistance" + ("" if drawn else " (no segment of the current table meets those centres)"))
    given = {bank: level.setup_watts.get(bank) for bank in banks}
    own = sum(watts for name, watts in level.setup_watts.items() if name not in given)
    if all(not watts for watts in given.values()):
        return (f"The top's analysis draws no current at the banks: its set-up gives {', '.join(banks)} 0 W each, "
                f"so the drop at their pins comes only from the top's own {own * 1000:.2f} mW. A bank's power, "
                f"where given, is drawn {place}.")
    figures = ", ".join(f"{given[bank] * 1000:.2f}" for bank in banks)
    return (f"The top's analysis takes each bank's power from its set-up ({figures} mW for {', '.join(banks)}, "
            f"beside the top's own {own * 1000:.2f} mW) and draws it {place}.")


def unit_text(level, summary, bank_summary, void):
    lines = [f"unit figure per rail at {VIRUS_SCALE} times the virus power, of {level.volts} V",
             "rail  worst bank  top at its pins (mV)  bank own (mV)  sum (mV)  sum (%)  limit (%)  verdict"]
    for rail in RAILS:
        banks = summary["rails"][rail].get("banks", {})
        if not banks:
            fail(f"{rail}: no bank pin drop in the top's figures")
        if rail not in bank_summary.get("rails", {}):
            fail(f"{rail}: the bank's figures lack this rail")
        bank, top_mv = max(banks.items(), key=lambda item: item[1])
        own_mv = bank_summary["rails"][rail]["worst_mv"]
        total = top_mv + own_mv
        pct = total / 1000 / level.volts * 100
        verdict = "VOID" if void else "pass" if pct <= 3.0 else "FAIL"
        lines.append(f"{rail:5} {bank:11} {top_mv:20.2f} {own_mv:14.2f} {total:9.2f} {pct:8.3f} {3.0:10.2f}  {verdict}")
        if not void:
            lines.append(f"FIGURE unit_ir_drop_x1.25_{rail}_pct {pct:.3f}")
    if void:
        lines.append(f"VOID: {void}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="rov_bank or rov_top, whose signoff/LEVEL.limits.toml holds the share")
    parser.add_argument("--voltage", nargs="+", metavar="RAIL=FILE", required=True)
    parser.add_argument("--current", nargs="+", metavar="RAIL=FILE", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off run")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level")
    parser.add_argument("--sources", help="bump feed points (the top)")
    parser.add_argument("--setup", help="the analysis set-up, ir/VDD.tcl of the sign-off run")
    parser.add_argument("--bank-report", help="summary.json of the bank's hot spots, for the unit's figure")
    parser.add_argument("--lef", action="append", help="LEF of the placed macros (default: from signoff/LEVEL.toml)")
    parser.add_argument("--limits", help="limits file (default signoff/LEVEL.limits.toml)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        bank_summary = None
        if arguments.bank_report:
            try:
                with open(arguments.bank_report) as handle:
                    bank_summary = json.load(handle)
            except (OSError, ValueError) as error:
                fail(f"bank report {arguments.bank_report}: {error}")
        level = Level(arguments)
        result = top_analysis(level) if level.is_top else bank_analysis(level)
        summary = write_outputs(level, result, arguments.out, bank_summary)
    except Failure as error:
        print(f"HOTSPOTS FAIL: {error}")
        sys.exit(1)
    for rail in RAILS:
        figure = summary["rails"][rail]
        print(f"{level.name} {rail}: worst {figure['worst_mv']:.2f} mV ({figure['worst_pct']:.3f}%) "
              f"at {figure['instance']}")
    print(f"written {arguments.out}/hotspots.rst")
    if bank_summary and level.is_top:
        print(open(os.path.join(arguments.out, "unit.txt")).read(), end="")


if __name__ == "__main__":
    main()
