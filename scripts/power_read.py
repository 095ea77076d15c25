#!/usr/bin/env python3

import argparse
import gzip
import json
import os
import re
import sys

TILES = ("u_tile_nw", "u_tile_ne", "u_tile_sw", "u_tile_se")
PARTS = TILES + ("spine",)
LOADS = ("line", "idle")
WINDOWS = ("steady", "pass")
EPOCHS = (1024, 8192, 65536, 1048576)
TARGET_EPOCH = 65536
TARGETS = {"line": 0.35, "idle": 0.70}
FIGURES = ("macro_read", "macro_write", "macro_other", "clock", "register", "logic", "leakage", "total")
TOOL_GROUPS = {"Sequential": ("register",), "Combinational": ("logic",), "Clock": ("clock_tree", "clock_gate"),
               "Macro": ("macro", "left_out"), "Pad": ()}
TIME_UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}


class Failure(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_text(path, what):
    if not os.path.isfile(path):
        raise Failure("no %s: %s" % (what, path))
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# SAIF
TOKEN = re.compile(r"\s*(?:(\()|(\))|(\"[^\"]*\")|((?:\\.|[^\s()\\\"])+))")


def parse_saif(path):
    text = read_text(path, "activity file")
    stack = [[]]
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            raise Failure("%s: can't read the activity file at offset %d" % (path, position))
        position = match.end()
        if match.group(1):
            stack.append([])
        elif match.group(2):
            if len(stack) < 2:
                raise Failure("%s: unbalanced ')' at offset %d" % (path, match.start()))
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append((match.group(3) or match.group(4)).strip('"'))
    if len(stack) != 1 or len(stack[0]) != 1 or not stack[0][0] or stack[0][0][0] != "SAIFILE":
        raise Failure("%s: not one complete SAIFILE" % path)
    return stack[0][0]


def saif_header(saif, path):
    header = {}
    for item in saif[1:]:
        if isinstance(item, list) and item and item[0] in ("TIMESCALE", "DURATION"):
            header[item[0]] = "".join(item[1:])
    scale = re.fullmatch(r"(\d+)(fs|ps|ns|us)", header.get("TIMESCALE", ""))
    if not scale or not re.fullmatch(r"\d+", header.get("DURATION", "")):
        raise Failure("%s: no TIMESCALE or DURATION that can be read" % path)
    return int(header["DURATION"]) * int(scale.group(1)) * TIME_UNITS[scale.group(2)]


def saif_instances(scope):
    return {unescape(item[1]): item for item in scope[2:] if isinstance(item, list) and item[0] == "INSTANCE"}


def saif_nets(scope, path):
    nets = {}
    for block in scope[2:]:
        if not isinstance(block, list) or block[0] != "NET":
            continue
        for entry in block[1:]:
            values = {}
            if isinstance(entry, list) and entry and isinstance(entry[0], str):
                values = {field[0]: field[1] for field in entry[1:]
                          if isinstance(field, list) and len(field) == 2 and re.fullmatch(r"\d+", field[1])}
            if not all(key in values for key in ("T0", "T1", "TC")):
                raise Failure("%s: net entry not read: %s" % (path, str(entry)[:120]))
            nets[unescape(entry[0])] = {key: int(value) for key, value in values.items()}
    return nets


def find_scope(saif, path, names):
    scope = ["INSTANCE", ""] + saif[1:]
    for depth, name in enumerate(names):
        children = saif_instances(scope)
        if name not in children:
            raise Failure("%s: no instance %s" % (path, "/".join(names[:depth + 1])))
        scope = children[name]
    return scope


# BENCH LOG
def read_bench_log(path):
    text = read_text(path, "simulation log")
    if not re.search(r"^POWER READ STIMULUS PASS", text, re.M):
        failed = re.findall(r"^.*FAIL.*$", text, re.M)
        raise Failure("%s: the stimulus did not pass%s" % (path, (": " + failed[0]) if failed else ""))
    window = re.search(r"^window: load (\w+), window (\w+), start (\d+) ps, end (\d+) ps, cycles (\d+), "
                       r"epoch change at cycle (-?\d+)$", text, re.M)
    stream = re.search(r"^stream: frames (\d+), verdicts (\d+), drops (\d+)$", text, re.M)
    if not window or not stream:
        raise Failure("%s: no window or stream line" % path)
    record = {"load": window.group(1), "window": window.group(2), "start_ps": int(window.group(3)),
              "end_ps": int(window.group(4)), "cycles": int(window.group(5)),
              "epoch_change_cycle": int(window.group(6)),
              "stream": dict(zip(("frames", "verdicts", "drops"), map(int, stream.groups()))), "tiles": {}}
    for tile in TILES:
        line = re.search(r"^tile %s: slots (\d+), scrub slots (\d+), examined (\d+), hits (\d+), inserts (\d+)$"
                         % tile, text, re.M)
        if not line:
            raise Failure("%s: no line for tile %s" % (path, tile))
        record["tiles"][tile] = dict(zip(("slots", "scrub_slots", "examined", "hits", "inserts"),
                                         map(int, line.groups())))
    return record


def command_activity(arguments):
    record = read_bench_log(arguments.log)
    saif = parse_saif(arguments.saif)
    duration = saif_header(saif, arguments.saif)
    window = record["end_ps"] - record["start_ps"]
    if abs(duration - window) > 2:
        raise Failure("%s: the activity covers %g ps, the window %d ps" % (arguments.saif, duration, window))
    if abs(record["cycles"] * arguments.period_ps - window) > 2:
        raise Failure("%s: %d cycles do not fill the window of %d ps" % (arguments.log, record["cycles"], window))
    record["duration_ps"] = duration
    record["nets"] = {}
    record["unknown_nets"] = {}

    top = find_scope(saif, arguments.saif, arguments.scope.split("/"))
    tiles = saif_instances(top)
    scopes = {"spine": top}
    for tile in TILES:
        if tile not in tiles:
            raise Failure("%s: no tile instance %s under %s" % (arguments.saif, tile, arguments.scope))
        scopes[tile] = tiles[tile]

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "pulses.tsv"), "w") as pulses:
        for part in PARTS:
            nets = saif_nets(scopes[part], arguments.saif)
            if not nets:
                raise Failure("%s: no nets for %s" % (arguments.saif, part))
            with open(os.path.join(arguments.out, part + ".tsv"), "w") as table:
                for name, values in sorted(nets.items()):
                    known = values["T0"] + values["T1"]
                    duty = values["T1"] / known if known else 0.0
                    toggles = values["TC"] * arguments.period_ps / duration
                    table.write("%s\t%.6g\t%.6g\n" % (name, toggles, duty))
            record["nets"][part] = len(nets)
            record["unknown_nets"][part] = sum(1 for values in nets.values() if values.get("TX", 0) > 0)
            if part == "spine":
                continue
            macros = 0
            for name, scope in sorted(saif_instances(scopes[part]).items()):
                ports = saif_nets(scope, arguments.saif)
                if "rclk" in ports and "wclk" in ports:
                    pulses.write("%s\t%s\t%d\t%d\n" % (part, name, ports["rclk"]["TC"], ports["wclk"]["TC"]))
                    macros += 1
            if macros == 0:
                raise Failure("%s: no macro clock pins under %s" % (arguments.saif, part))

    with open(os.path.join(arguments.out, "window.json"), "w") as handle:
        json.dump(record, handle, indent=1, sort_keys=True)
    print("activity %s %s: %d cycles, %s nets" % (record["load"], record["window"], record["cycles"],
                                                 ", ".join("%s %d" % (part, record["nets"][part]) for part in PARTS)))
    return 0


