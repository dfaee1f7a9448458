import argparse
import re
import sys

import klayout.db as kdb


def read_def(def_file, technology_file, lef_files):
    # The technology file's LEF paths count from the DEF's folder, and a DEF read from
    # elsewhere silently loses its vias. Every LEF is named here with its full path.
    technology = kdb.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = kdb.Layout()
    layout.read(def_file, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the cells' layouts as instances.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.tech, args.lef)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

    # CELLS FROM THEIR ABSTRACTS
    # The DEF reader draws each master from its LEF. Those drawings are cleared; the vias that it
    # made for the routing stay.
    masters = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or cell.name.startswith("via"):
            continue
        if cell.parent_cells() == 0:
            continue
        masters[cell.name] = cell
        cell.clear()

    # CELL LAYOUTS
    filled = set()
    for gds_file in args.gds:
        library = kdb.Layout()
        library.read(gds_file)
        for source in library.each_cell():
            target = masters.get(source.name)
            if target is None or source.name in filled:
                continue
            target.copy_tree(source)
            filled.add(source.name)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for name in sorted(masters):
        if name in filled:
            continue
        if allowed is not None and allowed.fullmatch(name):
            print(f"gds_merge: {name} has no layout and stays an empty cell")
        else:
            missing.append(name)
    if missing:
        sys.exit(f"gds_merge: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

    instances = sum(1 for _ in top.each_inst())
    print(f"gds_merge: {len(filled)} cell layouts under {instances} instances of {args.top}")
    layout.write(args.output)


if __name__ == "__main__":
    main()
