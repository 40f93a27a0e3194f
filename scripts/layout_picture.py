#!/usr/bin/env python3
"""Draw the placement of a DEF with its macros labelled, and optionally some cells highlighted."""
import argparse
import fnmatch
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLACED = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def macro_label(name):
    # g_bank[2].u_power.u_macro reads "power 2", u_weight_1.u_macro "weight 1".
    label = name.replace(".u_macro", "")
    label = re.sub(r"g_bank\[(\d+)\]\.u_(\w+)", r"\2 \1", label)
    label = re.sub(r"^u_(\w+?)_(\d+)$", r"\1 \2", label)
    return re.sub(r"^u_", "", label)


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, blocks


def read_def(path):
    units = 1000
    die = None
    components = []
    entry = None
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            text = line.strip()
            if text.startswith("-"):
                entry = text
            elif entry is not None:
                entry += " " + text
            if entry is not None and entry.endswith(";"):
                match = PLACED.match(entry)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), master, int(x), int(y), orient))
                entry = None
    if die is None:
        sys.exit("layout_picture: no DIEAREA in %s" % path)
    return units, die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--highlight", nargs="*", default=[], help="name patterns of cells drawn in their own colour")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes, blocks = read_lef_sizes(args.lef)
    units, die, components = read_def(args.def_file)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    outline = layout.layer(1, 0)
    cells = layout.layer(2, 0)
    macros = layout.layer(3, 0)
    labels = layout.layer(4, 0)
    marked = layout.layer(5, 0)

    top.shapes(outline).insert(db.Box(*die))
    counts = {"cells": 0, "macros": 0, "marked": 0}
    for name, master, x, y, orient in components:
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        if master not in sizes:
            sys.exit("layout_picture: no LEF size for %s" % master)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + int(width * units), y + int(height * units))
        if master in blocks:
            top.shapes(macros).insert(box)
            text = db.Text(macro_label(name), db.Trans(db.Trans.R90, box.center().x, box.center().y))
            text.size = int(min(box.width() * 0.3, box.height() / (len(macro_label(name)) + 2)))
            text.halign = db.Text.HAlignCenter
            text.valign = db.Text.VAlignCenter
            top.shapes(labels).insert(text)
            counts["macros"] += 1
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in args.highlight):
            top.shapes(marked).insert(box)
            counts["marked"] += 1
        else:
            top.shapes(cells).insert(box)
            counts["cells"] += 1
    if args.highlight and not counts["marked"]:
        sys.exit("layout_picture: no cell matches %s" % " ".join(args.highlight))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "8")
    view.set_config("apply-text-trans", "true")
    index = view.show_layout(layout, False)
    styles = [
        (outline, "#000000", "#ffffff", 1, 0),
        (cells, "#7a9cc6" if not args.highlight else "#c8d3e0", "#7a9cc6" if not args.highlight else "#c8d3e0", 0, 0),
        (macros, "#555555", "#d9d9d9", 1, 0),
        (labels, "#000000", "#000000", 1, 0),
        (marked, "#d62728", "#d62728", 0, 0),
    ]
    for layer, frame, fill, width, dither in styles:
        info = layout.get_info(layer)
        props = lay.LayerPropertiesNode()
        props.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
        props.frame_color = int(frame[1:], 16)
        props.fill_color = int(fill[1:], 16)
        props.dither_pattern = dither
        props.width = width
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print("layout_picture: %d cells, %d macros, %d highlighted, %s" % (
        counts["cells"], counts["macros"], counts["marked"], args.out))


if __name__ == "__main__":
    main()
