#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# STYLE
UNIT_COLOURS = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#17becf", "#e377c2", "#bcbd22"]
OTHER_COLOUR = "#8c564b"
CLOCK_COLOUR = "#6e6e6e"
LOOSE_COLOUR = "#b4b4b4"
TILE_CELL_COLOUR = "#c9d6e4"
MACRO_COLOUR = "#303030"
OUTLINE_COLOUR = "#000000"
STRAP_COLOUR = "#efe7f6"
HIGHLIGHT_COLOUR = "#00d000"
SPARE_COLOUR = "#000000"

LEGEND_ROW = 16   # px
LEGEND_SWATCH = 10   # px
LEGEND_CHARACTER = 8   # px, the viewer's bitmap font

# UNITS
# At most this many units get a colour of their own, and a unit under the share goes to "other".
MAX_UNITS = len(UNIT_COLOURS)
MIN_UNIT_SHARE = 0.02

# A numbered cell takes the unit of the cells around it over at most this many nets. Nets with more pins
# than the limit (enables, resets, configuration fan-out) are not walked, because they would join every unit.
WALK_DEPTH = 8
WALK_FANOUT = 24

COMPONENT_OPTIONS = ("UNPLACED", "SOURCE", "HALO", "ROUTEHALO", "WEIGHT", "REGION", "EEQMASTER", "PROPERTY",
                     "MASKSHIFT")

PHYSICAL_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")

# DEF orientations as KLayout transformations
ORIENTATIONS = {
    "N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
    "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135,
}


def fail(message):
    sys.exit(f"FAIL: {message}")


