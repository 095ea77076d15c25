#!/usr/bin/env python3
import argparse
import collections
import re
import sys

HOLD_CELL = re.compile(r"hold\d+$")
SINGLE_INPUT = re.compile(r"(BUF|HB|INV|CKINV)")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section or not nets_section:
        sys.exit(f"FAIL: {path} has no COMPONENTS or NETS section")
    masters = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        masters[match.group(1)] = match.group(2)
    driver = {}
    sinks = {}
    pin_net = {}
    for entry in nets_section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        net = name.group(1)
        body = entry.split("+ ROUTED")[0].split("+ USE")[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                sinks.setdefault(net, []).append((instance, pin))
                driver.setdefault(net, (instance, pin))
            elif pin in ("Y", "Q", "QN", "GCLK", "CON", "SN") or is_output(masters.get(instance, ""), pin):
                driver[net] = (instance, pin)
            else:
                sinks.setdefault(net, []).append((instance, pin))
    return masters, driver, sinks, pin_net


def is_output(master, pin):
    return master in ("lane_tile",) and re.match(r"(res_|mbist_busy|mbist_done|mbist_fail|scan_out)", pin) is not None


def classify(masters, driver, sinks, pin_net):
    counts = collections.Counter()
    examples = {}
    for cell, master in masters.items():
        if not HOLD_CELL.match(cell):
            continue

        # Back through repeaters to the first real driver.
        net = pin_net.get((cell, "A"))
        source = None
        for _ in range(64):
            if net is None or net not in driver:
                break
            instance, pin = driver[net]
            if instance == "PIN":
                source = "port"
                break
            if SINGLE_INPUT.match(masters.get(instance, "")) and (instance, "A") in pin_net:
                net = pin_net[(instance, "A")]
                continue
            source = "cell"
            break

        # Forward through repeaters to the pins that the path pads.
        frontier = [pin_net.get((cell, "Y"))]
        ends = set()
        for _ in range(64):
            reached = []
            for wire in frontier:
                for instance, pin in sinks.get(wire, []):
                    if instance == "PIN":
                        ends.add("output port")
                    elif SINGLE_INPUT.match(masters.get(instance, "")) and pin == "A":
                        reached.append(pin_net.get((instance, "Y")))
                    elif pin == "SI":
                        ends.add("scan hop")
                    elif masters.get(instance) == "lane_tile":
                        ends.add("tile pin")
                    else:
                        ends.add("register or gate")
            if not reached:
                break
            frontier = reached

        if source == "port":
            cause = "input port path"
        elif "scan hop" in ends and len(ends) == 1:
            cause = "scan hop"
        elif "output port" in ends:
            cause = "output port path"
        elif "tile pin" in ends:
            cause = "into a tile"
        else:
            cause = "other"
        counts[cause] += 1
        examples.setdefault(cause, cell)
    return counts, examples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()
    masters, driver, sinks, pin_net = read_def(arguments.def_file)
    counts, examples = classify(masters, driver, sinks, pin_net)
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL: no hold-repair cells (hold<N>) in {arguments.def_file}")
        return 1
    print(f"{arguments.label or arguments.def_file}: {total} hold cells")
    for cause, count in counts.most_common():
        print(f"  {cause:18s} {count:6d}  e.g. {examples[cause]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
