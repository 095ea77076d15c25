#!/usr/bin/env python3

import argparse
import csv
import os
import re
import sys

import numpy

# GROUP CONTENTS
# Kind, master and count a group. A group holds at least one tie cell and may hold more.
KINDS = {
    "inv": ("INVx2", 2),
    "buf": ("BUFx4", 1),
    "nand": ("NAND2x1", 2),
    "nor": ("NOR2x1", 2),
    "aoi": ("AOI22x1", 1),
    "oai": ("OAI22x1", 1),
    "xor": ("XOR2x1", 1),
    "flop": ("SDFHx1", 2),
    "tie": ("TIELOx1", None),
}
FLAVOUR = "_ASAP7_75t_L"
TIE_OUTPUT = "L"
SPARE_NAME = re.compile(r"spare_(\d+)_([a-z]+)(\d+)")
TIE_NET = re.compile(r"spare_\d+_low")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
ROTATED = {"E", "W", "FE", "FW"}
EXAMPLES = 3


class Unreadable(Exception):
    pass


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.readlines()
        except OSError as error:
            raise Unreadable("LEF %s: %s" % (path, error.strerror))
        macro = None
        pin = None
        found = 0
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"class": None, "size": None, "pins": {}}
                masters[words[1]] = macro
                name = words[1]
                pin = None
                found += 1
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                macro = None
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif pin is None and words[0] == "CLASS":
                macro["class"] = words[1]
            elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
        if not found:
            raise Unreadable("LEF %s holds no MACRO" % path)
    return masters


# DEF
def section(text, name):
    match = re.search(r"^%s (\d+) ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not match:
        raise Unreadable("no %s section" % name)
    statements = [entry.strip() for entry in match.group(2).split(";")]
    statements = [entry for entry in statements if entry]
    if len(statements) != int(match.group(1)):
        raise Unreadable("%s announces %s entries and holds %d" % (name, match.group(1), len(statements)))
    return statements


NET_HEAD = re.compile(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\))*)(?:\s+\+.*)?", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable("DEF %s: %s" % (path, error.strerror))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable("no UNITS line")
    scale = float(units.group(1))

    components = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise Unreadable("component line not read: %s" % statement[:80])
        placement = PLACEMENT.search(statement)
        status, x, y, orient = None, None, None, None
        if placement:
            status = placement.group(1)
            x = int(placement.group(2)) / scale
            y = int(placement.group(3)) / scale
            orient = placement.group(4)
        elif "UNPLACED" in words:
            status = "UNPLACED"
        else:
            raise Unreadable("component %s has no placement" % words[1])
        components[words[1]] = {"master": words[2], "status": status, "x": x, "y": y, "orient": orient}

    # Pin to net, over regular and special nets
    nets = {}
    pin_nets = {}
    for name in ("NETS", "SPECIALNETS"):
        for statement in section(text, name):
            head = NET_HEAD.fullmatch(statement)
            if not head:
                raise Unreadable("%s line not read: %s" % (name, statement[:80]))
            net = head.group(1)
            joined = CONNECTION.findall(head.group(2))
            nets.setdefault(net, []).extend(joined)
            for instance, pin in joined:
                if instance not in ("*", "PIN"):
                    pin_nets.setdefault((instance, pin), []).append(net)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    return {"design": design.group(1) if design else None, "components": components, "nets": nets,
            "pin_nets": pin_nets}


# USED LIST
def read_used(path):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise Unreadable("used list %s: %s" % (path, error.strerror))
    used = {}
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) < 2 or not all(re.fullmatch(r"[^=\s]+=[^=\s]+", word) for word in words[1:]):
            raise Unreadable("%s line %d not read: %s" % (path, number, line.strip()))
        if words[0] in used:
            raise Unreadable("%s line %d lists %s again" % (path, number, words[0]))
        pins = {}
        for word in words[1:]:
            pin, net = word.split("=")
            if pin in pins:
                raise Unreadable("%s line %d gives pin %s twice" % (path, number, pin))
            pins[pin] = net
        used[words[0]] = pins
    if not used:
        raise Unreadable("%s lists no cell" % path)
    return used


