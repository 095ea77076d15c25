#!/usr/bin/env python3

import argparse
import os
import re
import statistics
import sys
import tomllib

from pin_orders import read_def

# CONSTRAINTS
# The plain constraints that the timing tool writes for each mode: one command a line, one port a command.

DELAY = re.compile(r"^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] (-min|-max)"
                   r"(?: -add_delay)?(?: -reference_pin \[get_pins \{([^}]+)\}\])? \[get_ports \{([^}]+)\}\]")
CLOCK = re.compile(r"^create_clock -name (\S+) -period ([\d.]+) \[get_ports \{([^}]+)\}\]")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty -setup ([\d.]+) (\S+)")
DRIVER = re.compile(r"^set_driving_cell -lib_cell (\S+) .*\[get_ports \{([^}]+)\}\]")
LOAD = re.compile(r"^set_load -pin_load ([\d.]+) \[get_ports \{([^}]+)\}\]")
CASE = re.compile(r"^set_case_analysis (\S+) \[get_ports \{([^}]+)\}\]")


def read_sdc(path):
    mode = {"clocks": {}, "uncertainty": {}, "delays": {}, "drivers": {}, "loads": {}, "cases": {}, "references": set()}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = DELAY.match(line)
            if match:
                _, value, clock, side, reference, ports = match.groups()
                for port in ports.split():
                    mode["delays"].setdefault(port, {})[side] = (float(value), clock)
                if reference:
                    mode["references"].add(reference)
                continue
            match = CLOCK.match(line)
            if match:
                name, period, ports = match.groups()
                mode["clocks"][name] = (float(period), ports.split())
                continue
            match = UNCERTAINTY.match(line)
            if match:
                mode["uncertainty"][match.group(2)] = float(match.group(1))
                continue
            for pattern, key in ((DRIVER, "drivers"), (LOAD, "loads"), (CASE, "cases")):
                match = pattern.match(line)
                if match:
                    for port in match.group(2).split():
                        mode[key][port] = match.group(1)
                    break
    if not mode["clocks"]:
        raise SystemExit("FAIL: %s creates no clock" % path)
    return mode


# ABSTRACT


