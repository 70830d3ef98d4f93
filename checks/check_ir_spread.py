#!/usr/bin/env python3
# =============================================================================
# check_ir_spread.py: judge the top's static drop with the slices' current spread
# =============================================================================
"""Read the voltage files of ir_grid.tcl and judge each rail's worst drop
against the top's share of the rail budget (ir_drop_pct of the top's
limits). A missing, empty or unreadable file fails.

Usage: check_ir_spread.py LIMITS.toml RUN_FOLDER CELLS.txt --volts 0.7
"""

import argparse
import csv
import os
import sys
import tomllib


def worst(path, net, volts):
    """Worst drop in volts on a rail, and the instance where it lies."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ValueError("no voltage file %s" % path)
    drop, where, rows = None, None, 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[-1].strip().lower() != "voltage":
            raise ValueError("%s: unexpected header %r" % (path, header))
        for row in reader:
            if len(row) != len(header):
                raise ValueError("%s: unparsed line %r" % (path, row))
            value = float(row[-1])
            here = volts - value if net == "VDD" else value
            rows += 1
            if drop is None or here > drop:
                drop, where = here, "%s at (%s, %s)" % (row[0], row[3].strip(), row[4].strip())
    if rows == 0:
        raise ValueError("%s: no instance pin" % path)
    return drop, where, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("limits")
    parser.add_argument("run")
    parser.add_argument("cells")
    parser.add_argument("--volts", type=float, required=True)
    args = parser.parse_args()

    with open(args.limits, "rb") as handle:
        limit_pct = float(tomllib.load(handle)["limits"]["ir_drop_pct"])

    slices = []
    with open(args.cells) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "slice":
                slices.append("%s %.2f mW" % (words[1], 1000.0 * float(words[2])))
    if not slices:
        print("ir-spread: FAIL, no slice power in %s" % args.cells)
        return 1

    failed = False
    print("ir-spread: slices' own cells and macros on the workload: %s" % ", ".join(slices))
    for net in ("VDD", "VSS"):
        try:
            drop, where, rows = worst(os.path.join(args.run, net + ".voltage.csv"), net, args.volts)
        except (ValueError, OSError) as error:
            print("ir-spread: FAIL, %s" % error)
            failed = True
            continue
        pct = 100.0 * drop / args.volts
        state = "pass" if pct <= limit_pct else "FAIL"
        failed = failed or pct > limit_pct
        print("ir-spread: %s %.3f%% (%.1f mV) at %s, limit %.1f%%, %d pins: %s"
              % (net, pct, 1000.0 * drop, where, limit_pct, rows, state))
    print("ir-spread: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