# LIBERTY
def liberty_block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise Failure("unbalanced Liberty group at offset %d" % start)


def macro_energies(paths):
    energies = {}
    for path in paths:
        text = read_text(path, "macro Liberty")
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if not cell:
            raise Failure("%s: no cell" % path)
        load_unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
        voltage = re.search(r"voltage_unit\s*:\s*\"1V\"", text)
        if not load_unit or load_unit.group(1).lower() != "pf" or not voltage:
            raise Failure("%s: energy is not in pJ (1 pF and 1 V units)" % path)
        leakage_unit = re.search(r"leakage_power_unit\s*:\s*\"1(\w+)\"", text)
        leakage = re.search(r"(?<!\w)cell_leakage_power\s*:\s*([\d.eE+-]+)", text)
        if not leakage_unit or not leakage or leakage_unit.group(1) not in ("uW", "nW", "pW"):
            raise Failure("%s: no cell leakage that can be read" % path)
        figures = {"leakage_uw": float(leakage.group(1)) * {"uW": 1.0, "nW": 1e-3, "pW": 1e-6}[leakage_unit.group(1)]}
        for pin in ("rclk", "wclk"):
            found = re.search(r"\bpin\s*\(\s*%s\s*\)" % pin, text)
            if not found:
                raise Failure("%s: no pin %s" % (path, pin))
            block = liberty_block(text, found.start())
            for edge in ("rise", "fall"):
                table = re.search(r"%s_power\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]*)\"" % edge, block, re.S)
                if not table:
                    raise Failure("%s: no %s_power on %s" % (path, edge, pin))
                values = {float(value) for value in table.group(1).split(",")}
                if len(values) != 1:
                    raise Failure("%s: the %s energy of %s depends on the slew, so pulses can't price it" %
                                  (path, edge, pin))
                figures["%s_%s_pj" % (pin, edge)] = values.pop()
        energies[cell.group(1)] = figures
    return energies


