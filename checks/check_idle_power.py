#!/usr/bin/env python3
# =============================================================================
# check_idle_power.py: idle standard-cell power against full rate
# =============================================================================
"""Usage: check_idle_power.py --full-rate DIR --idle DIR [--limit-pct 15]
                              [--min-annotated-pct 95] [--summary FILE]

Each DIR holds the files of one run: bench.log (the whole bench run, whose
full_rate_from_ns and full_rate_to_ns figures the full-rate window must equal),
window.log (the run that wrote the activity), activity.saif (its pin
activity), power.log and power.rpt (the timer's session and its figures by
level). The idle standard-cell power must be at most the limit, in percent
of the full-rate figure. Macros are left out of both. Every failure is
printed, and any of them fails the check.
"""

import argparse
import re
import sys
from pathlib import Path

WINDOW = re.compile(r"^POWER WINDOW (\w+) from_ps (\d+) to_ps (\d+) cycles (\d+) frames (\d+) pcs_beats (\d+) "
                    r"lines (\d+) commands (\d+) naks (\d+)$", re.M)
LEVEL = re.compile(r"^level (\S+)\s+cells\s+(\d+) std_cell_mw\s+(\S+) macro_mw\s+(\S+)$", re.M)
ANNOTATED = re.compile(r"^saif\s+(\d+)$", re.M)
UNANNOTATED = re.compile(r"^unannotated\s+(\d+)$", re.M)
BOUND = re.compile(r"^FIGURE full_rate_(from|to)_ns (\S+)$", re.M)
FIELDS = ("run", "from_ps", "to_ps", "cycles", "frames", "pcs_beats", "lines", "commands", "naks")
CYCLES_PER_FRAME = 4


def read(path, failures):
    if not path.is_file():
        failures.append(f"{path} is missing")
        return ""
    return path.read_text(errors="replace")


def window_of(text, path, failures):
    found = WINDOW.findall(text)
    if len(found) != 1:
        failures.append(f"{path}: {len(found)} window lines, expected one")
        return None
    values = dict(zip(FIELDS, found[0]))
    for field in FIELDS[1:]:
        values[field] = int(values[field])
    return values


