#!/usr/bin/env python3

import argparse
import csv
import glob
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db

from check_spares import Unreadable, read_lefs, section
from mask_list import layer_names

WINDOW_UM = 10.0
# A via's box lies inside its window enlarged by the cut's margin, which is under a micron.
PLACE_TOLERANCE_UM = 1.0
# Taken on each side of a wire's centre line, more than half of any wire or via landing up to M6.
HALO_UM = 0.1
DRAWN_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


# ECO OBJECTS
def read_names(path):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise Unreadable("%s: %s" % (path, error.strerror))
    names = []
    for line in lines:
        words = line.split("#", 1)[0].split()
        if len(words) > 1:
            raise Unreadable("%s: more than one net on a line: %s" % (path, line.strip()))
        names += words
    return names


def read_used(path):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise Unreadable("%s: %s" % (path, error.strerror))
    cells, nets = [], []
    for line in lines:
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) < 2 or not all(re.fullmatch(r"[^=\s]+=[^=\s]+", word) for word in words[1:]):
            raise Unreadable("%s: line not read: %s" % (path, line.strip()))
        cells.append(words[0])
        nets += [word.split("=")[1] for word in words[1:]]
    return cells, nets


def plain(name):
    return name.replace("\\", "")


# DEF
def wire_boxes(routing, scale):
    boxes = []
    for segment in re.split(r"\bNEW\b", routing):
        tokens = re.findall(r"\([^)]*\)|\S+", segment)
        if not tokens:
            continue
        last = None
        for index, token in enumerate(tokens[1:], 1):
            if not token.startswith("("):
                continue
            values = token.strip("()").split()
            if tokens[index - 1] == "RECT":
                if last is None or len(values) != 4:
                    raise Unreadable("RECT not read: %s" % segment.strip()[:80])
                values = [int(value) for value in values]
                boxes.append((last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3]))
                continue
            if len(values) not in (2, 3):
                raise Unreadable("point not read: %s" % segment.strip()[:80])
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is None or tokens[index - 1] == "VIRTUAL":
                boxes.append((x, y, x, y))
            else:
                boxes.append((min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
            last = (x, y)
    return [tuple(value / scale for value in found) for found in boxes]


def read_def(path, net_names, cell_names):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable("DEF %s: %s" % (path, error.strerror))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable("DEF %s has no UNITS or rectangular DIEAREA line" % path)
    scale = float(units.group(1))
    outline = tuple(int(value) / scale for value in die.groups())

    wanted = {plain(name) for name in net_names}
    nets = {}
    for statement in section(text, "NETS"):
        name = statement.split(None, 2)[1] if statement.startswith("-") else None
        if name is None or plain(name) not in wanted:
            continue
        routed = re.search(r"\+\s+ROUTED\b(.*)", statement, re.S)
        nets[plain(name)] = wire_boxes(routed.group(1), scale) if routed else []

    wanted = set(cell_names)
    cells = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        if len(words) > 2 and words[1] in wanted:
            placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if not placed:
                raise Unreadable("%s is not placed" % words[1])
            cells[words[1]] = (words[2], int(placed.group(1)) / scale, int(placed.group(2)) / scale, placed.group(3))
    return outline, nets, cells


# DRC RUNS
def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()


class Grid:
    def __init__(self, outline):
        self.outline = outline
        left, bottom, right, top = outline
        self.columns = math.ceil((right - left) / WINDOW_UM - 1e-9)
        self.rows = math.ceil((top - bottom) / WINDOW_UM - 1e-9)
        self.xs = [left + (right - left) * i / self.columns for i in range(self.columns + 1)]
        self.ys = [bottom + (top - bottom) * j / self.rows for j in range(self.rows + 1)]

    def box(self, window):
        i, j = window
        return self.xs[i], self.ys[j], self.xs[i + 1], self.ys[j + 1]

    def touched(self, found):
        x0, y0, x1, y1 = found
        return {(i, j) for i in range(self.columns) for j in range(self.rows)
                if self.xs[i] <= x1 and x0 <= self.xs[i + 1] and self.ys[j] <= y1 and y0 <= self.ys[j + 1]}

    def holding(self, found):
        x0, y0, x1, y1 = found
        return [(i, j) for i in range(self.columns) for j in range(self.rows)
                if self.xs[i] - PLACE_TOLERANCE_UM <= x0 and x1 <= self.xs[i + 1] + PLACE_TOLERANCE_UM
                and self.ys[j] - PLACE_TOLERANCE_UM <= y0 and y1 <= self.ys[j + 1] + PLACE_TOLERANCE_UM]


# Each window file holds the shapes that touch its window and a little around it, with the nearest tap cell.
# The tap carries no via above V0, so the box of the V1 to V9 shapes places the file on the grid.
def read_drc(folder, grid, def_digest, vias, die_layer):
    files = [path for path in glob.glob(os.path.join(folder, "window*.gds"))
             if re.fullmatch(r"window\d+\.gds", os.path.basename(path))]
    files.sort(key=lambda path: int(re.search(r"(\d+)\.gds$", path).group(1)))
    if not files:
        raise Unreadable("%s holds no window*.gds" % folder)
    report_path = os.path.join(os.path.dirname(os.path.normpath(folder)), "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable("%s: %s" % (report_path, error))
    if def_digest not in report.get("inputs", {}).values():
        raise Unreadable("%s judged another layout: the DEF's digest is not among its inputs" % report_path)
    checks = report.get("checks", {})
    notes = (checks.get("drc") or {}).get("notes", []) if isinstance(checks, dict) else []
    drawn = [DRAWN_NOTE.search(note) for note in notes if DRAWN_NOTE.search(note)]
    if len(drawn) != 1:
        raise Unreadable("%s has no note of the windows that drc ran on" % report_path)
    ran, total = (int(value) for value in drawn[0].groups())
    if ran != len(files) or total != grid.columns * grid.rows:
        raise Unreadable("%s: drc ran on %d of %d windows, the folder holds %d of a %d by %d grid" % (
            report_path, ran, total, len(files), grid.columns, grid.rows))

    mapping = db.LayerMap()
    for target, (number, datatype) in enumerate(vias + [die_layer]):
        mapping.map(db.LayerInfo(number, datatype), target)
    options = db.LoadLayoutOptions()
    options.layer_map = mapping
    options.create_other_layers = False
    windows = {}
    for path in files:
        layout = db.Layout()
        try:
            layout.read(path, options)
        except RuntimeError as error:
            raise Unreadable("%s: %s" % (path, str(error).splitlines()[0]))
        top = layout.top_cell()
        die = db.DBox()
        extent = db.DBox()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) == die_layer:
                die += top.dbbox_per_layer(index)
            else:
                extent += top.dbbox_per_layer(index)
        outline = (die.left, die.bottom, die.right, die.top)
        if die.empty() or max(abs(a - b) for a, b in zip(outline, grid.outline)) > layout.dbu:
            raise Unreadable("%s: its die %s is not the DEF's %s" % (path, die, grid.outline))
        if extent.empty():
            raise Unreadable("%s holds no via to place it by" % path)
        places = grid.holding((extent.left, extent.bottom, extent.right, extent.top))
        if len(places) != 1:
            raise Unreadable("%s: its vias span %s, which fits %d windows" % (path, extent, len(places)))
        windows[places[0]] = os.path.basename(path)
    if len(windows) != len(files):
        raise Unreadable("%s: %d files place only %d windows" % (folder, len(files), len(windows)))
    return windows


# TABLES
def window_name(window):
    return "c%02d_r%02d" % window


def write_csv(path, rows):
    with open(path + ".tmp", "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["window", "x0_um", "y0_um", "x1_um", "y1_um", "nets", "cells", "judged_by"])
        for row in rows:
            writer.writerow([row["name"], *("%.3f" % value for value in row["box"]), " ".join(row["nets"]),
                             " ".join(row["cells"]), " ".join(row["judged"])])
    return path + ".tmp"


def write_rst(path, rows, sources):
    lines = [".. Generated by scripts/drc_windows.py from %s." % ", ".join(sources), "   Do not edit by hand.", "",
             ".. list-table::", "   :header-rows: 1", "   :widths: 12 24 40 24", "",
             "   * - window", "     - x, y (um)", "     - ECO nets and used spares", "     - judged by"]
    for row in rows:
        lines += ["   * - %s" % row["name"], "     - %.2f to %.2f, %.2f to %.2f" % (
            row["box"][0], row["box"][2], row["box"][1], row["box"][3]),
            "     - %s" % ", ".join("``%s``" % name for name in row["nets"] + row["cells"]),
            "     - %s" % (", ".join(row["judged"]) or "none")]
    with open(path + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path + ".tmp"


def main():
    parser = argparse.ArgumentParser(description="List the DRC windows that an ECO's wires and cells cross, "
                                                 "and the drc runs that judged each.")
    parser.add_argument("--def", dest="def_path", required=True, help="the changed layout's DEF")
    parser.add_argument("--nets", action="append", default=[], help="file of the ECO's nets, one a line")
    parser.add_argument("--used", help="used spares, INSTANCE PIN=NET ... a line; their cells and nets count")
    parser.add_argument("--lef", nargs="+", default=[], help="cell LEFs, for the used spares' sizes")
    parser.add_argument("--drc", action="append", required=True,
                        help="LABEL=FOLDER of a drc run on that layout (window*.gds and ../report.json)")
    parser.add_argument("--technology", required=True, help="the flow's KLayout technology file, for layer numbers")
    parser.add_argument("--csv", help="window table (written on a pass only)")
    parser.add_argument("--rst", help="window table as rst (written on a pass only)")
    arguments = parser.parse_args()

    failures = []
    try:
        names = layer_names(arguments.technology)
        vias = sorted(key for key, name in names.items() if re.fullmatch(r"V[1-9]", name))
        die_layer = [key for key, name in names.items() if name == "DIEAREA"]
        if len(vias) != 9 or len(die_layer) != 1:
            raise Unreadable("%s maps %d of V1 to V9 and %d DIEAREA layers" % (
                arguments.technology, len(vias), len(die_layer)))
        net_names = [name for path in arguments.nets for name in read_names(path)]
        cell_names = []
        if arguments.used:
            cell_names, used_nets = read_used(arguments.used)
            net_names += used_nets
        net_names = sorted({plain(name) for name in net_names})
        if not net_names:
            raise Unreadable("no ECO net given")
        if cell_names and not arguments.lef:
            raise Unreadable("the used spares need --lef for their sizes")
        masters = read_lefs(arguments.lef) if cell_names else {}
        outline, nets, cells = read_def(arguments.def_path, net_names, cell_names)
    except Unreadable as error:
        print("FAIL read: %s" % error)
        return 1
    grid = Grid(outline)
    print("read %s: die %.3f by %.3f um, %d by %d windows of %.3f by %.3f um" % (
        arguments.def_path, outline[2] - outline[0], outline[3] - outline[1], grid.columns, grid.rows,
        grid.xs[1] - grid.xs[0], grid.ys[1] - grid.ys[0]))

    # Windows of the ECO
    crossed = {}
    for name in net_names:
        if name not in nets:
            failures.append("net %s is not in the DEF" % name)
        elif not nets[name]:
            failures.append("net %s has no wires" % name)
        for x0, y0, x1, y1 in nets.get(name, []):
            for window in grid.touched((x0 - HALO_UM, y0 - HALO_UM, x1 + HALO_UM, y1 + HALO_UM)):
                crossed.setdefault(window, (set(), set()))[0].add(name)
    for name in cell_names:
        if name not in cells:
            failures.append("cell %s is not in the DEF" % name)
            continue
        master, x, y, orient = cells[name]
        if master not in masters or masters[master]["size"] is None:
            failures.append("cell %s: master %s has no size in the LEFs" % (name, master))
            continue
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        for window in grid.touched((x, y, x + width, y + height)):
            crossed.setdefault(window, (set(), set()))[1].add(name)
    print("%d nets and %d used spares cross %d windows" % (len(net_names), len(cell_names), len(crossed)))

    # Windows of each drc run
    judged = {}
    try:
        def_digest = digest(arguments.def_path)
        for entry in arguments.drc:
            label, folder = entry.split("=", 1) if "=" in entry else (entry, entry)
            windows = read_drc(folder, grid, def_digest, vias, die_layer[0])
            print("%s: %d windows in %s" % (label, len(windows), folder))
            for window in windows:
                judged.setdefault(window, []).append(label)
    except (Unreadable, OSError) as error:
        print("FAIL read: %s" % error)
        return 1

    rows = []
    for window in sorted(crossed, key=lambda found: (found[1], found[0])):
        row_nets, row_cells = crossed[window]
        rows.append({"name": window_name(window), "box": grid.box(window), "nets": sorted(row_nets),
                     "cells": sorted(row_cells), "judged": judged.get(window, [])})
        print("  %s  %7.2f %7.2f  %-24s %s" % (window_name(window), grid.box(window)[0], grid.box(window)[1],
                                             ", ".join(judged.get(window, [])) or "NOT JUDGED",
                                             " ".join(sorted(row_nets) + sorted(row_cells))))
    unjudged = [row["name"] for row in rows if not row["judged"]]
    if unjudged:
        failures.append("%d of %d windows judged by no drc run: %s" % (len(unjudged), len(rows), " ".join(unjudged)))
    for failure in failures:
        print("FAIL windows: %s" % failure)

    sources = [os.path.relpath(arguments.def_path)] + [os.path.relpath(path) for path in arguments.nets] + \
        ([os.path.relpath(arguments.used)] if arguments.used else []) + \
        [os.path.relpath(entry.split("=", 1)[-1]) for entry in arguments.drc]
    for path, writer in ((arguments.csv, write_csv), (arguments.rst, write_rst)):
        if path and not failures:
            os.replace(writer(path, rows) if writer is write_csv else writer(path, rows, sources), path)
            print("wrote %s" % path)
    print("%s: %d windows crossed by the ECO, %d judged" % ("FAIL" if failures else "PASS", len(rows),
                                                          len(rows) - len(unjudged)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
