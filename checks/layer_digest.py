#!/usr/bin/env python3
# =============================================================================
# layer_digest.py: digests of a layout's layers below M1
# =============================================================================
"""Usage:
    layer_digest.py record GDS --level NAME --record FILE [--replace]
    layer_digest.py compare GDS --level NAME --record FILE
    layer_digest.py move GDS OUT --layer L/D

A layer's digest is the SHA-256 of its flattened shapes in the top cell's
coordinates, sorted, so it changes with any added, removed or moved shape and
not with the order or hierarchy of the file.
"""

import argparse
import hashlib
import sys
from array import array
from pathlib import Path

import klayout.db as db
import numpy as np

# Front-end and middle-of-line layers of the ASAP7 layer properties
# (KLayout/asap7.lyp of the kit's platform), every datatype
BASE_LAYERS = {
    1: "well",
    2: "fin",
    3: "P_SUB",
    7: "Gate",
    8: "Dummy",
    10: "GCut",
    11: "Active",
    12: "Nselect",
    13: "Pselect",
    16: "LIG",
    17: "LISD",
    18: "V0",
    88: "SDT",
    97: "SLVT",
    98: "LVT",
    99: "SRAMDRC",
    110: "SRAMVT",
}

HEADER = """\
# =============================================================================
# a0_base_layers.txt: layers below M1 of the released A0 layout
# =============================================================================
# Written by checks/layer_digest.py record from each level's final.gds.
# level    layer    name         shapes  sha256
"""


def read_layout(path):
    if not Path(path).is_file():
        raise ValueError(f"{path}: no such file")
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells, expected one")
    return layout, tops[0]


def layer_digest(layout, top, index):
    boxes = array("q")
    others = []
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        shape = shapes.shape()
        trans = shapes.trans()
        if shape.is_box():
            box = shape.box.transformed(trans)
            boxes.extend((box.left, box.bottom, box.right, box.top))
        elif shape.is_text():
            text = shape.text.transformed(trans)
            others.append(f"text {text.string} {text.x} {text.y}")
        else:
            others.append(f"polygon {shape.polygon.transformed(trans)}")
        shapes.next()

    table = np.frombuffer(boxes, dtype=np.int64).reshape(-1, 4)
    table = table[np.lexsort(table.T[::-1])]
    digest = hashlib.sha256()
    digest.update(np.ascontiguousarray(table, dtype="<i8").tobytes())
    for other in sorted(others):
        digest.update(other.encode() + b"\n")
    return len(table) + len(others), digest.hexdigest()


def digests(path):
    layout, top = read_layout(path)
    rows = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in BASE_LAYERS:
            continue
        count, digest = layer_digest(layout, top, index)
        if count:
            rows[f"{info.layer}/{info.datatype}"] = (count, digest)
    if not rows:
        raise ValueError(f"{path}: no shape on any layer below M1")
    return rows


def layer_key(layer):
    number, datatype = layer.split("/")
    return int(number), int(datatype)


# =============================================================================
# Record file
# =============================================================================

def read_record(path):
    records = {}
    if not Path(path).is_file():
        return records
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[3].isdigit() or len(fields[4]) != 64:
            raise ValueError(f"{path}:{number}: cannot read line: {line}")
        level, layer, _, count, digest = fields
        layer_key(layer)
        records.setdefault(level, {})[layer] = (int(count), digest)
    return records


def write_record(path, records):
    lines = [HEADER.rstrip("\n")]
    for level in sorted(records):
        for layer in sorted(records[level], key=layer_key):
            count, digest = records[level][layer]
            name = BASE_LAYERS[layer_key(layer)[0]]
            lines.append(f"{level:<10} {layer:<8} {name:<8} {count:>10}  {digest}")
    Path(path).write_text("\n".join(lines) + "\n")


# =============================================================================
# Commands
# =============================================================================

def record(args):
    records = read_record(args.record)
    if args.level in records and not args.replace:
        print(f"layer_digest: {args.record} already holds {args.level}; give --replace to write it again",
              file=sys.stderr)
        return 1
    records[args.level] = digests(args.gds)
    write_record(args.record, records)
    shapes = sum(count for count, _ in records[args.level].values())
    print(f"layer_digest: {args.level}: {len(records[args.level])} layers, {shapes} shapes from {args.gds}")
    return 0


def compare(args):
    recorded = read_record(args.record).get(args.level)
    if not recorded:
        print(f"layer_digest: {args.record} holds no layer of {args.level}", file=sys.stderr)
        return 1
    found = digests(args.gds)
    differing = 0
    for layer in sorted(set(recorded) | set(found), key=layer_key):
        old = recorded.get(layer, (0, "-"))
        new = found.get(layer, (0, "-"))
        verdict = "same" if old == new else "differs"
        if old != new:
            differing += 1
        print(f"{verdict:<8} {layer:<8} {BASE_LAYERS[layer_key(layer)[0]]:<8} "
              f"recorded {old[0]:>9}  found {new[0]:>9}")
    layers = len(set(recorded) | set(found))
    if differing:
        print(f"BASE LAYERS DIFFER {args.level}: {differing} of {layers} layers in {args.gds}")
        return 1
    print(f"BASE LAYERS MATCH {args.level}: {layers} layers in {args.gds}")
    return 0


# One instance of the top cell gets its own copy of its cell, in which the
# first shape on the layer moves right by one database unit.
def move(args):
    layout, top = read_layout(args.gds)
    number, datatype = layer_key(args.layer)
    index = layout.find_layer(number, datatype)
    if index is None:
        raise ValueError(f"{args.gds}: no layer {args.layer}")
    for instance in top.each_inst():
        cell = instance.cell
        if cell.shapes(index).is_empty():
            continue
        copy = layout.cell(layout.add_cell(f"{cell.name}_moved"))
        copy.copy_shapes(cell)
        shape = next(iter(copy.shapes(index).each()))
        shape.transform(db.Trans(db.Vector(1, 0)))
        instance.cell_index = copy.cell_index()
        layout.update()
        layout.write(str(args.out))
        print(f"layer_digest: moved one {args.layer} shape of {cell.name} in one instance, into {args.out}")
        return 0
    raise ValueError(f"{args.gds}: no cell of the top holds a {args.layer} shape of its own")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("record", "compare"):
        command = commands.add_parser(name)
        command.add_argument("gds")
        command.add_argument("--level", required=True)
        command.add_argument("--record", required=True)
        if name == "record":
            command.add_argument("--replace", action="store_true")
    command = commands.add_parser("move")
    command.add_argument("gds")
    command.add_argument("out")
    command.add_argument("--layer", required=True)
    args = parser.parse_args()

    try:
        return {"record": record, "compare": compare, "move": move}[args.command](args)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"layer_digest: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
