#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bump_sites  # noqa: E402

# MEASURED FIGURES
# The tile's cells are those that its outline step prints at the floorplan. The spine's are the placed cells of
# the release 1.1 top outside the tiles (2,877.1 um2 in all), split at the west tiles' east edge.
TILE_CELL_AREA = 1266.6
TILE_CELL_SOURCE = "printed by the tile's outline step, run lane_tile_place_3 (the tile's RTL is unchanged since)"
SPINE_CELL_AREA = 2193.5
STATION_CELL_AREA = 683.6
SPINE_CELL_SOURCE = "final DEF of the release 1.1 top, run flood_detector_eco_signoff_1"
RELEASE_1_TILE = (91.692, 105.840)
RELEASE_1_DIE = (296.298, 227.880)
RELEASE_1_CHANNEL = 11.90   # as placed
RELEASE_1_SOURCE = "runs lane_tile_place_3 and flood_detector_place_3"

# RULES
UTILIZATION = 0.54
TILE_GOAL = 9705.0
TILE_MARGIN_ROWS = 4
TOP_MARGIN_ROWS = 8
TOP_MARGIN_SITES = 40
CHANNEL_LIMIT = 12.0
ASPECT = 1.3
TOP_GOAL = 56000.0
SPINE_UTILIZATION = 0.40
PIN_CLEARANCE = 1.0   # um between the stream pins and each tile
BAND_GAP = 4.0   # least gap between the two macro bands, where the row search starts
MACRO_CHANNEL = 10.0
BACK_GAP = 1.95
SPINE_STRIP = 4.0   # least core left on the spine side of the macros, as the tile floorplan asks
SKETCH_MACROS = 10
DROP_MACROS = 4
SITE = "asap7sc7p5t"

# The plan's tile alternatives (w x h, margins included) at 9,705 um2.
PLAN_TILES = ((101.5, 95.6), (104.0, 93.3), (109.0, 89.0))

# PICTURE
SCALE_GAP = 16.0   # um between the top and the tile
COLOURS = {
    "outline": "#000000",
    "tile": "#c9d6e4",
    "sketch": "#404040",
    "drop": "#8a8a8a",
    "spine": "#f2e6c4",
    "stations": "#e07b39",
    "stream": "#1f77b4",
    "south": "#2ca02c",
    "bus": "#9467bd",
    "bumps": "#c0392b",
    "label": "#000000",
    "macro label": "#ffffff",
}


