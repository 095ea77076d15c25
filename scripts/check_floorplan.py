#!/usr/bin/env python3

import argparse
import glob
import gzip
import os
import re
import sys

# LEF AND DEF READING


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"units": units, "die": die, "components": {}, "pins": {}, "nets": {}, "rows": [], "supplies": set()}

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, _ = match.groups()
        design["rows"].append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, int(x) / units, int(y) / units, orient, status)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                design["components"][match.group(1)] = (match.group(2), None, None, None, "UNPLACED")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if name and re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
                design["supplies"].add(name.group(1))
            if name:
                xy = (int(place.group(2)) / units, int(place.group(3)) / units) if place else None
                design["pins"][name.group(1)] = xy

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            body = entry.split("+ ROUTED")[0]
            design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    return design


def read_make_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# CHECKS


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, ok, what):
        print(("pass  " if ok else "FAIL  ") + what)
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def bare(name):
    return name.replace("\\", "")


def macro_boxes(design, sizes, master_pattern):
    boxes = {}
    for name, (master, x, y, orient, status) in design["components"].items():
        if re.fullmatch(master_pattern, master):
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[bare(name)] = (master, x, y, x + width, y + height, orient)
    return boxes


def std_cell_area(design, sizes, classes):
    area = 0.0
    for master, *_ in design["components"].values():
        if classes.get(master, "").startswith("CORE") and "WELLTAP" not in classes.get(master, "") \
                and "SPACER" not in classes.get(master, "") and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            width, height = sizes[master]
            area += width * height
    return area


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 0.27)


def pin_edge(design, xy, tolerance=1.0):
    llx, lly, urx, ury = design["die"]
    x, y = xy
    if abs(x - llx) <= tolerance:
        return "west"
    if abs(x - urx) <= tolerance:
        return "east"
    if abs(y - lly) <= tolerance:
        return "south"
    if abs(y - ury) <= tolerance:
        return "north"
    return "inside"


def scan_chains(design):
    sink_of = {}
    driver_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            sink_of.setdefault(net, []).append((bare(instance), pin))
            driver_net[(bare(instance), pin)] = net
    masters = {bare(name): value[0] for name, value in design["components"].items()}

    # Buffers and inverters that placement puts on a chain wire are followed.
    def next_on_chain(net):
        frontier = [net]
        for _ in range(16):
            reached = []
            for wire in frontier:
                for instance, pin in sink_of.get(wire, []):
                    if instance == "PIN" and bare(pin).startswith("scan_out"):
                        return None, bare(pin)
                    if instance != "PIN" and pin == "SI":
                        return instance, None
                    if instance != "PIN" and pin == "A" and re.match(r"(BUF|INV|HB)", masters.get(instance, "")):
                        reached.append(driver_net.get((instance, "Y")))
            if not reached:
                break
            frontier = reached
        return None, None

    chains = {}
    for pin_name in design["pins"]:
        match = re.fullmatch(r"scan_in\[(\d+)\]", bare(pin_name))
        if not match:
            continue
        net = driver_net.get(("PIN", pin_name))
        length = 0
        ends_at = None
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            flop, ends_at = next_on_chain(net)
            if flop is None:
                break
            length += 1
            net = driver_net.get((flop, "QN")) or driver_net.get((flop, "Q"))
        chains[int(match.group(1))] = (length, ends_at)
    return chains


