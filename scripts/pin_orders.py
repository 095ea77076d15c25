#!/usr/bin/env python3

import argparse
import os
import re
import sys

# DEF READING

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"units": units, "die": die, "pins": {}, "components": {}, "tracks": {}, "straps": {}}

    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        design["tracks"].setdefault((layer, axis), (int(start), int(count), int(step)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section.group(1), re.M):
        name, master, x, y, orient = match.groups()
        design["components"][name] = (master, int(x), int(y), orient)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        name = re.search(r"- (\S+) \+ NET", entry)
        if not name:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not place or not shapes:
            design["pins"][name.group(1)] = None
            continue
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        turn = ORIENTATIONS[orient]
        boxes = []
        for layer, x0, y0, x1, y1 in shapes:
            corners = [turn(int(x0), int(y0)), turn(int(x1), int(y1))]
            boxes.append((layer, x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                          x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
        design["pins"][name.group(1)] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "boxes": boxes,
        }

    # Vertical supply stripes, by layer, as x spans.
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        stripe = r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)"
        for layer, width, x0, _, x1, _ in re.findall(stripe, section.group(1)):
            if x1 in (x0, "*"):
                half = int(width) // 2
                design["straps"].setdefault(layer, []).append((int(x0) - half, int(x0) + half))
    return design


def read_lef_size(path, macro):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % re.escape(macro), text, re.S)
    if not match:
        raise SystemExit("FAIL: %s has no SIZE for %s" % (path, macro))
    return float(match.group(1)), float(match.group(2))


# EXPECTED ORDERS
# West to east on each edge, as the specification and the integration notes give them. The traffic manager's
# own order replaces the pass-through one once its pin file is in.


def bits(name, width):
    return ["%s[%d]" % (name, bit) for bit in range(width)]


PARSER = bits("s_axis_tdata", 512) + bits("s_axis_tkeep", 64) + bits("s_axis_tuser", 16) + \
    ["s_axis_tlast", "s_axis_tvalid"]
PASS_IN = bits("ptb_in_data", 512) + bits("ptb_in_side", 32)
PASS_OUT = bits("ptb_out_data", 512) + bits("ptb_out_side", 32)
SOUTH = bits("scan_in", 24) + ["test_mode", "scan_en"] + \
    ["verdict_valid", "verdict_drop"] + bits("verdict_lane_mask", 4) + bits("verdict_tag", 16) + \
    bits("reg_rdata", 32) + ["rst_n", "clk", "reg_clk", "reg_rst_n"] + \
    ["reg_ack", "reg_req", "reg_we"] + bits("reg_addr", 16) + bits("reg_wdata", 32) + bits("scan_out", 24)

STREAM_LAYERS = ("M5", "M7")
PASS_LAYERS = ("M7",)
SOUTH_LAYERS = ("M5",)


# CHECKS


class Checker:
    def __init__(self, design):
        self.design = design
        self.units = design["units"]
        self.faults = []

    def fail(self, text):
        self.faults.append(text)

    def um(self, value):
        return value / self.units

    def centre(self, name):
        layer, x0, y0, x1, y1 = self.design["pins"][name]["boxes"][0]
        return layer, (x0 + x1) // 2, (y0 + y1) // 2

    def group(self, label, names, layers, edge, span):
        die_x0, die_y0, die_x1, die_y1 = self.design["die"]
        present = [name for name in names if self.design["pins"].get(name)]
        for name in names:
            if name not in self.design["pins"]:
                self.fail("%s: %s is not a pin of the layout" % (label, name))
            elif self.design["pins"][name] is None:
                self.fail("%s: %s has no placement" % (label, name))
        rows = []
        for name in present:
            pin_layer, x, y = self.centre(name)
            box = self.design["pins"][name]["boxes"][0]
            if pin_layer not in layers:
                self.fail("%s: %s is on %s, not %s" % (label, name, pin_layer, " or ".join(layers)))
            if edge == "north" and box[4] != die_y1:
                self.fail("%s: %s is not on the north edge (y %.3f)" % (label, name, self.um(y)))
            if edge == "south" and box[2] != die_y0:
                self.fail("%s: %s is not on the south edge (y %.3f)" % (label, name, self.um(y)))
            if not span[0] <= x <= span[1]:
                self.fail("%s: %s at x %.3f lies outside %.3f to %.3f um" %
                          (label, name, self.um(x), self.um(span[0]), self.um(span[1])))
            rows.append((x, name, pin_layer, y))

        by_x = [name for _, name, _, _ in sorted(rows)]
        wanted = [name for name in names if name in present]
        misplaced = [(index, found, expected) for index, (found, expected) in enumerate(zip(by_x, wanted))
                     if found != expected]
        for index, found, expected in misplaced[:8]:
            self.fail("%s: position %d from the west holds %s, where %s belongs" % (label, index + 1, found, expected))
        if len(misplaced) > 8:
            self.fail("%s: %d more pins out of order" % (label, len(misplaced) - 8))
        xs = sorted(x for x, _, _, _ in rows)
        for west, east in zip(xs, xs[1:]):
            if west == east:
                self.fail("%s: two pins share x %.3f" % (label, self.um(west)))
        return {name: (pin_layer, x, y) for x, name, pin_layer, y in rows}

    def through(self, inputs, outputs):
        layer = PASS_LAYERS[0]
        start, _, step = self.design["tracks"][(layer, "X")]
        straps = self.design["straps"].get(layer, [])
        for name_in, name_out in zip(PASS_IN, PASS_OUT):
            if name_in not in inputs or name_out not in outputs:
                continue
            x_in, x_out = inputs[name_in][1], outputs[name_out][1]
            if x_in != x_out:
                self.fail("pass-through: %s leaves at x %.3f, its input %s enters at x %.3f" %
                          (name_out, self.um(x_out), name_in, self.um(x_in)))
            if (x_in - start) % step:
                self.fail("pass-through: %s at x %.3f is off the %s tracks" % (name_in, self.um(x_in), layer))
            for strap_x0, strap_x1 in straps:
                if strap_x0 - step < x_in < strap_x1 + step:
                    self.fail("pass-through: %s at x %.3f is within one pitch of a supply strap" %
                              (name_in, self.um(x_in)))
                    break
        xs = sorted(value[1] for value in inputs.values())
        for west, east in zip(xs, xs[1:]):
            if 0 < east - west < 2 * step:
                self.fail("pass-through: pins at x %.3f and %.3f leave no free track between them" %
                          (self.um(west), self.um(east)))