def fail(message):
    sys.exit(f"FAIL: {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path) as handle:
        return handle.read()


# INPUTS
def macro_size(path, name):
    text = read_text(path)
    match = re.search(rf"MACRO\s+{name}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.S)
    if not match:
        fail(f"no SIZE of {name} in {path}")
    return float(match.group(1)), float(match.group(2))


def layer_pitch(path, name):
    text = read_text(path)
    block = re.search(rf"^LAYER\s+{name}\s*$(.*?)^END\s+{name}\s*$", text, re.S | re.M)
    if not block:
        fail(f"no layer {name} in {path}")
    direction = re.search(r"DIRECTION\s+(\w+)", block.group(1))
    pitch = re.search(r"^\s*PITCH\s+([\d.]+)\s*;", block.group(1), re.M)
    if not direction or not pitch:
        fail(f"can't read the direction and pitch of {name} in {path}")
    if direction.group(1) != "VERTICAL":
        fail(f"{name} runs {direction.group(1).lower()} in {path}; the study takes its pins on vertical tracks")
    return float(pitch.group(1))


def site_size(lef_folder):
    for path in sorted(glob.glob(os.path.join(lef_folder, "*.lef"))):
        match = re.search(rf"^SITE\s+{SITE}\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read_text(path), re.S | re.M)
        if match:
            return float(match.group(1)), float(match.group(2))
    fail(f"no LEF in {lef_folder} defines site {SITE}")


def track_offset(path, layer, pitch):
    match = re.search(rf"^make_tracks\s+{layer}\s+-x_offset\s+([\d.]+)\s+-x_pitch\s+([\d.]+)", read_text(path), re.M)
    if not match:
        fail(f"no x tracks of {layer} in {path}")
    if abs(float(match.group(2)) - pitch) > 1e-9:
        fail(f"{path} puts {layer} tracks {match.group(2)} um apart, the technology LEF {pitch} um")
    return float(match.group(1))


def grid_stripes(path, grid):
    stripes = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if not words or words[0] != "add_pdn_stripe":
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if options.get("-grid") != grid or "-followpins" in words:
            continue
        try:
            stripes[options["-layer"]] = {key: float(options[f"-{key}"]) for key in ("width", "spacing", "pitch", "offset")}
        except (KeyError, ValueError):
            fail(f"{path}: can't read the stripe: {line.strip()}")
    for layer in ("M5", "M7", "M9"):
        if layer not in stripes:
            fail(f"{path} has no {layer} stripe in grid {grid}")
    return stripes


def port_groups(path):
    ports = {}
    header = re.search(r"module\s+flood_detector\s*\((.*?)\);", read_text(path), re.S)
    if not header:
        fail(f"no port list of flood_detector in {path}")
    for direction, msb, lsb, name in re.findall(
            r"\b(input|output)\s+wire\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header.group(1)):
        ports[name] = abs(int(msb) - int(lsb)) + 1 if msb else 1
    if not ports:
        fail(f"no ports read from {path}")
    stream = sum(width for name, width in ports.items() if name.startswith("s_axis_"))
    bus = sum(width for name, width in ports.items() if name.startswith("ptb_in_"))
    south = sum(width for name, width in ports.items() if not name.startswith(("s_axis_", "ptb_")))
    return stream, south, bus


# TRACKS
class Layer:
    def __init__(self, name, pitch, offset, stripe, core_x0):
        self.name = name
        self.pitch = pitch
        self.offset = offset
        self.stripe = stripe
        self.core_x0 = core_x0

    # The grid puts the first strap's centre at the offset from the core's edge and the other rail's strap
    # one width and spacing further on, as the release 1.x layout shows.
    def straps(self, x0, x1):
        width, spacing, pitch = self.stripe["width"], self.stripe["spacing"], self.stripe["pitch"]
        first = math.floor((x0 - self.core_x0 - self.stripe["offset"] - pitch) / pitch)
        boxes = []
        for period in range(first, first + int((x1 - x0) / pitch) + 4):
            centre = self.core_x0 + self.stripe["offset"] + period * pitch
            for strap in (centre, centre + width + spacing):
                boxes.append((strap - width / 2, strap + width / 2))
        return boxes

    # A pin's track keeps one pitch clear of every strap on its layer, as the top's pin script asks.
    def free_tracks(self, x0, x1):
        straps = self.straps(x0, x1)
        tracks = []
        index = math.ceil((x0 - self.offset) / self.pitch - 1e-9)
        while self.offset + index * self.pitch <= x1 + 1e-9:
            x = self.offset + index * self.pitch
            if not any(x > left - self.pitch + 1e-9 and x < right + self.pitch - 1e-9 for left, right in straps):
                tracks.append(x)
            index += 1
        return tracks

    # Every other free track, so that each pin wire keeps a free track beside it.
    def pin_tracks(self, x0, x1):
        kept = []
        for x in self.free_tracks(x0, x1):
            if not kept or x - kept[-1] > 1.5 * self.pitch:
                kept.append(x)
        return kept

    def per_period(self, periods=100):
        span = periods * self.stripe["pitch"]
        start = self.core_x0 + self.stripe["offset"]
        return (len(self.free_tracks(start, start + span)) / periods,
                len(self.pin_tracks(start, start + span)) / periods,
                self.stripe["pitch"] / self.pitch)


# OUTLINES
# The roundings are those of the outline scripts, in the same floating point, so that the figures are the ones
# that the flow will build.
def tile_from_rows(rows, need, site, row, margin):
    height = rows * row
    sites = math.ceil(need / height / site)
    width = sites * site
    # The top reads the tile's size from its LEF, in whole database units.
    die = (round(width + 2 * margin, 3), round(height + 2 * margin, 3))
    return {"rows": rows, "sites": sites, "core": (width, height), "die": die}


def top_outline(tile, site, row, margin_x, margin_y):
    tile_width, tile_height = tile
    rows = math.floor((2 * tile_height + CHANNEL_LIMIT) / row)
    core_height = rows * row
    die_height = core_height + 2 * margin_y
    spine = ASPECT * die_height - 2 * tile_width - 2 * margin_x
    core_width = math.ceil((2 * tile_width + spine) / site) * site
    die_width = core_width + 2 * margin_x
    return {"core": (core_width, core_height), "die": (die_width, die_height), "rows": rows,
            "channel": core_height - 2 * tile_height, "spine": core_width - 2 * tile_width,
            "west": (margin_x, margin_x + tile_width), "east": (margin_x + core_width - tile_width, margin_x + core_width)}


def area(box):
    return box[0] * box[1]


# FORMATS
def um(value, places=2):
    return f"{value:,.{places}f}"


def size(box, places=2):
    return f"{um(box[0], places)} x {um(box[1], places)}"


def percent(value):
    return f"{100 * value:.1f}%"


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(width) for width in widths), ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + cell)
    return lines


def literal(rows):
    width = max(len(left) for left, _ in rows) + 3
    return ["::", ""] + [f"    {left.ljust(width)}{right}" for left, right in rows]


# PICTURE
class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("floorplan_study")
        self.layers = {}

    # A layer's fill is one of the viewer's stipples: 0 solid, 1 hollow, 5 lightly hatched.
    def layer(self, name, stipple=0, frame=1):
        if name not in self.layers:
            self.layers[name] = (self.layout.layer(len(self.layers) + 1, 0), stipple, frame)
        return self.layers[name][0]

    def box(self, name, x0, y0, x1, y1, stipple=0, frame=1):
        self.top.shapes(self.layer(name, stipple, frame)).insert(db.DBox(x0, y0, x1, y1))

    def text(self, name, label, x, y):
        self.top.shapes(self.layer(name)).insert(db.DText(label, db.DTrans(db.DVector(x, y))))

    def save(self, path, window, width):
        height = int(round(window.height() * width / window.width()))
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        index = view.create_layout(True)
        view.cellview(index).layout().assign(self.layout)
        view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
        view.max_hier()
        for name, (layer, stipple, frame) in self.layers.items():
            colour = int(COLOURS[name.split(":")[0]][1:], 16)
            properties = lay.LayerProperties()
            properties.source = f"{self.layout.get_info(layer).layer}/0@{index + 1}"
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = stipple
            properties.width = frame
            view.insert_layer(view.end_layers(), properties)
        view.zoom_box(window)
        view.save_image(path, width, height)


def draw_macros(picture, plan, origin_x, origin_y, mirror, tile_width, labels):
    for kind, label, x0, y0, x1, y1 in plan:
        if mirror:
            x0, x1 = tile_width - x1, tile_width - x0
        picture.box(kind, origin_x + x0, origin_y + y0, origin_x + x1, origin_y + y1)
        if labels:
            picture.text("macro label", label, origin_x + x0 + 1.0, origin_y + (y0 + y1) / 2)


def draw(path, width, study):
    picture = Picture()
    top, tile, margin = study["top"], study["tile"], study["tile margin"]
    die_width, die_height = top["die"]
    tile_width, tile_height = tile["die"]
    margin_x, margin_y = study["top margin"]
    hollow, hatched = 1, 5

    # TOP
    # The outlines go first, so that the fills and pins are drawn over them.
    picture.box("outline", 0, 0, die_width, die_height, hollow, frame=2)
    picture.box("spine", top["west"][1], margin_y, top["east"][0], die_height - margin_y)
    channel_y0 = margin_y + tile_height
    picture.box("stations", margin_x, channel_y0, top["west"][1], channel_y0 + top["channel"])
    for x0, side, mirror in ((margin_x, "W", True), (top["east"][0], "E", False)):
        for y0, end in ((margin_y, "S"), (die_height - margin_y - tile_height, "N")):
            picture.box("outline", x0, y0, x0 + tile_width, y0 + tile_height, hollow, frame=2)
            picture.box("tile", x0, y0, x0 + tile_width, y0 + tile_height)
            draw_macros(picture, study["macros"], x0 + margin, y0 + margin, mirror, tile["core"][0], False)
            picture.text("label", end + side, x0 + tile_width / 2 - 3, y0 + tile_height / 2 - 2)
    picture.box("bus:run", margin_x, 0, top["west"][1], die_height, hatched)
    for x, y in study["bumps"]:
        half = bump_sites.PAD_UM / 2
        picture.box("bumps", x - half, y - half, x + half, y + half, hollow)
    pin_depth = 1.6
    stream_x0, stream_x1 = top["west"][1] + PIN_CLEARANCE, top["east"][0] - PIN_CLEARANCE
    picture.box("stream", stream_x0, die_height - pin_depth, stream_x1, die_height)
    picture.box("south", stream_x0, 0, stream_x1, pin_depth)
    picture.box("bus", margin_x, die_height - pin_depth, top["west"][1], die_height)
    picture.box("bus", margin_x, 0, top["west"][1], pin_depth)
    picture.text("label", "spine", (top["west"][1] + top["east"][0]) / 2 - 5, die_height / 2 - 2)
    picture.text("label", f"top {um(die_width)} x {um(die_height)} um", 0, -9)

    # TILE
    x0 = die_width + SCALE_GAP
    y0 = die_height - tile_height
    picture.box("outline", x0, y0, x0 + tile_width, y0 + tile_height, hollow, frame=2)
    picture.box("outline", x0 + margin, y0 + margin, x0 + tile_width - margin, y0 + tile_height - margin, hollow)
    picture.box("tile", x0, y0, x0 + tile_width, y0 + tile_height)
    draw_macros(picture, study["macros"], x0 + margin, y0 + margin, False, tile["core"][0], True)
    picture.box("south", x0, y0 + 2.0, x0 + 0.8, y0 + tile_height - 2.0)
    picture.text("label", "logic strip", x0 + margin + tile["core"][0] * 0.45, y0 + tile_height / 2 - 2)
    picture.text("label", f"tile {um(tile_width)} x {um(tile_height)} um", x0, y0 - 9)

    # LEGEND
    legend = (("tile", "tile rows", 0), ("sketch", "sketch macro", 0), ("drop", "drop-table way", 0),
              ("spine", "spine", 0), ("stations", "stations", 0), ("stream", "stream pins, M5 and M7", 0),
              ("south", "south and tile pins", 0), ("bus", "pass-through bus, M7", hatched),
              ("bumps", "bump pads", hollow))
    legend_y = y0 - 22
    for index, (name, label, stipple) in enumerate(legend):
        y = legend_y - index * 9
        picture.box(name if stipple != hatched else "bus:run", x0, y, x0 + 5, y + 5, stipple)
        picture.text("label", label, x0 + 8, y)
    picture.box("outline", x0 + 70, 0, x0 + 90, 0.8)
    picture.text("label", "20 um", x0 + 72, 2)

    window = db.DBox(-2, -14, x0 + tile_width + 2, die_height + 2)
    picture.save(path, window, width)


# STUDY
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--png", required=True, help="picture of the planned floorplans")
    parser.add_argument("--table", required=True, help="reStructuredText fragment of the study's figures")
    parser.add_argument("--width", type=int, default=900, help="picture width in px")
    parser.add_argument("--platform", help="ASAP7 platform folder (default: $FLOW_HOME/platforms/asap7)")
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    platform = arguments.platform
    if not platform:
        if not os.environ.get("FLOW_HOME"):
            fail("FLOW_HOME is not set and no --platform is given")
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lef = os.path.join(platform, "lef")

    # KIT AND DESIGN INPUTS
    drop_macro = macro_size(os.path.join(lef, "fakeregfile_64x64.lef"), "fakeregfile_64x64")
    sketch_macro = macro_size(os.path.join(lef, "fakeregfile_128x64.lef"), "fakeregfile_128x64")
    if drop_macro[0] != sketch_macro[0]:
        fail("the two register files differ in width; the pair columns assume one width")
    tech = os.path.join(lef, "asap7_tech_1x_201209.lef")
    tracks = os.path.join(platform, "openRoad", "make_tracks.tcl")
    site, row = site_size(lef)
    stripes = grid_stripes(os.path.join(root, "flow", "flood_detector", "pdn.tcl"), "core")
    stream_pins, south_pins, bus_pins = port_groups(os.path.join(root, "rtl", "flood_detector.v"))
    macro_area = DROP_MACROS * area(drop_macro) + SKETCH_MACROS * area(sketch_macro)
    margin = TILE_MARGIN_ROWS * row
    margin_x, margin_y = TOP_MARGIN_SITES * site, TOP_MARGIN_ROWS * row
    layers = {}
    for name in ("M5", "M7"):
        pitch = layer_pitch(tech, name)
        layers[name] = Layer(name, pitch, track_offset(tracks, name, pitch), stripes[name], margin_x)

    # RELEASE 1.X
    # The same rules on the tile of releases 1.0 and 1.1 must give the die that was built.
    release_1 = top_outline(RELEASE_1_TILE, site, row, margin_x, margin_y)
    if max(abs(release_1["die"][axis] - RELEASE_1_DIE[axis]) for axis in (0, 1)) > 0.001:
        fail(f"the outline rules give {size(release_1['die'], 3)} um for the release 1.x tile, "
             f"not the {size(RELEASE_1_DIE, 3)} um that was built")
    release_1_bus = len(layers["M7"].pin_tracks(*release_1["west"]))
    release_1_spine = len(layers["M5"].free_tracks(release_1["west"][1] + PIN_CLEARANCE,
                                                   release_1["east"][0] - PIN_CLEARANCE))

    # SPINE FLOOR
    # Every stream pin stands over the spine at every other free track of M5 and M7. The floor also keeps
    # spare the tracks that one more strap pair of each layer would take, because where the straps fall
    # against the tiles' edges moves with the outline.
    period = {name: layer.per_period() for name, layer in layers.items()}
    density = {name: period[name][1] / layers[name].stripe["pitch"] for name in layers}
    strap_spare = math.ceil(sum(period[name][2] / 2 - period[name][1] for name in layers))
    stream_floor = (stream_pins + strap_spare) / (density["M5"] + density["M7"]) + 2 * PIN_CLEARANCE
    south_floor = south_pins / density["M5"] + 2 * PIN_CLEARANCE

    def stream_tracks(outline):
        x0, x1 = outline["west"][1] + PIN_CLEARANCE, outline["east"][0] - PIN_CLEARANCE
        return {name: len(layer.pin_tracks(x0, x1)) for name, layer in layers.items()}

    # TILE AND TOP
    # Rows are tried upward from two sketch bands and their gap. The lowest tile wins, because the die height
    # and with it the width follow from the tile's height alone.
    need = (TILE_CELL_AREA + macro_area) / UTILIZATION
    start = math.ceil((2 * sketch_macro[1] + BAND_GAP) / row - 1e-9)
    candidates = []
    chosen = None
    for rows in range(start, start + 400):
        tile = tile_from_rows(rows, need, site, row, margin)
        outline = top_outline(tile["die"], site, row, margin_x, margin_y)
        pins = stream_tracks(outline)
        cell_floor = SPINE_CELL_AREA / SPINE_UTILIZATION / outline["core"][1]
        within = area(tile["die"]) <= TILE_GOAL
        holds = sum(pins.values()) >= stream_pins + strap_spare and pins["M5"] >= south_pins \
            and outline["spine"] >= cell_floor
        candidates.append((tile, outline, pins, within, holds))
        if within and holds:
            chosen = len(candidates) - 1
            break
    if chosen is None:
        fail("no tile within the goal leaves the spine its floor")
    tile, top, pins, _, _ = candidates[chosen]
    lowest_within = next(index for index, entry in enumerate(candidates) if entry[3])
    near_misses = [index for index, entry in enumerate(candidates) if entry[3] and index not in (lowest_within, chosen)]
    cell_floor = SPINE_CELL_AREA / SPINE_UTILIZATION / top["core"][1]
    spine_floor = max(stream_floor, south_floor, cell_floor)

    # The next tiles up, for the table.
    rows = tile["rows"]
    above = []
    while len(above) < 2:
        rows += 1
        upper = tile_from_rows(rows, need, site, row, margin)
        if area(upper["die"]) <= TILE_GOAL:
            upper_top = top_outline(upper["die"], site, row, margin_x, margin_y)
            above.append((upper, upper_top, stream_tracks(upper_top)))

    # TILE FLOORPLAN
    channel = math.floor(MACRO_CHANNEL / site + 1e-9) * site
    back_gap = math.floor(BACK_GAP / site + 1e-9) * site
    macro_width = sketch_macro[0]
    pair = 2 * macro_width + channel
    core_width, core_height = tile["core"]
    four_pairs = 4 * pair + 3 * back_gap
    three_and_single = 3 * pair + 3 * back_gap + macro_width
    spine_strip = core_width - three_and_single
    middle_strip = core_height - 2 * sketch_macro[1]
    narrow_channel = math.floor((core_width - SPINE_STRIP - 4 * 2 * macro_width - 3 * back_gap) / 4 / site) * site
    if three_and_single + SPINE_STRIP > core_width:
        fail(f"three pair columns and a single macro ({um(three_and_single)} um) leave under {SPINE_STRIP} um of the core")

    # Macro boxes in the tile's core, in R0 with the east edge at the core's width
    pair_left = [core_width - (column + 1) * pair - column * back_gap for column in range(3)]
    single_left = pair_left[2] - back_gap - macro_width
    macros = []

    def place_pair(kind, labels, left, y0, height):
        for label, offset in zip(labels, (0.0, macro_width + channel)):
            macros.append((kind, label, left + offset, y0, left + offset + macro_width, y0 + height))

    bands = ((core_height - sketch_macro[1], core_height - drop_macro[1], "r1", "r0", ("w0", "w1")),
             (0.0, 0.0, "r3", "r2", ("w2", "w3")))
    for sketch_y, drop_y, east_row, west_row, ways in bands:
        place_pair("sketch", (east_row, east_row), pair_left[0], sketch_y, sketch_macro[1])
        place_pair("sketch", (west_row, west_row), pair_left[1], sketch_y, sketch_macro[1])
        place_pair("drop", ways, pair_left[2], drop_y, drop_macro[1])
        macros.append(("sketch", "r4", single_left, sketch_y, single_left + macro_width, sketch_y + sketch_macro[1]))

    # TOP FLOORPLAN
    bus_tracks = len(layers["M7"].pin_tracks(*top["west"]))
    if bus_tracks < bus_pins:
        fail(f"the pass-through bus needs {bus_pins} M7 tracks over the west tiles and has {bus_tracks}")
    station_rows = top["west"][1] - top["west"][0], top["channel"] - 2 * margin
    release_1_rows = release_1["west"][1] - release_1["west"][0], release_1["channel"] - 2 * margin

    # BUMPS
    # The M9 straps of the core grid under the bump array of the bump script. The grid puts VSS first.
    nine = stripes["M9"]

    def m9_straps(die):
        straps = {"VSS": [], "VDD": []}
        x = margin_x + nine["offset"]
        while x + nine["width"] / 2 <= die[0] - margin_x:
            for rail, centre in (("VSS", x), ("VDD", x + nine["width"] + nine["spacing"])):
                if centre + nine["width"] / 2 <= die[0] - margin_x:
                    straps[rail].append((centre, nine["width"], margin_y, die[1] - margin_y))
            x += nine["pitch"]
        return straps

    def pads(die):
        return bump_sites.bump_sites([0.0, 0.0, die[0], die[1]], m9_straps(die))[1]

    pads_now, pads_before = pads(top["die"]), pads(RELEASE_1_DIE)
    first_pad = min(x for x, _, _, _ in m9_straps(top["die"])["VDD"]) + bump_sites.FIRST_PAD_FROM_STRAP_UM
    bumps = []
    y = bump_sites.FIRST_ROW_UM
    while y + bump_sites.PAD_UM / 2 <= top["die"][1]:
        x = first_pad
        while x + bump_sites.PAD_UM / 2 <= top["die"][0]:
            bumps.append((x, y))
            x += bump_sites.PAD_PITCH_UM
        y += bump_sites.ROW_PITCH_UM

    die_area = area(top["die"])
    release_1_area = area(RELEASE_1_DIE)
    if die_area > TOP_GOAL:
        fail(f"the die of {um(die_area, 0)} um2 is over the goal of {um(TOP_GOAL, 0)} um2")
    at_floor = (2 * tile["die"][0] + spine_floor + 2 * margin_x, top["die"][1])

    # FRAGMENT
    lines = [".. Generated by scripts/floorplan_study.py from the register-file, technology and cell LEFs, the",
             "   platform's track grid, the top's grid script, the top's RTL and the measured areas that it quotes.",
             "   Do not edit by hand.", ""]

    lines += [".. part: inputs", ""]
    lines += list_table(
        ["input", "figure", "source"],
        [["register files", f"64x64 {size(drop_macro)} um, 128x64 {size(sketch_macro)} um", "the kit's LEFs"],
         ["site", f"{size((site, row), 3)} um", f"the kit's cell LEF, site ``{SITE}``"],
         ["vertical tracks", ", ".join(f"{name} every {layer.pitch:.3f} um from x {layer.offset:.3f}"
                                       for name, layer in layers.items()),
          "the technology LEF and the platform's track grid"],
         ["straps of the top's core grid", ", ".join(
             f"{name} {stripes[name]['width']:g} um wide, {stripes[name]['spacing']:g} um apart, "
             f"every {stripes[name]['pitch']:g} um" for name in ("M5", "M7")), "the top's grid script"],
         ["top pins", f"{stream_pins} stream, {south_pins} south, {bus_pins} pass-through inputs", "the top's RTL"],
         ["tile cells at the floorplan", f"{um(TILE_CELL_AREA, 1)} um2", TILE_CELL_SOURCE],
         ["spine cells, stations aside", f"{um(SPINE_CELL_AREA, 1)} um2", SPINE_CELL_SOURCE],
         ["station cells in the west channel", f"{um(STATION_CELL_AREA, 1)} um2", SPINE_CELL_SOURCE],
         ["release 1.x outline", f"tile {size(RELEASE_1_TILE, 3)} um, die {size(RELEASE_1_DIE, 3)} um",
          RELEASE_1_SOURCE]],
        [26, 40, 34])
    lines += [""]

    lines += [".. part: spine floor", ""]
    lines += literal([
        (f"M5 free tracks per {um(stripes['M5']['pitch'], 1)} um strap period",
         f"{period['M5'][0]:.1f} of {period['M5'][2]:.1f}, every other {period['M5'][1]:.1f}"),
        (f"M7 free tracks per {um(stripes['M7']['pitch'], 1)} um strap period",
         f"{period['M7'][0]:.2f} of {period['M7'][2]:.2f}, every other {period['M7'][1]:.1f}"),
        ("stream pins per um, M5 + M7", f"{density['M5']:.2f} + {density['M7']:.2f} = {density['M5'] + density['M7']:.2f}"),
        ("spare for one more strap pair a layer", f"{strap_spare} tracks"),
        ("stream pins", f"({stream_pins} + {strap_spare}) / {density['M5'] + density['M7']:.2f} "
                        f"+ 2 x {PIN_CLEARANCE:.1f} = {um(stream_floor)} um"),
        ("south pins on M5", f"{south_pins} / {density['M5']:.2f} + 2 x {PIN_CLEARANCE:.1f} = {um(south_floor)} um"),
        (f"spine cells at {100 * SPINE_UTILIZATION:.0f}%",
         f"{um(SPINE_CELL_AREA, 1)} / {SPINE_UTILIZATION:.2f} / {um(top['core'][1])} = {um(cell_floor)} um"),
        ("spine floor", f"{um(spine_floor)} um"),
        ("the same rule on release 1.x", f"{release_1_bus} M7 pin tracks over the west tile, "
                                         f"{um(release_1_spine, 0)} free M5 tracks over the spine"),
    ])
    lines += [""]

    lines += [".. part: tile area", ""]
    lines += literal([
        ("macros", f"{DROP_MACROS} x {size(drop_macro)} + {SKETCH_MACROS} x {size(sketch_macro)} = {um(macro_area, 1)} um2"),
        ("core area at 54%", f"({um(TILE_CELL_AREA, 1)} + {um(macro_area, 1)}) / {UTILIZATION:.2f} = {um(need, 1)} um2"),
        ("tile die", f"(core width + 2 x {um(margin)}) x (core height + 2 x {um(margin)}) <= {um(TILE_GOAL, 0)} um2"),
    ])
    lines += [""]

    last = above[-1][0]["rows"]
    scan = [tile_from_rows(rows, need, site, row, margin) for rows in range(start, last + 1)]
    fitting = [entry["rows"] for entry in scan if area(entry["die"]) <= TILE_GOAL]
    excess = [area(entry["die"]) - TILE_GOAL for entry in scan if area(entry["die"]) > TILE_GOAL]
    lines += [".. part: row search", "",
              f"Of the row counts from {start} to {last}, only {', '.join(str(rows) for rows in fitting[:-1])} and "
              f"{fitting[-1]} round within {um(TILE_GOAL, 0)} um2. The others lie {um(min(excess), 2)} to "
              f"{um(max(excess), 1)} um2 over it.", ""]

    lines += [".. part: candidates", ""]
    header = ["tile rows", "tile (um)", "tile area (um2)", "spine (um)", "stream tracks", "die (um)", "die area (um2)",
              "outcome"]
    table = []
    for width, height in PLAN_TILES:
        plan_top = top_outline((width, height), site, row, margin_x, margin_y)
        core_area = (width - 2 * margin) * (height - 2 * margin)
        verdict = "under the spine floor" if plan_top["spine"] < spine_floor else "meets the floor"
        if core_area < need:
            verdict += f", over 54% ({100 * (TILE_CELL_AREA + macro_area) / core_area:.2f}%)"
        table.append(["plan", size((width, height), 1), um(width * height, 1), um(plan_top["spine"]),
                      f"{sum(stream_tracks(plan_top).values()):,}", size(plan_top["die"]), um(area(plan_top["die"]), 0),
                      f"the plan's case, {verdict}"])

    def study_row(entry_tile, entry_top, entry_pins, outcome):
        return [str(entry_tile["rows"]), size(entry_tile["die"], 3), um(area(entry_tile["die"]), 1),
                um(entry_top["spine"]), f"{sum(entry_pins.values()):,}", size(entry_top["die"]),
                um(area(entry_top["die"]), 0), outcome]

    low_tile, low_top, low_pins, _, _ = candidates[lowest_within]
    table.append(study_row(low_tile, low_top, low_pins,
                           f"lowest within {um(TILE_GOAL, 0)} um2, spine under its floor"))
    for index in near_misses:
        miss_tile, miss_top, miss_pins, _, _ = candidates[index]
        table.append(study_row(miss_tile, miss_top, miss_pins,
                               f"within {um(TILE_GOAL, 0)} um2, {sum(miss_pins.values())} tracks under "
                               f"{stream_pins + strap_spare} with the spare"))
    table.append(study_row(tile, top, pins, "**chosen**: lowest within the goal that leaves the floor"))
    for upper, upper_top, upper_pins in above:
        table.append(study_row(upper, upper_top, upper_pins, "within the goal, a larger die"))
    lines += list_table(header, table, [8, 14, 11, 9, 9, 16, 11, 22])
    lines += [""]
    lines += [".. part: top outline", ""]
    lines += literal([
        ("core height", f"2 x {um(tile['die'][1])} (tiles) + {um(CHANNEL_LIMIT, 0)} (channel), "
                        f"rounded down to whole rows = {um(top['core'][1])} um"),
        ("channels", f"{um(top['core'][1])} - 2 x {um(tile['die'][1])} = {um(top['channel'])} um"),
        ("die height", f"{um(top['core'][1])} + 2 x {um(margin_y)} (edge margin) = {um(top['die'][1])} um"),
        ("spine", f"{ASPECT} x {um(top['die'][1])} - 2 x {um(tile['die'][0], 3)} - 2 x {um(margin_x)}, "
                  f"core rounded up to sites = {um(top['spine'], 3)} um"),
        ("die width", f"2 x {um(tile['die'][0], 3)} + {um(top['spine'], 3)} + 2 x {um(margin_x)} = {um(top['die'][0], 3)} um"),
        ("die area", f"{um(die_area, 0)} um2, {percent(1 - die_area / release_1_area)} below release 1.0, "
                     f"{percent(1 - die_area / TOP_GOAL)} under the goal"),
        ("spine at its floor", f"die {um(at_floor[0])} um wide, {at_floor[0] / at_floor[1]:.3f} wide to tall, "
                               f"{um(area(top['die']) - area(at_floor), 0)} um2 smaller"),
    ])
    lines += [""]

    lines += [".. part: tile floorplan", ""]
    lines += literal([
        ("core", f"{size(tile['core'], 3)} um ({tile['sites']} sites, {tile['rows']} rows)"),
        ("pair column", f"{um(macro_width)} + {um(channel)} + {um(macro_width)} = {um(pair)} um"),
        ("four pair columns", f"4 x {um(pair)} + 3 x {um(back_gap, 3)} = {um(four_pairs)} um, over the core"),
        ("three pair columns and one macro",
         f"3 x {um(pair)} + 3 x {um(back_gap, 3)} + {um(macro_width)} = {um(three_and_single)} um"),
        ("strip on the spine edge", f"{um(core_width, 3)} - {um(three_and_single)} = {um(spine_strip)} um"),
        ("strip between the bands", f"{um(core_height)} - 2 x {um(sketch_macro[1])} = {um(middle_strip)} um, "
                                    f"{um(middle_strip + 2 * (sketch_macro[1] - drop_macro[1]))} um beside the drop-table pairs"),
        ("four pair columns, channels", f"{um(narrow_channel)} um with {um(SPINE_STRIP, 0)} um left on the spine edge"),
    ])
    lines += [""]

    lines += [".. part: top floorplan", ""]
    lines += list_table(
        ["pins", "count", "place", "layer", "tracks"],
        [["``s_axis_*``", str(stream_pins), "north, over the spine", "M5 and M7",
          f"{pins['M5']} + {pins['M7']} = {sum(pins.values())}"],
         ["``ptb_in_*``", str(bus_pins), "north, over the west tiles", "M7", str(bus_tracks)],
         ["``ptb_out_*``", str(bus_pins), "south, at the x of each input", "M7", str(bus_tracks)],
         ["verdict, register port, clocks, resets, test", str(south_pins), "south, under the spine", "M5", str(pins["M5"])]],
        [30, 10, 30, 15, 15])
    lines += [""]

    lines += [".. part: sizes", ""]
    station_area = station_rows[0] * station_rows[1]
    release_1_core = (RELEASE_1_TILE[0] - 2 * margin, RELEASE_1_TILE[1] - 2 * margin)
    lines += list_table(
        ["figure", "releases 1.0 and 1.1", "release 2.0 study"],
        [["tile", f"{size(RELEASE_1_TILE, 3)} um", f"{size(tile['die'], 3)} um"],
         ["tile core", f"{size(release_1_core, 3)} um, {round(release_1_core[1] / row)} rows",
          f"{size(tile['core'], 3)} um, {tile['rows']} rows"],
         ["tile area", f"{um(area(RELEASE_1_TILE), 1)} um2", f"{um(area(tile['die']), 1)} um2"],
         ["spine column", f"{um(release_1['spine'], 1)} um",
          f"{um(top['spine'], 2)} um, floor {um(spine_floor, 2)} um"],
         ["channels", f"{um(RELEASE_1_CHANNEL)} um as placed", f"{um(top['channel'])} um"],
         ["die", f"{size(RELEASE_1_DIE)} um", f"{size(top['die'])} um"],
         ["die area", f"{um(release_1_area, 0)} um2", f"{um(die_area, 0)} um2"],
         ["wide to tall", f"{RELEASE_1_DIE[0] / RELEASE_1_DIE[1]:.2f}", f"{top['die'][0] / top['die'][1]:.2f}"],
         ["spine cells of release 1.1 over the spine column",
          percent(SPINE_CELL_AREA / (release_1["spine"] * release_1["core"][1])),
          percent(SPINE_CELL_AREA / (top["spine"] * top["core"][1]))],
         ["station cells of release 1.1 over the west channel's rows",
          percent(STATION_CELL_AREA / (release_1_rows[0] * release_1_rows[1])),
          percent(STATION_CELL_AREA / station_area)],
         ["bump pads a rail", str(pads_before["VDD"]), str(pads_now["VDD"])]],
        [40, 30, 30])
    lines += [""]

    os.makedirs(os.path.dirname(os.path.abspath(arguments.table)), exist_ok=True)
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(lines))

    study = {"top": top, "tile": tile, "tile margin": margin, "top margin": (margin_x, margin_y), "macros": macros,
             "bumps": bumps}
    draw(arguments.png, arguments.width, study)

    print(f"Spine floor {um(spine_floor)} um (stream pins {um(stream_floor)}, south pins {um(south_floor)}, "
          f"cells {um(cell_floor)})")
    print(f"Tile {size(tile['die'], 3)} um ({tile['rows']} rows), {um(area(tile['die']), 1)} um2")
    print(f"Top {size(top['die'], 3)} um, {um(die_area, 0)} um2, spine {um(top['spine'], 3)} um, "
          f"channels {um(top['channel'])} um")
    print(f"Stream tracks {pins['M5']} M5 + {pins['M7']} M7 for {stream_pins} pins, bus tracks {bus_tracks} for {bus_pins}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
