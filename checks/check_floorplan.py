#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py: placed design against the floorplan and scan targets
# =============================================================================
"""Hold a level's floorplan or placement DEF, and the flow's settings, to the targets.

Usage: check_floorplan.py TARGETS.toml LEVEL DEF [--stage floorplan|place|scan]

Prints one line per item (PASS or FAIL with the figure) and exits 1 when any
item fails or cannot be read.
"""

import argparse
import fnmatch
import gzip
import re
import sys
import tomllib
from pathlib import Path

PLATFORM_LEF_DIR = Path("/opt/orfs/flow/platforms/asap7/lef")


# =============================================================================
# Readers
# =============================================================================

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = path.read_text(errors="replace")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x = (int(match.group(i)) for i in (2, 3, 4, 5, 6))
        rows.append((x / units, y / units, (x + count_x * step_x) / units))

    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for block in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name, master = block.split()[:2]
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", block)
        components.append({
            "name": name.replace("\\", ""),
            "master": master,
            "placed": bool(placed),
            "x": int(placed.group(1)) / units if placed else None,
            "y": int(placed.group(2)) / units if placed else None,
            "orient": placed.group(3) if placed else "N",
        })
    unplaced = sum(not c["placed"] for c in components)

    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for block in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = block.split()[0].replace("\\", "")
        if "+ SPECIAL" in block:
            layers = set(re.findall(r"\+ LAYER (\S+)", block))
            pins.append({"name": name, "special": True, "layers": layers})
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        layer = re.search(r"\+ LAYER (\S+)", block)
        pins.append({
            "name": name,
            "special": False,
            "x": int(placed.group(1)) / units if placed else None,
            "y": int(placed.group(2)) / units if placed else None,
            "layers": {layer.group(1)} if layer else set(),
        })

    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for match in re.finditer(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            blockages.append([int(v) / units for v in match.groups()])

    grid_layers = set()
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        grid_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+) ", section.group(1)))

    chains = len(re.findall(r"^\s*- \S+\s*$", re.search(r"^SCANCHAINS \d+ ;(.*?)^END SCANCHAINS", text, re.S | re.M).group(1), re.M)) \
        if "SCANCHAINS" in text else None
    return {"die": die, "rows": rows, "components": components, "unplaced": unplaced,
            "pins": pins, "blockages": blockages, "chains": chains,
            "grid_layers": grid_layers}


# =============================================================================
# Geometry
# =============================================================================

def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)


