#!/usr/bin/env python3
"""Summarize full timing path reports, one line a path.

Reads reports written with report_checks -format full_clock_expanded (as
checks/worst_paths.tcl and checks/hold_probe.tcl write them, with or without
the capacitance and slew columns) and prints, in ps, for each path: the
slack, the launch and capture clock arrivals at the registers, clock-to-output,
the data path after it with its count of cells and its largest stage, and the
check's own terms (uncertainty, reconvergence credit, library setup or hold).
It fails on a report whose paths it cannot read, and on one with no path.
"""

import re
import sys

STAGE = re.compile(r"^\s*(?:-?\d+\.\d+\s+){0,2}(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
TERM = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(clock uncertainty|clock reconvergence pessimism|"
                  r"library setup time|library hold time)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def paths(text):
    """Split a report into paths, each the lines from Startpoint to slack."""
    chunks = re.split(r"(?m)^(?=Startpoint: )", text)
    return [chunk for chunk in chunks if chunk.startswith("Startpoint: ")]


def summarize(chunk):
    start = re.search(r"^Startpoint: (\S+)", chunk, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", chunk, re.M).group(1)
    kind = re.search(r"^Path Type: (\S+)", chunk, re.M).group(1)
    slack = None
    terms = {}
    launch = capture = None
    data = []
    half = "launch"
    for line in chunk.splitlines():
        if "data arrival time" in line and half == "launch":
            half = "capture"
            continue
        match = STAGE.match(line)
        if match:
            delay, time, _, pin, cell = match.groups()
            delay, time = float(delay), float(time)
            is_clock_pin = "/" in pin and pin.rsplit("/", 1)[1].lower().endswith("clk")
            if half == "launch":
                if launch is None and is_clock_pin and not cell.startswith(("BUF", "ICG")):
                    launch = time
                elif launch is not None:
                    data.append((delay, pin, cell))
            elif is_clock_pin and not cell.startswith(("BUF", "ICG")):
                capture = time
            continue
        match = TERM.match(line)
        if match:
            terms[match.group(3)] = float(match.group(1))
            continue
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
    if slack is None or launch is None or capture is None or not data:
        raise ValueError(f"cannot read the path from {start} to {end}")
    clock_to_output = data[0][0]
    rest = data[1:]
    largest = max(rest, key=lambda stage: stage[0]) if rest else (0.0, "-", "-")
    library = terms.get("library setup time", terms.get("library hold time", 0.0))
    return (f"{kind} slack {slack:.1f}  {start} -> {end}\n"
            f"    launch clock {launch:.1f}, capture clock {capture:.1f} (capture - launch {capture - launch:+.1f}), "
            f"uncertainty {terms.get('clock uncertainty', 0.0):+.1f}, CRPR {terms.get('clock reconvergence pessimism', 0.0):+.1f}, "
            f"library {library:+.1f}\n"
            f"    clock-to-output {clock_to_output:.1f}, then {sum(stage[0] for stage in rest):.1f} in {len(rest)} stages, "
            f"largest {largest[0]:.1f} at {largest[1]} ({largest[2]})")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: path_summary.py REPORT...")
    for name in sys.argv[1:]:
        with open(name) as handle:
            chunks = paths(handle.read())
        if not chunks:
            sys.exit(f"path_summary: no path in {name}")
        print(f"== {name}")
        for chunk in chunks:
            print(summarize(chunk))


if __name__ == "__main__":
    main()
