#!/usr/bin/env python3
# =============================================================================
# spare_report.py: spare-coverage report of a routed level
# =============================================================================

import argparse
import hashlib
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

# Coverage is measured exactly as the spares check measures it. The import
# must leave no bytecode folder in the checkout.
sys.dont_write_bytecode = True
from check_spares import area, farthest_point, footprint  # noqa: E402


# A legalized group spreads 2 to 2.5 um from its place, so a cell beyond this
# distance was carried off by a later placement step and is named.
STRAY_UM = 5.0


class InputError(Exception):
    pass


def unparsed(path, number, line):
    return InputError(f"{path}:{number}: unparsed line: {line.strip()[:100]}")


# =============================================================================
# LEF
# =============================================================================

def read_lefs(paths):
    macros, sites = {}, {}
    for path in paths:
        if not path.is_file():
            raise InputError(f"{path}: no such file")
        macro, site, pin = None, None, None
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if macro is None and site is None:
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"name": words[1], "size": None, "pins": {}}
                elif words[0] == "SITE" and len(words) == 2:
                    site = {"name": words[1], "size": None}
                continue

            owner = macro or site
            if words == ["END", owner["name"]]:
                if owner["size"] is None:
                    raise InputError(f"{path}:{number}: {owner['name']} has no SIZE")
                table = macros if macro else sites
                table.setdefault(owner["name"], owner)
                macro, site, pin = None, None, None
            elif words[0] == "SIZE":
                if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    raise unparsed(path, number, line)
                try:
                    owner["size"] = (float(words[1]), float(words[3]))
                except ValueError:
                    raise unparsed(path, number, line) from None
            elif macro and pin is None and words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif macro and pin and words == ["END", pin]:
                pin = None
            elif macro and pin and words[0] in ("DIRECTION", "USE"):
                if len(words) != 3 or words[2] != ";":
                    raise unparsed(path, number, line)
                macro["pins"][pin][words[0].lower()] = words[1]
        if macro or site:
            raise InputError(f"{path}: {(macro or site)['name']} has no END")
    return macros, sites


# =============================================================================
# DEF
# =============================================================================

DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                  "GCELLGRID", "TECHNOLOGY", "HISTORY"}
DEF_SECTIONS = {"VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES",
                "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
COMPONENT_ATTRIBUTES = {"SOURCE", "PLACED", "FIXED", "COVER", "FIRM", "UNPLACED", "WEIGHT", "HALO",
                        "ROUTEHALO", "REGION", "PROPERTY", "EEQMASTER", "GENERATE", "MASKSHIFT"}
NET_ATTRIBUTES = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELDNET", "VPIN", "SUBNET", "XTALK",
                  "NONDEFAULTRULE", "SOURCE", "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "PATTERN", "ESTCAP",
                  "WEIGHT", "PROPERTY"}