def box(component, master):
    width, height = master["size"]
    if component["orient"] in ROTATED:
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def listed(items):
    items = list(items)
    text = ", ".join(items[:EXAMPLES])
    if len(items) > EXAMPLES:
        text += " and %d more" % (len(items) - EXAMPLES)
    return text


# CHECKS
def check_level(level, path, masters, reach, used=None):
    results = []
    figures = None

    def report(item, failures, passed):
        failures = list(failures)
        if failures:
            results.append(("FAIL", "%s %s: %s" % (level, item, listed(failures))))
        else:
            results.append(("PASS", "%s %s: %s" % (level, item, passed)))

    try:
        layout = read_def(path)
    except Unreadable as error:
        results.append(("FAIL", "%s read: %s can't be read: %s" % (level or path, path, error)))
        return results, figures
    level = level or layout["design"] or path
    components = layout["components"]
    nets = layout["nets"]
    pin_nets = layout["pin_nets"]

    unknown = sorted({entry["master"] for entry in components.values() if entry["master"] not in masters})
    unsized = sorted({entry["master"] for entry in components.values()
                      if entry["master"] in masters and masters[entry["master"]]["size"] is None})
    report("read", ["master %s has no LEF" % name for name in unknown] +
           ["master %s has no size" % name for name in unsized],
           "%s, %d components, %d nets, every master in the LEFs" % (path, len(components), len(nets)))
    if unknown or unsized:
        return results, figures

    # Spares by name
    groups = {}
    misnamed = []
    for name, entry in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match or match.group(2) not in KINDS or str(int(match.group(1))) != match.group(1) \
                or str(int(match.group(3))) != match.group(3):
            misnamed.append(name)
            continue
        group = int(match.group(1))
        groups.setdefault(group, {}).setdefault(match.group(2), []).append((int(match.group(3)), name))
    spares = {name for group in groups.values() for kind in group.values() for _, name in kind}

    report("groups", ["no spare groups"] if not groups else
           ["group %d missing" % group for group in range(max(groups) + 1) if group not in groups],
           "%d groups, numbered 0 to %d" % (len(groups), len(groups) - 1))

    # Names
    name_faults = ["%s does not follow spare_<group>_<kind><n>" % name for name in sorted(misnamed)]
    for group, kinds in sorted(groups.items()):
        for kind, members in sorted(kinds.items()):
            numbers = sorted(number for number, _ in members)
            if numbers != list(range(len(numbers))):
                name_faults.append("spare_%d_%s numbered %s" % (group, kind, ",".join(map(str, numbers))))
        if "spare_%d_low" % group not in nets:
            name_faults.append("no net spare_%d_low" % group)
    report("names", name_faults if groups else ["no spare groups"],
           "every spare is spare_<group>_<kind><n>, every group has its net spare_<group>_low")

    # Counts and masters
    count_faults = []
    master_faults = []
    for group, kinds in sorted(groups.items()):
        for kind, (cell, count) in KINDS.items():
            held = len(kinds.get(kind, []))
            if (count is None and held < 1) or (count is not None and held != count):
                count_faults.append("spare_%d holds %d %s (%s expected)" % (
                    group, held, kind, "1 or more" if count is None else count))
            for _, name in kinds.get(kind, []):
                if components[name]["master"] != cell + FLAVOUR:
                    master_faults.append("%s is %s" % (name, components[name]["master"]))
    expected = ", ".join("%d %s" % (count, kind) for kind, (_, count) in KINDS.items() if count)
    report("counts", count_faults if groups else ["no spare groups"],
           "every group holds %s and at least one tie" % expected)
    report("masters", master_faults if groups else ["no spare groups"],
           "every spare is its kind's %s (LVT) master" % FLAVOUR)

    # Placement
    report("placement", ["%s is %s" % (name, components[name]["status"]) for name in sorted(spares)
                         if components[name]["status"] != "FIXED"] if groups else ["no spare groups"],
           "all %d spares FIXED" % len(spares))

    # Connections
    group_of = {}
    for group, kinds in groups.items():
        for members in kinds.values():
            for _, name in members:
                group_of[name] = group

    def pin_list(name):
        return masters[components[name]["master"]]["pins"]

    # Used cells as listed
    # A used cell must carry exactly the listed net on every signal pin, so that a pin the ECO forgot stays
    # visible even where it still sits on the group's tie net.
    used = used or {}
    used_faults = []
    tie_nets = {net for net in nets if TIE_NET.fullmatch(net)}
    tie_nets |= {net for (name, pin), joined in pin_nets.items() if name in spares and pin == TIE_OUTPUT
                 and components[name]["master"] == KINDS["tie"][0] + FLAVOUR for net in joined}
    for name, listed_pins in sorted(used.items()):
        if name not in spares:
            used_faults.append("%s is listed but is no spare" % name)
            continue
        signal_pins = {pin for pin, details in pin_list(name).items() if details["use"] not in ("POWER", "GROUND")}
        for pin in sorted(signal_pins - set(listed_pins)):
            used_faults.append("%s/%s is not listed" % (name, pin))
        for pin in sorted(set(listed_pins) - signal_pins):
            used_faults.append("%s has no signal pin %s" % (name, pin))
        for pin, net in sorted(listed_pins.items()):
            if pin not in signal_pins:
                continue
            joined_nets = pin_nets.get((name, pin), [])
            if net in tie_nets:
                used_faults.append("%s/%s is listed on tie net %s" % (name, pin, net))
            elif joined_nets != [net]:
                used_faults.append("%s/%s on %s, listed %s" % (name, pin, " and ".join(joined_nets) or "no net", net))
            elif not [joined for joined in nets[net] if joined != (name, pin)]:
                used_faults.append("%s/%s: %s joins no other pin" % (name, pin, net))
    free = spares - set(used)
    if used:
        report("used cells", used_faults, "%d cells connected as listed, on no tie net: %s" % (
            len(used), " ".join(sorted(used))))

    def good_tie_net(net, group):
        faults = []
        drivers = 0
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                faults.append("%s reaches port %s" % (net, pin))
            elif instance == "*":
                faults.append("%s joins every %s" % (net, pin))
            elif instance in used:
                continue
            elif instance not in spares:
                faults.append("%s reaches %s/%s" % (net, instance, pin))
            elif group_of[instance] != group:
                faults.append("%s reaches %s/%s of another group" % (net, instance, pin))
            else:
                direction = pin_list(instance).get(pin, {}).get("direction")
                if direction == "OUTPUT" and components[instance]["master"] == KINDS["tie"][0] + FLAVOUR \
                        and pin == TIE_OUTPUT:
                    drivers += 1
                elif direction != "INPUT":
                    faults.append("%s is driven by %s/%s" % (net, instance, pin))
        if not drivers:
            faults.append("%s has no tie-low driver" % net)
        return faults

    tie_faults = []
    open_faults = []
    clock_faults = []
    chain_faults = []
    net_faults = {}
    inputs = 0
    outputs = 0
    for name in sorted(free):
        group = group_of[name]
        is_tie = components[name]["master"] == KINDS["tie"][0] + FLAVOUR
        is_flop = components[name]["master"] == KINDS["flop"][0] + FLAVOUR
        for pin, details in sorted(pin_list(name).items()):
            if details["use"] in ("POWER", "GROUND"):
                continue
            joined_nets = pin_nets.get((name, pin), [])
            net = joined_nets[0] if joined_nets else None
            fault = None
            if len(joined_nets) > 1:
                fault = "%s/%s on %s" % (name, pin, " and ".join(joined_nets))

            # Inputs on the group's tie net
            if details["direction"] == "INPUT":
                inputs += 1
                if net is None:
                    fault = "%s/%s open" % (name, pin)
                elif not fault:
                    if net not in net_faults:
                        net_faults[net] = good_tie_net(net, group)
                    if net_faults[net]:
                        fault = "%s/%s on %s" % (name, pin, net)
                if fault:
                    tie_faults.append(fault)
                    if is_flop and details["use"] == "CLOCK":
                        clock_faults.append(fault)
                    elif is_flop:
                        chain_faults.append(fault)

            # Tie output on the group's net
            elif is_tie and pin == TIE_OUTPUT:
                if net is None:
                    tie_faults.append("%s/%s open" % (name, pin))
                elif fault or net != "spare_%d_low" % group:
                    tie_faults.append(fault or "%s/%s drives %s" % (name, pin, net))

            # Other outputs open
            else:
                outputs += 1
                others = [joined for member in joined_nets for joined in nets.get(member, [])
                          if joined != (name, pin)]
                if others:
                    fault = "%s/%s joins %s" % (name, pin, " ".join("/".join(joined) for joined in others[:2]))
                    open_faults.append(fault)
                    if is_flop:
                        chain_faults.append(fault)
    for net, faults in sorted(net_faults.items()):
        tie_faults.extend(faults)
    flops = len([name for name in free if components[name]["master"] == KINDS["flop"][0] + FLAVOUR])
    report("tied inputs", tie_faults if groups else ["no spare groups"],
           "%d inputs on their own group's tie-low net, no other pin on those nets" % inputs)
    report("outputs open", open_faults if groups else ["no spare groups"],
           "%d outputs join no other pin" % outputs)
    report("not on a chain", chain_faults if groups else ["no spare groups"],
           "%d flops with SI and SE on the tie net and QN open" % flops)
    report("not clocked", clock_faults if groups else ["no spare groups"],
           "%d flops with CLK on the tie net" % flops)

    # Reach
    # After an ECO a group reaches only as far as its free logic cells, and a group without one drops out.
    outlines = {}
    spare_area = 0.0
    for name in spares:
        master = masters[components[name]["master"]]
        spare_area += master["size"][0] * master["size"][1]
        if components[name]["x"] is None:
            continue
        if used and (name not in free or components[name]["master"] == KINDS["tie"][0] + FLAVOUR):
            continue
        x0, y0, x1, y1 = box(components[name], master)
        group = group_of[name]
        if group in outlines:
            gx0, gy0, gx1, gy1 = outlines[group]
            outlines[group] = (min(gx0, x0), min(gy0, y0), max(gx1, x1), max(gy1, y1))
        else:
            outlines[group] = (x0, y0, x1, y1)

    functional = 0
    functional_area = 0.0
    unplaced = []
    worst = (-1.0, None, None)
    total = 0.0
    centres = []
    centre_names = []
    for name, entry in components.items():
        master = masters[entry["master"]]
        if name in spares or name in misnamed or not (master["class"] or "").startswith("CORE") \
                or PHYSICAL.match(entry["master"]):
            continue
        functional += 1
        functional_area += master["size"][0] * master["size"][1]
        if entry["x"] is None:
            unplaced.append(name)
            continue
        x0, y0, x1, y1 = box(entry, master)
        cx = (x0 + x1) / 2
        cy = (y0 + y1) / 2
        centres.append((cx, cy))
        centre_names.append(name)
        if not outlines:
            continue
        nearest = (float("inf"), None)
        for group, (gx0, gy0, gx1, gy1) in outlines.items():
            distance = max(gx0 - cx, 0.0, cx - gx1) + max(gy0 - cy, 0.0, cy - gy1)
            if distance < nearest[0]:
                nearest = (distance, group)
        total += nearest[0]
        if nearest[0] > worst[0]:
            worst = (nearest[0], name, nearest[1])

    if not outlines:
        reach_faults = ["no spare groups"]
    elif unplaced:
        reach_faults = ["unplaced %s" % name for name in sorted(unplaced)]
    elif not functional:
        reach_faults = ["no functional cells"]
    elif worst[0] > reach:
        reach_faults = ["worst %s at %.2f um from spare_%d, over %.0f um" % (worst[1], worst[0], worst[2], reach)]
    else:
        reach_faults = []
    passed = ""
    if outlines and functional:
        passed = "worst %s at %.2f um from spare_%d, at most %.0f um" % (worst[1], worst[0], worst[2], reach)
        if used:
            passed += ", over the groups' free logic cells"
    report("reach", reach_faults, passed)

    figures = {
        "groups": len(groups),
        "spare cells": len(spares),
        "spare area": spare_area,
        "functional cells": functional,
        "functional area": functional_area,
        "share": 100.0 * spare_area / (spare_area + functional_area) if spare_area + functional_area else 0.0,
        "worst reach": worst[0] if outlines and functional else None,
        "worst cell": worst[1],
        "worst group": worst[2],
        "mean reach": total / functional if outlines and functional and not unplaced else None,
        "rows": sorted(((group_of[name], name) for name in spares)),
        "inventory": inventory(groups, free, components, masters, centres, centre_names),
        "used cells": len(used),
        "components": components,
        "level": level,
    }
    return results, figures


