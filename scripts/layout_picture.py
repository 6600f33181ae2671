#!/usr/bin/env python3
"""Draw the placement of a database as a small PNG, cells coloured by the unit that owns them.

Run in two steps: under `openroad -python` with --dump it writes the instance boxes of a
database to a text file; under a Python with the klayout module it draws that file.
"""

import argparse
import os
import sys

COLOURS = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
           "#e377c2", "#17becf", "#bcbd22", "#7f7f7f"]


def unit_of(name, depth):
    parts = name.replace("\\", "").split("/") if "/" in name else name.replace("\\", "").split(".")
    units = [part for part in parts[:-1] if part.startswith("u_") or part.startswith("gen_")]
    units = ["crossbar columns" if part.startswith("gen_column") else part for part in units]
    return "/".join(units[:depth]) if units else "buffers and top-level cells"


def dump(database, out):
    import odb
    from openroad import Design, Tech
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    scale = block.getDbUnitsPerMicron()
    with open(out, "w") as handle:
        die = block.getDieArea()
        handle.write(f"die {die.xMin() / scale} {die.yMin() / scale} {die.xMax() / scale} {die.yMax() / scale}\n")
        for inst in block.getInsts():
            if not inst.isPlaced():
                continue
            box = inst.getBBox()
            kind = inst.getMaster().getType()
            kind = "block" if kind.startswith("BLOCK") else ("fill" if kind.startswith("CORE_SPACER") else "cell")
            handle.write(f"{kind} {inst.getName()} {box.xMin() / scale} {box.yMin() / scale} "
                         f"{box.xMax() / scale} {box.yMax() / scale}\n")


def overflow_boxes(report):
    boxes = []
    with open(report) as handle:
        for line in handle:
            if line.strip().startswith("bbox = "):
                numbers = line.replace("(", " ").replace(")", " ").replace(",", " ").split()
                boxes.append([float(numbers[2]), float(numbers[3]), float(numbers[5]), float(numbers[6])])
    if not boxes:
        sys.exit(f"layout_picture: {report} lists no congested gcell")
    return boxes


def draw(boxes, png, width, depth, congestion=None):
    import klayout.db as db
    import klayout.lay as lay
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}
    die = None
    with open(boxes) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "die":
                die = [float(value) for value in words[1:5]]
                continue
            kind, name = words[0], words[1]
            x0, y0, x1, y1 = (float(value) for value in words[2:6])
            group = "macros and blocks" if kind == "block" else unit_of(name, depth)
            if kind == "fill":
                continue
            if group not in layers:
                layers[group] = layout.layer(len(layers) + 1, 0, group)
            top.shapes(layers[group]).insert(db.DBox(x0, y0, x1, y1))
    if die is None:
        sys.exit(f"layout_picture: {boxes} has no die line")
    outline = layout.layer(1000, 0, "die")
    top.shapes(outline).insert(db.DBox(*die))
    overflow = layout.layer(1001, 0, "overflow")
    for box in overflow_boxes(congestion) if congestion else []:
        top.shapes(overflow).insert(db.DBox(*box))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    groups = sorted(layers, key=lambda group: (group == "macros and blocks", group))
    for number, group in enumerate(groups):
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layers[group]).layer}/0@1"
        colour = "#555555" if group == "macros and blocks" else COLOURS[number % len(COLOURS)]
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 0 if group != "macros and blocks" else 5
        props.name = group
        view.insert_layer(view.end_layers(), props)
    props = lay.LayerPropertiesNode()
    props.source = "1000/0@1"
    props.frame_color = 0x000000
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
    if congestion:
        props = lay.LayerPropertiesNode()
        props.source = "1001/0@1"
        props.fill_color = 0xff0000
        props.frame_color = 0xff0000
        props.dither_pattern = 0
        props.name = "overflow"
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(2.0, 2.0))
    height = max(100, int(width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4)))
    view.save_image(png, width, height)
    legend = ", ".join(f"{COLOURS[number % len(COLOURS)] if group != 'macros and blocks' else '#555555'} {group}"
                       for number, group in enumerate(groups))
    if congestion:
        legend += ", #ff0000 gcells with overflow"
    print(f"layout_picture: wrote {png} ({width} x {height}); colours: {legend}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", nargs=2, metavar=("ODB", "BOXES"))
    parser.add_argument("--draw", nargs=2, metavar=("BOXES", "PNG"))
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--depth", type=int, default=1, help="levels of unit names that pick the colour")
    parser.add_argument("--congestion", metavar="REPORT", help="global route congestion report, drawn in red")
    args = parser.parse_args()
    if args.dump:
        if not os.path.exists(args.dump[0]):
            sys.exit(f"layout_picture: no {args.dump[0]}")
        dump(*args.dump)
    elif args.draw:
        draw(*args.draw, args.width, args.depth, args.congestion)
    else:
        sys.exit("layout_picture: give --dump or --draw")


if __name__ == "__main__":
    main()
