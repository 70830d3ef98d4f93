#!/usr/bin/env python3
# =============================================================================
# ir_inputs.py: feed points and macro powers of the drop check
# =============================================================================
"""Write the drop check's feed points and added macro powers from the
floorplan's bump list and the sign-off configuration, so that the check
uses the same bumps and the same block figures as the sign-off run.

Usage: ir_inputs.py BUMPS.toml SOURCES.txt ADD_MW.txt SLICE.v SLICE_LIMITS.toml
                    CONFIG.toml [CONFIG.toml ...]

SOURCES.txt gets a line per feed point: net, layer, x and y in um.
ADD_MW.txt gets pairs of macro master and milliwatts on one line, and the
pair slice_macros and the milliwatts that the slice limits add to the
macros inside one slice (their count in the slice netlist times their
figure), which the check adds to a slice's simulated power.
"""

import sys
import tomllib


def main():
    if len(sys.argv) < 7:
        sys.exit(__doc__)
    bumps_path, sources_path, add_path, slice_netlist, slice_limits = sys.argv[1:6]
    with open(bumps_path, "rb") as bumps_file:
        bumps = tomllib.load(bumps_file)
    points = bumps.get("sources", {})
    lines = []
    for net in ("VDD", "VSS"):
        if not points.get(net):
            sys.exit("ir_inputs: no feed point of %s in %s" % (net, bumps_path))
        for layer, x, y in points[net]:
            lines.append("%s %s %.3f %.3f" % (net, layer, x, y))
    add_mw = {}
    with open(slice_limits, "rb") as limits_file:
        inner = tomllib.load(limits_file).get("power", {}).get("macro_mw", {})
    with open(slice_netlist) as netlist_file:
        words = netlist_file.read().split()
    slice_macros = sum(float(mw) * words.count(master) for master, mw in inner.items())
    if not inner:
        sys.exit("ir_inputs: no macro_mw in %s" % slice_limits)
    for config_path in sys.argv[6:]:
        with open(config_path, "rb") as config_file:
            config = tomllib.load(config_file)
        for master, mw in config.get("power", {}).get("macro_mw", {}).items():
            add_mw[master] = float(mw)
    if "dlx_slice" not in add_mw:
        sys.exit("ir_inputs: no macro_mw of dlx_slice in %s" % " ".join(sys.argv[6:]))
    add_mw["slice_macros"] = slice_macros
    with open(sources_path, "w") as sources_file:
        sources_file.write("\n".join(lines) + "\n")
    with open(add_path, "w") as add_file:
        add_file.write(" ".join("%s %.4f" % item for item in sorted(add_mw.items())) + "\n")
    print("ir_inputs: %d feed points; added mW: %s"
          % (len(lines), ", ".join("%s %.1f" % item for item in sorted(add_mw.items()))))


if __name__ == "__main__":
    main()
