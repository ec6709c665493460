#!/usr/bin/env python3
# Picture of a level's placement with its spare cells marked, from its DEF
import argparse
import re
import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                statement += line
                if ";" in line:
                    match = pattern.match(statement.replace("\n", " "))
                    if match and ("PLACED" in statement or "FIXED" in statement):
                        name, master, x, y, orient = match.groups()
                        components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
                    statement = ""
    if die is None:
        raise SystemExit(f"spare image: no DIEAREA in {path}")
    return die, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--used", help="assignment record of an ECO, whose spares are drawn apart")
    args = parser.parse_args()

    used = set()
    if args.used:
        with open(args.used) as record:
            for line in record:
                fields = line.rstrip("\n").split("\t")
                if len(fields) >= 3 and fields[0] in ("flop", "gate", "hold", "slew"):
                    used.add(fields[2])
        if not used:
            raise SystemExit(f"spare image: no used spare in {args.used}")

    sizes = macro_sizes(args.lef)
    die, components = read_def(args.def_path)

    # Layers: cells, spares, hardened blocks, die
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    cells = layout.layer(1, 0)
    spares = layout.layer(2, 0)
    blocks = layout.layer(3, 0)
    outline = layout.layer(4, 0)
    taken = layout.layer(5, 0)
    x0, y0, x1, y1 = die
    for edge in ((x0, y0, x1, y0 + 0.5), (x0, y1 - 0.5, x1, y1), (x0, y0, x0 + 0.5, y1), (x1 - 0.5, y0, x1, y1)):
        top.shapes(outline).insert(db.DBox(*edge))
    counted = 0
    marked = 0
    for name, master, x, y, orient in components:
        if master not in sizes:
            raise SystemExit(f"spare image: no LEF size of {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if re.match(r"^(TAPCELL|FILLER|DECAP)", master):
            continue
        box = db.DBox(x, y, x + width, y + height)
        if name in used:
            top.shapes(taken).insert(box.enlarged(1.0, 1.0))
            marked += 1
        elif "spare_" in name:
            top.shapes(spares).insert(box)
            marked += 1
        elif not re.search(r"_ASAP7_75t_", master):
            top.shapes(blocks).insert(box)
        else:
            top.shapes(cells).insert(box)
        counted += 1
    if marked == 0:
        raise SystemExit(f"spare image: no spare cell in {args.def_path}")

    # Cells grey, blocks blue, spares red, and spares that an ECO took green and larger than life
    view = lay.LayoutView()
    with tempfile.TemporaryDirectory() as scratch:
        layout.write(os.path.join(scratch, "picture.oas"))
        index = view.load_layout(os.path.join(scratch, "picture.oas"), False)
    view.active_cellview_index = index
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    styles = [
        (cells, "#b8b8b8", 0, 1),
        (blocks, "#6a8fbf", 2, 1),
        (outline, "#000000", 0, 1),
        (spares, "#d01010", 0, 3),
        (taken, "#008000", 0, 3),
    ]
    for layer, color, dither, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = index
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.select_cell(top.cell_index(), index)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(1.0, 1.0))
    ratio = (die[3] - die[1] + 2.0) / (die[2] - die[0] + 2.0)
    view.save_image(args.out, args.width, max(200, int(args.width * ratio)))
    print(f"spare image: {marked} spare cells of {counted} cells marked in {args.out}, {len(used)} of them used")


if __name__ == "__main__":
    sys.exit(main())
