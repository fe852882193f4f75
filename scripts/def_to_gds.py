import argparse
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's own LEF path is relative to where the flow ran, so every LEF is given here.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [args.tech_lef] + args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    library = db.Layout()
    for path in args.gds:
        library.read(path)

    # CELL LAYOUTS
    # Each LEF macro that the DEF placed is replaced by its layout. Via cells are the DEF's own and stay.
    macros = lef_macros(args.lef)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    replaced = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        source = library.cell(cell.name)
        if source is None:
            if not (allowed and allowed.fullmatch(cell.name)):
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    if missing:
        print("cells without a layout: " + " ".join(sorted(missing)))
        return 1

    layout.write(args.out)
    print(f"{args.out}: top cell {top.name}, {replaced} cell layouts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
