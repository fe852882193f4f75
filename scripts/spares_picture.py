import argparse
import re

import klayout.db as db
import klayout.lay as lay

from eco_picture import macro_sizes, read_components

SPARE = re.compile(r"^spare_(\w+?)_(tie\d*|\d+)$")


def main():
    parser = argparse.ArgumentParser(description="Draw the spare cells over the placed cells, each cluster framed.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for their sizes")
    parser.add_argument("--margin", type=float, default=1.5, help="gap in um between a cluster and its frame")
    parser.add_argument("--width", type=int, default=2400, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    die, components = read_components(args.def_file, sizes)
    clusters = {}
    for name, (master, x, y, width, height) in components.items():
        match = SPARE.match(name)
        if match:
            clusters.setdefault(match.group(1), []).append((master, x, y, width, height))
    if not clusters:
        raise SystemExit("no spare cells in the DEF")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    layers = {name: layout.layer(number, 0) for number, name in
              enumerate(("die", "cells", "macros", "gates", "flops", "ties", "frames"), start=1)}
    top.shapes(layers["die"]).insert(db.DBox(*die))
    for name, (master, x, y, width, height) in components.items():
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        if SPARE.match(name):
            kind = "ties" if master.startswith("TIE") else "flops" if master.startswith(("SDFH", "ICG")) else "gates"
        else:
            kind = "macros" if width > 5 and height > 5 else "cells"
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
    for cluster, cells in clusters.items():
        x0 = min(x for _, x, _, _, _ in cells) - args.margin
        y0 = min(y for _, _, y, _, _ in cells) - args.margin
        x1 = max(x + width for _, x, _, width, _ in cells) + args.margin
        y1 = max(y + height for _, _, y, _, height in cells) + args.margin
        top.shapes(layers["frames"]).insert(db.DBox(x0, y0, x1, y1))
        # Labels near the east edge end at their frame, so that they stay inside the picture.
        label = db.DText(cluster, db.DTrans(x0, y1 + 0.3))
        if x1 > die[0] + 0.85 * (die[2] - die[0]):
            label = db.DText(cluster, db.DTrans(x1, y1 + 0.3))
            label.halign = db.HAlign.HAlignRight
        top.shapes(layers["frames"]).insert(label)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("default-text-size", "2.4")
    view.set_config("text-color", "#000000")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.max_hier()
    view.clear_layers()
    styles = [("die", "#ffffff", "#000000", 0), ("cells", "#d4d4d4", "#d4d4d4", 0),
              ("macros", "#808080", "#404040", 0), ("gates", "#e02020", "#a00000", 0),
              ("flops", "#2040e0", "#102090", 0), ("ties", "#20a040", "#107020", 0),
              ("frames", "#000000", "#000000", 1)]
    for name, fill, frame, hollow in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = 1 if hollow else 0
        properties.width = 2 if hollow else 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(*die))
    view.save_image(args.out, args.width, int(args.width * (die[3] - die[1]) / (die[2] - die[0])))
    cells = sum(len(cells) for cells in clusters.values())
    print(f"{cells} spare and tie cells in {len(clusters)} clusters: {args.out}")


if __name__ == "__main__":
    main()
