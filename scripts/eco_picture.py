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


def read_components(path, sizes):
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    components = {}
    for name, master, x, y, orientation in re.findall(
            r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, width, height)
    return die, components


def main():
    parser = argparse.ArgumentParser(description="Draw the cells of an ECO over the placed cells around them.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for their sizes")
    parser.add_argument("--cells", required=True, help="the ECO's new cells, one name first on each line")
    parser.add_argument("--frame", required=True, help="cells whose box, with a margin, the picture shows")
    parser.add_argument("--margin", type=float, default=8.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, components = read_components(args.def_file, macro_sizes(args.lef))
    new = {line.split()[0].replace("\\", "") for line in open(args.cells) if line.strip()}
    framed = {line.split()[0].replace("\\", "") for line in open(args.frame) if line.strip()}
    missing = sorted(new - components.keys())
    if missing:
        raise SystemExit(f"{len(missing)} new cells are not in the DEF, first {missing[0]}")

    # Repair may have taken out some of the patch's buffers again.
    boxes = [components[name] for name in framed if name in components]
    if not boxes:
        raise SystemExit("none of the cells to frame is in the DEF")
    x0 = max(die[0], min(x for _, x, _, _, _ in boxes) - args.margin)
    y0 = max(die[1], min(y for _, _, y, _, _ in boxes) - args.margin)
    x1 = min(die[2], max(x + width for _, x, _, width, _ in boxes) + args.margin)
    y1 = min(die[3], max(y + height for _, _, y, _, height in boxes) + args.margin)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    start_layer = layout.layer(1, 0)
    new_layer = layout.layer(2, 0)
    flop_layer = layout.layer(3, 0)
    fill_layer = layout.layer(4, 0)
    top.shapes(fill_layer).insert(db.DBox(x0, y0, x1, y1))
    for name, (master, x, y, width, height) in components.items():
        if x + width < x0 or x > x1 or y + height < y0 or y > y1 or master.startswith(("FILLER", "TAPCELL")):
            continue
        if name in new:
            layer = flop_layer if master.startswith(("SDFH", "ICG")) else new_layer
        else:
            layer = start_layer
        top.shapes(layer).insert(db.DBox(x, y, x + width, y + height))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.max_hier()
    view.clear_layers()
    styles = [(fill_layer, "#ffffff", "#000000"), (start_layer, "#c8c8c8", "#909090"), (new_layer, "#e02020", "#a00000"),
              (flop_layer, "#2040e0", "#102090")]
    for layer, fill, frame in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    width = 1000
    view.save_image(args.out, width, int(width * (y1 - y0) / (x1 - x0)))
    print(f"{len(new)} new cells, {len(framed)} framed in ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) um: {args.out}")


if __name__ == "__main__":
    main()
