#!/usr/bin/env python3
"""Floorplan picture of a routed GDS: cells (SLVT apart), macro outlines, tile outlines and top straps.

With --highlight, the named instances of a DEF are drawn in their own colour and the picture is cut to
them, with a margin around: the cells that an ECO added, for example."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# LAYERS
# The register files' GDS is empty, so their outlines come from their LEF sizes and are drawn on a layer of
# the picture's own.
ACTIVE = (11, 0)
SLVT = (97, 0)
M9 = (90, 0)
MACRO_LAYER = (1000, 0)
TILE_LAYER = (1001, 0)
HIGHLIGHT_LAYER = (1002, 0)

STYLE = {
    ACTIVE: "#b4cdee",
    SLVT: "#e0702a",
    M9: "#7a2aa8",
    MACRO_LAYER: "#606060",
    TILE_LAYER: "#000000",
    HIGHLIGHT_LAYER: "#0a9a3c",
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                start = re.match(r"\s*MACRO\s+(\S+)", line)
                if start:
                    name = start.group(1)
                size = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if size and name:
                    sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def def_instances(path, names):
    """Place, master and orientation of the named instances in a DEF's COMPONENTS."""
    found = {}
    in_components = False
    scale = 1000.0
    with open(path) as handle:
        for line in handle:
            units = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                scale = float(units.group(1))
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                entry = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if entry and entry.group(1).replace("\\", "") in names:
                    found[entry.group(1).replace("\\", "")] = (
                        entry.group(2), int(entry.group(3)) / scale, int(entry.group(4)) / scale, entry.group(5))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--macro-lef", nargs="*", default=[], help="LEF files that give the macros' sizes")
    parser.add_argument("--tile", default="lane_tile", help="cell drawn with its outline")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--straps", action="store_true", help="draw the M9 straps as outlines")
    parser.add_argument("--highlight", help="file of instance names (first word of each line) to draw apart")
    parser.add_argument("--highlight-def", help="DEF that places the highlighted instances")
    parser.add_argument("--margin", type=float, default=8.0, help="um around the highlighted cells")
    arguments = parser.parse_args()
    if bool(arguments.highlight) != bool(arguments.highlight_def):
        sys.exit("FAIL: --highlight and --highlight-def go together")

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()

    # MACRO AND TILE OUTLINES
    macro_layer = layout.layer(*MACRO_LAYER)
    tile_layer = layout.layer(*TILE_LAYER)
    outlined = 0
    for name, (width, height) in lef_sizes(arguments.macro_lef).items():
        cell = layout.cell(name)
        if cell is not None:
            cell.shapes(macro_layer).insert(db.DBox(0, 0, width, height))
            outlined += 1
    if arguments.macro_lef and outlined == 0:
        sys.exit("FAIL: none of the macros in the LEF files is used in the GDS")
    tile = layout.cell(arguments.tile)
    if tile is not None and tile.cell_index() != top.cell_index():
        tile.shapes(tile_layer).insert(tile.dbbox())

    # HIGHLIGHTED INSTANCES
    # Each is drawn as its master's outline from the GDS at its DEF place; the rows' orientations keep the
    # outline's size.
    window = None
    if arguments.highlight:
        with open(arguments.highlight) as handle:
            names = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        placed = def_instances(arguments.highlight_def, names)
        missing = sorted(names - set(placed))
        if missing:
            sys.exit(f"FAIL: {len(missing)} highlighted instances are not placed in the DEF: {', '.join(missing[:5])}")
        highlight_layer = layout.layer(*HIGHLIGHT_LAYER)
        for name, (master, x, y, orient) in placed.items():
            cell = layout.cell(master)
            if cell is None:
                sys.exit(f"FAIL: the GDS has no cell {master} for {name}")
            outline = cell.dbbox()
            shape = db.DBox(x, y, x + outline.width(), y + outline.height())
            top.shapes(highlight_layer).insert(shape)
            window = shape if window is None else window + shape
        window = window.enlarged(arguments.margin, arguments.margin)

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    view.max_hier()

    shown = [ACTIVE, SLVT, MACRO_LAYER, TILE_LAYER] + ([M9] if arguments.straps else []) + \
        ([HIGHLIGHT_LAYER] if window else [])
    for layer in shown:
        colour = STYLE[layer]
        properties = lay.LayerProperties()
        properties.source = f"{layer[0]}/{layer[1]}@{index + 1}"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        if layer == TILE_LAYER:
            properties.dither_pattern = 1
            properties.width = 2
        elif layer == M9:
            properties.dither_pattern = 1
            properties.width = 1
        else:
            properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

    box = window if window else top.dbbox()
    height = int(arguments.width * box.height() / box.width())
    view.zoom_box(box if window else box.enlarged(box.width() * 0.01, box.height() * 0.01))
    view.save_image(arguments.png, arguments.width, height)
    print(f"{arguments.png}: {arguments.width} x {height} px, {outlined} macro outlines"
          + (f", {len(placed)} highlighted cells in {window}" if window else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
