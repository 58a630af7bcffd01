#!/usr/bin/env python3
import argparse
import bisect
import collections
import csv
import math
import re
import sys
from pathlib import Path

LAYERS = ("met1", "met2", "met3", "met4")
BANDS = ("north strip", "north row", "channel", "south row", "south strip")
STRIP_BANDS = ("north strip", "channel", "south strip")
ROW_BANDS = ("north row", "south row")
DEFAULT_ADJUST = "met1 0.3 met2 0.3 met3 0.1 met4 0.1"
FLOORPLAN_MACRO = re.compile(r"(\S+)\s+(\S+)\s+(R0|MX|MY|R180)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)")
FLOORPLAN_ZONE = re.compile(r"(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)")
FLOORPLAN_ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
UNIT_NAME = re.compile(r"(g_\w+\[\d+\]\.u_\w+|u_\w+)\.")
PHYSICAL_MASTER = re.compile(r"(?:fill|decap|tapvpwrvgnd)_\d+$")
SPARE_NAME = re.compile(r"spare_")
FANOUT_LIMIT = 40      # nets wider than this (clock, reset, scan enable) do not vote on units
VOTE_ROUNDS = 60


class Failure(Exception):
    pass


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing {path}")
    return path.open()


# KIT
def kit_paths(path):
    root = Path(path).resolve().parent
    paths = {}
    with open_text(path) as file:
        for line in file:
            match = re.match(r"set\s+kit\((\w+)\)\s+(\S+)\s*$", line)
            if match:
                paths[match.group(1)] = match.group(2).replace("$kit(root)", str(root))
    for key in ("tech_lef", "cell_lef", "sram_lef"):
        if key not in paths:
            raise Failure(f"{path}: no kit({key})")
    return paths


