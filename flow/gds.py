# =============================================================================
# gds.py: GDS of a routed level from its DEF and cell layouts
# =============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--layer-map", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout")
    args = parser.parse_args()

    # The technology file's LEF path counts from the DEF's folder, and a DEF
    # read from elsewhere would lose its vias, so every LEF is given with its
    # full path. The cells' LEF sizes are needed to place flipped instances.
    technology = db.Technology()
    technology.load(args.layer_map)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    merged = db.Layout()
    merged.read(args.def_file, options)
    design = merged.top_cell().name

    # The cells' LEF shapes are cleared and their layouts read in their place.
    # Vias that the DEF reader made from the LEF stay.
    for cell in merged.each_cell():
        if cell.name != design and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        merged.read(gds)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for cell in merged.each_cell():
        if cell.name == design or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"empty by permission: {cell.name}")
        else:
            missing.append(cell.name)
    if missing:
        print("cells without a layout: " + " ".join(sorted(missing)), file=sys.stderr)
        return 1

    # Only what the design uses goes into the stream.
    streamed = db.Layout()
    streamed.dbu = merged.dbu
    top = streamed.create_cell(design)
    top.copy_tree(merged.cell(design))

    # Without time stamps the same database streams to the same bytes, so a
    # rebuilt GDS still matches the one that its sign-off run read
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    streamed.write(args.gds_file, save)
    print(f"{args.gds_file}: {design}, {streamed.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
