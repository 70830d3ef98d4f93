#!/usr/bin/env python3
# =============================================================================
# slice_power.py: slice power on the top's workload against its charge
# =============================================================================
"""Usage: slice_power.py --window NAME=DIR ... --power WINDOW_PARASITICS=DIR ...
                      --charged NAME --top-config TOML --slice-limits TOML
                      --signoff-report JSON --slice-report JSON
                      [--charge-mw MW] [--summary FILE]

Each window DIR holds a simulated run of the top's bench (bench.log and
activity.saif). Each power DIR holds one timer session on a window's
activity with one set of parasitics (power.log, power.rpt). The analysis
named by --charged must lie on the window of sign-off's power check of the
top (the steady full-rate stretch that the configuration names), as the
top's sign-off report gives it. A slice draws its cells, clock tree and
macros, with the power that sign-off adds to each macro. The top's
configured charge for a slice (or --charge-mw) must be at least the busiest
slice of the charged analysis and at least the power that the slice's own
sign-off report reads on the same window. Every failure is printed, and any
of them fails the check.
"""

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

LEVEL = re.compile(r"^level (\S+)((?: \w+ \S+)+)$", re.M)
DESIGN = re.compile(r"^design((?: \w+ \S+)+)$", re.M)
MACROS = re.compile(r"^macros (\S+) (\S+) (\d+)$", re.M)
ANNOTATED = re.compile(r"^saif\s+(\d+)$", re.M)
UNANNOTATED = re.compile(r"^unannotated\s+(\d+)$", re.M)
DRIVERS = re.compile(r"^Found (\d+) unannotated drivers\.$", re.M)
WINDOW = re.compile(r"^POWER WINDOW workload from_ps (\d+) to_ps (\d+) cycles (\d+) frames (\d+) ", re.M)
COUNTED = re.compile(r"^activity is counted from (\S+) to (\S+) ns of the run's (\S+)$")
GROUPS = ("clock", "sequential", "combinational", "macro")
PERIOD_NS = 0.6779
MIN_ANNOTATED_PCT = 95.0
GROUP_TOLERANCE = 0.001


class InputError(Exception):
    pass