def read_obstructions(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    block = re.search(r"^\s*OBS\b(.*?)^\s*END\b", text, re.M | re.S)
    layers = {}
    if block:
        layer = None
        for line in block.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                layers.setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
    return (float(size.group(1)), float(size.group(2))), layers


def edge_of(box, die):
    _, x0, y0, x1, y1 = box
    if x0 == die[0]:
        return "west"
    if x1 == die[2]:
        return "east"
    if y0 == die[1]:
        return "south"
    if y1 == die[3]:
        return "north"
    return "inside"


def describe_supplies(design):
    units = design["units"]
    rows = []
    for name, pin in sorted(design["pins"].items()):
        if not pin or pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({box[0] for box in pin["boxes"]})
        widths = {min(box[3] - box[1], box[4] - box[2]) for box in pin["boxes"]}
        across = all(box[3] - box[1] > box[4] - box[2] for box in pin["boxes"])
        centres = sorted((box[2] + box[4]) / 2 if across else (box[1] + box[3]) / 2 for box in pin["boxes"])
        steps = [round(b - a) for a, b in zip(centres, centres[1:])]
        pitch = statistics.mode(steps) / units if steps else 0
        rows.append(("supply pin ``%s``" % name, "%d straps on %s, %s um wide, every %.2f um, running %s" % (
            len(pin["boxes"]), ", ".join(layers), " and ".join("%.3f" % (w / units) for w in sorted(widths)),
            pitch, "east to west" if across else "north to south")))
    return rows


# PORT ROWS


def port_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bus_label(base, indexes):
    if indexes == [None]:
        return "``%s``" % base
    if len(indexes) == 1:
        return "``%s[%d]``" % (base, indexes[0])
    return "``%s[%d:%d]``" % (base, max(indexes), min(indexes))


def budget_cell(value, period):
    outside = value
    inside = period - value
    return "%s / %s ps (%.0f / %.0f%%)" % (number(outside), number(inside), 100 * outside / period, 100 * inside / period)


def number(value):
    return ("%.1f" % value).rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description="Write the tile's abstract and port budget tables.")
    parser.add_argument("--def", dest="def_path", required=True, help="final tile DEF")
    parser.add_argument("--lef", required=True, help="tile abstract LEF")
    parser.add_argument("--config", required=True, help="the tile's sign-off configuration, for its modes")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="plain constraints of one mode, as written for the hand-off")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    modes = [entry["name"] for entry in config.get("mode", [])]
    given = dict(item.split("=", 1) for item in args.sdc)
    missing = [mode for mode in modes if mode not in given]
    if missing:
        raise SystemExit("FAIL: no constraints given for mode %s" % ", ".join(missing))
    constraints = {mode: read_sdc(given[mode]) for mode in modes}

    design = read_def(args.def_path)
    units = design["units"]
    die = design["die"]
    signals = {name: pin for name, pin in design["pins"].items() if pin and pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in design["pins"].items() if pin is None]
    faults = ["%s has no placement in the DEF" % name for name in unplaced]

    # Every port but a clock source needs a budget in every mode, and every constrained port must exist.
    clock_ports = {port for mode in constraints.values() for _, ports in mode["clocks"].values() for port in ports}
    for mode, sdc in constraints.items():
        for name in signals:
            if name in clock_ports:
                continue
            if "-max" not in sdc["delays"].get(name, {}):
                faults.append("%s has no budget in %s" % (name, mode))
        for name in sdc["delays"]:
            if name not in signals:
                faults.append("%s is constrained in %s but is no port of the DEF" % (name, mode))
    if faults:
        for fault in faults:
            print("FAIL: %s" % fault)
        print("FAIL: %s: the tile's ports and budgets disagree in %d places" % (args.def_path, len(faults)))
        return 1

    # Rows run along the edge from north to south, and a bus breaks where another pin lies between its bits.
    def attributes(name):
        entry = [signals[name]["direction"]]
        for mode, sdc in constraints.items():
            delays = sdc["delays"].get(name, {})
            entry.append((delays.get("-max"), delays.get("-min"), sdc["cases"].get(name)))
        entry.append(constraints[modes[0]]["drivers"].get(name))
        entry.append(constraints[modes[0]]["loads"].get(name))
        return tuple(entry)

    def centre_y(name):
        box = signals[name]["boxes"][0]
        return (box[2] + box[4]) / 2

    order = sorted(signals, key=lambda name: (-centre_y(name), name))
    rows = []
    for name in order:
        base, index = port_key(name)
        if rows and rows[-1]["base"] == base and index is not None and rows[-1]["attributes"] == attributes(name):
            rows[-1]["indexes"].append(index)
            rows[-1]["names"].append(name)
        else:
            rows.append({"base": base, "indexes": [index], "names": [name], "attributes": attributes(name)})

    table = []
    for row in rows:
        first = row["names"][0]
        direction = "in" if signals[first]["direction"] == "INPUT" else "out"
        ys = [centre_y(name) / units for name in row["names"]]
        cells = [bus_label(row["base"], row["indexes"]), direction, str(len(row["names"])),
                 "%.3f to %.3f" % (max(ys), min(ys)) if len(ys) > 1 else "%.3f" % ys[0]]
        clocks = set()
        for mode in modes:
            sdc = constraints[mode]
            if first in clock_ports:
                clock = next(name for name, (_, ports) in sdc["clocks"].items() if first in ports)
                cells.append("clock %s, %s ps" % (clock, number(sdc["clocks"][clock][0])))
                continue
            value, clock = sdc["delays"][first]["-max"]
            clocks.add(clock)
            cell = budget_cell(value, sdc["clocks"][clock][0])
            if first in sdc["cases"]:
                cell += ", held at %s" % sdc["cases"][first]
            cells.append(cell)
        cells.insert(3, ", ".join(sorted(clocks)) if clocks else "clock input")
        driver = constraints[modes[0]]["drivers"].get(first)
        load = constraints[modes[0]]["loads"].get(first)
        cells.append(driver if direction == "in" else "%s fF" % number(float(load)) if load else "none")
        table.append(cells)

    # ABSTRACT TABLE
    (width, height), obstructions = read_obstructions(args.lef)
    edges = sorted({edge_of(pin["boxes"][0], die) for pin in signals.values()})
    layers = sorted({pin["boxes"][0][0] for pin in signals.values()})
    ys = sorted(centre_y(name) for name in signals)
    pitch = min(b - a for a, b in zip(ys, ys[1:])) / units
    full = [layer for layer, rects in obstructions.items() if (0.0, 0.0, width, height) in rects]
    metal = [layer for layer in full if re.match(r"^M\d+$", layer)]
    other = [layer for layer in full if layer not in metal]

    references = sorted({reference for sdc in constraints.values() for reference in sdc["references"]})
    minimums = sorted({delays["-min"][0] for sdc in constraints.values() for delays in sdc["delays"].values()
                       if "-min" in delays})

    lines = [
        ".. Generated by scripts/tile_ports.py from the final tile DEF, its abstract and the constraints of each",
        "   mode as written for the hand-off. Do not edit by hand.",
        "",
        "These tables are generated by ``scripts/tile_ports.py`` from the final ``lane_tile`` DEF, its abstract LEF",
        "and the constraints of each mode written out with plain values.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 25 75",
        "",
        "   * - item",
        "     - value",
        "   * - outline",
        "     - %.3f x %.3f um, origin at the lower left, R0" % (width, height),
        "   * - signal pins",
        "     - %d on %s, all on the %s edge in R0, y from %.3f to %.3f um, at least %.3f um apart" % (
            len(signals), " and ".join(layers), " and ".join(edges), ys[0] / units, ys[-1] / units, pitch),
    ]
    for item, value in describe_supplies(design):
        lines += ["   * - %s" % item, "     - %s" % value]
    lines += [
        "   * - obstructions",
        "     - %s over the whole outline%s" % (", ".join(metal), ", and the threshold-voltage layers %s" %
                                                  ", ".join(other) if other else ""),
        "",
        "Each budget cell gives the delay outside the tile and the time left inside it, in ps and as shares of",
        "that mode's period, counted from the mean clock arrival at the tile's registers (in the written",
        "constraints the reference pin ``%s``)." % ", ".join(references),
        "Every minimum delay is %s ps." % " or ".join(number(value) for value in minimums),
        "The setup uncertainty of %s ps comes out of the inside share." % " or ".join(
            sorted({number(value) for sdc in constraints.values() for value in sdc["uncertainty"].values()})),
        "Ports are listed along the spine edge from north to south (y in um in R0).",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: %s" % " ".join(["16", "5", "5", "7", "11"] + ["16"] * len(modes) + ["11"]),
        "",
    ]
    header = ["port", "dir", "bits", "clock", "y (um)"] + ["%s, out / in" % mode for mode in modes] + ["driver / load"]
    for row in [header] + table:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % cell for cell in row[1:])
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("PASS: %d tile ports in %d rows, each with a budget in %s; written to %s" % (
        len(signals), len(table), ", ".join(modes), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
