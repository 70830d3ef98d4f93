#!/usr/bin/env python3
"""Tally the hold buffers of a level by the stage that inserted them and by
what they guard.

Takes the tables that checks/hold_buffers.tcl writes from the tree, route and
final (ECO) databases, in that order. A buffer is counted at the first stage
whose database holds it; one in an earlier database but not in the final one
is counted as removed. Prints counts and areas in um2 by stage and class, and
fails on a table that it cannot read.
"""

import collections
import sys

STAGES = ("tree", "route", "eco")


def read(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["name", "master", "area_um2", "class", "source", "sink"]:
            sys.exit(f"hold_tally: unexpected header in {path}")
        for number, line in enumerate(handle, start=2):
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"hold_tally: {path}:{number}: expected 6 fields")
            name, _, area, kind, _, _ = fields
            rows[name] = (float(area), kind)
    return rows


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: hold_tally.py TREE ROUTE FINAL")
    tables = [read(path) for path in sys.argv[1:]]
    final = tables[2]
    counts = collections.Counter()
    areas = collections.Counter()
    for name, (area, kind) in final.items():
        stage = next(STAGES[i] for i, table in enumerate(tables) if name in table)
        counts[stage, kind] += 1
        areas[stage, kind] += area
    removed = sum(1 for table in tables[:2] for name in table if name not in final)
    kinds = sorted({kind for _, kind in counts})
    print(f"{'class':16s}" + "".join(f"{stage:>16s}" for stage in STAGES) + f"{'total':>16s}")
    for kind in kinds + ["all"]:
        cells = []
        for stage in STAGES + ("total",):
            match = [key for key in counts if (stage == "total" or key[0] == stage) and (kind == "all" or key[1] == kind)]
            count = sum(counts[key] for key in match)
            area = sum(areas[key] for key in match)
            cells.append(f"{count:>7d} {area:7.1f}")
        print(f"{kind:16s}" + "".join(f"{cell:>16s}" for cell in cells))
    print(f"hold buffers in the final database: {len(final)}, {sum(a for a, _ in final.values()):.1f} um2; "
          f"present in an earlier stage but removed since: {removed}")


if __name__ == "__main__":
    main()