def read(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    return path.read_text(errors="replace")


def named(values, option):
    pairs = {}
    for value in values:
        name, separator, path = value.partition("=")
        if not separator or not name or not path:
            raise InputError(f"{option} {value}: expected NAME=DIR")
        pairs[name] = Path(path)
    return pairs


def fields(text):
    words = text.split()
    return {key: float(value) for key, value in zip(words[0::2], words[1::2])}


# =============================================================================
# Sign-off's configuration and run
# =============================================================================

def power_window(report_path, level):
    try:
        report = json.loads(read(report_path))
    except json.JSONDecodeError as error:
        raise InputError(f"{report_path}: {error}")
    if report.get("name") != level:
        raise InputError(f"{report_path} is a report of {report.get('name')}, not of {level}")
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        raise InputError(f"{report_path}: the power check did not pass")
    counted = [COUNTED.match(note) for note in power.get("notes", [])]
    counted = [match for match in counted if match]
    if len(counted) != 1:
        raise InputError(f"{report_path}: {len(counted)} notes on the activity window, expected one")
    from_ns, to_ns, _ = (float(value) for value in counted[0].groups())
    power_mw = report.get("figures", {}).get("power_mw")
    if power_mw is None:
        raise InputError(f"{report_path}: no power_mw")
    return (from_ns, to_ns), float(power_mw)


def signoff_window(top_config, report_path, failures):
    config = tomllib.loads(read(top_config))
    power = config.get("power", {})

    # Sign-off's window must be the bench's steady full-rate stretch
    for key, figure in (("from_ns", "full_rate_from_ns"), ("to_ns", "full_rate_to_ns")):
        if power.get(key) != figure:
            failures.append(f"{top_config}: power.{key} is {power.get(key)!r}, expected the figure {figure}")
    charge = power.get("macro_mw", {}).get("dlx_slice")
    if charge is None:
        failures.append(f"{top_config}: no power.macro_mw.dlx_slice")
    window, _ = power_window(report_path, "dlx_top")
    return charge, window


def macro_addition(slice_limits):
    power = tomllib.loads(read(slice_limits)).get("power", {})
    return {cell: float(mw) for cell, mw in power.get("macro_mw", {}).items()}


# =============================================================================
# Runs
# =============================================================================

def read_window(name, directory, failures):
    bench = read(directory / "bench.log")
    if not re.search(r"^BENCH PASS$", bench, re.M) or "BENCH FAIL" in bench:
        failures.append(f"window {name}: the bench did not pass ({directory / 'bench.log'})")
    with open(directory / "activity.saif") as handle:
        head = "".join(handle.readline() for _ in range(10))
    duration = re.search(r"\(DURATION (\d+)\)", head)
    if "(TIMESCALE 1 ps)" not in head or not duration:
        raise InputError(f"{directory / 'activity.saif'}: no 1 ps time scale or no duration")
    window = {"duration_ns": int(duration.group(1)) / 1000.0}

    # A run cut to the steady stretch has the log of its cut run and names its
    # bounds there. A whole run's activity starts at 0.
    bounds = WINDOW.findall(bench)
    if len(bounds) == 1:
        from_ps, to_ps, cycles, frames = (int(value) for value in bounds[0])
        window["frames"] = (frames, cycles, from_ps / 1000.0, to_ps / 1000.0)
    if (directory / "window.log").is_file():
        cut = WINDOW.findall(read(directory / "window.log"))
        if len(cut) != 1:
            raise InputError(f"{directory / 'window.log'}: {len(cut)} window lines, expected one")
        window["bounds"] = (int(cut[0][0]) / 1000.0, int(cut[0][1]) / 1000.0)
    else:
        window["bounds"] = (0.0, window["duration_ns"])
    if abs(window["bounds"][1] - window["bounds"][0] - window["duration_ns"]) > PERIOD_NS:
        failures.append(f"window {name}: {window['duration_ns']:.2f} ns of activity between "
                        f"{window['bounds'][0]:.2f} and {window['bounds'][1]:.2f} ns")
    return window


def read_power(name, directory, failures):
    log = read(directory / "power.log")
    annotated = ANNOTATED.findall(log)
    unannotated = UNANNOTATED.findall(log)
    drivers = DRIVERS.findall(log)
    if len(annotated) != 1 or len(unannotated) != 1 or len(drivers) != 1:
        raise InputError(f"{directory / 'power.log'}: no activity or parasitics annotation report")
    pins = int(annotated[0]) + int(unannotated[0])
    share = 100.0 * int(annotated[0]) / pins if pins else 0.0
    if share < MIN_ANNOTATED_PCT:
        failures.append(f"{name}: {share:.2f}% of pins annotated, at least {MIN_ANNOTATED_PCT:.0f}% needed")

    report = read(directory / "power.rpt")
    levels = {level: fields(text) for level, text in LEVEL.findall(report)}
    design = DESIGN.findall(report)
    if not levels or len(design) != 1:
        raise InputError(f"{directory / 'power.rpt'}: no level or design line")
    design = fields(design[0])
    macros = {}
    for level, cell, count in MACROS.findall(report):
        macros.setdefault(level, {})[cell] = int(count)

    # The levels must add up to the timer's own groups
    for group in GROUPS:
        total = sum(values.get(f"{group}_mw", math.nan) for values in levels.values())
        expected = design.get(f"{group}_mw", math.nan)
        if not abs(total - expected) <= GROUP_TOLERANCE * max(expected, 1.0):
            failures.append(f"{name}: {group} of the levels adds up to {total:.4f} mW, the timer's is {expected:.4f}")
    return {"levels": levels, "macros": macros, "annotated_pct": share, "drivers": int(drivers[0])}


def level_figures(values, macros, addition):
    row = {group: values[f"{group}_mw"] for group in GROUPS}
    row["added"] = sum(count * addition.get(cell, 0.0) for cell, count in macros.items())
    row["macros"] = sum(macros.values())
    row["total"] = sum(row[group] for group in GROUPS) + row["added"]
    return row


# =============================================================================
# Summary
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--window", action="append", required=True)
    parser.add_argument("--power", action="append", required=True)
    parser.add_argument("--charged", required=True)
    parser.add_argument("--top-config", type=Path, required=True)
    parser.add_argument("--slice-limits", type=Path, required=True)
    parser.add_argument("--signoff-report", type=Path, required=True)
    parser.add_argument("--slice-report", type=Path, required=True)
    parser.add_argument("--charge-mw", type=float)
    parser.add_argument("--summary", type=Path)
    args = parser.parse_args()

    failures = []
    lines = []
    try:
        windows = named(args.window, "--window")
        analyses = named(args.power, "--power")
        if args.charged not in analyses:
            raise InputError(f"--charged {args.charged} is no --power analysis")
        charge, signoff_bounds = signoff_window(args.top_config, args.signoff_report, failures)
        slice_bounds, slice_signoff_mw = power_window(args.slice_report, "dlx_slice")
        if any(abs(a - b) > PERIOD_NS for a, b in zip(slice_bounds, signoff_bounds)):
            failures.append(f"the slice's sign-off window {slice_bounds[0]:.2f} to {slice_bounds[1]:.2f} ns is not "
                            f"the top's, {signoff_bounds[0]:.2f} to {signoff_bounds[1]:.2f} ns")
        if args.charge_mw is not None:
            charge = args.charge_mw
        addition = macro_addition(args.slice_limits)

        window_of = {}
        for name in analyses:
            window = name.split("_")[0]
            if window not in windows:
                raise InputError(f"--power {name}: no --window {window}")
            window_of[name] = window
        runs = {name: read_window(name, directory, failures) for name, directory in windows.items()}
        results = {name: read_power(name, directory, failures) for name, directory in analyses.items()}

        # The charged analysis must lie on sign-off's window
        charged_window = runs[window_of[args.charged]]["bounds"]
        if any(abs(a - b) > PERIOD_NS for a, b in zip(charged_window, signoff_bounds)):
            failures.append(f"{args.charged}: activity from {charged_window[0]:.2f} to {charged_window[1]:.2f} ns, "
                            f"but sign-off's window runs from {signoff_bounds[0]:.2f} to {signoff_bounds[1]:.2f} ns")

        # Figures by analysis and level
        lines.append(f"{'Analysis':<16} {'Level':<9} {'Clock':>7} {'Registers':>10} {'Logic':>7} {'Macros':>7} "
                     f"{'Added':>6} {'Total':>7}")
        busiest = {}
        for name, result in results.items():
            for level, values in result["levels"].items():
                row = level_figures(values, result["macros"].get(level, {}), addition)
                lines.append(f"{name:<16} {level:<9} {row['clock']:7.3f} {row['sequential']:10.3f} "
                             f"{row['combinational']:7.3f} {row['macro']:7.3f} {row['added']:6.1f} "
                             f"{row['total']:7.3f}")
                if level.startswith("u_slice") and row["total"] > busiest.get(name, ("", -1.0))[1]:
                    busiest[name] = (level, row["total"])
            if name not in busiest:
                failures.append(f"{name}: no slice in the report")
        lines.append("Registers and Logic are the other cells; Macros are the macros' Liberty power and Added "
                     "is what sign-off adds to each macro (mW at TT)")

        for name, run in runs.items():
            text = f"window {name}: {run['duration_ns']:.2f} ns of activity ({run['duration_ns'] / PERIOD_NS:.0f} cycles)"
            if "frames" in run:
                frames, cycles, from_ns, to_ns = run["frames"]
                text += f", {frames} frames in {cycles} cycles from {from_ns:.2f} to {to_ns:.2f} ns"
            lines.append(text)
        for name, result in results.items():
            lines.append(f"{name}: {result['annotated_pct']:.2f}% of pins annotated, "
                         f"{result['drivers']} drivers without parasitics")
        for name, (level, total) in busiest.items():
            lines.append(f"busiest slice in {name}: {level} at {total:.3f} mW")

        # Charge against the busiest slice of sign-off's window
        if args.charged in busiest:
            level, total = busiest[args.charged]
            lines.append(f"slice figure {math.ceil(total):.0f} mW ({level}, {total:.3f} mW, rounded up); "
                         f"each slice is charged {charge} mW")
            if charge is not None and charge < total:
                failures.append(f"the charge of {charge} mW is below the {total:.3f} mW that {level} draws")
        lines.append(f"the slice's own sign-off reads {slice_signoff_mw:.3f} mW from {slice_bounds[0]:.2f} to "
                     f"{slice_bounds[1]:.2f} ns, sign-off's window at the top")
        if charge is not None and charge < slice_signoff_mw:
            failures.append(f"the charge of {charge} mW is below the {slice_signoff_mw:.3f} mW of the slice's "
                            "own sign-off")
    except (InputError, OSError, KeyError, ValueError) as error:
        failures.append(str(error))

    lines += [f"failed: {failure}" for failure in failures]
    lines.append("SLICE POWER FAIL" if failures else "SLICE POWER PASS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.summary:
        args.summary.parent.mkdir(parents=True, exist_ok=True)
        args.summary.write_text(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