# FREE CELLS
# Each kind's reach is measured like a group's, from a functional cell's centre to the nearest free cell of
# that kind.
def inventory(groups, free, components, masters, centres, centre_names):
    points = numpy.array(centres, dtype=float).reshape(-1, 2)
    kinds = {}
    for kind in KINDS:
        members = [name for kinds_held in groups.values() for _, name in kinds_held.get(kind, [])]
        boxes = [box(components[name], masters[components[name]["master"]]) for name in members
                 if name in free and components[name]["x"] is not None]
        worst = (None, None)
        if boxes and len(points):
            edges = numpy.array(boxes)
            dx = numpy.maximum(numpy.maximum(edges[None, :, 0] - points[:, None, 0], 0.0),
                               points[:, None, 0] - edges[None, :, 2])
            dy = numpy.maximum(numpy.maximum(edges[None, :, 1] - points[:, None, 1], 0.0),
                               points[:, None, 1] - edges[None, :, 3])
            nearest = (dx + dy).min(axis=1)
            farthest = int(nearest.argmax())
            worst = (float(nearest[farthest]), centre_names[farthest])
        kinds[kind] = {"total": len(members), "free": len([name for name in members if name in free]),
                       "groups": len({group for group, held in groups.items()
                                      if any(name in free for _, name in held.get(kind, []))}),
                       "worst": worst}
    rows = []
    for group, held in sorted(groups.items()):
        boxes = [box(components[name], masters[components[name]["master"]]) for members in held.values()
                 for _, name in members if components[name]["x"] is not None]
        centre = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                  (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2) if boxes else (None, None)
        counts = {kind: len([name for _, name in held.get(kind, []) if name in free]) for kind in KINDS}
        rows.append((group, centre, counts, sum(len(members) for members in held.values()) - sum(counts.values())))
    return {"kinds": kinds, "groups": rows}


