#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import re
import sys

MAX_TOTAL_PERCENT = 3.0
RAILS = ("VDD", "VSS")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def level_drops(path):
    """The static drop on each rail, in percent of the supply, from one level's sign-off report."""
    with open(path) as handle:
        report = json.load(handle)
    if "ir_drop_pct" not in report.get("figures", {}):
        raise ValueError("no figure ir_drop_pct (the ir check did not run or did not finish)")
    worst = float(report["figures"]["ir_drop_pct"])

    # A report of an older layout says nothing about this one.
    for name, recorded in report.get("inputs", {}).items():
        if name.endswith((".def", ".odb")):
            if not os.path.isfile(name):
                raise ValueError("the layout it was run on, %s, is gone" % name)
            if digest(name) != recorded:
                raise ValueError("it was run on an older %s" % name)

    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if match:
            value = re.match(r"\s*([-+0-9.eE]+)", item.get("text", ""))
            if not value:
                raise ValueError("the item %s has no figure: %r" % (item["name"], item.get("text")))
            drops[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ValueError("no drop for %s" % ", ".join(missing))
    if abs(max(drops.values()) - worst) > 1e-3:
        raise ValueError("ir_drop_pct %.4g is not the worst rail's %.4g" % (worst, max(drops.values())))
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="the tile's report.json")
    parser.add_argument("--top", required=True, help="the top's report.json")
    arguments = parser.parse_args()

    levels = {}
    for level, path in (("lane_tile", arguments.tile), ("flood_detector", arguments.top)):
        try:
            levels[level] = level_drops(path)
        except (OSError, ValueError, KeyError, TypeError) as error:
            print("FAIL %s: %s: %s" % (level, path, error))
    if len(levels) != 2:
        print("FAIL: IR split")
        return 1

    failures = 0
    for rail in RAILS:
        tile = levels["lane_tile"][rail]
        top = levels["flood_detector"][rail]
        ok = tile + top <= MAX_TOTAL_PERCENT
        failures += 0 if ok else 1
        print("%s %s: tile %.3f%% + top %.3f%% = %.3f%% (at most %.1f%%)" % (
            "pass" if ok else "FAIL", rail, tile, top, tile + top, MAX_TOTAL_PERCENT))
    print("%s: IR split" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