# LEF
def read_lefs(paths):
    """Size and class of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        size = None
        kind = "CORE"
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1 and name is None:
                    name, size, kind = words[1], None, "CORE"
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
                    if not match:
                        fail(f"{path}: can't read the size of {name}: {line.strip()}")
                    size = (float(match.group(1)), float(match.group(2)))
                elif words[0] == "CLASS":
                    kind = " ".join(words[1:]).rstrip(" ;")
                elif words == ["END", name]:
                    if size is not None:
                        known = masters.get(name)
                        if known and known[0] != size:
                            fail(f"{name} has size {known[0]} in one LEF and {size} in {path}")
                        masters[name] = (size, kind)
                    name = None
    return masters


def physical_only(master, kind):
    return bool(PHYSICAL_MASTER.match(master)) or kind.startswith(PHYSICAL_CLASSES)


# DEF
class Design:
    def __init__(self):
        self.name = None
        self.scale = None
        self.die = None
        self.components = []   # name, master, x, y, orientation
        self.nets = []   # use, [(instance, pin)]
        self.straps = []   # boxes


def unescape(name):
    return name.replace("\\", "")


def read_def(path, nets=True, strap_layer=None):
    """Components, and on request the nets and supply stripes, of a DEF.

    Anything in those sections that doesn't read as expected stops the picture."""
    design = Design()
    section = None
    declared = {}
    statement = []
    closed = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            where = f"{path}:{number}"

            if section is None:
                words = text.split()
                if words[0] == "DESIGN":
                    design.name = words[1]
                elif words[0] == "UNITS":
                    design.scale = float(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    if len(points) != 2:
                        fail(f"{where}: only a rectangular die area is drawn: {text}")
                    design.die = [int(value) for point in points for value in point]
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    if len(words) != 3 or not words[1].isdigit():
                        fail(f"{where}: can't read the section header: {text}")
                    section = words[0]
                    declared[section] = int(words[1])
                    statement = []
                elif words[0] == "END" and words[1:] == ["DESIGN"]:
                    closed = True
                continue

            if text == f"END {section}":
                if statement:
                    fail(f"{where}: {section} ends inside a statement")
                section = None
                continue

            if section == "COMPONENTS":
                statement.append(text)
                if text.endswith(";"):
                    read_component(" ".join(statement), where, design)
                    statement = []
            elif section == "NETS":
                if text.startswith("- "):
                    if statement:
                        fail(f"{where}: net starts before the one above ends")
                    statement = [text]
                    design.nets.append(None)
                elif not statement:
                    fail(f"{where}: line outside a net: {text}")
                elif nets:
                    statement.append(text)
                if text.endswith(";"):
                    if nets:
                        design.nets[-1] = read_net(statement, where)
                    statement = []
            elif section == "SPECIALNETS" and strap_layer and re.search(rf"\b{strap_layer}\b", text):
                read_strap(text, strap_layer, where, design)

    if not closed or section is not None:
        fail(f"{path} ends before END DESIGN")
    if design.scale is None or design.die is None or design.name is None:
        fail(f"{path} has no DESIGN, UNITS or DIEAREA line")
    if "COMPONENTS" not in declared:
        fail(f"{path} has no COMPONENTS section")
    if len(design.components) != declared["COMPONENTS"]:
        fail(f"{path} declares {declared['COMPONENTS']} components and holds {len(design.components)}")
    if nets and len(design.nets) != declared.get("NETS", 0):
        fail(f"{path} declares {declared.get('NETS', 0)} nets and holds {len(design.nets)}")
    if strap_layer and not design.straps:
        fail(f"{path} has no supply stripes on {strap_layer}")
    return design


def read_component(text, where, design):
    entry = re.match(r"- (\S+) (\S+)((?:\s+\+[^+]*)*)\s*;$", text)
    if not entry:
        fail(f"{where}: can't read the component: {text}")
    name, master = unescape(entry.group(1)), entry.group(2)
    place = None
    for option in entry.group(3).split("+")[1:]:
        option = option.strip()
        placed = re.fullmatch(r"(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)", option)
        if placed and place is not None:
            fail(f"{where}: {name} is placed twice")
        if placed:
            place = placed
        elif option.split()[0] not in COMPONENT_OPTIONS:
            fail(f"{where}: can't read the option '{option}' of {name}")
    if place is None:
        fail(f"{where}: {name} ({master}) has no placement")
    design.components.append((name, master, int(place.group(1)), int(place.group(2)), place.group(3)))


def read_strap(text, layer, where, design):
    wire = re.match(r"(?:\+ )?(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(?:\(\s*(\S+)\s+(\S+)\s*\))?", text)
    if not wire:
        fail(f"{where}: can't read the supply wire: {text}")
    if wire.group(1) != layer or wire.group(5) is None:
        return

    # A stripe runs between its two points and is as wide as given across them.
    x1, y1 = int(wire.group(3)), int(wire.group(4))
    x2 = x1 if wire.group(5) == "*" else int(wire.group(5))
    y2 = y1 if wire.group(6) == "*" else int(wire.group(6))
    half = int(wire.group(2)) / 2
    if x1 == x2:
        design.straps.append([x1 - half, min(y1, y2), x1 + half, max(y1, y2)])
    else:
        design.straps.append([min(x1, x2), y1 - half, max(x1, x2), y1 + half])


def read_net(lines, where):
    # Connections come before the first option; the routing after it is not read.
    text = " ".join(lines)
    head = text.split("+", 1)[0]
    if not re.match(r"- \S+", head):
        fail(f"{where}: can't read the net: {text[:120]}")
    use = re.search(r"\+ USE (\w+)", text)
    pins = [(unescape(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            if instance not in ("PIN", "*")]
    return (use.group(1) if use else "SIGNAL", pins)


# PLACEMENT
def place_box(size, x, y, orientation):
    """The box that a master of this size takes at a DEF place, and the transformation into it."""
    rotation = db.DTrans(ORIENTATIONS[orientation], 0.0, 0.0)
    turned = rotation * db.DBox(0, 0, *size)
    transformation = db.DTrans(db.DVector(x - turned.left, y - turned.bottom)) * rotation
    return transformation * db.DBox(0, 0, *size), transformation


def master_size(masters, master, name):
    if master not in masters:
        fail(f"no LEF gives the size of {master} (placed as {name})")
    return masters[master]


# UNITS
def unit_of(name):
    """Unit of a named register or cell: its first u_ instance, without indices; None for a numbered cell."""
    if "." not in name and "$" not in name:
        return None
    parts = [re.sub(r"\[.*?\]", "", part) for part in name.split("$")[0].split(".")]
    for part in parts[:-1]:
        if part.startswith("u_"):
            return re.sub(r"\d+$", "", part)
    return re.sub(r"\d+$", "", parts[0])


def assign_units(logic, nets):
    """Unit of every logic cell: named cells by name, numbered cells by their neighbours, clock cells apart."""
    units = {name: unit_of(name) for name in logic}
    units = {name: unit for name, unit in units.items() if unit}

    clock = set()
    for use, pins in nets:
        if use == "CLOCK":
            clock.update(instance for instance, _ in pins if instance in logic and instance not in units)

    # Walk the signal nets one level at a time. A cell takes the unit that most of its already known
    # neighbours have, so a cell next to a register follows that register before anything further away.
    neighbours = defaultdict(list)
    for use, pins in nets:
        if use != "SIGNAL":
            continue
        members = {instance for instance, _ in pins if instance in logic and instance not in clock}
        if len(members) < 2 or len(pins) > WALK_FANOUT:
            continue
        for instance in members:
            neighbours[instance].extend(member for member in members if member != instance)

    known = dict(units)
    for _ in range(WALK_DEPTH):
        found = {}
        for name in logic:
            if name in known or name in clock:
                continue
            votes = Counter(known[other] for other in neighbours.get(name, ()) if other in known)
            if votes:
                found[name] = max(sorted(votes), key=votes.get)
        if not found:
            break
        known.update(found)
    return known, clock


def legend_units(known):
    """The units with a colour of their own, biggest first; the rest are drawn as other."""
    counts = Counter(known.values())
    total = sum(counts.values())
    shown = [unit for unit, count in counts.most_common(MAX_UNITS) if count >= MIN_UNIT_SHARE * total]
    return shown, counts


# PICTURE
class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = []   # layer index, colour, solid, frame width, frame colour
        self.legend = []   # rank, label, layer

    def layer(self, colour, solid=True, width=1, label=None, rank=0, frame=None):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, colour, solid, width, frame or colour))
        if label:
            self.legend.append((rank, len(self.legend), label, index))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def save(self, path, window, width):
        # LEGEND
        # Swatches and labels are laid out in pixels below the window and then turned into microns.
        scale = width / window.width()
        # Only what the window shows is listed.
        entries = [(label, layer) for _, _, label, layer in sorted(self.legend)
                   if any(True for _ in self.top.shapes(layer).each_touching(window))]
        columns = []
        x = 4
        rows = 1
        for label, _ in entries:
            span = LEGEND_SWATCH + 5 + LEGEND_CHARACTER * len(label) + 14
            if x + span > width and x > 4:
                rows += 1
                x = 4
            columns.append((x, rows))
            x += span
        legend_height = rows * LEGEND_ROW + 6
        height = int(round(window.height() * scale)) + legend_height
        view_box = db.DBox(window.left, window.top - height / scale, window.right, window.top)

        text_layer = self.layer(OUTLINE_COLOUR, width=0)
        for (label, layer), (x, row) in zip(entries, columns):
            bottom = window.bottom - (row * LEGEND_ROW) / scale
            left = window.left + x / scale
            self.box(layer, db.DBox(left, bottom, left + LEGEND_SWATCH / scale, bottom + LEGEND_SWATCH / scale))
            text = db.DText(label, db.DTrans(db.DVector(left + (LEGEND_SWATCH + 5) / scale,
                                                        bottom + LEGEND_SWATCH / 2 / scale)))
            text.valign = db.VAlign.VAlignCenter
            self.top.shapes(text_layer).insert(text)

        # VIEW
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        index = view.create_layout(True)
        view.cellview(index).layout().assign(self.layout)
        view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
        view.max_hier()
        for layer, colour, solid, line_width, frame in self.layers:
            info = self.layout.get_info(layer)
            properties = lay.LayerProperties()
            properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
            properties.fill_color = int(colour[1:], 16)
            properties.frame_color = int(frame[1:], 16)
            properties.dither_pattern = 0 if solid else 1
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.zoom_box(view_box)
        view.save_image(path, width, height)
        return height


def main():
    started = time.time()
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="def", help="final DEF of the level")
    parser.add_argument("png")
    parser.add_argument("--cell-lef", nargs="*", help="standard-cell LEFs "
                        "(default: asap7sc7p5t_*.lef in the platform folder under $FLOW_HOME)")
    parser.add_argument("--macro-lef", nargs="*", default=[], help="LEFs of the register files and the tile")
    parser.add_argument("--tile", default="lane_tile", help="master drawn as a tile outline")
    parser.add_argument("--tile-def", help="final DEF of the tile, drawn into every instance of it")
    parser.add_argument("--width", type=int, default=900, help="picture width in px")
    parser.add_argument("--straps", action="store_true", help="draw the supply stripes faintly")
    parser.add_argument("--strap-layer", default="M9")
    parser.add_argument("--highlight", help="file of instance names (first word of each line) to draw apart")
    parser.add_argument("--margin", type=float, default=8.0, help="um around the highlighted cells")
    arguments = parser.parse_args()

    cell_lefs = arguments.cell_lef
    if cell_lefs is None:
        if not os.environ.get("FLOW_HOME"):
            fail("FLOW_HOME is not set and no --cell-lef is given")
        cell_lefs = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/asap7sc7p5t_*.lef")))
    if not cell_lefs:
        fail("no standard-cell LEF")
    for path in cell_lefs + arguments.macro_lef + [arguments.def_file] + \
            [path for path in (arguments.tile_def, arguments.highlight) if path]:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    masters = read_lefs(cell_lefs + arguments.macro_lef)

    try:
        design = read_def(arguments.def_file, strap_layer=arguments.strap_layer if arguments.straps else None)
        tile = read_def(arguments.tile_def, nets=False) if arguments.tile_def else None
    except UnicodeDecodeError as error:
        fail(f"a DEF is not text ({error}); the picture is drawn from the DEF, not the GDS")
    scale = design.scale

    # SORT THE COMPONENTS
    logic = {}
    spares = {}
    macros = []
    tiles = []
    for name, master, x, y, orientation in design.components:
        size, kind = master_size(masters, master, name)
        box, transformation = place_box(size, x / scale, y / scale, orientation)
        if kind.startswith("BLOCK"):
            (tiles if master == arguments.tile else macros).append((name, master, box, transformation))
        elif re.match(r"spare_\d+_", name):
            spares[name] = box
        elif not physical_only(master, kind):
            logic[name] = box
    if tile and tile.name != arguments.tile:
        fail(f"{arguments.tile_def} is the DEF of {tile.name}, not of {arguments.tile}")
    if tile and not tiles:
        fail(f"{arguments.def_file} places no instance of {tile.name}")

    known, clock = assign_units(logic, [net for net in design.nets if net])
    shown, counts = legend_units(known)

    # LAYERS
    # Drawn in this order, so the stripes lie under the cells and the outlines over everything.
    # The legend lists the units first.
    picture = Picture()
    strap_layer = picture.layer(STRAP_COLOUR, label=f"{arguments.strap_layer} supply stripes", rank=3) \
        if arguments.straps else None
    tile_cell_layer = picture.layer(TILE_CELL_COLOUR, label=f"{tile.name} cells", rank=2) if tile else None
    unit_layers = {unit: picture.layer(colour, label=unit) for unit, colour in zip(shown, UNIT_COLOURS)}
    other_layer = picture.layer(OTHER_COLOUR, label="other units") if len(shown) < len(counts) else None
    clock_layer = picture.layer(CLOCK_COLOUR, label="clock tree", rank=1) if clock else None
    loose = [name for name in logic if name not in known and name not in clock]
    loose_layer = picture.layer(LOOSE_COLOUR, label="reaches no unit", rank=1) if loose else None
    tile_spares = tile and any(re.match(r"spare_\d+_", cell) for cell, *_ in tile.components)
    spare_layer = picture.layer(SPARE_COLOUR, label="spare cells", rank=1) if spares or tile_spares else None
    macro_layer = picture.layer(MACRO_COLOUR, label="register files", rank=2)
    tile_layer = picture.layer(OUTLINE_COLOUR, solid=False, width=2, label="tile outline", rank=2) \
        if tiles else None
    die_layer = picture.layer(OUTLINE_COLOUR, solid=False, width=1)
    highlight_layer = picture.layer(HIGHLIGHT_COLOUR, width=2, frame=OUTLINE_COLOUR, label="highlighted cells") \
        if arguments.highlight else None

    # SHAPES
    die = db.DBox(*[value / scale for value in design.die])
    picture.box(die_layer, die)
    for box in design.straps:
        picture.box(strap_layer, db.DBox(*[value / scale for value in box]))
    for name, box in logic.items():
        if name in clock:
            layer = clock_layer
        elif name in known:
            layer = unit_layers.get(known[name], other_layer)
        else:
            layer = loose_layer
        picture.box(layer, box)
    for box in spares.values():
        picture.box(spare_layer, box)
    for _, _, box, _ in macros:
        picture.box(macro_layer, box)

    drawn_in_tiles = Counter()
    for name, master, box, transformation in tiles:
        picture.box(tile_layer, box)
        if not tile:
            continue
        tile_die = db.DBox(*[value / tile.scale for value in tile.die])
        if abs(tile_die.width() - box.width()) > 1e-3 or abs(tile_die.height() - box.height()) > 1e-3:
            fail(f"the die of {arguments.tile_def} is {tile_die.width()} x {tile_die.height()} um, "
                 f"and its LEF gives {box.width()} x {box.height()} um")
        inside = transformation * db.DTrans(db.DVector(-tile_die.left, -tile_die.bottom))
        for cell, cell_master, x, y, orientation in tile.components:
            size, kind = master_size(masters, cell_master, f"{cell} in {tile.name}")
            cell_box, _ = place_box(size, x / tile.scale, y / tile.scale, orientation)
            if kind.startswith("BLOCK"):
                picture.box(macro_layer, inside * cell_box)
                drawn_in_tiles["register files"] += 1
            elif re.match(r"spare_\d+_", cell):
                picture.box(spare_layer, inside * cell_box)
                drawn_in_tiles["spare cells"] += 1
            elif not physical_only(cell_master, kind):
                picture.box(tile_cell_layer, inside * cell_box)
                drawn_in_tiles["cells"] += 1

    # HIGHLIGHTED CELLS
    window = die.enlarged(die.width() * 0.01, die.width() * 0.01)
    if arguments.highlight:
        with open(arguments.highlight) as handle:
            names = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        placed = {name: box for name, _, box, _ in macros}
        placed.update(logic)
        placed.update(spares)
        missing = sorted(names - set(placed))
        if missing:
            fail(f"{len(missing)} highlighted instances are not placed in the DEF: {', '.join(missing[:5])}")
        if not names:
            fail(f"{arguments.highlight} names no instance")
        window = None
        for name in names:
            picture.box(highlight_layer, placed[name])
            window = placed[name] if window is None else window + placed[name]
        window = window.enlarged(arguments.margin, arguments.margin)

    height = picture.save(arguments.png, window, arguments.width)

    # SUMMARY
    named = sum(1 for name in logic if unit_of(name))
    print(f"{arguments.png}: {arguments.width} x {height} px in {time.time() - started:.1f} s")
    print(f"{design.name}: {len(logic)} logic cells ({named} named, {len(known) - named} given a unit by their "
          f"nets, {len(clock)} clock tree, {len(loose)} with no unit), {len(macros)} register files, "
          f"{len(spares)} spare cells, {len(tiles)} tiles" + (f" with {drawn_in_tiles['cells']} cells and {drawn_in_tiles['register files']} "
                                   f"register files" if tile else ""))
    for unit, count in counts.most_common():
        print(f"  {unit:24} {count:6}{'' if unit in shown else '  (other)'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