# OUTPUTS
def print_figures(level, path, figures):
    print("%s figures from %s" % (level, path))
    print("  groups                    %d" % figures["groups"])
    print("  spare cells               %d" % figures["spare cells"])
    print("  spare area                %.2f um2" % figures["spare area"])
    print("  functional cells          %d" % figures["functional cells"])
    print("  functional area           %.2f um2" % figures["functional area"])
    print("  spare share of cell area  %.2f%% (spare over spare plus functional)" % figures["share"])
    if figures["worst reach"] is not None:
        print("  worst reach               %.2f um (%s, spare_%d)" % (
            figures["worst reach"], figures["worst cell"], figures["worst group"]))
    if figures["mean reach"] is not None:
        print("  mean reach                %.2f um" % figures["mean reach"])
    if figures["used cells"]:
        print("  used cells                %d" % figures["used cells"])
        print("  free cells by kind        %s" % ", ".join(
            "%d of %d %s" % (details["free"], details["total"], kind)
            for kind, details in figures["inventory"]["kinds"].items()))


def write_inventory(path, figures):
    with open(path + ".tmp", "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["group", "x_um", "y_um"] + ["free_%s" % kind for kind in KINDS] + ["used"])
        for group, (x, y), counts, used in figures["inventory"]["groups"]:
            writer.writerow(["spare_%d" % group, "%.3f" % x, "%.3f" % y] + [counts[kind] for kind in KINDS] + [used])
    return path + ".tmp"


def write_inventory_report(path, def_path, used_path, figures):
    sources = " and ".join(os.path.relpath(source) for source in (def_path, used_path) if source)
    lines = [".. Generated by scripts/check_spares.py from %s." % sources, "   Do not edit by hand.", "",
             ".. list-table::", "   :header-rows: 1", "   :widths: 14 22 16 22 26", "",
             "   * - kind", "     - cell", "     - free of all", "     - groups with a free one",
             "     - worst reach (um)"]
    for kind, details in figures["inventory"]["kinds"].items():
        worst = "%.2f" % details["worst"][0] if details["worst"][0] is not None else "none free"
        lines += ["   * - %s" % kind, "     - %s" % (KINDS[kind][0] + FLAVOUR),
                  "     - %d of %d" % (details["free"], details["total"]),
                  "     - %d of %d" % (details["groups"], figures["groups"]), "     - %s" % worst]
    with open(path + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path + ".tmp"


def write_table(path, figures):
    components = figures["components"]
    with open(path + ".tmp", "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["instance", "cell", "x_um", "y_um", "orientation"])
        for _, name in figures["rows"]:
            entry = components[name]
            writer.writerow([name, entry["master"], "%.3f" % entry["x"], "%.3f" % entry["y"], entry["orient"]])
    return path + ".tmp"


def write_report(path, levels, reach):
    lines = [".. Generated by scripts/check_spares.py from %s." %
             " and ".join(os.path.relpath(def_path) for _, def_path, _ in levels), "   Do not edit by hand.", ""]
    lines += [".. list-table::", "   :header-rows: 1", "   :widths: %s" % " ".join(
        ["40"] + [str(60 // len(levels))] * len(levels)), ""]
    rows = [("figure", [level for level, _, _ in levels])]
    rows.append(("spare groups", ["%d" % figures["groups"] for _, _, figures in levels]))
    rows.append(("spare cells", ["%d" % figures["spare cells"] for _, _, figures in levels]))
    rows.append(("spare area (um2)", ["%.2f" % figures["spare area"] for _, _, figures in levels]))
    rows.append(("functional cells", ["{:,}".format(figures["functional cells"]) for _, _, figures in levels]))
    rows.append(("functional cell area (um2)", ["{:,.2f}".format(figures["functional area"])
                                                for _, _, figures in levels]))
    rows.append(("spare share of spare and functional cell area", ["%.2f%%" % figures["share"]
                                                                    for _, _, figures in levels]))
    rows.append(("worst reach (um, at most %.0f)" % reach, ["%.2f" % figures["worst reach"]
                                                            for _, _, figures in levels]))
    rows.append(("mean reach (um)", ["%.2f" % figures["mean reach"] for _, _, figures in levels]))
    for label, values in rows:
        lines.append("   * - %s" % label)
        lines += ["     - %s" % value for value in values]
    with open(path + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path + ".tmp"


def pairs(entries):
    result = []
    for entry in entries:
        if "=" in entry:
            result.append(tuple(entry.split("=", 1)))
        else:
            result.append((None, entry))
    return result


def main():
    parser = argparse.ArgumentParser(description="Check the spare-cell groups of placed or routed DEFs.")
    parser.add_argument("defs", nargs="+", help="LEVEL=DEF, or a DEF alone to take the level from its DESIGN line")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and block LEFs, for sizes and pins")
    parser.add_argument("--reach", type=float, required=True, help="the specification's reach in um")
    parser.add_argument("--table", action="append", default=[],
                        help="FILE, or LEVEL=FILE with several DEFs: the spare table (written on a pass only)")
    parser.add_argument("--report", help="rst table of every level's figures (written on a pass only)")
    parser.add_argument("--used", action="append", default=[],
                        help="FILE, or LEVEL=FILE with several DEFs: the spares that an ECO connected, one a line, "
                             "as INSTANCE PIN=NET ...")
    parser.add_argument("--inventory", action="append", default=[],
                        help="FILE, or LEVEL=FILE: free cells by group as CSV (written on a pass only)")
    parser.add_argument("--inventory-report", action="append", default=[],
                        help="FILE, or LEVEL=FILE: free cells and worst reach by kind as rst (written on a pass only)")
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef)
    except Unreadable as error:
        print("FAIL read: %s" % error)
        return 1

    failures = 0
    levels = []
    used_files = {}
    labels = [level for level, _ in pairs(arguments.defs)]
    for level, path in pairs(arguments.used):
        if (level is None and len(arguments.defs) != 1) or (level is not None and level not in labels) \
                or level in used_files:
            print("FAIL used list: %s names no single level" % (level or path))
            failures += 1
        else:
            used_files[level] = path
    for level, path in pairs(arguments.defs):
        used_path = used_files.get(level, used_files.get(None))
        used = None
        if used_path:
            try:
                used = read_used(used_path)
            except Unreadable as error:
                print("FAIL %s used list: %s" % (level or path, error))
                failures += 1
                continue
        results, figures = check_level(level, path, masters, arguments.reach, used)
        for verdict, line in results:
            print("%s %s" % (verdict, line))
            failures += verdict == "FAIL"
        if figures:
            print_figures(figures["level"], path, figures)
            figures["used path"] = used_path
            levels.append((figures["level"], path, figures))

    outputs = []
    tables = pairs(arguments.table)
    for level, path in tables:
        matches = [entry for entry in levels if level is None or entry[0] == level]
        if (level is None and len(arguments.defs) != 1) or len(matches) != 1:
            print("FAIL table: %s names no single level that was read" % (level or path))
            failures += 1
        elif not failures:
            outputs.append((write_table(path, matches[0][2]), path))
    if arguments.report and not failures:
        outputs.append((write_report(arguments.report, levels, arguments.reach), arguments.report))
    inventories = [(write_inventory, entry) for entry in pairs(arguments.inventory)]
    inventories += [(write_inventory_report, entry) for entry in pairs(arguments.inventory_report)]
    for writer, (level, path) in inventories:
        matches = [entry for entry in levels if level is None or entry[0] == level]
        if (level is None and len(arguments.defs) != 1) or len(matches) != 1:
            print("FAIL inventory: %s names no single level that was read" % (level or path))
            failures += 1
        elif not failures and writer is write_inventory:
            outputs.append((writer(path, matches[0][2]), path))
        elif not failures:
            _, def_path, figures = matches[0]
            outputs.append((writer(path, def_path, figures["used path"], figures), path))
    if failures and (tables or arguments.report or inventories):
        print("tables and report not written, because a check failed")
    for temporary, path in outputs:
        if failures:
            os.remove(temporary)
        else:
            os.replace(temporary, path)
            print("wrote %s" % path)

    print("%s: spare cells of %s" % ("FAIL" if failures else "PASS", ", ".join(label for label, _, _ in levels)
                                     or " ".join(arguments.defs)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