# REPORTS OF ONE PART
def read_part(folder):
    summary = {}
    for line in read_text(os.path.join(folder, "summary.txt"), "power summary").splitlines():
        match = re.fullmatch(r"([a-z ]+) (\S+)", line)
        if not match:
            raise Failure("%s/summary.txt: line not read: %s" % (folder, line))
        summary[match.group(1)] = match.group(2)
    for key in ("design", "nets", "nets matched", "pins", "pins user", "pins clock"):
        if key not in summary:
            raise Failure("%s/summary.txt: no %s" % (folder, key))

    classes = {}
    for line in read_text(os.path.join(folder, "classes.tsv"), "class table").splitlines():
        fields = line.split("\t")
        if len(fields) != 3 or fields[2] not in ("macro", "clock_tree", "clock_gate", "register", "logic", "left_out"):
            raise Failure("%s/classes.tsv: line not read: %s" % (folder, line))
        classes[fields[0]] = (fields[1], fields[2])

    try:
        groups = json.loads(read_text(os.path.join(folder, "groups.json"), "power groups"))
        instances = json.loads(read_text(os.path.join(folder, "instances.json"), "instance power"))
        power = {unescape(item["name"]): (float(item["internal"]), float(item["switching"]), float(item["leakage"]))
                 for item in instances}
        tool_groups = {group: float(groups[group]["total"]) for group in TOOL_GROUPS}
    except (ValueError, KeyError, TypeError) as error:
        raise Failure("%s: power report not read: %s" % (folder, error))
    clocks = {}
    for line in read_text(os.path.join(folder, "macro_clocks.tsv"), "macro clock table").splitlines():
        fields = line.split("\t")
        try:
            clocks[(fields[0], fields[1])] = (float(fields[2]), fields[4])
        except (ValueError, IndexError):
            raise Failure("%s/macro_clocks.tsv: line not read: %s" % (folder, line))
    if set(power) != set(classes):
        missing = sorted(set(classes) ^ set(power))
        raise Failure("%s: instances differ between the power and class reports, e.g. %s" % (folder, missing[0]))
    return summary, classes, power, tool_groups, clocks