PLACEMENT = re.compile(r"(PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)")
ROW = re.compile(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;")
CONNECTIONS = re.compile(r"(?:\( \S+ \S+ \) ?)*")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def statements(path, lines, section, count):
    found, current = 0, None
    for number, line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if current is None:
            if words == ["END", section]:
                if count is not None and found != count:
                    raise InputError(f"{path}:{number}: {section} holds {found} entries, {count} declared")
                return
            if words[0] != "-":
                raise unparsed(path, number, line)
            current = (number, [])
        elif words[0] == "-":
            raise unparsed(path, current[0], current[1][0])
        current[1].append(" ".join(words))
        if words[-1] == ";":
            found += 1
            yield current
            current = None
    raise InputError(f"{path}: no END {section}")


def read_component(path, number, lines, units):
    text = " ".join(lines)
    head, *attributes = text[:-2].split(" + ")
    words = head.split()
    if len(words) != 3 or not text.endswith(" ;"):
        raise unparsed(path, number, lines[0])
    placed = None
    for attribute in attributes:
        if attribute.split()[0] not in COMPONENT_ATTRIBUTES:
            raise unparsed(path, number, lines[0])
        match = PLACEMENT.fullmatch(attribute)
        if match:
            placed = match
    if not placed:
        raise InputError(f"{path}:{number}: {words[1]} is not placed")
    return {
        "name": words[1].replace("\\", ""),
        "master": words[2],
        "x": int(placed.group(2)) / units,
        "y": int(placed.group(3)) / units,
        "orient": placed.group(4),
    }


def read_net(path, number, lines):
    lines = list(lines)
    lines[-1] = lines[-1][:-1].rstrip()
    connections, routing = [], False
    in_connections = True
    for index, line in enumerate(lines):
        if not line:
            continue
        head = line.split(None, 1)[0]
        if index == 0:
            line = line[2:]
        elif head == "NEW" and routing:
            continue
        elif head not in ("(", "+") or (head == "(" and not in_connections):
            raise unparsed(path, number + index, line)

        text = " " + line if head == "+" else line
        part, *attributes = text.split(" + ")
        if in_connections:
            connections.append(part.strip())
        elif part.strip():
            raise unparsed(path, number + index, line)
        for attribute in attributes:
            keyword = attribute.split(None, 1)[0] if attribute.strip() else ""
            if keyword not in NET_ATTRIBUTES:
                raise unparsed(path, number + index, line)
            routing = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            in_connections = False

    name, _, rest = " ".join(connections).partition(" ")
    if not name or not CONNECTIONS.fullmatch(rest.strip()):
        raise unparsed(path, number, lines[0])
    pins = [(instance.replace("\\", ""), pin.replace("\\", "")) for instance, pin in CONNECTION.findall(rest)]
    return name.replace("\\", ""), pins


def read_def(path):
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    design, units, rows, components, nets = None, None, [], [], {}
    with path.open(errors="replace") as handle:
        lines = enumerate(handle, 1)
        ended = False
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if ended:
                raise unparsed(path, number, line)
            key = words[0]
            if key in DEF_STATEMENTS:
                if words[-1] != ";":
                    raise unparsed(path, number, line)
                if key == "DESIGN":
                    design = words[1]
                elif key == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                        raise unparsed(path, number, line)
                    units = int(words[3])
                elif key == "ROW":
                    match = ROW.fullmatch(" ".join(words))
                    if not match or units is None:
                        raise unparsed(path, number, line)
                    rows.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units,
                                 int(match.group(4)) * int(match.group(5)) / units))
            elif key == "PROPERTYDEFINITIONS" and len(words) == 1:
                for number, line in lines:
                    if line.split() == ["END", "PROPERTYDEFINITIONS"]:
                        break
                else:
                    raise InputError(f"{path}: no END PROPERTYDEFINITIONS")
            elif key in DEF_SECTIONS and len(words) == 3 and words[1].isdigit() and words[2] == ";":
                count = int(words[1])
                for start, body in statements(path, lines, key, count):
                    if key == "COMPONENTS":
                        if units is None:
                            raise InputError(f"{path}:{start}: COMPONENTS before UNITS")
                        components.append(read_component(path, start, body, units))
                    elif key == "NETS":
                        name, pins = read_net(path, start, body)
                        nets[name] = pins
            elif words == ["END", "DESIGN"]:
                ended = True
            else:
                raise unparsed(path, number, line)
    if not ended or design is None or units is None:
        raise InputError(f"{path}: no END DESIGN, DESIGN or UNITS")
    if not rows or not components or not nets:
        raise InputError(f"{path}: no rows, components or nets")
    return design, rows, components, nets


def read_used(path, names):
    used = set()
    if path:
        if not path.is_file():
            raise InputError(f"{path}: no such file")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            words = line.split("#", 1)[0].split()
            if len(words) > 1:
                raise unparsed(path, number, line)
            used.update(words)
    for name in names:
        used.update(word for word in name.replace(",", " ").split())
    return {name.replace("\\", "") for name in used}


def digest(path):
    sha = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# =============================================================================