def check_tile(design, settings, sizes, classes, report, stage):
    llx, lly, urx, ury = design["die"]
    print(f"die {urx - llx:.2f} x {ury - lly:.2f} um")

    report.check(settings.get("MAX_ROUTING_LAYER") == "M6", "routing layers end at M6 (MAX_ROUTING_LAYER = %s)" % settings.get("MAX_ROUTING_LAYER"))

    pins = {name: xy for name, xy in design["pins"].items() if xy is not None and name not in design["supplies"]}
    off_edge = [bare(name) for name, xy in pins.items() if pin_edge(design, xy) != "west"]
    report.check(len(pins) > 0 and not off_edge, "all %d pins on the spine (west) edge%s" % (len(pins), "" if not off_edge else ": " + ", ".join(off_edge[:5])))

    sketch = macro_boxes(design, sizes, r"fakeregfile_128x64")
    drop = macro_boxes(design, sizes, r"fakeregfile_64x64")
    report.check(len(drop) == 4, "four drop-table macros (found %d)" % len(drop))
    report.check(len(sketch) >= 6 and len(sketch) % 2 == 0, "sketch macros in pairs (found %d)" % len(sketch))

    core = core_box(design)
    fixed = (float(settings.get("TILE_DIE_WIDTH", "0") or 0), float(settings.get("TILE_DIE_HEIGHT", "0") or 0))
    report.check(abs(urx - llx - fixed[0]) < 0.001 and abs(ury - lly - fixed[1]) < 0.001,
                 "die %.3f x %.3f um, the fixed outline (TILE_DIE_WIDTH, _HEIGHT = %s, %s)" % (urx - llx, ury - lly, settings.get("TILE_DIE_WIDTH"), settings.get("TILE_DIE_HEIGHT")))
    die_area = (urx - llx) * (ury - lly)
    report.check(die_area <= 9705.0, "die %.1f um2, within the tile goal of 9,705 um2" % die_area)

    # Two bands of macros at the north and south edges of the core, with the logic strip between them.
    band = {}
    for name, (master, x0, y0, x1, y1, orient) in list(sketch.items()) + list(drop.items()):
        if core[3] - 1.0 <= y1 <= core[3] + 0.01:
            band[name] = "north"
        elif core[1] - 0.01 <= y0 <= core[1] + 1.0:
            band[name] = "south"
    off_band = sorted((set(sketch) | set(drop)) - set(band))
    report.check(not off_band, "every macro in the north or south band%s" % ("" if not off_band else ": " + ", ".join(off_band[:4])))
    north_bottom = min((box[2] for name, box in list(sketch.items()) + list(drop.items()) if band.get(name) == "north"), default=core[3])
    south_top = max((box[4] for name, box in list(sketch.items()) + list(drop.items()) if band.get(name) == "south"), default=core[1])
    report.check(north_bottom - south_top >= 10.0, "a logic strip of %.2f um between the bands (at least 10)" % (north_bottom - south_top))

    # Macros face a partner across a channel, but for one sketch macro a band that stands alone at the spine
    # end, facing the spine edge with its own channel of rows.
    singles = []
    for group, label in ((sketch, "sketch"), (drop, "drop-table")):
        unpaired = []
        for name, (master, x0, y0, x1, y1, orient) in group.items():
            if orient not in ("N", "FN"):
                unpaired.append(name + " " + str(orient))
                continue
            partner = None
            for other, (_, u0, v0, u1, v1, other_orient) in group.items():
                if other == name or min(y1, v1) - max(y0, v0) < 0.5 * (y1 - y0):
                    continue
                if orient == "FN" and other_orient == "N" and 6.0 <= u0 - x1 <= 14.0:
                    partner = other
                if orient == "N" and other_orient == "FN" and 6.0 <= x0 - u1 <= 14.0:
                    partner = other
            if partner is not None:
                continue
            westward = [box for other, box in list(sketch.items()) + list(drop.items())
                        if other != name and box[3] <= x0 and min(y1, box[4]) - max(y0, box[2]) > 0]
            if label == "sketch" and orient == "N" and not westward and x0 - core[0] >= 4.0:
                singles.append(name)
            else:
                unpaired.append(name)
        report.check(not unpaired, "%s macros face a partner across a 6 to 14 um channel%s" % (label, "" if not unpaired else ": " + ", ".join(unpaired[:4])))
    single_bands = sorted(band.get(name, "none") for name in singles)
    report.check(single_bands == ["north", "south"],
                 "one single sketch macro in each band facing the spine edge with at least 4 um of rows (%s)" % (", ".join(singles) or "none"))

    inside = all(llx <= box[1] and box[3] <= urx and lly <= box[2] and box[4] <= ury for box in list(sketch.values()) + list(drop.values()))
    report.check(inside, "macros inside the die")

    halo = min(float(settings.get("MACRO_ROWS_HALO_X", "0") or 0), float(settings.get("MACRO_ROWS_HALO_Y", "0") or 0))
    report.check(halo > 0, "a macro keep-out is set (MACRO_ROWS_HALO_X, _Y = %s, %s)" % (settings.get("MACRO_ROWS_HALO_X"), settings.get("MACRO_ROWS_HALO_Y")))
    violations = 0
    boxes = list(sketch.values()) + list(drop.values())
    for name, (master, x, y, orient, status) in design["components"].items():
        if not classes.get(master, "").startswith("CORE") or x is None:
            continue
        width, height = sizes[master]
        for _, x0, y0, x1, y1, _ in boxes:
            if x < x1 + halo - 0.01 and x + width > x0 - halo + 0.01 and y < y1 + halo - 0.01 and y + height > y0 - halo + 0.01:
                violations += 1
                break
    report.check(violations == 0, "no standard cell inside a macro keep-out of %.2f um (%d inside)" % (halo, violations))

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = std_cell_area(design, sizes, classes)
    macros = sum((b[3] - b[1]) * (b[4] - b[2]) for b in boxes)
    utilization = 100.0 * (cells + macros) / core_area
    target = float(settings.get("TILE_UTILIZATION", "0") or 0)
    report.check(target == 54.0, "starting utilization is set to 54%% (TILE_UTILIZATION = %s)" % settings.get("TILE_UTILIZATION"))
    # At the floorplan, 54% to the whole percent; placement adds spares, ties and buffers.
    low, high = (target - 0.5, target + 0.5) if stage == "floorplan" else (50.0, 70.0)
    report.check(low <= utilization < high, "utilization %.2f%% of the core within %.1f to %.1f%% at %s" % (utilization, low, high, stage))

    if stage != "floorplan":
        chains = scan_chains(design)
        lengths = {index: value for index, value in sorted(chains.items())}
        print("chains " + ", ".join("%d: %d flops to %s" % (k, v[0], v[1]) for k, v in lengths.items()))
        report.check(len(chains) == 4, "four scan chains (found %d)" % len(chains))
        report.check(all(0 < v[0] <= 1600 for v in chains.values()), "every chain holds 1 to 1,600 flops")
        report.check(all(v[1] == "scan_out[%d]" % k for k, v in chains.items()), "chain k leaves at scan_out[k]")