def part_figures(folder, part, window, pulses, energies, minimum_annotated):
    summary, classes, power, tool_groups, clocks = read_part(folder)
    pins = int(summary["pins"])
    annotated = int(summary["pins user"]) + int(summary["pins clock"])
    share = 100.0 * annotated / pins if pins else 0.0
    if share < minimum_annotated:
        raise Failure("%s: %d of %d pins annotated (%.1f%%, at least %g%%)" % (folder, annotated, pins, share,
                                                                            minimum_annotated))

    sums = {}
    for name, (master, kind) in classes.items():
        internal, switching, leakage = power[name]
        entry = sums.setdefault(kind, [0.0, 0.0, 0.0])
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage
    for group, kinds in TOOL_GROUPS.items():
        ours = sum(sum(sums.get(kind, [0.0])) for kind in kinds)
        if abs(ours - tool_groups[group]) > 1e-9 + 1e-4 * abs(tool_groups[group]):
            raise Failure("%s: the %s group is %.6g W in the report and %.6g W by class" % (folder, group,
                                                                                       tool_groups[group], ours))

    duration = window["duration_ps"]
    read_mw = 0.0
    write_mw = 0.0
    reads = 0.0
    writes = 0.0
    macros = sorted(name for name, (master, kind) in classes.items() if kind == "macro")
    counted = pulses.get(part, {})
    if sorted(counted) != macros:
        raise Failure("%s: the macros with clock pulses in the activity differ from the netlist's %d macros" %
                      (folder, len(macros)))
    for name in macros:
        master = classes[name][0]
        if master not in energies:
            raise Failure("%s: no Liberty energy for %s" % (folder, master))
        read_toggles, write_toggles = counted[name]
        for port, toggles in (("rclk", read_toggles), ("wclk", write_toggles)):
            density, origin = clocks.get((name, port), (None, None))
            if density is None or origin != "user" or abs(density * duration * 1e-12 - toggles) > 0.01 * toggles + 2:
                raise Failure("%s: %s/%s is analysed at %s transitions a second (%s), where the simulation gives %d "
                              "in %g ps" % (folder, name, port, density, origin, toggles, duration))
        energy = energies[master]
        reads += read_toggles / 2.0
        writes += write_toggles / 2.0
        read_mw += read_toggles / 2.0 * (energy["rclk_rise_pj"] + energy["rclk_fall_pj"]) / duration * 1e3
        write_mw += write_toggles / 2.0 * (energy["wclk_rise_pj"] + energy["wclk_fall_pj"]) / duration * 1e3

    def dynamic(*kinds):
        return sum(sums.get(kind, [0.0, 0.0, 0.0])[0] + sums.get(kind, [0.0, 0.0, 0.0])[1] for kind in kinds) * 1e3

    macro_dynamic = dynamic("macro")
    if read_mw + write_mw > macro_dynamic * 1.001 + 1e-6:
        raise Failure("%s: the macro clock pulses price at %.3f mW, more than the %.3f mW reported" %
                      (folder, read_mw + write_mw, macro_dynamic))
    figures = {
        "macro_read": read_mw,
        "macro_write": write_mw,
        "macro_other": macro_dynamic - read_mw - write_mw,
        "clock": dynamic("clock_tree", "clock_gate"),
        "register": dynamic("register"),
        "logic": dynamic("logic"),
        "leakage": sum(entry[2] for kind, entry in sums.items() if kind != "left_out") * 1e3,
    }
    figures["total"] = sum(figures[name] for name in FIGURES[:-1])
    figures["macro_leakage"] = sums.get("macro", [0.0, 0.0, 0.0])[2] * 1e3
    figures["clock_gate"] = dynamic("clock_gate")
    figures["read_pulses"] = reads
    figures["write_pulses"] = writes
    figures["macros"] = len(macros)
    figures["pins"] = pins
    figures["pins_annotated"] = annotated

    registers = {}
    for name, (master, kind) in classes.items():
        if kind != "register":
            continue
        group = re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_.*$", "", name))
        internal, switching, leakage = power[name]
        entry = registers.setdefault(group, [0, 0.0])
        entry[0] += 1
        entry[1] += (internal + switching) * 1e3
    return figures, registers