# reStructuredText
# =============================================================================

def table(headers, rows, align):
    cells = [[str(c) for c in row] for row in [headers, *rows]]
    widths = [max(len(row[i]) for row in cells) for i in range(len(headers))]
    rule = "  ".join("=" * w for w in widths)

    def line(row):
        return "  ".join(c.rjust(w) if a == "r" else c.ljust(w) for c, w, a in zip(row, widths, align)).rstrip()
    return [rule, line(cells[0]), rule, *[line(r) for r in cells[1:]], rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def literal(text):
    return f"``{text}``"


def wrap(text, width=79):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line, ""]


# =============================================================================
# Report
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("targets")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--revision", default="a0")
    parser.add_argument("--run", help="run that built the database")
    parser.add_argument("--used-file", help="spare instances that the revision uses, one a line")
    parser.add_argument("--used", action="append", default=[], help="spare instances that the revision uses")
    args = parser.parse_args()
    out = Path(args.out)

    # Stale reports go first, so that a failed run leaves none behind
    if out.exists():
        out.unlink()

    try:
        targets = tomllib.loads(Path(args.targets).read_text())
        spares = targets["spares"]
        standard = re.compile(targets["cells"]["standard"])
        physical = re.compile(targets["cells"]["physical"])
        instance = re.compile(spares["instance"])
        tie = re.compile(spares["tie"])
        members = spares["members"]
        macros, sites = read_lefs([Path(p) for p in args.lef])
        level, rows, components, nets = read_def(Path(args.def_file))
        declared = read_used(Path(args.used_file) if args.used_file else None, args.used)
        missing = sorted({c["master"] for c in components} - set(macros))
        missing += sorted({r[0] for r in rows} - set(sites))
        if missing:
            raise InputError(f"no LEF size for {len(missing)} masters or sites, first {missing[0]}")
    except (InputError, OSError, KeyError, re.error, tomllib.TOMLDecodeError) as error:
        print(f"spare-report: FAIL, input not readable: {error}", file=sys.stderr)
        return 1
    sizes = {name: macro["size"] for name, macro in macros.items()}

    # Spare cells by group and kind
    def kind_of(master):
        if tie.search(master):
            return "tie"
        found = [kind for kind, rule in members.items() if re.search(rule["master"], master)]
        return found[0] if found else "other"

    groups = defaultdict(list)
    by_name = {c["name"]: c for c in components}
    for component in components:
        match = instance.match(component["name"])
        if match:
            component["group"] = int(match.group(1))
            component["kind"] = kind_of(component["master"])
            box = footprint(component, sizes)
            component["centre"] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            component["area"] = area(box)
            groups[component["group"]].append(component)
    if not groups:
        print(f"spare-report: FAIL, {level} has no instance matching {spares['instance']}", file=sys.stderr)
        return 1
    unknown = sorted(name for name in declared if name not in by_name or "group" not in by_name[name])
    if unknown:
        print(f"spare-report: FAIL, {len(unknown)} listed names are not spare cells of {level}, "
              f"first {unknown[0]}", file=sys.stderr)
        return 1

    # Use, from the connections. A spare input counts as tied while a tie
    # cell drives its net, and an output counts as used once its net reaches
    # any other pin. A tie cell counts as used only when it ties working
    # logic, since a used gate may keep inputs on its group's tie.
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net
    tie_nets = set()
    for net, pins in nets.items():
        for name, pin in pins:
            master = by_name[name]["master"] if name in by_name else None
            if master and tie.search(master) and macros[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                tie_nets.add(net)

    spare_cells = [c for c in components if "group" in c]
    for cell in spare_cells:
        cell["evidence"], cell["open"] = [], []
        for pin, view in sorted(macros[cell["master"]]["pins"].items()):
            net = net_of.get((cell["name"], pin))
            if view["direction"] == "INPUT" and view["use"] == "SIGNAL":
                if net is None:
                    cell["open"].append(pin)
                elif net not in tie_nets:
                    cell["evidence"].append(f"{pin} on {literal(net)}")
            elif view["direction"] == "OUTPUT" and net is not None and cell["kind"] != "tie":
                loads = len(nets[net]) - 1
                if loads:
                    cell["evidence"].append(f"{pin} drives {loads} on {literal(net)}")
        cell["used"] = bool(cell["evidence"])
    for cell in spare_cells:
        if cell["kind"] != "tie":
            continue
        for pin, view in macros[cell["master"]]["pins"].items():
            net = net_of.get((cell["name"], pin))
            if view["direction"] != "OUTPUT" or net is None:
                continue
            reached = [name for name, _ in nets[net] if name not in by_name or "group" not in by_name[name]]
            if reached:
                cell["evidence"].append(f"{pin} drives {len(reached)} on {literal(net)}")
                cell["used"] = True
    detected = {c["name"] for c in spare_cells if c["used"]}

    # Coverage of the core outside macros and hardened blocks
    row_height = {name: site["size"][1] for name, site in sites.items()}
    core = (min(r[1] for r in rows), min(r[2] for r in rows),
            max(r[1] + r[3] for r in rows), max(r[2] + row_height[r[0]] for r in rows))
    keepouts = [footprint(c, sizes) for c in components if not standard.search(c["master"])]
    points = {number: [c["centre"] for c in cells] for number, cells in groups.items()}
    centres = {number: [(sum(p[0] for p in cells) / len(cells), sum(p[1] for p in cells) / len(cells))]
               for number, cells in points.items()}
    point, distance, nearest, count = farthest_point(core, keepouts, points, spares["grid_um"])
    centre_point, centre_distance, centre_nearest, _ = farthest_point(core, keepouts, centres, spares["grid_um"])

    # Areas
    cell_area = sum(area(footprint(c, sizes)) for c in components
                    if standard.search(c["master"]) and not physical.search(c["master"]))
    spare_area = sum(c["area"] for c in spare_cells)
    share = 100.0 * spare_area / cell_area
    reach = spares["reach_um"]
    limit = spares["area_max_pct"]

    # =========================================================================
    # Text
    # =========================================================================

    revision = args.revision.upper()
    run = f" of run {args.run}" if args.run else ""
    again = f" SPARE_RUN={args.run}" if args.run else ""
    kinds = [*members, "tie"]
    expected = {**{kind: rule["count"] for kind, rule in members.items()}, "tie": 1}
    names = {"scan_flop": "scan flop", "tie": "tie cell"}
    text = [f".. Generated by checks/spare_report.py from {args.def_file}. Do not edit.", ""]
    title = f"{level} Spare Coverage, Revision {revision}"
    text += ["=" * len(title), title, "=" * len(title), ""]
    text += wrap(f"This report was generated by ``checks/spare_report.py`` from the routed database "
                 f"of {level}{run}, revision {revision}, and is not edited by hand. It was read from "
                 f"the input files below, and its figures hold for those files only. ``make "
                 f"spare-report REVISION={args.revision}{again}`` generates it again.")
    inputs = [("Routed database", literal(args.def_file)),
              ("SHA-256 of the database", literal(digest(Path(args.def_file)))),
              ("Targets", literal(args.targets))]
    inputs += [("Cell and macro sizes", literal(lef)) for lef in args.lef]
    if args.used_file:
        inputs.append(("Spare cells listed as used", literal(args.used_file)))
    if args.used:
        inputs.append(("Spare cells listed as used", literal(" ".join(args.used))))
    text += table(("Input", "File"), inputs, "ll")

    # Summary
    complete = sum(1 for cells in groups.values() if Counter(c["kind"] for c in cells) == Counter(expected))
    logic = [c for c in spare_cells if c["kind"] != "tie"]
    logic_used = sum(1 for c in logic if c["used"])
    text += heading("1 Summary", "=")
    text += wrap(f"The headline figures of {level} are given in the table below.")
    summary = [
        ("Groups", f"{len(groups)}, {complete} complete", "", ""),
        ("Spare cells", f"{len(spare_cells)}, {len(logic)} of them gates and flops", "", ""),
        ("Farthest point from a group", f"{distance:.2f} um at ({point[0]:.2f}, {point[1]:.2f})",
         f"at most {reach:g} um", "met" if distance <= reach else "not met"),
        ("Spare area", f"{spare_area:.1f} of {cell_area:,.1f} um2, {share:.2f}%",
         f"at most {limit:g}%", "met" if share <= limit else "not met"),
        ("Gates and flops used", f"{logic_used} of {len(logic)}", "", ""),
    ]
    text += table(("Item", "Measured", "Target", "State"), summary, "llll")

    # Groups
    text += heading("2 Groups", "=")
    contents = ", ".join(f"{expected[k]} {names.get(k, k)}" for k in kinds)
    text += wrap(f"A complete group contains {contents}. Each group's place is the mean of its cells' "
                 f"centres, and its spread is the distance from there to its farthest cell. The "
                 f"groups are listed in the table below.")
    rows_out = []
    for number in sorted(groups):
        cells = groups[number]
        x, y = centres[number][0]
        spread = max(math.dist((x, y), c["centre"]) for c in cells)
        have = Counter(c["kind"] for c in cells)
        short = [f"{expected[k] - have[k]} {names.get(k, k)} missing" for k in kinds if have[k] < expected[k]]
        extra = [f"{have[k] - expected.get(k, 0)} {names.get(k, k)} extra" for k in have if have[k] > expected.get(k, 0)]
        state = ", ".join(short + extra) or "complete"
        flop = [c for c in cells if c["kind"] == "scan_flop"]
        clock = [net_of.get((f["name"], pin)) for f in flop for pin, view in macros[f["master"]]["pins"].items()
                 if view["use"] == "CLOCK"]
        clock = literal(clock[0]) if clock and clock[0] else "none"
        used = sum(1 for c in cells if c["used"])
        rows_out.append((number, f"{x:.2f}", f"{y:.2f}", f"{spread:.2f}", len(cells), state, clock, used))
    text += table(("Group", "x (um)", "y (um)", "Spread (um)", "Cells", "Contents", "Flop clock net", "Used"),
                  rows_out, "rrrrrllr")
    # Cells that legalization carried away from their group
    for cell in spare_cells:
        cell["offset"] = math.dist(centres[cell["group"]][0], cell["centre"])
    strays = sorted((c for c in spare_cells if c["offset"] > STRAY_UM), key=lambda c: -c["offset"])
    if strays:
        text += wrap(f"The following cells lie more than {STRAY_UM:g} um from their group's place.")
        text += table(("Instance", "Group", "Distance (um)"),
                      [(literal(c["name"]), c["group"], f"{c['offset']:.2f}") for c in strays], "lrr")
    else:
        text += wrap(f"No cell lies more than {STRAY_UM:g} um from its group's place.")

    # Cells
    text += heading("3 Spare Cells", "=")
    text += wrap("Every spare cell is listed below with the centre of its footprint. A cell is used "
                 "when one of its signal inputs is on a net that no tie cell drives, or when its "
                 "output drives a net that reaches another pin. A tie cell is used when its net "
                 "reaches a pin that is not a spare cell's.")
    cell_rows = []
    for number in sorted(groups):
        for cell in sorted(groups[number], key=lambda c: c["name"]):
            state = "used" if cell["used"] else "open input" if cell["open"] else "unused"
            if cell["name"] in declared:
                state += ", listed"
            cell_rows.append((literal(cell["name"]), cell["master"], names.get(cell["kind"], cell["kind"]),
                              number, f"{cell['centre'][0]:.2f}", f"{cell['centre'][1]:.2f}",
                              f"{cell['offset']:.2f}", state))
    text += table(("Instance", "Cell", "Kind", "Group", "x (um)", "y (um)", "From place (um)", "State"),
                  cell_rows, "lllrrrrl")

    # Coverage
    text += heading("4 Coverage", "=")
    text += wrap(f"The core runs from ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}) um. "
                 f"It is sampled on a {spares['grid_um']:g} um grid, at {count:,} points outside "
                 f"{len(keepouts)} macros and hardened blocks. A group reaches a point when all of its "
                 f"cells lie within reach of it, so the distance to a group is the distance to its "
                 f"farthest cell. The distance to the group's place is given for comparison.")
    coverage = [
        ("Farthest point", f"({point[0]:.2f}, {point[1]:.2f})", f"{distance:.2f}", nearest),
        ("Farthest point from a group's place", f"({centre_point[0]:.2f}, {centre_point[1]:.2f})",
         f"{centre_distance:.2f}", centre_nearest),
    ]
    text += table(("Measure", "Point (um)", "Distance (um)", "Nearest group"), coverage, "llrr")

    # Area and use by kind
    text += heading("5 Area and Use", "=")
    text += wrap(f"Cell area is every standard cell except fill, decap and tap cells, "
                 f"{cell_area:,.1f} um2 in all. Spare area includes each tie cell. The table below gives "
                 f"the spare cells of each kind, their area and how many are used and left.")
    kind_rows = []
    for kind in [*kinds, "other"]:
        cells = [c for c in spare_cells if c["kind"] == kind]
        if not cells:
            continue
        masters = ", ".join(sorted({c["master"] for c in cells}))
        used = sum(1 for c in cells if c["used"])
        kind_rows.append((names.get(kind, kind), masters, len(cells), f"{sum(c['area'] for c in cells):.2f}",
                          used, len(cells) - used))
    kind_rows.append(("All", "", len(spare_cells), f"{spare_area:.2f}", len(detected), len(spare_cells) - len(detected)))
    text += table(("Kind", "Cell", "Cells", "Area (um2)", "Used", "Left"), kind_rows, "llrrrr")

    # Used cells
    text += heading("6 Used Spare Cells", "=")
    failures = []
    if declared:
        for name in sorted(declared - detected):
            failures.append(f"{literal(name)} is listed as used, but its connections show it unused")
        for name in sorted(detected - declared):
            failures.append(f"{literal(name)} is used, but not listed")
    if not detected and not declared:
        text += wrap(f"No spare cell is used in revision {revision}. Every signal input of a spare "
                     f"cell is on a tied net, and no spare output reaches another pin.")
    else:
        listing = "compared with the list given as input" if declared else "found from the connections alone, since no list was given"
        text += wrap(f"The spare cells that revision {revision} uses are {listing}.")
        used_rows = []
        for name in sorted(detected | declared):
            cell = by_name[name]
            found = "; ".join(cell["evidence"]) or "none"
            used_rows.append((literal(name), names.get(cell["kind"], cell["kind"]), cell["group"],
                              "yes" if name in declared else "no", found))
        text += table(("Instance", "Kind", "Group", "Listed", "Connections"), used_rows, "llrll")
        if failures:
            text += wrap("The list and the connections disagree on the following cells.")
            text += [f"- {f}" for f in failures] + [""]
    open_cells = [c for c in spare_cells if c["open"] and not c["used"]]
    if open_cells:
        text += wrap(f"{len(open_cells)} unused spare cells have an input on no net, first "
                     f"{literal(open_cells[0]['name'])}.")

    out.parent.mkdir(parents=True, exist_ok=True)
    scratch = out.with_name(out.name + ".new")
    scratch.write_text("\n".join(text).rstrip() + "\n")
    os.replace(scratch, out)
    if failures:
        print(f"spare-report: FAIL, {level} revision {revision}: " + "; ".join(failures).replace("``", ""),
              file=sys.stderr)
        return 1
    print(f"spare-report: {level} revision {revision}: {len(groups)} groups, farthest point {distance:.1f} um, "
          f"{share:.2f}% of cell area, {len(detected)} of {len(spare_cells)} spare cells used, written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
