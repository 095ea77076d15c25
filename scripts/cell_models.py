#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

CELL = re.compile(r"^\s*(\w+?)_ASAP7_75t_(R|L|SL)\s+\\?\S+\s*\(", re.M)
MODULE = re.compile(r"^module\s+(\w+?)_ASAP7_75t_R\b.*?^endmodule\b", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.M | re.S)

# In a run without delays, a flop behind a deeper clock buffer chain can sample its neighbour's new output.
# A small clock-to-output delay on every flop and latch keeps the shift in order.
STATE_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def used_cells(paths):
    cells = set()
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        cells.update(CELL.findall(text))
    return cells


def kit_library(directory):
    modules = {}
    primitives = {}
    licence = ""
    # The physical-only cells (taps, fill, decap) stand in a file of empty modules.
    paths = sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*_RVT_*.v"))) + \
        glob.glob(os.path.join(directory, "empty.v"))
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        if not licence:
            licence = "".join(line for line in text.splitlines(True)[:40] if line.startswith("//"))
        for match in MODULE.finditer(text):
            modules[match.group(1)] = match.group(0)
        for match in PRIMITIVE.finditer(text):
            primitives[match.group(1)] = match.group(0)
    return paths, modules, primitives, licence


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock-to-q", type=float, default=0.0, help="ns from a flop's or latch's clock to its output")
    parser.add_argument("sources", nargs="+", help="netlists or RTL that instantiate kit cells")
    arguments = parser.parse_args()

    for path in arguments.sources:
        if not os.path.isfile(path):
            print("FAIL: no such netlist: %s" % path)
            return 1
    cells = used_cells(arguments.sources)
    kit_files, modules, primitives, licence = kit_library(arguments.kit)
    if not kit_files:
        print("FAIL: no kit models in %s" % arguments.kit)
        return 1

    missing = sorted("%s_ASAP7_75t_%s" % cell for cell in cells if cell[0] not in modules)
    if missing:
        print("FAIL: no model for %d cells: %s" % (len(missing), ", ".join(missing[:8])))
        return 1

    parts = [licence, "`timescale 1ns/1ps\n"]
    parts.extend(text + "\n" for text in primitives.values())
    for base, flavour in sorted(cells):
        name = "%s_ASAP7_75t_%s" % (base, flavour)
        body = modules[base].replace("%s_ASAP7_75t_R" % base, name, 1)
        if arguments.clock_to_q:
            body = STATE_OUTPUT.sub(r"\1buf #(%g) (\2, \3);" % arguments.clock_to_q, body)
        parts.append("`celldefine\n" + body + "\n`endcelldefine\n")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(parts))
    print("cell models: %d cells renamed from %s" % (len(cells), arguments.kit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