def read_pulses(folder):
    pulses = {}
    for line in read_text(os.path.join(folder, "pulses.tsv"), "pulse table").splitlines():
        fields = line.split("\t")
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            raise Failure("%s/pulses.tsv: line not read: %s" % (folder, line))
        pulses.setdefault(fields[0], {})[fields[1]] = (int(fields[2]), int(fields[3]))
    return pulses


# TABLES
def rounded(value):
    if isinstance(value, float):
        return round(value, 4)
    if isinstance(value, dict):
        return {key: rounded(item) for key, item in value.items()}
    if isinstance(value, list):
        return [rounded(item) for item in value]
    return value


def print_table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    print()
    print(title)
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))


def command_report(arguments):
    energies = macro_energies(arguments.macro_lib)
    for master, energy in sorted(energies.items()):
        print("Liberty %s: rclk %.3f pJ rise and %.3f pJ fall, wclk %.3f pJ rise and %.3f pJ fall, "
              "%.1f uW leakage" % (master, energy["rclk_rise_pj"], energy["rclk_fall_pj"], energy["wclk_rise_pj"],
                                  energy["wclk_fall_pj"], energy["leakage_uw"]))

    inputs = [os.path.relpath(path, arguments.build) if arguments.build else path for path in arguments.inputs]
    results = {"generated": arguments.generated, "period_ps": arguments.period_ps, "inputs": inputs,
               "liberty": energies, "sets": {}, "loads": {}}
    register_groups = {}
    for load in LOADS:
        for window_name in WINDOWS:
            name = "%s_%s" % (load, window_name)
            folder = os.path.join(arguments.work, name)
            window = json.loads(read_text(os.path.join(folder, "activity", "window.json"), "window record"))
            if window.get("load") != load or window.get("window") != window_name:
                raise Failure("%s: the window record is of another run" % folder)
            pulses = read_pulses(os.path.join(folder, "activity"))
            parts = {}
            for part in PARTS:
                parts[part], registers = part_figures(os.path.join(folder, part), part, window, pulses, energies,
                                                      arguments.min_annotated)
                if window_name == "steady":
                    side = "tiles" if part in TILES else "spine"
                    for group, (count, mw) in registers.items():
                        entry = register_groups.setdefault((side, group), {"flops": 0})
                        entry["flops"] = max(entry["flops"], count)
                        entry[load] = entry.get(load, 0.0) + mw
            parts["block"] = {key: sum(parts[part][key] for part in PARTS) for key in parts["spine"]}
            results["sets"][name] = {"cycles": window["cycles"], "duration_ns": window["duration_ps"] / 1e3,
                                     "epoch_change_cycle": window["epoch_change_cycle"], "stream": window["stream"],
                                     "tiles": window["tiles"], "parts": parts}

            rows = [[part] + ["%.2f" % parts[part][key] for key in FIGURES] for part in PARTS + ("block",)]
            print_table("%s, %s window: %d cycles (%.1f ns), mW at TT" % (load, window_name, window["cycles"],
                                                                         window["duration_ps"] / 1e3),
                        ["part", "macro read", "macro write", "macro other", "clock tree", "registers", "logic",
                         "leakage", "total"], rows)
            rows = []
            for tile in TILES:
                counts = window["tiles"][tile]
                rows.append([tile, "%d" % parts[tile]["read_pulses"], "%d" % parts[tile]["write_pulses"],
                             "%.2f" % ((parts[tile]["read_pulses"] + parts[tile]["write_pulses"]) / window["cycles"]),
                             "%.2f" % parts[tile]["clock_gate"], counts["scrub_slots"], counts["examined"],
                             counts["hits"], counts["inserts"], "%d of %d" % (parts[tile]["pins_annotated"],
                                                                           parts[tile]["pins"])])
            rows.append(["spine", "", "", "", "", "", "", "", "", "%d of %d" % (parts["spine"]["pins_annotated"],
                                                                             parts["spine"]["pins"])])
            print_table("%s, %s window: macro clock pulses and slots (frames %d, verdicts %d, drops %d)" % (
                load, window_name, window["stream"]["frames"], window["stream"]["verdicts"], window["stream"]["drops"]),
                ["part", "read pulses", "write pulses", "pulses a cycle", "clock gates mW", "scrub slots",
                 "examined", "hits", "inserts", "pins annotated"], rows)

        steady = results["sets"][load + "_steady"]
        passing = results["sets"][load + "_pass"]
        steady_mw = steady["parts"]["block"]["total"]
        pass_mw = passing["parts"]["block"]["total"]
        pass_energy_nj = (pass_mw - steady_mw) * passing["duration_ns"] / 1e3
        epochs = {str(epoch): steady_mw + pass_energy_nj * 1e3 / (epoch * arguments.period_ps / 1e3)
                  for epoch in EPOCHS}
        results["loads"][load] = {"steady_mw": steady_mw, "pass_window_mw": pass_mw,
                                  "pass_window_ns": passing["duration_ns"], "pass_energy_nj": pass_energy_nj,
                                  "epochs": epochs}

    rows = []
    for load in LOADS:
        figures = results["loads"][load]
        rows.append([load, "%.1f" % figures["steady_mw"], "%.1f" % figures["pass_window_mw"],
                     "%.0f" % figures["pass_window_ns"], "%.2f" % figures["pass_energy_nj"]] +
                    ["%.1f" % figures["epochs"][str(epoch)] for epoch in EPOCHS])
    print_table("Block power against epoch length, mW at TT",
                ["load", "steady", "pass window", "pass ns", "pass nJ"] + ["epoch %d" % epoch for epoch in EPOCHS],
                rows)

    rows = []
    ordered = sorted(register_groups.items(), key=lambda item: -item[1].get("idle", 0.0))
    for (side, group), entry in ordered[:arguments.register_groups]:
        rows.append([side, group, entry["flops"], "%.2f" % entry.get("line", 0.0), "%.2f" % entry.get("idle", 0.0)])
    print_table("Register groups by steady idle power (tiles summed over four instances), mW",
                ["part", "group", "flops a part", "line", "idle"], rows)

    if arguments.json:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.json)), exist_ok=True)
        with open(arguments.json, "w") as handle:
            json.dump(rounded(results), handle, indent=1, sort_keys=True)
            handle.write("\n")

    status = 0
    if arguments.reference:
        reference = json.loads(read_text(arguments.reference, "reference figures"))
        rows = []
        for load in LOADS:
            try:
                before = float(reference["loads"][load]["epochs"][str(TARGET_EPOCH)])
            except (KeyError, TypeError, ValueError):
                raise Failure("%s: no %s figure at %d-cycle epochs" % (arguments.reference, load, TARGET_EPOCH))
            now = results["loads"][load]["epochs"][str(TARGET_EPOCH)]
            saving = 1.0 - now / before
            met = saving >= TARGETS[load]
            rows.append([load, "%.1f" % before, "%.1f" % now, "%.1f%%" % (100.0 * saving),
                         "%.0f%%" % (100.0 * TARGETS[load]), "met" if met else "missed"])
            if arguments.targets and not met:
                print("FAIL: %s block power %.1f mW is %.1f%% below the reference's %.1f mW, under the %.0f%% target"
                      % (load, now, 100.0 * saving, before, 100.0 * TARGETS[load]))
                status = 1
        print_table("Against %s at %d-cycle epochs (targets %s)" % (arguments.reference, TARGET_EPOCH,
                                                                      "checked" if arguments.targets else "not checked"),
                    ["load", "reference mW", "this run mW", "below reference", "target", "status"], rows)
    print()
    print("%s power read: line rate %.1f mW, idle %.1f mW at %d-cycle epochs" % (
        "FAIL" if status else "PASS", results["loads"]["line"]["epochs"][str(TARGET_EPOCH)],
        results["loads"]["idle"]["epochs"][str(TARGET_EPOCH)], TARGET_EPOCH))
    return status