def read_run(name, directory, kind, failures):
    run = {"name": name}
    bench = read(directory / "bench.log", failures)
    if bench and (not re.search(r"^BENCH PASS$", bench, re.M) or "BENCH FAIL" in bench):
        failures.append(f"{name}: the bench did not pass ({directory / 'bench.log'})")
    bench_window = window_of(bench, directory / "bench.log", failures) if bench else None

    window_text = read(directory / "window.log", failures)
    window = window_of(window_text, directory / "window.log", failures) if window_text else None
    if window_text and "BENCH FAIL" in window_text:
        failures.append(f"{name}: the bench failed inside the window ({directory / 'window.log'})")
    if window and bench_window and window != bench_window:
        failures.append(f"{name}: the activity run saw another window than the bench run")
    if window and window["run"] != kind:
        failures.append(f"{name}: the window is of a {window['run']} run, expected {kind}")
    run["window"] = window

    # The full-rate window is the bench's own steady stretch, whose bounds the
    # workload run prints as figures for sign-off's power window
    if window and kind == "workload":
        bounds = {}
        for edge, value in BOUND.findall(bench):
            if edge in bounds:
                failures.append(f"{name}: the bench printed full_rate_{edge}_ns twice")
            try:
                bounds[edge] = round(float(value) * 1000.0)
            except ValueError:
                failures.append(f"{name}: full_rate_{edge}_ns {value} is not a time")
        for edge in ("from", "to"):
            if edge not in bounds:
                failures.append(f"{name}: the bench printed no full_rate_{edge}_ns")
            elif abs(bounds[edge] - window[f"{edge}_ps"]) > 1:
                failures.append(f"{name}: the window {edge} {window[f'{edge}_ps']} ps is not the bench's "
                                f"full_rate_{edge}_ns ({bounds[edge]} ps)")

    # The window must be what the run stands for
    if window and kind == "workload":
        if window["cycles"] <= 0 or window["frames"] * CYCLES_PER_FRAME < window["cycles"]:
            failures.append(f"{name}: {window['frames']} frames in {window['cycles']} cycles is below full rate")
    if window and kind == "idle":
        traffic = window["pcs_beats"] + window["lines"] + window["commands"] + window["naks"]
        if window["cycles"] <= 0 or traffic:
            failures.append(f"{name}: {window['cycles']} cycles with {traffic} beats, lines, commands or NAKs "
                            "is not an idle window")

    # The activity must cover the window exactly
    saif_path = directory / "activity.saif"
    if not saif_path.is_file():
        failures.append(f"{saif_path} is missing")
    elif window:
        with open(saif_path) as handle:
            head = "".join(handle.readline() for _ in range(10))
        duration = re.search(r"\(DURATION (\d+)\)", head)
        if "(TIMESCALE 1 ps)" not in head or not duration:
            failures.append(f"{saif_path}: no 1 ps time scale or no duration")
        elif int(duration.group(1)) != window["to_ps"] - window["from_ps"]:
            failures.append(f"{saif_path}: {duration.group(1)} ps of activity for a window of "
                            f"{window['to_ps'] - window['from_ps']} ps")

    log = read(directory / "power.log", failures)
    annotated = ANNOTATED.findall(log)
    unannotated = UNANNOTATED.findall(log)
    run["annotated_pct"] = None
    if log and (len(annotated) != 1 or len(unannotated) != 1):
        failures.append(f"{name}: no activity annotation report in {directory / 'power.log'}")
    elif log:
        pins = int(annotated[0]) + int(unannotated[0])
        run["annotated_pct"] = 100.0 * int(annotated[0]) / pins if pins else 0.0

    report = read(directory / "power.rpt", failures)
    run["levels"] = {level: (int(cells), float(cell_mw), float(macro_mw))
                     for level, cells, cell_mw, macro_mw in LEVEL.findall(report)}
    if report and not run["levels"]:
        failures.append(f"{name}: no level in {directory / 'power.rpt'}")
    for level, (cells, _, _) in run["levels"].items():
        if cells == 0:
            failures.append(f"{name}: level {level} has no cell")
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--full-rate", type=Path, required=True)
    parser.add_argument("--idle", type=Path, required=True)
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    parser.add_argument("--summary", type=Path)
    args = parser.parse_args()

    failures = []
    full = read_run("full rate", args.full_rate, "workload", failures)
    idle = read_run("idle", args.idle, "idle", failures)

    for run in (full, idle):
        share = run["annotated_pct"]
        if share is not None and share < args.min_annotated_pct:
            failures.append(f"{run['name']}: {share:.2f}% of pins annotated, at least "
                            f"{args.min_annotated_pct:.0f}% needed")
    if full["levels"] and idle["levels"] and set(full["levels"]) != set(idle["levels"]):
        failures.append("the two runs report different levels")

    # Figures by level
    lines = [f"{'Level':<10} {'Full rate mW':>13} {'Idle mW':>10} {'Idle share':>11}"]
    full_total = sum(cell_mw for _, cell_mw, _ in full["levels"].values())
    idle_total = sum(cell_mw for _, cell_mw, _ in idle["levels"].values())
    for level in full["levels"]:
        full_mw = full["levels"][level][1]
        idle_mw = idle["levels"].get(level, (0, float("nan"), 0))[1]
        share = f"{100.0 * idle_mw / full_mw:10.1f}%" if full_mw > 0 else f"{'-':>11}"
        lines.append(f"{level:<10} {full_mw:13.3f} {idle_mw:10.3f} {share}")
    lines.append(f"{'cells':<10} {full_total:13.3f} {idle_total:10.3f}")
    full_macro = sum(macro_mw for _, _, macro_mw in full["levels"].values())
    idle_macro = sum(macro_mw for _, _, macro_mw in idle["levels"].values())
    lines.append(f"{'macros':<10} {full_macro:13.3f} {idle_macro:10.3f}   (not counted)")
    for run in (full, idle):
        window = run["window"]
        share = run["annotated_pct"]
        if window:
            lines.append(f"{run['name']}: window of {window['cycles']} cycles from {window['from_ps']} ps, "
                         f"{window['frames']} frames, {window['lines']} lines, "
                         + (f"{share:.2f}% of pins annotated" if share is not None else "annotation unknown"))

    ratio = None
    if full_total > 0:
        ratio = 100.0 * idle_total / full_total
        lines.append(f"idle standard-cell power {idle_total:.3f} mW of {full_total:.3f} mW at full rate: "
                     f"{ratio:.2f}%, limit {args.limit_pct:.0f}%")
        if ratio > args.limit_pct:
            failures.append(f"idle power is {ratio:.2f}% of full rate, above the limit of {args.limit_pct:.0f}%")
    else:
        failures.append("no full-rate standard-cell power")

    lines += [f"failed: {failure}" for failure in failures]
    lines.append("IDLE POWER FAIL" if failures else "IDLE POWER PASS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.summary:
        args.summary.parent.mkdir(parents=True, exist_ok=True)
        args.summary.write_text(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