def footprint(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(pin, die):
    left, bottom, right, top = die
    distances = {"west": pin["x"] - left, "east": right - pin["x"],
                 "south": pin["y"] - bottom, "north": top - pin["y"]}
    return min(distances, key=distances.get)


# The kit's register files have every signal pin on their west edge as drawn,
# so the pin edge follows the mirror about the y axis.
def pin_edge(component, box):
    mirrored = component["orient"] in ("FN", "S")
    return ("east", box[2]) if mirrored else ("west", box[0])


# =============================================================================
# Checks
# =============================================================================

def check(targets, level, design, sizes, stage, settings_text):
    results = []

    def item(name, passed, figure):
        results.append((name, passed, figure))

    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = [c for c in design["components"] if c["master"] in targets["macros"]]
    taps = [c for c in design["components"] if fnmatch.fnmatch(c["master"], "TAPCELL*")]
    cells = [c for c in design["components"] if c not in macros and c not in taps]

    missing = sorted({c["master"] for c in design["components"]} - set(sizes))
    if missing:
        item("lef", False, f"no size for {len(missing)} masters, first {missing[0]}")
        return results

    # Utilization
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells)
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros)
    if "utilization" in targets:
        low, high = targets["utilization"]
        utilization = (cell_area + macro_area) / core_area
        if stage == "floorplan":
            item("utilization", low <= utilization <= high,
                 f"{100 * utilization:.1f}% of {core_area:.0f} um2 (target {100 * low:.1f} to {100 * high:.1f}%)")
        else:
            item("utilization", True,
                 f"{100 * utilization:.1f}% after placement (starting target applies to the floorplan)")

    # Outline
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if "aspect" in targets:
        low, high = targets["aspect"]
        item("aspect", low <= width / height <= high, f"{width:.1f} x {height:.1f} um, {width / height:.2f}:1")

    # Channels between hardened blocks and from them to the core edge
    blocks = sorted((footprint(c, sizes) for c in design["components"]
                     if c["placed"] and c["master"] in targets.get("blocks", [])),
                    key=lambda b: -b[1])
    if "channel_max_um" in targets:
        if len(blocks) != targets["block_count"]:
            item("blocks", False, f"{len(blocks)} found, {targets['block_count']} expected")
        else:
            gaps = [core[3] - blocks[0][3]] + [blocks[i][1] - blocks[i + 1][3] for i in range(len(blocks) - 1)] \
                + [blocks[-1][1] - core[1]]
            item("channels", max(gaps) <= targets["channel_max_um"] and min(gaps) >= 0,
                 "north to south " + ", ".join(f"{g:.1f}" for g in gaps) + f" um (at most {targets['channel_max_um']})")
            # A strip is counted with its channel, from the core edge to the slices
            west = min(b[0] for b in blocks) - core[0]
            east = core[2] - max(b[2] for b in blocks)
            low, high = targets["west_strip_um"]
            item("west_strip", low <= west <= high, f"{west:.1f} um (target {low} to {high})")
            low, high = targets["east_strip_um"]
            item("east_strip", low <= east <= high, f"{east:.1f} um (target {low} to {high})")

    # Macros, orientation and keep-outs
    if len(macros) != targets["macro_count"]:
        item("macros", False, f"{len(macros)} found, {targets['macro_count']} expected")
    boxes = [footprint(c, sizes) for c in design["components"]
             if c["placed"] and (c in macros or c["master"] in targets.get("blocks", []))]
    for component in [c for c in macros if c["placed"]]:
        box = footprint(component, sizes)
        edge, x = pin_edge(component, box)
        outward = x - 5.0 if edge == "west" else x + 5.0
        facing_die = outward < core[0] or outward > core[2]
        facing_macro = any(other != box and other[0] <= outward <= other[2] and other[1] < box[3] and other[3] > box[1]
                           for other in boxes)
        item(f"orientation {component['name']}", not facing_die and not facing_macro,
             f"{component['orient']}, pins face {edge}" + (" into the die edge" if facing_die else "")
             + (" into another macro" if facing_macro else ""))
        strip = [b for b in design["blockages"]
                 if (abs(b[2] - x) < 0.1 if edge == "west" else abs(b[0] - x) < 0.1)
                 and b[1] <= box[1] + 0.1 and b[3] >= box[3] - 0.1]
        width = (strip[0][2] - strip[0][0]) if strip else 0.0
        item(f"keep-out {component['name']}", width >= targets["pin_keepout_um"],
             f"{width:.1f} um partial blockage at the pin edge (at least {targets['pin_keepout_um']})")

    # Pin sides
    signal_pins = [p for p in design["pins"] if not p["special"]]
    unplaced_pins = [p["name"] for p in signal_pins if p["x"] is None]
    item("pins placed", not unplaced_pins, f"{len(unplaced_pins)} unplaced" if unplaced_pins else f"{len(signal_pins)} placed")
    for side, patterns in targets["pin_sides"].items():
        matched = [p for p in signal_pins if p["x"] is not None and any(fnmatch.fnmatchcase(p["name"], q) for q in patterns)]
        wrong = [p["name"] for p in matched if pin_side(p, die) != side]
        item(f"pins {side}", bool(matched) and not wrong,
             f"{len(matched)} pins" + (f", {len(wrong)} elsewhere, first {wrong[0]}" if wrong else ""))

    # Supply pins and grid
    supply_layers = set().union(*(p["layers"] for p in design["pins"] if p["special"])) if any(
        p["special"] for p in design["pins"]) else set()
    expected = set(targets["supply_pin_layers"])
    item("supply pins", supply_layers == expected, f"on {sorted(supply_layers)} (expected {sorted(expected)})")
    expected = set(targets["grid_layers"])
    item("grid layers", expected <= design["grid_layers"],
         f"{sorted(design['grid_layers'])} (must include {sorted(expected)})")

    # Routing layers in the flow's settings
    found = re.findall(r"set_routing_layers\s+-signal\s+(\S+)\s+-clock\s+(\S+)", settings_text)
    expected_range = targets["routing_layers"]
    item("routing layers", bool(found) and all(s == expected_range and c == expected_range for s, c in found),
         f"{found or 'no set_routing_layers'} (expected {expected_range})")

    # Scan flops and chains
    flops = [c for c in cells if re.match(targets["flop_masters"], c["master"])]
    scan = [c for c in flops if re.match(targets["scan_masters"], c["master"])]
    exempt = [c for c in flops if c not in scan and any(fnmatch.fnmatchcase(c["name"], q) for q in targets["scan_exempt"])]
    plain = [c["name"] for c in flops if c not in scan and c not in exempt]
    if stage in ("place", "scan"):
        item("scan flops", not plain and bool(scan),
             f"{len(scan)} scan, {len(exempt)} synchronizer flops exempt, {len(plain)} plain"
             + (f", first {plain[0]}" if plain else ""))
    if stage == "scan":
        item("chains", design["chains"] == targets["chains"], f"{design['chains']} stitched (expected {targets['chains']})")

    if stage == "floorplan":
        unplaced = sum(not c["placed"] for c in macros)
        item("macros placed", unplaced == 0, f"{unplaced} unplaced macros")
    else:
        item("placed", design["unplaced"] == 0, f"{design['unplaced']} unplaced components")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("targets")
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--stage", choices=["floorplan", "place", "scan"], default="place")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF for hardened blocks")
    args = parser.parse_args()

    targets = tomllib.loads(Path(args.targets).read_text())[args.level]
    lefs = sorted(PLATFORM_LEF_DIR.glob("asap7sc7p5t_28_*_1x_220121a.lef")) \
        + [PLATFORM_LEF_DIR / f"{m}.lef" for m in targets["macros"]] + [Path(p) for p in args.lef]
    sizes = read_lef_sizes(lefs)
    settings_text = "\n".join(Path(p).read_text() for p in targets["settings"])
    design = read_def(args.def_file)

    results = check(targets, args.level, design, sizes, args.stage, settings_text)
    failed = 0
    for name, passed, figure in results:
        print(f"{'PASS' if passed else 'FAIL'}  {args.level:10s} {name:40s} {figure}")
        failed += not passed
    print(f"{args.level}: {len(results) - failed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
