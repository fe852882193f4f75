import argparse
import re

import klayout.db as db
import klayout.lay as lay


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = []
    for name, master, x, y, orientation in re.findall(
            r"- (\S+) (\S+) \+ FIXED \( (-?\d+) (-?\d+) \) (\S+)", text):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((name, int(x) / units, int(y) / units, width, height))
    return die, macros


def read_congestion(path):
    with open(path) as report:
        text = report.read()
    return [(float(x0), float(y0), float(x1), float(y1), kind)
            for kind, x0, y0, x1, y1 in re.findall(
                r"violation type: (\w+) congestion.*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S)]


def main():
    parser = argparse.ArgumentParser(description="Draw the overflowed gcells of a global route over the die and macros.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs, for their sizes")
    parser.add_argument("--congestion", required=True, help="congestion report of global routing")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros = read_def(args.def_file, macro_sizes(args.lef))
    cells = read_congestion(args.congestion)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    die_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    horizontal_layer = layout.layer(3, 0)
    vertical_layer = layout.layer(4, 0)
    top.shapes(die_layer).insert(db.DBox(*die))
    for name, x, y, width, height in macros:
        top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))
        top.shapes(macro_layer).insert(db.DText(name.split(".")[-2], x + 1.0, y + height / 2))

    # One gcell is under a micron wide, so each is drawn as a 2 um square to stay visible.
    for x0, y0, x1, y1, kind in cells:
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        layer = horizontal_layer if kind == "Horizontal" else vertical_layer
        top.shapes(layer).insert(db.DBox(x - 1.0, y - 1.0, x + 1.0, y + 1.0))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.max_hier()
    view.clear_layers()
    styles = {die_layer: ("#000000", 1), macro_layer: ("#3060c0", 0), horizontal_layer: ("#e02020", 0),
              vertical_layer: ("#20a020", 0)}
    for layer, (color, dither) in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 1 if layer == die_layer else (5 if layer == macro_layer else 0)
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.save_image(args.out, 1000, 520)
    print(f"{len(cells)} overflowed gcells drawn to {args.out}")


if __name__ == "__main__":
    main()