def routing_layers(path):
    layers, name = {}, None
    with open_text(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                layers[name] = {}
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
            elif name and words[0] in ("DIRECTION", "PITCH", "TYPE") and words[0] not in layers[name]:
                layers[name][words[0]] = words[1]
    found = {}
    for layer in LAYERS:
        entry = layers.get(layer, {})
        if entry.get("TYPE") != "ROUTING" or "DIRECTION" not in entry or "PITCH" not in entry:
            raise Failure(f"{path}: no routing layer {layer} with direction and pitch")
        found[layer] = (entry["DIRECTION"] == "HORIZONTAL", float(entry["PITCH"]))
    return found


# Masters keep class, size and, for blocks, the rectangles of pins and obstructions by layer.
def masters(paths):
    found = {}
    for path in paths:
        name, layer = None, None
        with open_text(path) as file:
            for line in file:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    found[name] = {"class": "", "size": None, "shapes": collections.defaultdict(list),
                                   "outputs": set()}
                    pin = None
                elif name is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    found[name]["outputs"].add(pin)
                elif words[0] == "CLASS" and pin is None:
                    found[name]["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    found[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer in LAYERS and found[name]["class"] == "BLOCK":
                    values = [float(value) for value in words[1:5]]
                    found[name]["shapes"][layer].append(values)
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    name, layer = None, None
    for name, master in found.items():
        if master["size"] is None:
            raise Failure(f"LEF macro {name} has no SIZE")
    return found


# FLOORPLAN REPORT
def floorplan(path):
    text = open_text(path).read()
    plan = {"macros": [], "zones": []}
    for key, pattern in (("core", r"^core\s+(\d+\.\d+) x (\d+\.\d+) um"),
                         ("north_strip", r"^north strip, core edge to macros\s+(\d+\.\d+)"),
                         ("south_strip", r"^south strip, core edge to macros\s+(\d+\.\d+)"),
                         ("channel", r"^channel between macro rows\s+(\d+\.\d+)"),
                         ("utilization", r"^utilization with taps and macros\s+(\d+\.\d+)")):
        found = re.findall(pattern, text, re.M)
        if len(found) != 1:
            raise Failure(f"{path}: {len(found)} lines of '{key}', not one")
        plan[key] = tuple(float(value) for value in found[0]) if isinstance(found[0], tuple) else float(found[0])
    section = None
    for line_number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if words[:2] == ["macro", "instance"]:
            section = "macros"
        elif words[:3] == ["zone", "x0", "x1"]:
            section = "zones"
        elif not words:
            section = None
        elif section == "macros":
            match = FLOORPLAN_MACRO.fullmatch(line.strip())
            if not match:
                raise Failure(f"{path}:{line_number}: unparsed macro line '{line}'")
            label, instance, orient, x, y = match.groups()
            plan["macros"].append((label, instance, FLOORPLAN_ORIENT[orient], float(x), float(y)))
        elif section == "zones":
            match = FLOORPLAN_ZONE.fullmatch(line.strip())
            if not match:
                raise Failure(f"{path}:{line_number}: unparsed zone line '{line}'")
            plan["zones"].append((match.group(1), float(match.group(2)), float(match.group(3))))
    if not plan["macros"] or not plan["zones"]:
        raise Failure(f"{path}: no macro table or no zone table")
    for (_, _, east), (name, west, _) in zip(plan["zones"], plan["zones"][1:]):
        if abs(east - west) > 0.005:
            raise Failure(f"{path}: zone {name} starts at {west}, not at {east}")
    return plan


# DEF
def def_tokens(file, end_word):
    for line in file:
        words = line.split()
        if words[:2] == ["END", end_word]:
            return
        yield from words
    raise Failure(f"DEF ends inside {end_word}")


def read_def(path, lef):
    design = {"components": [], "nets": {}, "rules": {}, "segments": []}
    unit = None
    with open_text(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                unit = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [float(value) for value in (words[2], words[3], words[6], words[7])]
            elif words[0] == "ROW":
                design.setdefault("rows", []).append((float(words[3]), float(words[4])))
            elif words[0] == "NONDEFAULTRULES":
                read_rules(def_tokens(file, "NONDEFAULTRULES"), design["rules"])
            elif words[0] == "COMPONENTS":
                read_components(path, def_tokens(file, "COMPONENTS"), design["components"])
            elif words[0] == "NETS":
                read_nets(path, def_tokens(file, "NETS"), design)
    if unit is None or "die" not in design or "rows" not in design:
        raise Failure(f"{path}: no UNITS, DIEAREA or ROW")
    for name, master, *_ in design["components"]:
        if master not in lef:
            raise Failure(f"{path}: master {master} of {name} is in no LEF")
    design["unit"] = unit
    return design


def read_rules(tokens, rules):
    name, layer = None, None
    for token in tokens:
        if token == "-":
            name = next(tokens)
            rules[name] = {}
        elif token == "LAYER":
            layer = next(tokens)
        elif token in ("WIDTH", "SPACING") and layer:
            rules[name].setdefault(layer, {})[token] = float(next(tokens))


def read_components(path, tokens, components):
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        if statement[:1] != ["-"]:
            raise Failure(f"{path}: unparsed component '{' '.join(statement[:6])}'")
        name, master = statement[1], statement[2]
        for status in ("PLACED", "FIXED", "COVER"):
            if status in statement:
                at = statement.index(status)
                x, y, orient = float(statement[at + 2]), float(statement[at + 3]), statement[at + 5]
                added = "SOURCE" in statement and statement[statement.index("SOURCE") + 1] == "TIMING"
                components.append((name, master, x, y, orient, added))
                break
        else:
            raise Failure(f"{path}: component {name} is not placed")
        statement = []


def read_nets(path, tokens, design):
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        if statement[:1] != ["-"]:
            raise Failure(f"{path}: unparsed net '{' '.join(statement[:6])}'")
        read_net(path, statement, design)
        statement = []


def read_net(path, words, design):
    name = words[1]
    pins, at = [], 2
    while at < len(words) and words[at] == "(":
        pins.append((words[at + 1], words[at + 2]))
        at = words.index(")", at) + 1
    design["nets"][name] = {"pins": pins, "rule": None}
    while at < len(words):
        if words[at] != "+":
            raise Failure(f"{path}: net {name}: unparsed '{words[at]}'")
        key = words[at + 1]
        at += 2
        if key == "NONDEFAULTRULE":
            design["nets"][name]["rule"] = words[at]
            at += 1
        elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            at = read_wiring(path, name, words, at, design["segments"])
        else:
            while at < len(words) and words[at] != "+":
                at += 1


# Each wire statement is a layer and a chain of points. A via ends the chain, and a point after a
# via would lie on the via's other layer, which this reader does not follow.
def read_wiring(path, net, words, at, segments):
    layer, last, after_via = None, None, False
    while at < len(words) and words[at] != "+":
        word = words[at]
        if word == "NEW":
            layer, last, after_via = None, None, False
            at += 1
        elif layer is None:
            layer = word
            at += 1
        elif word == "(":
            close = words.index(")", at)
            values = words[at + 1:close]
            if after_via:
                raise Failure(f"{path}: net {net}: a point follows a via on {layer}")
            x = float(values[0]) if values[0] != "*" else last[0]
            y = float(values[1]) if values[1] != "*" else last[1]
            if last is not None and (x, y) != last:
                if x != last[0] and y != last[1]:
                    raise Failure(f"{path}: net {net}: diagonal wire on {layer}")
                segments.append((layer, last[0], last[1], x, y, net))
            last = (x, y)
            at = close + 1
        elif word in ("TAPER", "VIRTUAL"):
            if word == "VIRTUAL":
                last = None
            at += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            at += 2
        elif word == "RECT":
            at = words.index(")", at) + 1
        else:
            after_via = True
            at += 1
    return at


# GUIDES
# A guide on a layer covers whole gcells. Its wire runs from the centre of the first gcell to the
# centre of the last, so a guide one gcell long carries no wire and only lands a via.
def read_guides(path, layers):
    boxes = []
    with open_text(path) as file:
        net = None
        for line_number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if len(words) == 1 and words[0] not in ("(", ")"):
                net = words[0]
            elif words == ["("] or words == [")"]:
                continue
            elif len(words) == 5 and net is not None:
                try:
                    x0, y0, x1, y1 = (float(value) for value in words[:4])
                except ValueError:
                    raise Failure(f"{path}:{line_number}: unparsed guide '{line.strip()}'") from None
                boxes.append((words[4], x0, y0, x1, y1, net))
            else:
                raise Failure(f"{path}:{line_number}: unparsed guide '{line.strip()}'")
    if not boxes:
        raise Failure(f"{path}: no guides")
    across = collections.Counter()
    for layer, x0, y0, x1, y1, _ in boxes:
        if layer in layers:
            across[(y1 - y0) if layers[layer][0] else (x1 - x0)] += 1
    gcell = across.most_common(1)[0][0]
    segments = []
    for layer, x0, y0, x1, y1, net in boxes:
        if layer not in layers:
            continue
        if layers[layer][0]:
            y = (y0 + y1) / 2
            if x1 - x0 > gcell:
                segments.append((layer, x0 + gcell / 2, y, x1 - gcell / 2, y, net))
        else:
            x = (x0 + x1) / 2
            if y1 - y0 > gcell:
                segments.append((layer, x, y0 + gcell / 2, x, y1 - gcell / 2, net))
    return segments, gcell


# GEOMETRY
def place_shape(rect, orient, x, y, width, height):
    x0, y0, x1, y1 = rect
    if orient == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orient == "FS":
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    if orient == "FN":
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    if orient == "S":
        return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
    raise Failure(f"macro orientation {orient} is not handled")


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def clip(rect, box):
    clipped = (max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def union_area(rects):
    if not rects:
        return 0.0
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def union_length(intervals):
    total, top = 0.0, None
    for low, high in sorted(intervals):
        if top is None or low > top:
            total += high - low
            top = high
        elif high > top:
            total += high - top
            top = high
    return total


class Layout:
    def __init__(self, plan, design, lef, layers, adjust, halo, step):
        self.layers, self.adjust, self.step = layers, adjust, step
        unit = design["unit"]
        placed = {name.replace("\\", ""): (name, master, x / unit, y / unit, orient)
                  for name, master, x, y, orient, _ in design["components"] if lef[master]["class"] == "BLOCK"}
        self.macros, self.names = [], set()
        for label, instance, orient, x, y in plan["macros"]:
            if instance not in placed:
                raise Failure(f"macro {label} ({instance}) of the floorplan report is not in the DEF")
            name, master, def_x, def_y, def_orient = placed[instance]
            self.names.add(name)
            if abs(def_x - x) > 0.005 or abs(def_y - y) > 0.005 or def_orient != orient:
                raise Failure(f"macro {label} is at ({def_x}, {def_y}) {def_orient} in the DEF and at "
                              f"({x}, {y}) {orient} in the floorplan report: they are of different runs")
            width, height = lef[master]["size"]
            shapes = {layer: [place_shape(rect, orient, x, y, width, height)
                              for rect in lef[master]["shapes"].get(layer, [])] for layer in LAYERS}
            self.macros.append({"label": label, "box": (x, y, x + width, y + height), "shapes": shapes})
        macro_masters = {placed[instance][1] for _, instance, _, _, _ in plan["macros"]}
        others = sorted(key for key, entry in placed.items() if entry[1] in macro_masters and entry[0] not in self.names)
        if others:
            raise Failure(f"macros of the DEF missing from the floorplan report: {' '.join(others)}")

        # core, bands and zones
        row_ys = sorted({y for _, y in design["rows"]})
        row_height = min(high - low for low, high in zip(row_ys, row_ys[1:]))
        core_y0 = row_ys[0] / unit
        core_y1 = (row_ys[-1] + row_height) / unit
        core_x0, core_x1 = plan["zones"][0][1], plan["zones"][-1][2]
        if abs((core_x1 - core_x0) - plan["core"][0]) > 0.02 or abs((core_y1 - core_y0) - plan["core"][1]) > 0.02:
            raise Failure(f"DEF rows give a core of {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um, "
                          f"the floorplan report {plan['core'][0]} x {plan['core'][1]} um")
        self.core = (core_x0, core_y0, core_x1, core_y1)
        south = sorted({m["box"][1] for m in self.macros})
        north = sorted({m["box"][3] for m in self.macros})
        if len(south) != 2 or len(north) != 2:
            raise Failure("the macros do not stand in two rows")
        south_row = (south[0], north[0])
        north_row = (south[1], north[1])
        self.band_edges = [core_y0, south_row[0], south_row[1], north_row[0], north_row[1], core_y1]
        self.band_names = list(reversed(BANDS))
        self.zones = plan["zones"]
        self.zone_edges = [zone[1] for zone in self.zones] + [self.zones[-1][2]]
        self.column_zones = set()
        for macro in self.macros:
            centre = (macro["box"][0] + macro["box"][2]) / 2
            self.column_zones.add(self.zones[bisect.bisect_right(self.zone_edges, centre) - 1][0])
        self.keepouts = [clip((m["box"][0] - halo, m["box"][1] - halo, m["box"][2] + halo, m["box"][3] + halo),
                              self.core) for m in self.macros]

        self.sections = []
        for zone, x0, x1 in self.zones:
            for band_index, band in enumerate(self.band_names):
                box = (x0, self.band_edges[band_index], x1, self.band_edges[band_index + 1])
                self.sections.append(Section(zone, band, box, self))
        self.by_key = {(s.zone, s.band): s for s in self.sections}

        # zone boundary cuts in the strips and the channel
        self.boundary_cuts = {}
        for band in STRIP_BANDS:
            index = self.band_names.index(band)
            low, high = self.band_edges[index], self.band_edges[index + 1]
            for left, right in zip(self.zones, self.zones[1:]):
                self.boundary_cuts[(band, left[0], right[0])] = {
                    "x": left[2], "low": low, "high": high,
                    "count": {layer: 0.0 for layer in LAYERS}}
        self.wrong_way = {layer: 0.0 for layer in LAYERS}
        self.outside = 0.0
        self.wired = False

    def blocked(self, layer, box):
        rects = []
        for macro in self.macros:
            if overlap(macro["box"], box) > 0:
                rects.extend(r for r in (clip(shape, box) for shape in macro["shapes"][layer]) if r)
        return union_area(rects)

    def free_length(self, layer, horizontal_cut, at, low, high, macros=None):
        spans = []
        for macro in self.macros if macros is None else macros:
            for x0, y0, x1, y1 in macro["shapes"][layer]:
                if horizontal_cut and y0 < at < y1:
                    spans.append((max(x0, low), min(x1, high)))
                elif not horizontal_cut and x0 < at < x1:
                    spans.append((max(y0, low), min(y1, high)))
        return high - low - union_length([span for span in spans if span[0] < span[1]])

    # SEGMENTS
    # The outermost gcells reach past the core edge into the die margin, and the last row and
    # column take the remainder of the grid, so their guides have centre lines outside the core.
    # Guides are moved onto the core edge by up to a gcell (snap).
    def add_segment(self, layer, x0, y0, x1, y1, weight, snap=0.0):
        horizontal, _ = self.layers[layer]
        if (y0 == y1) != horizontal:
            self.wrong_way[layer] += abs(x1 - x0) + abs(y1 - y0)
            return
        if horizontal:
            low, high, at = min(x0, x1), max(x0, x1), y0
            if self.core[1] - snap <= at < self.core[1]:
                at = self.core[1]
            elif self.core[3] <= at <= self.core[3] + snap:
                at = self.core[3] - 1e-6
            band = bisect.bisect_right(self.band_edges, at) - 1
            if not 0 <= band < len(self.band_names) or at == self.band_edges[-1]:
                self.outside += high - low
                return
            self.outside += max(0.0, self.core[0] - low) + max(0.0, high - self.core[2])
            first = max(bisect.bisect_right(self.zone_edges, low) - 1, 0)
            for zone_index in range(first, len(self.zones)):
                zone, zx0, zx1 = self.zones[zone_index]
                if zx0 >= high:
                    break
                self.by_key[(zone, self.band_names[band])].add(layer, max(low, zx0), min(high, zx1), weight)
            name = self.band_names[band]
            if name in STRIP_BANDS:
                for left, right in zip(self.zones, self.zones[1:]):
                    if low < left[2] < high:
                        self.boundary_cuts[(name, left[0], right[0])]["count"][layer] += weight
        else:
            low, high, at = min(y0, y1), max(y0, y1), x0
            if self.core[0] - snap <= at < self.core[0]:
                at = self.core[0]
            elif self.core[2] <= at <= self.core[2] + snap:
                at = self.core[2] - 1e-6
            zone_index = bisect.bisect_right(self.zone_edges, at) - 1
            if not 0 <= zone_index < len(self.zones) or at == self.zone_edges[-1]:
                self.outside += high - low
                return
            zone = self.zones[zone_index][0]
            self.outside += max(0.0, self.core[1] - low) + max(0.0, high - self.core[3])
            for band_index, band in enumerate(self.band_names):
                by0, by1 = self.band_edges[band_index], self.band_edges[band_index + 1]
                if by1 > low and by0 < high:
                    self.by_key[(zone, band)].add(layer, max(low, by0), min(high, by1), weight)

    # CELLS
    def add_cell(self, box, kind, unit):
        x_first = max(bisect.bisect_right(self.zone_edges, box[0]) - 1, 0)
        y_first = max(bisect.bisect_right(self.band_edges, box[1]) - 1, 0)
        placed = 0.0
        for zone_index in range(x_first, len(self.zones)):
            if self.zone_edges[zone_index] >= box[2]:
                break
            for band_index in range(y_first, len(self.band_names)):
                if self.band_edges[band_index] >= box[3]:
                    break
                section = self.by_key[(self.zones[zone_index][0], self.band_names[band_index])]
                area = overlap(box, section.box)
                if area:
                    section.cells[kind] += area
                    if kind == "cells":
                        section.units[unit] += area
                    if kind != "added":
                        placed += area
        return placed


class Section:
    def __init__(self, zone, band, box, layout):
        self.zone, self.band, self.box = zone, band, box
        width, height = box[2] - box[0], box[3] - box[1]
        self.area = width * height - sum(overlap(keepout, box) for keepout in layout.keepouts if keepout)
        self.cells = collections.Counter()
        self.units = collections.Counter()
        self.length = {layer: 0.0 for layer in LAYERS}
        self.capacity, self.cuts, self.cut_capacity, self.grid = {}, {}, {}, {}
        self.macros = [m for m in layout.macros if overlap(m["box"], box) > 0]
        for layer in LAYERS:
            horizontal, pitch = layout.layers[layer]
            along, across = (width, height) if horizontal else (height, width)
            free = width * height - layout.blocked(layer, box)
            self.capacity[layer] = free / along / pitch * (1 - layout.adjust[layer])
            count = max(int(along // layout.step), 1)
            self.cuts[layer] = [0.0] * (count + 1)
            start = box[0] if horizontal else box[1]
            positions = [start + (index + 0.5) * along / count for index in range(count)]
            if horizontal:
                capacities = [layout.free_length(layer, False, x, box[1], box[3], self.macros) for x in positions]
            else:
                capacities = [layout.free_length(layer, True, y, box[0], box[2], self.macros) for y in positions]
            self.cut_capacity[layer] = [free_across / pitch * (1 - layout.adjust[layer]) for free_across in capacities]
            self.grid[layer] = (start, along / count, count)

    # A wire crosses cut k when the cut, at start + (k + 1/2) pitch, lies strictly inside it.
    def add(self, layer, low, high, weight):
        if high <= low:
            return
        self.length[layer] += (high - low) * weight
        start, pitch, count = self.grid[layer]
        first = min(max(math.floor((low - start) / pitch - 0.5) + 1, 0), count)
        last = min(max(math.ceil((high - start) / pitch - 0.5), 0), count)
        if last > first:
            cuts = self.cuts[layer]
            cuts[first] += weight
            cuts[last] -= weight

    def along(self, layer, layers):
        horizontal = layers[layer][0]
        return (self.box[2] - self.box[0]) if horizontal else (self.box[3] - self.box[1])

    def figures(self, layer, layers, wired=True):
        if not wired:
            return None, None, self.capacity[layer], None, None, None
        mean = self.length[layer] / self.along(layer, layers)
        running, peak, worst_margin = 0.0, 0.0, None
        for index, capacity in enumerate(self.cut_capacity[layer]):
            running += self.cuts[layer][index]
            peak = max(peak, running)
            margin = capacity - running
            worst_margin = margin if worst_margin is None else min(worst_margin, margin)
        capacity = self.capacity[layer]
        use = 100.0 * mean / capacity if capacity > 0 else None
        return mean, peak, capacity, use, capacity - mean, worst_margin


# UNITS
# The netlist is flat, so only registers, ties, macros and some nets keep their unit in the name.
# Any other cell joins the unit of the cells that its output drives, which puts the logic in front
# of a register into the register's unit. Cells that drive no such cell (ports, loops) take the
# unit that most of their neighbours have. Nets above FANOUT_LIMIT pins do not vote between
# neighbours.
def unit_of(name):
    match = UNIT_NAME.match(name.replace("\\", ""))
    return match.group(1) if match else None


def assign_units(design, lef, logic, masters_of):
    unit = {name: unit_of(name) for name in masters_of}
    how = {name: "name" for name in logic if unit[name]}
    loads_of = collections.defaultdict(list)
    neighbours = collections.defaultdict(list)
    for net in design["nets"].values():
        cells = [cell for cell, _ in net["pins"] if cell in masters_of]
        drivers = [cell for cell, pin in net["pins"]
                   if cell in logic and pin in lef[masters_of[cell]]["outputs"]]
        for driver in drivers:
            loads_of[driver].extend(cell for cell in cells if cell != driver)
        if len(net["pins"]) <= FANOUT_LIMIT:
            for cell in cells:
                if cell in logic:
                    neighbours[cell].append(cells)

    for stage, graph in (("loads", loads_of), ("neighbours", None)):
        for _ in range(VOTE_ROUNDS * 10):
            changed = {}
            for name in logic:
                if unit[name]:
                    continue
                votes = collections.Counter()
                if graph is not None:
                    votes.update(unit[other] for other in graph[name] if unit[other])
                else:
                    for cells in neighbours[name]:
                        votes.update(unit[other] for other in cells if other != name and unit[other])
                if votes:
                    changed[name] = max(sorted(votes), key=votes.get)
            if not changed:
                break
            for name, found in changed.items():
                unit[name] = found
                how[name] = stage
    for name in logic:
        if not unit[name]:
            unit[name] = "(none)"
            how[name] = "none"
    return unit, how


# A net belongs to the unit of its driver, or to the unit most of its pins have where a port
# drives it. It is the unit's own net when every cell and macro on it is in that unit.
def net_units(design, lef, masters_of, unit):
    found = {}
    for name, net in design["nets"].items():
        units, driver = [], None
        for cell, pin in net["pins"]:
            if cell not in masters_of or not unit.get(cell):
                continue
            units.append(unit[cell])
            if driver is None and pin in lef[masters_of[cell]]["outputs"]:
                driver = unit[cell]
        if driver is None and units:
            driver = collections.Counter(units).most_common(1)[0][0]
        own = bool(units) and all(other == driver for other in units)
        found[name.replace("\\", "")] = (driver or "(none)", "own" if own else "between")
    return found


# REPORT
def cell(value, digits):
    return "" if value is None else f"{value:.{digits}f}"


def fmt(value, width, digits=1):
    if value is None:
        return "-".rjust(width)
    return f"{value:{width},.{digits}f}"


def zone_totals(layout):
    totals = []
    for zone, x0, x1 in layout.zones:
        sections = [layout.by_key[(zone, band)] for band in layout.band_names]
        area = sum(s.area for s in sections)
        cells = collections.Counter()
        for s in sections:
            cells.update(s.cells)
        width, height = x1 - x0, layout.core[3] - layout.core[1]
        row = {"zone": zone, "area": area, "cells": cells, "layers": {}}
        for layer in LAYERS:
            horizontal = layout.layers[layer][0]
            along = width if horizontal else height
            length = sum(s.length[layer] for s in sections)
            capacity = sum(s.capacity[layer] * s.along(layer, layout.layers) for s in sections) / along
            if layout.wired:
                mean = length / along
                row["layers"][layer] = (mean, capacity, 100.0 * mean / capacity if capacity else None, capacity - mean)
            else:
                row["layers"][layer] = (None, capacity, None, None)
        totals.append(row)
    return totals


def write_reports(args, layout, source, gcell, unit_count, unit_how, resource, resource_gcell, unit_wire):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("report.txt", "zones.tsv", "sections.tsv", "boundaries.tsv", "units.tsv", "unit_wire.tsv",
                 "zone_table.tsv"):
        (out / name).unlink(missing_ok=True)
    lines = [f"Zone usage of {args.label}", "",
             f"DEF          {args.def_file}",
             f"floorplan    {args.floorplan}",
             f"wiring       {source}" + (f", gcell {gcell:.2f} um" if gcell else ""),
             "adjustments  " + " ".join(f"{layer} {layout.adjust[layer]}" for layer in LAYERS),
             "pitches      " + " ".join(f"{layer} {layout.layers[layer][1]}" for layer in LAYERS),
             f"core         {layout.core[0]:.2f} {layout.core[1]:.2f} {layout.core[2]:.2f} {layout.core[3]:.2f} um",
             "bands        " + ", ".join(f"{name} {low:.2f}-{high:.2f}" for name, low, high in
                                         zip(layout.band_names, layout.band_edges, layout.band_edges[1:])),
             ""]

    # zones
    header = f"{'zone':<10} {'area um2':>11} {'cells um2':>10} {'added':>8} {'spare':>8} {'phys':>9} {'density':>7}"
    for layer in LAYERS:
        header += f" | {layer + ' mean':>10} {'cap':>7} {'use%':>5} {'margin':>7}"
    lines += ["Zones, whole height (area without macros and halos; cells with the flow's buffers, which are",
              "also given as added; tracks per layer)", header]
    tsv = ["zone\tarea_um2\tcells_um2\tadded_um2\tspare_um2\tphysical_um2\tdensity"
           + "".join(f"\t{l}_mean\t{l}_capacity\t{l}_use_pct\t{l}_margin" for l in LAYERS)]
    for row in zone_totals(layout):
        cells = row["cells"]
        density = cells["cells"] / row["area"] if row["area"] > 0 else None
        text = (f"{row['zone']:<10} {fmt(row['area'], 11, 0)} {fmt(cells['cells'], 10, 0)} "
                f"{fmt(cells['added'], 8, 0)} {fmt(cells['spare'], 8, 0)} {fmt(cells['physical'], 9, 0)} "
                f"{fmt(density, 7, 3)}")
        record = [row["zone"], f"{row['area']:.1f}", f"{cells['cells']:.1f}", f"{cells['added']:.1f}",
                  f"{cells['spare']:.1f}",
                  f"{cells['physical']:.1f}", cell(density, 4)]
        for layer in LAYERS:
            mean, capacity, use, margin = row["layers"][layer]
            text += f" | {fmt(mean, 10)} {fmt(capacity, 7)} {fmt(use, 5, 0)} {fmt(margin, 7)}"
            record += [cell(mean, 2), cell(capacity, 2), cell(use, 1), cell(margin, 2)]
        lines.append(text)
        tsv.append("\t".join(record))
    (out / "zones.tsv").write_text("\n".join(tsv) + "\n")

    # sections
    lines += ["", f"Sections (mean and peak tracks over cuts {args.step} um apart; margins at the mean and at "
              "the worst cut)"]
    header = f"{'zone':<10} {'section':<12} {'area um2':>10} {'cells um2':>10} {'density':>7}"
    for layer in LAYERS:
        header += f" | {layer + ' mean':>9} {'peak':>5} {'cap':>6} {'use%':>4} {'margin':>6} {'worst':>6}"
    lines.append(header)
    tsv = ["zone\tsection\tx0\ty0\tx1\ty1\tarea_um2\tcells_um2\tadded_um2\tspare_um2\tphysical_um2\tdensity"
           + "".join(f"\t{l}_mean\t{l}_peak\t{l}_capacity\t{l}_use_pct\t{l}_margin\t{l}_worst_margin"
                     for l in LAYERS)]
    for s in layout.sections:
        density = s.cells["cells"] / s.area if s.area > 1.0 else None
        text = f"{s.zone:<10} {s.band:<12} {fmt(s.area, 10, 0)} {fmt(s.cells['cells'], 10, 0)} {fmt(density, 7, 3)}"
        record = [s.zone, s.band] + [f"{v:.2f}" for v in s.box] + [
            f"{s.area:.1f}", f"{s.cells['cells']:.1f}", f"{s.cells['added']:.1f}", f"{s.cells['spare']:.1f}",
            f"{s.cells['physical']:.1f}",
            cell(density, 4)]
        for layer in LAYERS:
            mean, peak, capacity, use, margin, worst = s.figures(layer, layout.layers, layout.wired)
            text += (f" | {fmt(mean, 9)} {fmt(peak, 5, 0)} {fmt(capacity, 6)} {fmt(use, 4, 0)} "
                     f"{fmt(margin, 6)} {fmt(worst, 6)}")
            record += [cell(mean, 2), cell(peak, 0), cell(capacity, 2), cell(use, 1), cell(margin, 2), cell(worst, 2)]
        lines.append(text)
        tsv.append("\t".join(record))
    (out / "sections.tsv").write_text("\n".join(tsv) + "\n")

    if layout.wired:
        # gaps between macros, vertical layers
        lines += ["", "Between the macros of a row, vertical layers (zones without a macro)"]
        header = f"{'zone':<10} {'row':<10} {'width':>7}"
        vertical = [layer for layer in LAYERS if not layout.layers[layer][0]]
        for layer in vertical:
            header += f" | {layer + ' mean':>9} {'peak':>5} {'cap':>6} {'use%':>5} {'worst':>6}"
        lines.append(header)
        for s in layout.sections:
            if s.band not in ROW_BANDS or s.zone in layout.column_zones:
                continue
            text = f"{s.zone:<10} {s.band:<10} {s.box[2] - s.box[0]:7.2f}"
            for layer in vertical:
                mean, peak, capacity, use, _, worst = s.figures(layer, layout.layers, layout.wired)
                text += f" | {fmt(mean, 9)} {fmt(peak, 5, 0)} {fmt(capacity, 6)} {fmt(use, 5, 0)} {fmt(worst, 6)}"
            lines.append(text)

        # boundary crossings, horizontal layers
        horizontal = [layer for layer in LAYERS if layout.layers[layer][0]]
        lines += ["", "Wires crossing each zone boundary in the strips and the channel, horizontal layers"]
        header = f"{'band':<12} {'boundary':<22} {'x um':>8} {'height':>7}"
        for layer in horizontal:
            header += f" | {layer:>6} {'cap':>6} {'use%':>5}"
        lines.append(header)
        tsv = ["band\twest_zone\teast_zone\tx_um\theight_um" + "".join(f"\t{l}_tracks\t{l}_capacity" for l in LAYERS)]
        for (band, west, east), cut in layout.boundary_cuts.items():
            text = f"{band:<12} {west + '/' + east:<22} {cut['x']:8.2f} {cut['high'] - cut['low']:7.2f}"
            record = [band, west, east, f"{cut['x']:.2f}", f"{cut['high'] - cut['low']:.2f}"]
            for layer in LAYERS:
                pitch = layout.layers[layer][1]
                if layout.layers[layer][0]:
                    free = layout.free_length(layer, False, cut["x"], cut["low"], cut["high"])
                    capacity = free / pitch * (1 - layout.adjust[layer])
                else:
                    capacity = None
                count = cut["count"][layer]
                if layer in horizontal:
                    text += f" | {count:6.0f} {fmt(capacity, 6)} {fmt(100 * count / capacity if capacity else None, 5, 0)}"
                record += [f"{count:.0f}", "" if capacity is None else f"{capacity:.2f}"]
            lines.append(text)
            tsv.append("\t".join(record))
        (out / "boundaries.tsv").write_text("\n".join(tsv) + "\n")

        # core totals
        lines += ["", "Whole core"]
        for layer in LAYERS:
            length = sum(s.length[layer] for s in layout.sections)
            capacity = sum(s.capacity[layer] * s.along(layer, layout.layers) for s in layout.sections)
            text = (f"{layer}  wire {length / 1000:8.1f} mm  adjusted capacity {capacity / 1000:8.1f} mm  "
                    f"use {100 * length / capacity:5.1f}%  wrong way {layout.wrong_way[layer] / 1000:5.1f} mm")
            if resource:
                router = resource[layer] * resource_gcell
                text += (f"  router's resource {router / 1000:8.1f} mm ({100 * router / capacity:.0f}% of the "
                         f"capacity here)")
            lines.append(text)
        if resource:
            lines.append(f"router's resource from {args.resource}, gcells of {resource_gcell:.2f} um")
        lines.append(f"wire outside the core {layout.outside / 1000:.1f} mm")

    # units
    units = sorted({u for s in layout.sections for u in s.units})
    zone_names = [zone for zone, _, _ in layout.zones]
    lines += ["", "Standard-cell area by unit and zone, um2 (fill, decap, taps and spare cells left out)"]
    lines.append(f"{'unit':<28}" + "".join(f"{name:>10}" for name in zone_names) + f"{'total':>10}")
    tsv = ["unit\tzone\tsection\tarea_um2"]
    for unit in units:
        by_zone = collections.Counter()
        for s in layout.sections:
            if s.units[unit]:
                by_zone[s.zone] += s.units[unit]
                tsv.append(f"{unit}\t{s.zone}\t{s.band}\t{s.units[unit]:.1f}")
        lines.append(f"{unit:<28}" + "".join(fmt(by_zone[name], 10, 0) for name in zone_names)
                     + fmt(sum(by_zone.values()), 10, 0))
    (out / "units.tsv").write_text("\n".join(tsv) + "\n")
    lines += ["", "Unit of a cell found by: " + ", ".join(
        f"{how} {count:,} cells, {unit_how[how]:,.0f} um2" for how, count in unit_count.most_common())]

    # wire by unit
    unit_area = collections.Counter()
    for s in layout.sections:
        unit_area.update(s.units)
    if layout.wired:
        lines += ["", "Wire by unit of the driving cell: all of it, and between units, in mm; per area is um of wire",
                  "per um2 of the unit's cells"]
        header = f"{'unit':<28} {'cells um2':>10}"
        for layer in LAYERS:
            header += f" | {layer + ' all':>9} {'between':>8} {'per area':>8}"
        lines.append(header)
        tsv = ["unit\tcells_um2" + "".join(f"\t{l}_mm\t{l}_between_mm\t{l}_per_um2" for l in LAYERS)]
        for unit in sorted({unit for unit, _ in unit_wire}):
            text = f"{unit:<28} {fmt(unit_area[unit], 10, 0)}"
            record = [unit, f"{unit_area[unit]:.1f}"]
            for layer in LAYERS:
                own = unit_wire[(unit, "own")][layer] / 1000
                between = unit_wire[(unit, "between")][layer] / 1000
                per_area = 1000 * (own + between) / unit_area[unit] if unit_area[unit] else None
                text += f" | {fmt(own + between, 9)} {fmt(between, 8)} {fmt(per_area, 8, 2)}"
                record += [f"{own + between:.2f}", f"{between:.2f}", cell(per_area, 3)]
            lines.append(text)
            tsv.append("\t".join(record))
        (out / "unit_wire.tsv").write_text("\n".join(tsv) + "\n")

    if args.synthesis or args.wire_from or args.buses_from:
        lines += zone_table(args, layout, unit_area, out)

    text = "\n".join(lines) + "\n"
    (out / "report.txt").write_text(text)
    return text


def read_synthesis(path):
    areas = {}
    with open_text(path) as file:
        header = file.readline().split()
        if header[:4] != ["instance", "module", "cells", "area_um2"]:
            raise Failure(f"{path}:1: not the header of the unit table")
        for line_number, line in enumerate(file, 2):
            words = line.split()
            if not words or words[0] in ("total", "(top"):
                continue
            if len(words) != 5:
                raise Failure(f"{path}:{line_number}: unparsed line '{line.strip()}'")
            areas[words[0]] = float(words[3])
    return areas


def read_unit_wire(path):
    wire = {}
    with open_text(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        for line in file:
            record = dict(zip(header, line.rstrip("\n").split("\t")))
            wire[record["unit"]] = {layer: float(record[f"{layer}_mm"]) * 1000 for layer in LAYERS}
    if not wire:
        raise Failure(f"{path}: no unit")
    return wire


# ZONE TABLE
# Each unit is spread over the sections as this layout places its cells. A section then takes that
# share of the unit's synthesis area and of the unit's wire in another layout (--wire-from), spread
# evenly over the section. Buses come from another layout's report folder (--buses-from): a channel
# section takes, on each horizontal layer, the larger crossing count of the boundaries there between
# the same columns, and the rows of a zone between two columns take the peak of the zone between
# the same columns there, where that zone's rows hold almost no cells.
EMPTY_ROW_DENSITY = 0.05


def read_tsv(path):
    with open_text(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


def other_buses(folder):
    sections = {(r["zone"], r["section"]): r for r in read_tsv(Path(folder) / "sections.tsv")}
    zones = list(dict.fromkeys(zone for zone, _ in sections))
    columns = [zone for zone in zones if float(sections[(zone, "north row")]["area_um2"]) < 1.0]
    crossings = {(r["west_zone"], r["east_zone"]): r for r in read_tsv(Path(folder) / "boundaries.tsv")
                 if r["band"] == "channel"}
    return sections, zones, columns, crossings


def neighbours(zones, columns, zone):
    index = zones.index(zone)
    west = next((z for z in reversed(zones[:index]) if z in columns), None)
    east = next((z for z in zones[index + 1:] if z in columns), None)
    return west, east


def zone_table(args, layout, unit_area, out):
    synthesis = read_synthesis(args.synthesis) if args.synthesis else {}
    wire = read_unit_wire(args.wire_from) if args.wire_from else {}
    missing = sorted(set(synthesis) - set(unit_area))
    if missing:
        raise Failure(f"units of {args.synthesis} with no cell in this layout: {' '.join(missing)}")
    zones = [zone for zone, _, _ in layout.zones]
    horizontal = [layer for layer in LAYERS if layout.layers[layer][0]]
    vertical = [layer for layer in LAYERS if not layout.layers[layer][0]]

    def share(sections):
        found = collections.Counter()
        for s in sections:
            for unit, placed in s.units.items():
                if unit_area[unit]:
                    found[unit] += placed / unit_area[unit]
        return found

    def own(section, layer):
        if not wire:
            return None
        part = share([section])
        return sum(part[unit] * wire.get(unit, {}).get(layer, 0.0) for unit in part) / section.along(layer, layout.layers)

    # buses of the other layout, matched by the columns on either side
    channel_bus, row_bus = {}, {}
    if args.buses_from:
        sections, other_zones, columns, crossings = other_buses(args.buses_from)
        missing = sorted(layout.column_zones - set(columns))
        if missing:
            raise Failure(f"{args.buses_from}: no column zone {' '.join(missing)}")
        for west, east in zip(zones, zones[1:]):
            if east in layout.column_zones:
                match = [key for key in crossings if key[1] == east]
            else:
                match = [key for key in crossings if key[0] == west]
            if len(match) == 1:
                for zone in (west, east):
                    for layer in horizontal:
                        count = float(crossings[match[0]][f"{layer}_tracks"])
                        channel_bus[(zone, layer)] = max(channel_bus.get((zone, layer), 0.0), count)
        for zone in zones:
            if zone in layout.column_zones:
                continue
            sides = neighbours(zones, layout.column_zones, zone)
            match = [z for z in other_zones if z not in columns and neighbours(other_zones, columns, z) == sides]
            if len(match) != 1:
                continue
            rows = [sections[(match[0], band)] for band in ROW_BANDS]
            if all(float(r["density"] or 0) < EMPTY_ROW_DENSITY for r in rows):
                for layer in vertical:
                    row_bus[(zone, layer)] = (match[0], max(float(r[f"{layer}_peak"]) for r in rows))

    lines = ["", "Zone table: synthesis area by unit spread as placed here"
             + (f"; own wiring from {args.wire_from}" if wire else "")
             + (f"; buses from {args.buses_from}" if args.buses_from else "")]
    lines.append(f"{'zone':<10} {'area um2':>10} {'synth um2':>10} {'density':>7}")
    tsv = ["zone\tpart\tlayer\tarea_um2\tsynthesis_um2\tdensity\town\tbus\tbus_from\tdemand\tcapacity\tmargin"]
    for zone in zones:
        sections = [layout.by_key[(zone, band)] for band in layout.band_names]
        area = sum(s.area for s in sections)
        part = share(sections)
        synth = sum(part[unit] * synthesis.get(unit, 0.0) for unit in part)
        density = synth / area if area > 1.0 else None
        lines.append(f"{zone:<10} {fmt(area, 10, 0)} {fmt(synth, 10, 0)} {fmt(density, 7, 3)}")
        tsv.append(f"{zone}\tall\t\t{area:.1f}\t{synth:.1f}\t{cell(density, 4)}\t\t\t\t\t\t")

    def demand_lines(title, rows, layers):
        header = f"{'zone':<10}"
        for layer in layers:
            header += f" | {layer + ' own':>8} {'bus':>5} {'cap':>6} {'margin':>6}"
        found = ["", title, header]
        for zone, part, by_layer in rows:
            text = f"{zone:<10}"
            for layer in layers:
                own_tracks, bus, bus_from, capacity = by_layer[layer]
                demand = None if own_tracks is None else own_tracks + (bus or 0.0)
                margin = None if demand is None else capacity - demand
                text += f" | {fmt(own_tracks, 8)} {fmt(bus, 5, 0)} {fmt(capacity, 6)} {fmt(margin, 6)}"
                tsv.append(f"{zone}\t{part}\t{layer}\t\t\t\t{cell(own_tracks, 2)}\t{cell(bus, 0)}\t{bus_from}\t"
                           f"{cell(demand, 2)}\t{capacity:.2f}\t{cell(margin, 2)}")
            found.append(text)
        return found

    rows = []
    for zone in zones:
        section = layout.by_key[(zone, "channel")]
        by_layer = {layer: (own(section, layer), channel_bus.get((zone, layer)),
                            "channel" if (zone, layer) in channel_bus else "", section.capacity[layer])
                    for layer in LAYERS}
        rows.append((zone, "channel", by_layer))
    lines += demand_lines("Channel sections, tracks (own wiring, buses along the channel, adjusted capacity, margin)",
                          rows, LAYERS)
    rows = []
    for zone in zones:
        if zone in layout.column_zones:
            continue
        by_layer = {}
        for layer in vertical:
            sections = [layout.by_key[(zone, band)] for band in ROW_BANDS]
            own_tracks = max((own(s, layer) or 0.0) for s in sections) if wire else None
            bus_from, bus = row_bus.get((zone, layer), ("", None))
            by_layer[layer] = (own_tracks, bus, bus_from, min(s.capacity[layer] for s in sections))
        rows.append((zone, "rows", by_layer))
    lines += demand_lines("Between the macros, the busier row, vertical layers, tracks", rows, vertical)
    (out / "zone_table.tsv").write_text("\n".join(tsv) + "\n")
    return lines


def read_resource(path):
    resource = {}
    with open_text(path) as file:
        for line in file:
            words = line.split()
            if len(words) >= 4 and words[0] in LAYERS and words[3].endswith("%"):
                resource[words[0]] = float(words[1])
    if set(resource) != set(LAYERS):
        raise Failure(f"{path}: no resource for {' '.join(sorted(set(LAYERS) - set(resource)))}")
    return resource


def parse_adjust(text):
    words = text.split()
    if len(words) % 2 or {w for w in words[::2]} != set(LAYERS):
        raise argparse.ArgumentTypeError(f"'{text}' does not give an adjustment for each of {' '.join(LAYERS)}")
    return {layer: float(value) for layer, value in zip(words[::2], words[1::2])}


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area and routing demand by floorplan zone.")
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF")
    parser.add_argument("--floorplan", required=True, help="floorplan report of the same run (floorplan.txt)")
    parser.add_argument("--guide", help="global-route guides; demand is taken from them, not from DEF wiring")
    parser.add_argument("--kit", default="build/kit/kit.tcl", help="run-time kit with the LEF paths")
    parser.add_argument("--adjust", type=parse_adjust, default=parse_adjust(DEFAULT_ADJUST),
                        help=f"global-route adjustment by layer (default '{DEFAULT_ADJUST}')")
    parser.add_argument("--halo", type=float, default=10.0, help="macro halo in um (default 10)")
    parser.add_argument("--step", type=float, default=6.9, help="spacing of the cut lines in um (default 6.9)")
    parser.add_argument("--resource", help="the router's congestion summary, to compare its resource by layer")
    parser.add_argument("--gcell", type=float, default=6.9,
                        help="gcell size in um for --resource without --guide (default 6.9)")
    parser.add_argument("--label", default="the layout", help="layout name for the report header")
    parser.add_argument("--out", required=True, help="folder for report.txt and the TSV tables")
    parser.add_argument("--synthesis", help="standard-cell area by unit of a synthesis (cells_by_unit.txt)")
    parser.add_argument("--wire-from", help="unit_wire.tsv of another layout, for the demand its units bring")
    parser.add_argument("--buses-from", help="report folder of another layout, for the buses between its columns")
    parser.add_argument("--quiet", action="store_true", help="do not print the report")
    args = parser.parse_args()

    try:
        kit = kit_paths(args.kit)
        layers = routing_layers(kit["tech_lef"])
        lef = masters([kit["cell_lef"], kit["sram_lef"]])
        plan = floorplan(args.floorplan)
        design = read_def(args.def_file, lef)
        layout = Layout(plan, design, lef, layers, args.adjust, args.halo, args.step)
        unit = design["unit"]

        # cells
        logic, boxes = set(), {}
        masters_of = {name: master for name, master, _, _, _, _ in design["components"]}
        for name, master, x, y, orient, added in design["components"]:
            if name in layout.names:
                continue
            width, height = lef[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (x / unit, y / unit, x / unit + width, y / unit + height)
            if PHYSICAL_MASTER.search(master) or "WELLTAP" in lef[master]["class"] or "SPACER" in lef[master]["class"]:
                kind = "physical"
            elif SPARE_NAME.match(name):
                kind = "spare"
            else:
                kind = "cells"
                logic.add(name)
            boxes[name] = (box, kind, added)
        cell_unit, how = assign_units(design, lef, logic, masters_of)
        unit_of_net = net_units(design, lef, masters_of, cell_unit)
        unit_count, unit_how = collections.Counter(), collections.Counter()
        lost = 0.0
        for name, (box, kind, added) in boxes.items():
            area = (box[2] - box[0]) * (box[3] - box[1])
            placed = layout.add_cell(box, kind, cell_unit.get(name))
            if kind == "cells" and added:
                layout.add_cell(box, "added", None)
            lost += area - placed
            if kind == "cells":
                unit_count[how[name]] += 1
                unit_how[how[name]] += area
        if lost > 1.0:
            raise Failure(f"{lost:.1f} um2 of cells lie outside the core")

        # wiring
        gcell, snap, scale = None, 0.0, 1.0 / unit
        if args.guide:
            segments, gcell = read_guides(args.guide, layers)
            gcell *= scale
            snap = gcell
            source = f"guides {args.guide}"
        else:
            segments = design["segments"]
            source = "DEF wiring"
            if not segments:
                source = "none: a placed DEF without guides gives areas and cells only"
        # A net on a non-default rule (the clock tree's) takes the tracks that its width and spacing cover.
        weights = {}
        for net_name, net in design["nets"].items():
            rule = design["rules"].get(net["rule"]) if net["rule"] else None
            if rule:
                weights[net_name] = {
                    layer: max(1, math.ceil((rule[layer]["WIDTH"] + rule[layer]["SPACING"]) / unit / layers[layer][1]
                                            - 1e-9))
                    for layer in LAYERS if {"WIDTH", "SPACING"} <= set(rule.get(layer, {}))}
        unit_wire = collections.defaultdict(lambda: {layer: 0.0 for layer in LAYERS})
        layout.wired = bool(segments)
        for layer, x0, y0, x1, y1, net in segments:
            if layer not in layers:
                continue
            weight = weights.get(net, {}).get(layer, 1.0)
            layout.add_segment(layer, x0 * scale, y0 * scale, x1 * scale, y1 * scale, weight, snap)
            owner = unit_of_net.get(net.replace("\\", ""), ("(no net)", "between"))
            unit_wire[owner][layer] += (abs(x1 - x0) + abs(y1 - y0)) * scale * weight

        resource = read_resource(args.resource) if args.resource else None
        text = write_reports(args, layout, source, gcell, unit_count, unit_how, resource, gcell or args.gcell,
                             unit_wire)
    except Failure as error:
        print(f"zone_usage: {error}", file=sys.stderr)
        return 1
    if not args.quiet:
        print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