# SIGN-OFF WORKLOAD
def command_signoff(arguments):
    def breakdown(instances_path, classes_path):
        classes = {}
        for line in read_text(classes_path, "class table").splitlines():
            fields = line.split("\t")
            if len(fields) != 3:
                raise Failure("%s: line not read: %s" % (classes_path, line))
            classes[fields[0]] = fields[2]
        lines = read_text(instances_path, "instance power table").splitlines()
        if not lines or lines[0].split("\t")[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            raise Failure("%s: no header that can be read" % instances_path)
        figures = dict.fromkeys(("macro", "clock", "register", "logic", "leakage", "total"), 0.0)
        for line in lines[1:]:
            fields = line.split("\t")
            try:
                internal, switching, leakage = (float(value) * 1e3 for value in fields[2:5])
            except (ValueError, IndexError):
                raise Failure("%s: line not read: %s" % (instances_path, line))
            name = unescape(fields[0])
            kind = classes.get(name)
            if kind is None:
                if internal + switching + leakage != 0.0:
                    raise Failure("%s: %s draws power and is not in %s" % (instances_path, name, classes_path))
                continue
            if kind == "left_out":
                continue
            kind = "clock" if kind in ("clock_tree", "clock_gate") else kind
            figures[kind] += internal + switching
            figures["leakage"] += leakage
            figures["total"] += internal + switching + leakage
        return figures

    tile = breakdown(arguments.tile_instances, arguments.tile_classes)
    spine = breakdown(arguments.top_instances, arguments.top_classes)
    block = {key: arguments.tiles * tile[key] + spine[key] for key in tile}
    keys = ("macro", "clock", "register", "logic", "leakage", "total")
    print_table("Sign-off workloads by class, mW at TT (each tile at its own bench's power)",
                ["part"] + list(keys),
                [["tile"] + ["%.2f" % tile[key] for key in keys], ["spine"] + ["%.2f" % spine[key] for key in keys],
                 ["block"] + ["%.2f" % block[key] for key in keys]])
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    activity = commands.add_parser("activity", help="net tables and macro pulses of one window")
    activity.add_argument("--saif", required=True)
    activity.add_argument("--log", required=True, help="the stimulus's simulation log")
    activity.add_argument("--scope", default="power_read_tb/dut")
    activity.add_argument("--period-ps", type=float, default=750.0)
    activity.add_argument("--out", required=True)

    report = commands.add_parser("report", help="breakdown, epoch table, figures and comparison")
    report.add_argument("--work", required=True)
    report.add_argument("--macro-lib", nargs="+", required=True)
    report.add_argument("--period-ps", type=float, default=750.0)
    report.add_argument("--min-annotated", type=float, default=95.0, help="percent of cell pins")
    report.add_argument("--json")
    report.add_argument("--generated", default="")
    report.add_argument("--inputs", nargs="*", default=[])
    report.add_argument("--build", help="folder that the inputs are named from")
    report.add_argument("--reference")
    report.add_argument("--targets", action="store_true")
    report.add_argument("--register-groups", type=int, default=14)

    signoff = commands.add_parser("signoff", help="class breakdown of the sign-off command's power tables")
    signoff.add_argument("--tile-instances", required=True)
    signoff.add_argument("--top-instances", required=True)
    signoff.add_argument("--tile-classes", required=True)
    signoff.add_argument("--top-classes", required=True)
    signoff.add_argument("--tiles", type=int, default=4)

    arguments = parser.parse_args()
    try:
        return {"activity": command_activity, "report": command_report, "signoff": command_signoff}[
            arguments.command](arguments)
    except Failure as failure:
        print("FAIL: %s" % failure)
        return 1


if __name__ == "__main__":
    sys.exit(main())