# TABLES


def title(text, mark="="):
    return [mark * len(text), text, mark * len(text), ""]


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_table(path, heading, lines):
    text = [".. Generated by scripts/pin_orders.py from the routed top DEF. Do not edit by hand.", ""]
    text += title(heading)
    text += lines
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Check the neighbours' pin orders of the routed top and write their tables.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed top DEF")
    parser.add_argument("--tile-lef", required=True, help="abstract of lane_tile, for the tiles' outlines")
    parser.add_argument("--tables", help="folder for the generated tables; none are written without it")
    args = parser.parse_args()

    design = read_def(args.def_path)
    units = design["units"]
    width, _ = read_lef_size(args.tile_lef, "lane_tile")
    tiles = {}
    for name in ("u_tile_nw", "u_tile_sw", "u_tile_ne", "u_tile_se"):
        if name not in design["components"]:
            raise SystemExit("FAIL: %s is not placed in %s" % (name, args.def_path))
        _, x, _, orient = design["components"][name]
        tiles[name] = (x, x + round(width * units) if orient in ("N", "S", "FN", "FS") else None)
        if tiles[name][1] is None:
            raise SystemExit("FAIL: %s is turned (%s), not mirrored" % (name, orient))
    spine = (max(tiles["u_tile_nw"][1], tiles["u_tile_sw"][1]), min(tiles["u_tile_ne"][0], tiles["u_tile_se"][0]))
    north_west = tiles["u_tile_nw"]
    south_west = tiles["u_tile_sw"]

    checker = Checker(design)
    stream = checker.group("parser", PARSER, STREAM_LAYERS, "north", spine)
    pass_in = checker.group("pass-through in", PASS_IN, PASS_LAYERS, "north", north_west)
    pass_out = checker.group("pass-through out", PASS_OUT, PASS_LAYERS, "south", south_west)
    checker.through(pass_in, pass_out)
    south = checker.group("south", SOUTH, SOUTH_LAYERS, "south", spine)

    listed = set(PARSER) | set(PASS_IN) | set(PASS_OUT) | set(SOUTH)
    for name, pin in design["pins"].items():
        if pin and pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in listed:
            checker.fail("%s is in no neighbour's pin order" % name)

    um = checker.um
    for label, pins, layers in (("parser", stream, STREAM_LAYERS), ("pass-through", pass_in, PASS_LAYERS),
                                ("south", south, SOUTH_LAYERS)):
        xs = [value[1] for value in pins.values()]
        if xs:
            print("%s: %d pins on %s, x %.3f to %.3f" % (label, len(xs), " and ".join(layers), um(min(xs)), um(max(xs))))
        else:
            print("%s: no pins" % label)
    if checker.faults:
        for fault in checker.faults:
            print("FAIL: %s" % fault)
        print("FAIL: %d faults in the neighbours' pin orders of %s" % (len(checker.faults), args.def_path))
        return 1

    if args.tables:
        os.makedirs(args.tables, exist_ok=True)
        rows = [(index + 1, name, stream[name][0], "%.3f" % um(stream[name][1]), "%.3f" % um(stream[name][2]))
                for index, name in enumerate(PARSER)]
        write_table(os.path.join(args.tables, "pins_parser.rst"), "Parser pins", [
            "The stream pins on the north edge over the spine, west to east, as placed in the routed top.",
            "x and y are the centres of the pin shapes in um, from the die's lower left corner.", ""] +
            simple_table(["order", "pin", "layer", "x", "y"], rows))

        rows = [(index + 1, name_in, name_out, pass_in[name_in][0], "%.3f" % um(pass_in[name_in][1]),
                 "%.3f" % um(pass_in[name_in][2]), "%.3f" % um(pass_out[name_out][2]))
                for index, (name_in, name_out) in enumerate(zip(PASS_IN, PASS_OUT))]
        write_table(os.path.join(args.tables, "pins_traffic_manager.rst"), "Traffic manager pins", [
            "The pass-through bus, west to east. Each bit enters on the north edge over the NW tile and leaves on",
            "the south edge over the SW tile at the same x, two ``clk`` edges later.",
            "x and y are the centres of the pin shapes in um, from the die's lower left corner.", ""] +
            simple_table(["order", "input", "output", "layer", "x", "y in", "y out"], rows))

        rows = [(index + 1, name, south[name][0], "%.3f" % um(south[name][1]), "%.3f" % um(south[name][2]))
                for index, name in enumerate(SOUTH)]
        write_table(os.path.join(args.tables, "pins_south.rst"), "Verdict, register and test pins", [
            "The pins on the south edge under the spine, west to east, as placed in the routed top.",
            "x and y are the centres of the pin shapes in um, from the die's lower left corner.", ""] +
            simple_table(["order", "pin", "layer", "x", "y"], rows))
        print("tables written to %s" % args.tables)

    print("PASS: %d pins of the three neighbours in order, each pass-through bit at one x on both edges" %
          (len(stream) + len(pass_in) + len(pass_out) + len(south)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