def check_top(design, settings, sizes, classes, report, stage):
    llx, lly, urx, ury = design["die"]
    width, height = urx - llx, ury - lly
    print(f"die {width:.2f} x {height:.2f} um")
    report.check(1.2 <= width / height <= 1.4, "outline %.2f times as wide as tall (about 1.3)" % (width / height))
    report.check(settings.get("MAX_ROUTING_LAYER") == "M7", "signal routing ends at M7 (MAX_ROUTING_LAYER = %s)" % settings.get("MAX_ROUTING_LAYER"))

    tiles = {name: box for name, box in macro_boxes(design, sizes, r"lane_tile").items()}
    report.check(sorted(tiles) == ["u_tile_ne", "u_tile_nw", "u_tile_se", "u_tile_sw"], "four tiles placed (%s)" % ", ".join(sorted(tiles)))
    if len(tiles) != 4:
        return
    expected = {"u_tile_ne": "N", "u_tile_se": "N", "u_tile_nw": "FN", "u_tile_sw": "FN"}
    report.check(all(tiles[name][5] == orient for name, orient in expected.items()), "east tiles R0 and west tiles MY")
    nw, ne, sw, se = (tiles[n] for n in ("u_tile_nw", "u_tile_ne", "u_tile_sw", "u_tile_se"))
    report.check(nw[3] <= ne[1] and sw[3] <= se[1] and sw[4] <= nw[2] and se[4] <= ne[2], "tiles in their quadrants")
    west_gap = nw[2] - sw[4]
    east_gap = ne[2] - se[4]
    report.check(0 < west_gap <= 12.0 and 0 < east_gap <= 12.0, "north-south channels %.2f and %.2f um, at most 12" % (west_gap, east_gap))
    spine = (max(nw[3], sw[3]), min(ne[1], se[1]))
    print("spine column %.2f to %.2f um (%.2f wide)" % (spine[0], spine[1], spine[1] - spine[0]))

    pins = {bare(name): xy for name, xy in design["pins"].items() if xy is not None}
    west = (min(nw[1], sw[1]), max(nw[3], sw[3]))

    def side_of(prefix):
        return {name: pin_edge(design, xy) for name, xy in pins.items() if name.startswith(prefix)}

    stream = side_of("s_axis_")
    report.check(stream and all(e == "north" and spine[0] <= pins[n][0] <= spine[1] for n, e in stream.items()), "stream pins on the north edge over the spine")
    through_in = side_of("ptb_in_")
    report.check(len(through_in) == 544 and all(e == "north" and west[0] <= pins[n][0] <= west[1] for n, e in through_in.items()), "544 pass-through inputs on the north edge over the west tiles")
    misplaced = [n for n in side_of("ptb_out_") if side_of("ptb_out_")[n] != "south" or abs(pins[n][0] - pins.get(n.replace("ptb_out_", "ptb_in_"), (1e9, 0))[0]) > 0.01]
    report.check(len(side_of("ptb_out_")) == 544 and not misplaced, "pass-through outputs on the south edge at their input's x")
    for prefix in ("verdict_", "reg_", "scan_", "test_mode", "clk", "rst_n", "reg_clk", "reg_rst_n"):
        group = side_of(prefix)
        report.check(group and all(e == "south" for e in group.values()), "%s* on the south edge" % prefix)

    stations = [(name, x, y) for name, (master, x, y, orient, status) in design["components"].items()
                if bare(name).startswith(("u_ptb_station1", "u_ptb_station2")) and x is not None]
    outside = [n for n, x, y in stations if not (west[0] - 1 <= x <= west[1] + 1 and sw[4] - 30 <= y <= nw[2] + 30)]
    report.check(len(stations) >= 1088 and not outside, "%d station cells in the region by the west channel (%d outside)" % (len(stations), len(outside)))

    if stage != "floorplan":
        chains = scan_chains(design)
        spine_chains = {k: v for k, v in chains.items() if k >= 16}
        print("spine chains " + ", ".join("%d: %d" % (k, v[0]) for k, v in sorted(spine_chains.items())))
        report.check(len(spine_chains) == 8 and all(0 < v[0] <= 1600 for v in spine_chains.values()), "eight spine chains of 1 to 1,600 flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["lane_tile", "flood_detector"])
    parser.add_argument("def_file")
    parser.add_argument("config")
    parser.add_argument("--stage", choices=["floorplan", "place"], default="place")
    parser.add_argument("--lef", nargs="*", default=[])
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "*.lef"))) + arguments.lef
    sizes, classes = read_lef_sizes(lefs)
    design = read_def(arguments.def_file)
    settings = read_make_settings(arguments.config)
    missing = sorted({c[0] for c in design["components"].values() if c[0] not in sizes})
    report = Report()
    report.check(not missing, "every master has a LEF size%s" % ("" if not missing else ": " + ", ".join(missing[:5])))
    if missing:
        print("floorplan check: %d passed, %d failed" % (report.passes, report.failures))
        return 1
    if arguments.level == "lane_tile":
        check_tile(design, settings, sizes, classes, report, arguments.stage)
    else:
        check_top(design, settings, sizes, classes, report, arguments.stage)
    print("floorplan check: %d passed, %d failed" % (report.passes, report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
