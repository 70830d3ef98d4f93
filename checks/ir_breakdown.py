#!/usr/bin/env python3
# =============================================================================
# ir_breakdown.py: static drop of the top by layer and via level
# =============================================================================

import argparse
import csv
import heapq
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# One thread for the vector library: its thread pool slows the solver down
# on a shared machine.
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402


class InputError(Exception):
    pass


ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def open_text(path):
    try:
        return open(path, newline="")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{line_number}: '{text}' is not a number")


def dbu(text, path, line_number):
    return int(round(number(text, path, line_number) * 1000))


# =============================================================================
# Technology and abstracts (LEF)
# =============================================================================

class Tech:
    def __init__(self):
        self.routing = []
        self.cuts = []
        self.pitch = {}
        self.cut_classes = defaultdict(list)
        self.cut_above = {}
        self.macros = {}

    def above(self, layer):
        return self.routing[self.routing.index(layer) + 1]

    def via_layer(self, bottom):
        return self.cut_above[bottom]

    def effective_cuts(self, layer, width, height):
        for class_width, class_length, count in self.cut_classes[layer]:
            if count is None:
                continue
            if (width == class_width and (class_length is None or height == class_length)) or \
               (height == class_width and (class_length is None or width == class_length)):
                return count
        return 1


def read_lef(paths):
    tech = Tech()
    for path in paths:
        with open_text(path) as lef:
            lines = lef.read().split("\n")
        layer = None
        layer_type = None
        macro = None
        pin = None
        pin_layer = None
        in_cut_class = False
        for line_number, line in enumerate(lines, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            try:
                if words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                    layer_type = None
                elif words[0] == "TYPE" and layer is not None and macro is None:
                    layer_type = words[1]
                    if layer_type == "ROUTING" and re.fullmatch(r"M\d+", layer) and layer not in tech.routing:
                        tech.routing.append(layer)
                        if tech.cuts and tech.cuts[-1] not in tech.cut_above.values() and len(tech.routing) > 1:
                            tech.cut_above[tech.routing[-2]] = tech.cuts[-1]
                    elif layer_type == "CUT" and re.fullmatch(r"V\d+", layer) and layer not in tech.cuts:
                        tech.cuts.append(layer)
                elif words[0] == "PITCH" and layer in tech.routing and layer not in tech.pitch:
                    tech.pitch[layer] = dbu(words[1], path, line_number)
                elif words[0] == "PROPERTY" and len(words) > 1 and words[1] == "LEF58_CUTCLASS":
                    in_cut_class = True
                elif in_cut_class and words[0] == "CUTCLASS":
                    fields = dict(zip(words[2::2], words[3::2]))
                    width = dbu(fields["WIDTH"], path, line_number)
                    length = dbu(fields["LENGTH"], path, line_number) if "LENGTH" in fields else None
                    count = int(fields["CUTS"]) if "CUTS" in fields else None
                    tech.cut_classes[layer].append((width, length, count))
                elif in_cut_class and words[0].startswith('"'):
                    in_cut_class = False
                elif words[0] == "END" and len(words) > 1 and words[1] == layer and macro is None:
                    layer = None
                    in_cut_class = False
                elif words[0] == "MACRO":
                    macro = {"name": words[1], "pins": defaultdict(list)}
                    tech.macros[words[1]] = macro
                elif macro is not None and words[0] == "SIZE":
                    macro["size"] = (dbu(words[1], path, line_number), dbu(words[3], path, line_number))
                elif macro is not None and words[0] == "PIN":
                    pin = words[1]
                elif pin is not None and words[0] == "LAYER":
                    pin_layer = words[1]
                elif pin is not None and words[0] == "RECT" and pin_layer is not None:
                    x0, y0, x1, y1 = (dbu(value, path, line_number) for value in words[1:5])
                    macro["pins"][pin].append((pin_layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                    pin_layer = None
                elif macro is not None and words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                    macro = None
            except (IndexError, KeyError, ValueError) as error:
                raise InputError(f"{path}:{line_number}: cannot read '{line.strip()}' ({error})")
    if not tech.routing or len(tech.cut_above) < len(tech.routing) - 1:
        raise InputError("no technology LEF among " + ", ".join(str(path) for path in paths))
    missing = [layer for layer in tech.routing if layer not in tech.pitch]
    if missing:
        raise InputError(f"no pitch for {', '.join(missing)} in the technology LEF")
    return tech


# =============================================================================
# Layout (DEF)
# =============================================================================

def transform(rect, origin, orient, size):
    x0, y0, x1, y1 = rect
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        raise InputError(f"rotated placement {orient} is not handled")
    if orient == "FN":
        x0, x1 = width - x1, width - x0
    elif orient == "S":
        x0, x1, y0, y1 = width - x1, width - x0, height - y1, height - y0
    elif orient == "FS":
        y0, y1 = height - y1, height - y0
    return (x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])


def via_shapes(words, path, line_number):
    fields = {}
    rects = []
    index = 0
    while index < len(words):
        if words[index] == "+":
            key = words[index + 1]
            if key == "RECT":
                layer = words[index + 2]
                x0, y0, x1, y1 = (int(words[index + k]) for k in (4, 5, 8, 9))
                rects.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                index += 11
                continue
            values = []
            index += 2
            while index < len(words) and words[index] != "+":
                values.append(words[index])
                index += 1
            fields[key] = values
            continue
        index += 1
    if "VIARULE" not in fields:
        return rects
    if "ORIGIN" in fields or "OFFSET" in fields or "PATTERN" in fields:
        raise InputError(f"{path}:{line_number}: via origin, offset or pattern is not handled")
    cut_width, cut_height = (int(value) for value in fields["CUTSIZE"])
    bottom, cut_layer, top = fields["LAYERS"]
    space_x, space_y = (int(value) for value in fields["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
    rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
    array_x = columns * cut_width + (columns - 1) * space_x
    array_y = rows * cut_height + (rows - 1) * space_y
    for row in range(rows):
        for column in range(columns):
            x0 = -array_x // 2 + column * (cut_width + space_x)
            y0 = -array_y // 2 + row * (cut_height + space_y)
            rects.append((cut_layer, (x0, y0, x0 + cut_width, y0 + cut_height)))
    rects.append((bottom, (-array_x // 2 - bottom_x, -array_y // 2 - bottom_y,
                           array_x - array_x // 2 + bottom_x, array_y - array_y // 2 + bottom_y)))
    rects.append((top, (-array_x // 2 - top_x, -array_y // 2 - top_y,
                        array_x - array_x // 2 + top_x, array_y - array_y // 2 + top_y)))
    return rects


class Layout:
    def __init__(self):
        self.components = {}
        self.vias = {}
        self.wires = defaultdict(lambda: defaultdict(list))
        self.via_places = defaultdict(list)
        self.use = {}


def read_def(path, nets):
    layout = Layout()
    section = None
    net = None
    pending = ""
    with open_text(path) as def_file:
        for line_number, line in enumerate(def_file, 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and words[3] != "1000":
                    raise ValueError("the drop files give microns to 1 nm, so 1000 units a micron are expected")
                elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS") and section is None:
                    section = words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                elif section == "VIAS":
                    pending += " " + line.strip()
                    if pending.rstrip().endswith(";"):
                        parts = pending.split()
                        layout.vias[parts[1]] = via_shapes(parts[2:-1], path, line_number)
                        pending = ""
                elif section == "COMPONENTS" and words[0] == "-":
                    if "(" in words:
                        at = words.index("(")
                        orient = words[at + 4]
                        if orient not in ORIENTS:
                            raise ValueError(f"orientation {orient}")
                        name = words[1].replace("\\", "")
                        layout.components[name] = (words[2], (int(words[at + 1]), int(words[at + 2])), orient)
                elif section == "SPECIALNETS":
                    if words[0] == "-":
                        net = words[1] if words[1] in nets else None
                        if net is not None and "USE" in words:
                            layout.use[net] = words[words.index("USE") + 1]
                        continue
                    if net is None:
                        continue
                    if words[0] in ("+", "NEW") and ("ROUTED" in words or words[0] == "NEW"):
                        start = words.index("ROUTED") + 1 if "ROUTED" in words else 1
                        layer = words[start]
                        width = int(words[start + 1])
                        points = []
                        via = None
                        index = start + 2
                        while index < len(words):
                            if words[index] == "(":
                                x = words[index + 1]
                                y = words[index + 2]
                                previous = points[-1] if points else None
                                points.append((int(x) if x != "*" else previous[0],
                                               int(y) if y != "*" else previous[1]))
                                index += 4
                            elif words[index] == "+":
                                index += 3
                            elif words[index] == ";":
                                index += 1
                            else:
                                via = words[index]
                                index += 1
                        if via is not None:
                            if via not in layout.vias:
                                raise ValueError(f"via {via} has no definition")
                            layout.via_places[net].append((via, points[-1]))
                        elif len(points) >= 2:
                            half = width // 2
                            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                                layout.wires[net][layer].append(
                                    (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
            except (IndexError, ValueError) as error:
                raise InputError(f"{path}:{line_number}: cannot read '{line.strip()[:80]}' ({error})")
    if not layout.components:
        raise InputError(f"{path}: no COMPONENTS")
    for net in nets:
        if not layout.wires[net]:
            raise InputError(f"{path}: no special wiring for {net}")
    return layout


# =============================================================================
# Sign-off's drop files
# =============================================================================

class Network:
    pass


def read_currents(path, tech):
    key_of = {}
    layers = []
    xs = []
    ys = []
    first = []
    second = []
    currents = []
    layer_code = {layer: index for index, layer in enumerate(tech.routing)}

    def node(layer, x, y):
        key = (layer, x, y)
        found = key_of.get(key)
        if found is None:
            found = len(layers)
            key_of[key] = found
            layers.append(layer)
            xs.append(x)
            ys.append(y)
        return found

    with open_text(path) as current_file:
        rows = csv.reader(current_file)
        header = next(rows, None)
        if header is None or len(header) != 7 or header[6] != "Current":
            raise InputError(f"{path}:1: not a current file of the drop solver")
        for line_number, row in enumerate(rows, 2):
            if len(row) != 7 or row[0] not in layer_code or row[3] not in layer_code:
                raise InputError(f"{path}:{line_number}: cannot read '{','.join(row)[:80]}'")
            a = node(layer_code[row[0]], dbu(row[1], path, line_number), dbu(row[2], path, line_number))
            b = node(layer_code[row[3]], dbu(row[4], path, line_number), dbu(row[5], path, line_number))
            first.append(a)
            second.append(b)
            currents.append(number(row[6], path, line_number))
    if not currents:
        raise InputError(f"{path}: no branches")
    network = Network()
    network.layer = np.array(layers, dtype=np.int16)
    network.x = np.array(xs, dtype=np.int64)
    network.y = np.array(ys, dtype=np.int64)
    network.first = np.array(first, dtype=np.int64)
    network.second = np.array(second, dtype=np.int64)
    network.current = np.array(currents)
    return network


def read_voltages(path):
    terminals = []
    with open_text(path) as voltage_file:
        rows = csv.reader(voltage_file)
        header = next(rows, None)
        if header is None or header[:2] != ["Instance", "Terminal"] or len(header) != 6:
            raise InputError(f"{path}:1: not a voltage file of the drop solver")
        for line_number, row in enumerate(rows, 2):
            if len(row) != 6:
                raise InputError(f"{path}:{line_number}: cannot read '{','.join(row)[:80]}'")
            terminals.append((row[0].replace("\\", ""), row[2], dbu(row[3], path, line_number),
                              dbu(row[4], path, line_number), number(row[5], path, line_number)))
    if not terminals:
        raise InputError(f"{path}: no terminals")
    return terminals


def read_log(path):
    with open_text(path) as log:
        text = log.read()
    found = {}
    for key, label in (("resistors", "Number of resistors"), ("worst", "Worstcase IR drop"),
                       ("volts", "Supply voltage")):
        match = re.search(r"^%s\s*:\s*(\S+)" % label, text, re.M)
        if not match:
            raise InputError(f"{path}: no '{label}' line")
        found[key] = float(match.group(1))
    return found


def read_settings(path):
    with open_text(path) as script:
        text = script.read()
    found = {}
    for name in ("volts", "ohms", "sources", "watts"):
        match = re.search(r"^set ::so::%s (.*)$" % name, text, re.M)
        if not match:
            raise InputError(f"{path}: no ::so::{name}")
        found[name] = match.group(1)
    try:
        volts = float(found["volts"].strip('"'))
        values = re.findall(r'"([^"]*)"', found["ohms"])
        ohms = {name: float(value) for name, value in zip(values[::2], values[1::2])}
        sources = []
        for layer, box in re.findall(r'\[list "(\w+)" \[list ((?:"-?\d+" ?){4})\]\]', found["sources"]):
            sources.append((layer, tuple(int(value) for value in re.findall(r'-?\d+', box))))
        values = re.findall(r'"([^"]*)"', found["watts"])
        powered = {name.replace("\\", "") for name, value in zip(values[::2], values[1::2]) if float(value) > 0}
    except ValueError as error:
        raise InputError(f"{path}: cannot read the settings ({error})")
    if not sources or not ohms or not powered:
        raise InputError(f"{path}: no sources, layer resistances or instance powers")
    return volts, ohms, sources, powered


# =============================================================================
# Resistance of each branch
# =============================================================================

class ShapeIndex:
    """Rectangles of one layer, binned so that a point finds its shapes."""

    def __init__(self, rects, kinds, cell=5000):
        self.rects = rects
        self.kinds = kinds
        self.cell = cell
        self.bins = defaultdict(list)
        for index, (x0, y0, x1, y1) in enumerate(rects):
            for bx in range(x0 // cell, x1 // cell + 1):
                for by in range(y0 // cell, y1 // cell + 1):
                    self.bins[(bx, by)].append(index)

    def widest(self, ax, ay, bx, by):
        best = None
        best_area = -1
        for index in self.bins.get(((ax + bx) // 2 // self.cell, (ay + by) // 2 // self.cell), ()):
            x0, y0, x1, y1 = self.rects[index]
            if x0 <= min(ax, bx) and max(ax, bx) <= x1 and y0 <= min(ay, by) and max(ay, by) <= y1:
                area = (x1 - x0) * (y1 - y0)
                if area > best_area:
                    best, best_area = index, area
        return best


class NodeGrid:
    """Nodes of one layer, binned for queries in bulk."""

    def __init__(self, index, x, y, cell=400):
        self.index = index
        self.x = x
        self.y = y
        self.cell = cell
        keys = self.key(x // cell, y // cell)
        order = np.argsort(keys, kind="stable")
        self.order = order
        self.keys = keys[order]

    @staticmethod
    def key(bx, by):
        return bx * 1000003 + by

    def keeper(self, qx, qy, radius, rank):
        """The node that absorbed a point: the first one in the solver's merge order within the radius."""
        best = np.full(len(qx), -1, dtype=np.int64)
        best_rank = np.full(len(qx), np.iinfo(np.int64).max, dtype=np.int64)
        bx = qx // self.cell
        by = qy // self.cell
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                keys = self.key(bx + dx, by + dy)
                start = np.searchsorted(self.keys, keys, "left")
                stop = np.searchsorted(self.keys, keys, "right")
                count = stop - start
                for offset in range(int(count.max()) if len(count) else 0):
                    take = np.nonzero(count > offset)[0]
                    candidate = self.order[start[take] + offset]
                    ex = np.abs(self.x[candidate] - qx[take])
                    ey = np.abs(self.y[candidate] - qy[take])
                    order = np.where((ex == 0) & (ey == 0), -1, rank[candidate])
                    better = (ex <= radius) & (ey <= radius) & (order < best_rank[take])
                    best[take[better]] = candidate[better]
                    best_rank[take[better]] = order[better]
        return np.where(best >= 0, self.index[np.maximum(best, 0)], -1)


def layer_shapes(layout, tech, net):
    shapes = defaultdict(list)
    kinds = defaultdict(list)
    for layer, rects in layout.wires[net].items():
        shapes[layer] += rects
        kinds[layer] += ["strap"] * len(rects)
    for name, (x, y) in layout.via_places[net]:
        for layer, (x0, y0, x1, y1) in layout.vias[name]:
            if layer in tech.routing:
                shapes[layer].append((x0 + x, y0 + y, x1 + x, y1 + y))
                kinds[layer].append("via")
    for instance, (master, origin, orient) in layout.components.items():
        macro = tech.macros.get(master)
        if macro is None or net not in macro["pins"] or master.startswith("asap7sc"):
            continue
        for layer, rect in macro["pins"][net]:
            shapes[layer].append(transform(rect, origin, orient, macro["size"]))
            kinds[layer].append("pin:" + instance)
    return {layer: ShapeIndex(shapes[layer], kinds[layer]) for layer in shapes}


def node_pitch(tech, layer):
    return min(10000, 10 * tech.pitch[layer])


def node_grids(network, tech, shapes):
    """Nodes of each layer, ranked in the order in which the solver merges them.

    The solver merges the nodes of a shape that lie within half its node
    pitch of one another. Nodes on the shape's centre lines go first, then
    the rest, each in order of x and y, and each keeps every node near it.
    """
    grids = {}
    for code, layer in enumerate(tech.routing):
        members = np.nonzero(network.layer == code)[0]
        if not len(members):
            continue
        xs, ys = network.x[members], network.y[members]
        group = np.full(len(members), 2, dtype=np.int64)
        index = shapes.get(layer)
        for row, (x, y) in enumerate(zip(xs.tolist(), ys.tolist())):
            found = index.widest(x, y, x, y) if index else None
            if found is not None:
                x0, y0, x1, y1 = index.rects[found]
                if 2 * x == x0 + x1 or 2 * y == y0 + y1:
                    group[row] = 1
        rank = (group << 42) | (xs << 21) | ys
        grids[layer] = (NodeGrid(members, xs, ys), rank)
    return grids


def node_at(grids, tech, layer, xs, ys):
    grid, rank = grids[layer]
    return grid.keeper(np.array(xs, dtype=np.int64), np.array(ys, dtype=np.int64),
                       node_pitch(tech, layer) // 2, rank)


def via_cuts(layout, tech, net, network, grids):
    """Cut count of each via branch of the solver's network."""
    size = len(network.x)
    a, b = network.first, network.second
    la, lb = network.layer[a], network.layer[b]
    via = la != lb
    branch_keys = np.unique(np.where(la <= lb, a, b)[via] * size + np.where(la <= lb, b, a)[via])

    # cut centres, or the via centre where the solver keeps a small via whole
    batches = defaultdict(lambda: ([], [], []))
    for name, (x, y) in layout.via_places[net]:
        rects = layout.vias[name]
        metals = sorted({layer for layer, _ in rects if layer in tech.routing}, key=tech.routing.index)
        cut_rects = [(layer, rect) for layer, rect in rects if layer in tech.cuts]
        bottom, top = metals[0], metals[-1]
        box = (min(r[0] for _, r in rects), min(r[1] for _, r in rects),
               max(r[2] for _, r in rects), max(r[3] for _, r in rects))
        xs, ys, counts = batches[bottom]
        if max(box[2] - box[0], box[3] - box[1]) < min(node_pitch(tech, bottom), node_pitch(tech, top)):
            xs.append(x)
            ys.append(y)
            counts.append(sum(tech.effective_cuts(layer, r[2] - r[0], r[3] - r[1]) for layer, r in cut_rects))
        else:
            for layer, r in cut_rects:
                xs.append(x + (r[0] + r[2]) // 2)
                ys.append(y + (r[1] + r[3]) // 2)
                counts.append(tech.effective_cuts(layer, r[2] - r[0], r[3] - r[1]))

    pair_keys = []
    pair_cuts = []
    lost = 0.0
    for bottom, (xs, ys, counts) in batches.items():
        top = tech.above(bottom)
        if bottom not in grids or top not in grids:
            lost += sum(counts)
            continue
        qx = np.array(xs, dtype=np.int64)
        qy = np.array(ys, dtype=np.int64)
        counts = np.array(counts, dtype=float)
        grid, rank = grids[bottom]
        low = grid.keeper(qx, qy, node_pitch(tech, bottom) // 2, rank)
        grid, rank = grids[top]
        high = grid.keeper(qx, qy, node_pitch(tech, top) // 2, rank)
        keys = low * size + high
        where = np.minimum(np.searchsorted(branch_keys, keys), len(branch_keys) - 1)
        known = (branch_keys[where] == keys) & (low >= 0) & (high >= 0)
        lost += counts[~known].sum()
        pair_keys.append(keys[known])
        pair_cuts.append(counts[known])
    keys, inverse = np.unique(np.concatenate(pair_keys), return_inverse=True)
    cuts = np.bincount(inverse, weights=np.concatenate(pair_cuts))
    return keys, cuts, lost


def branch_resistance(network, tech, ohms, shapes, keys, cuts):
    count = len(network.current)
    resistance = np.full(count, np.nan)
    kind = np.empty(count, dtype=object)
    size = len(network.x)
    a, b = network.first, network.second
    la, lb = network.layer[a], network.layer[b]

    # via branches
    via = la != lb
    low = np.where(la <= lb, a, b)[via]
    high = np.where(la <= lb, b, a)[via]
    where = np.searchsorted(keys, low * size + high)
    where = np.minimum(where, len(keys) - 1)
    matched = keys[where] == low * size + high
    via_rows = np.nonzero(via)[0]
    cut_layers = np.array([tech.via_layer(layer) for layer in tech.routing[:-1]] + [""], dtype=object)
    via_names = cut_layers[np.minimum(la, lb)[via]]
    per_cut = np.array([ohms.get(name, np.nan) for name in via_names])
    resistance[via_rows[matched]] = per_cut[matched] / cuts[where[matched]]
    kind[via_rows] = via_names

    # layer branches
    for row in np.nonzero(~via)[0]:
        layer = tech.routing[la[row]]
        index = shapes.get(layer)
        ax, ay, bx, by = network.x[a[row]], network.y[a[row]], network.x[b[row]], network.y[b[row]]
        found = index.widest(ax, ay, bx, by) if index else None
        if found is None:
            kind[row] = layer
            continue
        x0, y0, x1, y1 = index.rects[found]
        length_x, length_y = abs(bx - ax), abs(by - ay)
        if length_x > length_y:
            resistance[row] = ohms[layer] * length_x / (y1 - y0)
        else:
            resistance[row] = ohms[layer] * length_y / (x1 - x0)
        kind[row] = layer + (" pin" if index.kinds[found].startswith("pin:") else "")
    return resistance, kind


# =============================================================================
# Node voltages
# =============================================================================

def adjacency(network, weight):
    size = len(network.x)
    ends = np.concatenate([network.first, network.second])
    others = np.concatenate([network.second, network.first])
    rows = np.concatenate([np.arange(len(weight)), np.arange(len(weight))])
    order = np.argsort(ends, kind="stable")
    start = np.zeros(size + 1, dtype=np.int64)
    np.add.at(start, ends + 1, 1)
    return np.cumsum(start), others[order], rows[order]


def drops_from_sources(network, weight, sources):
    """Drop of every node below the sources.

    Every branch carries |dV| = I R. The smallest sum of I R from any source
    to a node is exactly its drop, because each node has a path to a source
    along which the voltage only rises.
    """
    start, others, rows = adjacency(network, weight)
    start = start.tolist()
    others = others.tolist()
    weights = weight[rows].tolist()
    drop = [math.inf] * len(network.x)
    heap = []
    for node in sources:
        drop[node] = 0.0
        heap.append((0.0, node))
    heapq.heapify(heap)
    while heap:
        value, node = heapq.heappop(heap)
        if value > drop[node]:
            continue
        for position in range(start[node], start[node + 1]):
            other = others[position]
            candidate = value + weights[position]
            if candidate < drop[other]:
                drop[other] = candidate
                heapq.heappush(heap, (candidate, other))
    return np.array(drop)


# =============================================================================
# Paths
# =============================================================================

def least_resistance_path(network, resistance, drop, neighbours, start):
    """Path of least resistance from a node to a source along which the voltage only rises.

    Every such path adds up to the node's whole drop. This one climbs to the
    upper grid as early as it can, where a path that follows the largest
    current can run for tens of microns along a rail that only parallels it.
    """
    begin, others, rows = neighbours
    distance = {start: 0.0}
    previous = {}
    heap = [(0.0, start)]
    end = None
    while heap:
        value, node = heapq.heappop(heap)
        if value > distance[node]:
            continue
        if drop[node] == 0.0:
            end = node
            break
        for position in range(begin[node], begin[node + 1]):
            other = others[position]
            if drop[other] >= drop[node]:
                continue
            row = rows[position]
            candidate = value + resistance[row]
            if candidate < distance.get(other, math.inf):
                distance[other] = candidate
                previous[other] = (node, row)
                heapq.heappush(heap, (candidate, other))
    if end is None:
        raise InputError(f"no rising path from the node at ({where(network, start)}) to a source")
    path = []
    node = end
    while node != start:
        before, row = previous[node]
        path.append((before, node, row))
        node = before
    return path[::-1]


def summarize(network, drop, kind, path):
    by_level = defaultdict(float)
    legs = []
    for node, other, row in path:
        step = drop[node] - drop[other]
        label = kind[row]
        by_level[label] += step
        if legs and legs[-1][0] == label:
            legs[-1][2] = other
            legs[-1][3] += step
            legs[-1][4] = max(legs[-1][4], network.current[row])
        else:
            legs.append([label, node, other, step, network.current[row]])
    return by_level, legs


def where(network, node):
    return f"{network.x[node] / 1000:.3f}, {network.y[node] / 1000:.3f}"


def level_order(tech, labels):
    order = []
    for layer in tech.routing:
        order += [layer, layer + " pin"]
        if layer in tech.cut_above:
            order.append(tech.cut_above[layer])
    order.append("terminal")
    return [label for label in order if label in labels]


# =============================================================================
# Upper grid
# =============================================================================

class UpperGrid:
    """The grid from the slices' pin layer up, with the layers below held as loads.

    Each slice terminal is a node tied to the middle of each of its pins by
    1 mohm, as in the solver, and carries the slice's whole current.
    """

    def __init__(self, network, resistance, kind, drop, sources, lowest, ties):
        keep = network.layer >= lowest
        self.index = np.full(len(network.x), -1, dtype=np.int64)
        self.index[keep] = np.arange(int(keep.sum()))
        rows = np.nonzero(keep[network.first] & keep[network.second])[0]
        first = [self.index[network.first[rows]]]
        second = [self.index[network.second[rows]]]
        conductance = [1.0 / resistance[rows]]
        kinds = [kind[rows]]
        size = int(keep.sum())
        self.tie = {}
        for name, pins in ties.items():
            self.tie[name] = size
            pins = self.index[np.array(pins)]
            first.append(np.full(len(pins), size))
            second.append(pins)
            conductance.append(np.full(len(pins), 1000.0))
            kinds.append(np.array(["terminal"] * len(pins), dtype=object))
            size += 1
        self.first = np.concatenate(first)
        self.second = np.concatenate(second)
        self.conductance = np.concatenate(conductance)
        self.kind = np.concatenate(kinds)
        self.size = size
        self.fixed = np.zeros(size, dtype=bool)
        self.fixed[self.index[np.array(sorted(sources))]] = True

        # loads that hold the drops found from the solver's currents
        start = np.zeros(size)
        start[:int(keep.sum())] = drop[keep]
        grid = len(rows)
        flow = self.conductance[:grid] * (start[self.first[:grid]] - start[self.second[:grid]])
        self.load = np.bincount(self.first[:grid], flow, size) - np.bincount(self.second[:grid], flow, size)
        for name, pins in ties.items():
            pins = self.index[np.array(pins)]
            self.load[self.tie[name]] = self.load[pins].sum()
            self.load[pins] = 0.0
            start[self.tie[name]] = start[pins].mean()
        self.load[self.fixed] = 0.0
        self.potential, _ = self.solve(self.conductance, self.load, start)

    def solve(self, conductance, rhs, start=None, tolerance=1e-10, limit=100000):
        """Conjugate gradients with a diagonal preconditioner, sources held at zero."""
        first, second, size = self.first, self.second, self.size
        diagonal = np.bincount(first, conductance, size) + np.bincount(second, conductance, size)
        free = ~self.fixed
        inverse = np.where(free, 1.0 / np.where(diagonal > 0, diagonal, 1.0), 0.0)

        def apply(vector):
            result = diagonal * vector - np.bincount(first, conductance * vector[second], size) \
                - np.bincount(second, conductance * vector[first], size)
            result[self.fixed] = 0.0
            return result

        value = np.zeros(size) if start is None else start.copy()
        value[self.fixed] = 0.0
        residual = np.where(free, rhs, 0.0) - apply(value)
        scale = max(np.linalg.norm(rhs[free]), 1e-30)
        search = inverse * residual
        product = residual @ search
        for iteration in range(limit):
            if np.linalg.norm(residual) <= tolerance * scale:
                return value, iteration
            step = apply(search)
            alpha = product / (search @ step)
            value += alpha * search
            residual -= alpha * step
            preconditioned = inverse * residual
            following = residual @ preconditioned
            search = preconditioned + (following / product) * search
            product = following
        raise InputError(f"the upper grid did not converge in {limit} iterations")

    def shares(self, node):
        """Each level's part in the drop of one node (Tellegen: sum of G dV dW over its branches)."""
        unit = np.zeros(self.size)
        unit[node] = 1.0
        response, _ = self.solve(self.conductance, unit)
        part = self.conductance * (self.potential[self.first] - self.potential[self.second]) * \
            (response[self.first] - response[self.second])
        totals = defaultdict(float)
        for label, value in zip(self.kind.tolist(), part.tolist()):
            totals[label] += value
        return totals

    def changed(self, scales, extra=None):
        """Potentials with some levels' resistance scaled and, if given, branches to new nodes added."""
        conductance = self.conductance.copy()
        for level, factor in scales:
            if level not in set(self.kind.tolist()):
                raise InputError(f"no level '{level}' in the upper grid")
            conductance[self.kind == level] /= factor
        if extra is None:
            potential, _ = self.solve(conductance, self.load, self.potential)
            return potential
        saved = (self.first, self.second, self.size, self.fixed)
        count, first, second, resistance = extra
        first = np.array([self.index[node] if kind == "old" else self.size + node for kind, node in first])
        second = np.array([self.index[node] if kind == "old" else self.size + node for kind, node in second])
        self.first = np.concatenate([self.first, first])
        self.second = np.concatenate([self.second, second])
        self.size += count
        self.fixed = np.concatenate([self.fixed, np.zeros(count, dtype=bool)])
        try:
            potential, _ = self.solve(np.concatenate([conductance, 1.0 / np.array(resistance)]),
                                      np.concatenate([self.load, np.zeros(count)]),
                                      np.concatenate([self.potential, np.zeros(count)]))
        finally:
            self.first, self.second, self.size, self.fixed = saved
        return potential[:self.size]


def added_straps(network, layout, tech, ohms, rail, block_pins, pin_size, offset, pitch):
    """Branches of extra M7 straps of the rail over each slice.

    The straps stand at the middle of the slice's pins plus the offset, and
    every pitch from there across the pins where a pitch is given. Each meets
    each pin through one V6 array as built and each M8 strap that it crosses
    through one V7 array as built, reached along the pin or the M8 strap from
    the nearest solver node, which errs on the side of too little gain.
    """
    pin_layer = tech.routing[network.layer[next(iter(block_pins.values()))[0]]]
    strap_layer = tech.above(pin_layer)
    cross_layer = tech.above(strap_layer)
    width = {}
    for layer in (strap_layer, cross_layer):
        rects = layout.wires[rail].get(layer, [])
        if not rects:
            raise InputError(f"{rail}: no {layer} straps to copy")
        width[layer] = min(min(r[2] - r[0], r[3] - r[1]) for r in rects)
    arrays = {}
    for name, _ in layout.via_places[rail]:
        rects = layout.vias[name]
        metals = sorted({layer for layer, _ in rects if layer in tech.routing}, key=tech.routing.index)
        cuts = sum(tech.effective_cuts(layer, r[2] - r[0], r[3] - r[1]) for layer, r in rects if layer in tech.cuts)
        arrays[metals[0]] = max(arrays.get(metals[0], 0), cuts)
    pin_nodes_all = np.nonzero(network.layer == tech.routing.index(pin_layer))[0]
    cross_nodes = np.nonzero(network.layer == tech.routing.index(cross_layer))[0]
    pin_width, pin_length = pin_size
    first, second, resistance = [], [], []
    count = 0
    for pins in block_pins.values():
        middle = int(network.x[pins[0]])
        low, high = middle - pin_length // 2, middle + pin_length // 2
        pins = sorted(pins, key=lambda pin: int(network.y[pin]))
        ys = [int(network.y[pin]) for pin in pins]
        row_nodes = pin_nodes_all[np.isin(network.y[pin_nodes_all], ys) &
                                  (network.x[pin_nodes_all] >= low) & (network.x[pin_nodes_all] <= high)]
        xs = [middle + int(round(offset * 1000))]
        if pitch > 0:
            step = int(round(pitch * 1000))
            xs = sorted({x for x in range(xs[0] - (xs[0] - low) // step * step, high + 1, step)})
        for x in xs:
            crossing = sorted({(r[1] + r[3]) // 2 for r in layout.wires[rail][cross_layer]
                               if r[0] <= x <= r[2] and ys[0] - 10000 <= (r[1] + r[3]) // 2 <= ys[-1] + 10000})
            points = sorted([(y, "pin") for y in ys] + [(y, "cross") for y in crossing])
            base = count
            for position, (y, what) in enumerate(points):
                node = ("new", base + position)
                if position:
                    first.append(("new", base + position - 1))
                    second.append(node)
                    resistance.append(ohms[strap_layer] * (y - points[position - 1][0]) / width[strap_layer])
                if what == "pin":
                    near = row_nodes[network.y[row_nodes] == y]
                    reach, cut_ohms, across = pin_width, ohms[tech.via_layer(pin_layer)] / arrays[pin_layer], pin_layer
                else:
                    near = cross_nodes[np.abs(network.y[cross_nodes] - y) <= width[cross_layer] // 2]
                    reach, cut_ohms, across = width[cross_layer], \
                        ohms[tech.via_layer(strap_layer)] / arrays[strap_layer], cross_layer
                if not len(near):
                    continue
                closest = near[np.argmin(np.abs(network.x[near] - x))]
                first.append(("old", int(closest)))
                second.append(node)
                resistance.append(ohms[across] * max(abs(int(network.x[closest]) - x), 1) / reach + cut_ohms)
            count += len(points)
    return count, first, second, resistance


# =============================================================================
# Grid as built
# =============================================================================

def overlaps(rect, box):
    return rect[0] < box[2] and box[0] < rect[2] and rect[1] < box[3] and box[1] < rect[3]


def grid_inventory(layout, tech, net, regions):
    lines = []
    for title, boxes in regions:
        lines.append(f"  {net} over {title}:")
        for layer in tech.routing:
            rects = [r for r in layout.wires[net].get(layer, []) if any(overlaps(r, box) for box in boxes)]
            if not rects:
                continue
            vertical = sum(r[3] - r[1] > r[2] - r[0] for r in rects) * 2 > len(rects)
            widths = sorted({(r[2] - r[0]) if vertical else (r[3] - r[1]) for r in rects})
            centres = sorted({(r[0] + r[2]) // 2 if vertical else (r[1] + r[3]) // 2 for r in rects})
            steps = np.diff(centres)
            pitch = f"{np.median(steps) / 1000:.3f} um" if len(steps) else "-"
            lines.append(f"    {layer:3s} {'vertical' if vertical else 'horizontal':10s} "
                         f"{len(centres):4d} straps, width {', '.join(f'{w / 1000:.3f}' for w in widths)} um, "
                         f"pitch {pitch}")
        arrays = defaultdict(int)
        for name, (x, y) in layout.via_places[net]:
            if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                arrays[name] += 1
        for name, count in sorted(arrays.items(), key=lambda item: item[0].lower()):
            rects = layout.vias[name]
            cut_rects = [(layer, r) for layer, r in rects if layer in tech.cuts]
            cuts = sum(tech.effective_cuts(layer, r[2] - r[0], r[3] - r[1]) for layer, r in cut_rects)
            width = cut_rects[0][1][2] - cut_rects[0][1][0]
            height = cut_rects[0][1][3] - cut_rects[0][1][1]
            lines.append(f"    {cut_rects[0][0]:3s} {count:5d} arrays of {len(cut_rects)} cuts "
                         f"({width / 1000:.3f} x {height / 1000:.3f} um, {cuts} in the solver's count) {name}")
    return lines


# =============================================================================
# One rail
# =============================================================================

def pin_nodes(layout, tech, grids, net, master):
    """Solver node at the middle of each supply pin of each instance of a macro.

    A pin that no via reaches has no node of its own, since the solver ties it
    to the others only through the instance's terminal.
    """
    nodes = defaultdict(list)
    unreached = defaultdict(int)
    for instance, (name, origin, orient) in layout.components.items():
        if name != master:
            continue
        macro = tech.macros[master]
        for layer, rect in macro["pins"].get(net, []):
            x0, y0, x1, y1 = transform(rect, origin, orient, macro["size"])
            node = node_at(grids, tech, layer, [(x0 + x1) // 2], [(y0 + y1) // 2])[0]
            if node < 0:
                unreached[instance] += 1
            else:
                nodes[instance].append(int(node))
        if not nodes[instance]:
            raise InputError(f"{instance}: no solver node at any of its {net} pins")
    if not nodes:
        raise InputError(f"no instance of {master} has a {net} pin")
    return nodes, unreached


def analyse(rail, args, tech, layout):
    folder = Path(args.ir)
    volts, ohms, sources, powered = read_settings(folder / f"{rail}.tcl")
    network = read_currents(folder / f"{rail}.current.csv", tech)
    terminals = read_voltages(folder / f"{rail}.voltage.csv")
    log = read_log(folder / f"{rail}.log")
    if int(log["resistors"]) != len(network.current):
        raise InputError(f"{folder / (rail + '.current.csv')}: {len(network.current)} branches, "
                         f"where the solver's log counts {int(log['resistors'])}")
    ground = layout.use.get(rail) == "GROUND"
    missing = [name for name in tech.routing + list(tech.cut_above.values()) if name not in ohms]
    if missing:
        raise InputError(f"{folder / (rail + '.tcl')}: no resistance for {', '.join(missing)}")

    # branch resistances from the layout
    shapes = layer_shapes(layout, tech, rail)
    grids = node_grids(network, tech, shapes)
    keys, cuts, lost = via_cuts(layout, tech, rail, network, grids)
    resistance, kind = branch_resistance(network, tech, ohms, shapes, keys, cuts)
    unknown = np.isnan(resistance)
    if lost or unknown.any():
        labels = sorted(set(kind[unknown]))
        raise InputError(f"{rail}: {int(unknown.sum())} branches ({', '.join(labels)}) and {lost:.0f} via cuts "
                         f"could not be matched between the layout and the solver's network")

    # node drops
    source_nodes = set()
    for layer, (x0, y0, x1, y1) in sources:
        if layer not in tech.routing:
            raise InputError(f"{rail}: source on unknown layer {layer}")
        members = np.nonzero(network.layer == tech.routing.index(layer))[0]
        inside = (network.x[members] >= x0) & (network.x[members] <= x1) & \
                 (network.y[members] >= y0) & (network.y[members] <= y1)
        source_nodes.update(members[inside].tolist())
    if not source_nodes:
        raise InputError(f"{rail}: no solver node inside the source boxes")
    weight = network.current * resistance
    drop = drops_from_sources(network, weight, sorted(source_nodes))
    if not np.isfinite(drop).all():
        raise InputError(f"{rail}: {int((~np.isfinite(drop)).sum())} nodes are not reached from a source")

    # cross-check against the solver's terminal voltages
    block_pins, block_unreached = pin_nodes(layout, tech, grids, rail, args.block)
    memory_pins, memory_unreached = pin_nodes(layout, tech, grids, rail, args.memory)
    macro_pins = {**block_pins, **memory_pins}
    cell_rows = [row for row, terminal in enumerate(terminals) if terminal[0] not in macro_pins]
    cell_nodes = node_at(grids, tech, tech.routing[0], [terminals[row][2] for row in cell_rows],
                         [terminals[row][3] for row in cell_rows])
    solver = {}
    mine = {}
    for row, node in zip(cell_rows, cell_nodes.tolist()):
        name = terminals[row][0]
        if node < 0:
            raise InputError(f"{rail}: no solver node at the terminal of {name}")
        solver[name] = terminals[row][4] if ground else volts - terminals[row][4]
        mine[name] = (drop[node], node)
    voltage_of = {terminal[0]: terminal[4] for terminal in terminals}
    for name, nodes in macro_pins.items():
        if name not in voltage_of:
            raise InputError(f"{rail}: {name} has no terminal voltage")
        solver[name] = voltage_of[name] if ground else volts - voltage_of[name]
        mine[name] = (float(np.mean(drop[nodes])), max(nodes, key=lambda node: drop[node]))
    difference = {name: abs(mine[name][0] - solver[name]) for name in solver}
    # Relative to the larger of the drop and 1 mV, so that a cell next to a
    # bump is not judged on microvolts.
    relative = {name: difference[name] / max(solver[name], 1e-3) for name in solver}
    worst_match = max(relative, key=relative.get)

    # worst nodes and their paths
    neighbours = tuple(array.tolist() for array in adjacency(network, weight))
    resistance_list = resistance.tolist()
    cells = [name for name in solver if name not in macro_pins and name in powered]
    if not cells:
        raise InputError(f"{rail}: no top-level cell with power has a terminal voltage")
    cell = max(cells, key=lambda name: solver[name])
    block = max(block_pins, key=lambda name: mine[name][0])
    memory = max(memory_pins, key=lambda name: mine[name][0])
    lowest = min(tech.routing.index(layer) for layer, _ in tech.macros[args.block]["pins"][rail])
    targets = []
    for title, name in (("slice pin", block), ("top cell", cell), ("reorder macro", memory)):
        node = mine[name][1]
        path = least_resistance_path(network, resistance_list, drop, neighbours, node)
        by_level, legs = summarize(network, drop, kind, path)
        entry = next((step[0] for step in path if network.layer[step[0]] >= lowest), path[-1][1])
        targets.append({"title": title, "name": name, "node": node, "by_level": by_level,
                        "legs": legs, "entry": entry})

    # the same nodes over the whole upper grid
    upper = UpperGrid(network, resistance, kind, drop, source_nodes, lowest, block_pins)
    kept = upper.index >= 0
    fit = float(np.max(np.abs(upper.potential[upper.index[kept]] - drop[kept])))
    for target in targets:
        if target["title"] == "slice pin":
            target["grid_node"] = upper.tie[target["name"]]
        else:
            target["grid_node"] = int(upper.index[target["entry"]])
        target["below"] = drop[target["node"]] - upper.potential[target["grid_node"]]
        target["shares"] = upper.shares(target["grid_node"])

    what_if = []
    for text, changes in args.what_if:
        straps = [value for name, value in changes if name == "strap"]
        scales = [(name, value) for name, value in changes if name != "strap"]
        rects = [r for _, r in tech.macros[args.block]["pins"][rail]]
        pin_size = (min(min(r[2] - r[0], r[3] - r[1]) for r in rects),
                    min(max(r[2] - r[0], r[3] - r[1]) for r in rects))
        extra = None
        if straps:
            offset, pitch = straps[0]
            extra = added_straps(network, layout, tech, ohms, rail, block_pins, pin_size, offset, pitch)
        potential = upper.changed(scales, extra)
        deltas = [potential[target["grid_node"]] - upper.potential[target["grid_node"]] for target in targets]
        worst_slice = max(potential[upper.tie[name]] for name in block_pins)
        what_if.append((text, deltas, worst_slice))

    return {
        "rail": rail, "volts": volts, "log": log, "network": network, "drop": drop, "kind": kind,
        "resistance": resistance, "sources": len(source_nodes), "terminals": len(solver),
        "worst_match": worst_match, "match_pct": relative[worst_match] * 100,
        "largest_difference_mv": max(difference.values()) * 1e3, "solver_worst": max(solver.values()),
        "unreached": {**block_unreached, **memory_unreached},
        "pins": {name: len(nodes) for name, nodes in macro_pins.items()},
        "overall": int(np.argmax(drop)), "targets": targets, "fit": fit, "what_if": what_if,
        "terminal": max(upper.potential[upper.tie[name]] for name in block_pins),
        "largest": np.argsort(-network.current)[:args.top],
    }


# =============================================================================
# Report
# =============================================================================

def level_table(rows, targets, value_of, total_of, volts):
    lines = []
    header = f"  {'Level':10s}" + "".join(f"{target['title']:>22s}" for target in targets)
    lines.append(header)
    lines.append("  " + "-" * (len(header) - 2))
    for label in rows:
        cells = []
        for target in targets:
            value = value_of(target, label)
            share = value / total_of(target) * 100
            cells.append(f"{value * 1e3:8.3f} mV {share:5.1f}%" if abs(value) >= 5e-7 else "-")
        lines.append(f"  {label:10s}" + "".join(f"{cell:>22s}" for cell in cells))
    lines.append("  " + "-" * (len(header) - 2))
    lines.append(f"  {'Total':10s}" + "".join(
        f"{total_of(target) * 1e3:8.3f} mV {total_of(target) / volts * 100:5.2f}%" for target in targets))
    return lines


def report(result, tech):
    network = result["network"]
    drop = result["drop"]
    volts = result["volts"]
    rail = result["rail"]
    targets = result["targets"]
    lines = []
    lines.append(f"{rail}: {len(network.x):,} nodes, {len(network.current):,} branches, "
                 f"{result['sources']} source nodes")
    worst = result["overall"]
    lines.append(f"  worst node {drop[worst] * 1e3:.2f} mV ({drop[worst] / volts * 100:.2f}%) "
                 f"on {tech.routing[network.layer[worst]]} at ({where(network, worst)}); "
                 f"solver's worst terminal {result['solver_worst'] * 1e3:.2f} mV, "
                 f"its log {result['log']['worst'] * 1e3:.1f} mV")
    lines.append(f"  {result['terminals']:,} terminals against the solver: largest difference "
                 f"{result['largest_difference_mv']:.4f} mV, worst relative {result['match_pct']:.3f}% "
                 f"({result['worst_match']})")
    lines.append(f"  upper grid solved again from its loads: within {result['fit'] * 1e6:.2f} uV of these drops")
    for name, count in sorted(result["unreached"].items()):
        lines.append(f"  {name}: {count} of {count + result['pins'][name]} {rail} pins reached by no via")
    lines.append("")

    labels = set()
    for target in targets:
        labels.update(target["by_level"])
    lines.append(f"  Drop along the path of least resistance from each node to a bump ({rail})")
    lines += level_table(level_order(tech, labels), targets,
                         lambda target, label: target["by_level"].get(label, 0.0),
                         lambda target: drop[target["node"]], volts)
    lines.append("")

    labels = set()
    for target in targets:
        labels.update(label for label, value in target["shares"].items() if abs(value) >= 5e-7)
    rows = ["below"] + level_order(tech, labels)
    lines.append(f"  Part of each level in the same drops over the whole upper grid ({rail})")

    def part(target, label):
        return target["below"] if label == "below" else target["shares"].get(label, 0.0)

    lines += level_table(rows, targets, part, lambda target: drop[target["node"]], volts)
    lines.append("  (below: from the node to where its path reaches the upper grid)")
    lines.append("")

    if result["what_if"]:
        lines.append(f"  Drop of the same nodes with the upper grid changed and the loads held ({rail})")
        titles = [target["title"] for target in targets] + ["slice terminal"]
        header = f"  {'Change':34s}" + "".join(f"{title:>24s}" for title in titles)
        lines.append(header)
        lines.append("  " + "-" * (len(header) - 2))
        base = [drop[target["node"]] for target in targets] + [result["terminal"]]
        lines.append(f"  {'as built':34s}" + "".join(
            f"{value * 1e3:8.2f} mV {value / volts * 100:5.2f}%{'':7s}" for value in base))
        for text, deltas, worst_slice in result["what_if"]:
            values = [drop[target["node"]] + change for target, change in zip(targets, deltas)] + [worst_slice]
            lines.append(f"  {text:34s}" + "".join(
                f"{value * 1e3:8.2f} mV {value / volts * 100:5.2f}% {(value - old) * 1e3:+6.2f}"
                for value, old in zip(values, base)))
        lines.append("")

    for target in targets:
        node = target["node"]
        lines.append(f"  {target['title']}: {target['name']}, node on {tech.routing[network.layer[node]]} "
                     f"at ({where(network, node)})")
        for label, start, end, step, current in target["legs"]:
            lines.append(f"    {label:7s} ({where(network, start)}) to ({where(network, end)})"
                         f"  {step * 1e3:7.3f} mV, up to {current * 1e3:6.3f} mA")
        lines.append("")

    lines.append(f"  Branches of largest current on {rail}:")
    for row in result["largest"]:
        a, b = network.first[row], network.second[row]
        lines.append(f"    {result['kind'][row]:7s} ({where(network, a)}) to ({where(network, b)})  "
                     f"{network.current[row] * 1e3:6.3f} mA through {result['resistance'][row] * 1e3:7.2f} mohm, "
                     f"{network.current[row] * result['resistance'][row] * 1e3:6.3f} mV")
    lines.append("")
    return lines


def scenario_option(text):
    changes = []
    for part in text.split(","):
        name, _, value = part.partition("=")
        name = name.strip()
        try:
            if name == "strap":
                offset, _, pitch = value.partition("/")
                changes.append((name, (float(offset), float(pitch or 0))))
            else:
                changes.append((name, float(value)))
        except ValueError:
            raise argparse.ArgumentTypeError(f"'{part}' is not LEVEL=FACTOR or strap=OFFSET[/PITCH]")
    return text, changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir", help="sign-off's ir folder of the top (NET.tcl, NET.current.csv, NET.voltage.csv)")
    parser.add_argument("def_file", metavar="def", help="routed DEF that the drop check read")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, then the macros' LEFs")
    parser.add_argument("--rail", action="append", help="supply nets (default VDD and VSS)")
    parser.add_argument("--block", default="dlx_slice", help="master of the hardened slices")
    parser.add_argument("--memory", default="fakeregfile_128x64", help="master of the reorder macros")
    parser.add_argument("--tolerance", type=float, default=3.0,
                        help="largest difference from the solver's terminal voltages, in percent of the drop")
    parser.add_argument("--what-if", action="append", type=scenario_option, default=[], metavar="CHANGES",
                        help="solve the upper grid again with changes, comma separated: LEVEL=FACTOR scales a "
                             "level's resistance (M8=0.69), strap=OFFSET[/PITCH] adds M7 straps of the rail over "
                             "each slice, OFFSET um from the middle of its pins and every PITCH um from there")
    parser.add_argument("--top", type=int, default=5, help="branches of largest current to list")
    args = parser.parse_args()
    rails = args.rail or ["VDD", "VSS"]

    try:
        tech = read_lef(args.lef)
        for master in (args.block, args.memory):
            if master not in tech.macros:
                raise InputError(f"no LEF among --lef defines {master}")
        layout = read_def(args.def_file, set(rails))
        results = [analyse(rail, args, tech, layout) for rail in rails]
    except InputError as error:
        print(f"ir-breakdown: FAIL, {error}")
        return 1

    for result in results:
        print("\n".join(report(result, tech)))

    boxes = defaultdict(list)
    for instance, (master, origin, orient) in layout.components.items():
        if master in (args.block, args.memory):
            width, height = tech.macros[master]["size"]
            boxes[master].append((origin[0], origin[1], origin[0] + width, origin[1] + height))
    print("Grid as built (DEF special wiring)")
    for rail in rails:
        print("\n".join(grid_inventory(layout, tech, rail,
                                       [(args.block, boxes[args.block]), (args.memory, boxes[args.memory])])))
    print()

    failures = [f"{result['rail']} differs from the solver by {result['match_pct']:.2f}% at {result['worst_match']}"
                for result in results if result["match_pct"] > args.tolerance]
    if failures:
        print("ir-breakdown: FAIL, " + "; ".join(failures))
        return 1
    print("ir-breakdown: PASS, node voltages within "
          + ", ".join(f"{result['match_pct']:.2f}% on {result['rail']}" for result in results)
          + f" of the solver's terminal voltages (limit {args.tolerance:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
