#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

MAX_SLVT_PERCENT = 25.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")


def count_flavours(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    counts = {name: 0 for name in FLAVOURS.values()}
    others = 0
    entries = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(entries) != int(section.group(1)):
        raise ValueError("COMPONENTS announces %s entries and holds %d" % (section.group(1), len(entries)))
    for master in entries:
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", master)
        if not match:
            others += 1
        elif not PHYSICAL.match(match.group(1)):
            counts[FLAVOURS[match.group(2)]] += 1
    return counts, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="LEVEL=DEF, one for each level")
    parser.add_argument("--copies", action="append", default=[], help="LEVEL=N copies of a block in the whole design")
    arguments = parser.parse_args()

    copies = dict((entry.split("=")[0], int(entry.split("=")[1])) for entry in arguments.copies)
    failures = 0
    total = {name: 0 for name in FLAVOURS.values()}
    for entry in arguments.defs:
        level, path = entry.split("=", 1)
        try:
            counts, others = count_flavours(path)
        except (OSError, ValueError) as error:
            print("FAIL %s: %s can't be read: %s" % (level, path, error))
            failures += 1
            continue
        cells = sum(counts.values())
        if cells == 0:
            print("FAIL %s: no standard cells in %s" % (level, path))
            failures += 1
            continue
        share = 100.0 * counts["SLVT"] / cells
        ok = share <= MAX_SLVT_PERCENT
        failures += 0 if ok else 1
        print("%s %s: %d cells, %d LVT, %d SLVT (%.1f%%, at most %.0f%%), %d RVT; %d macros and blocks" % (
            "pass" if ok else "FAIL", level, cells, counts["LVT"], counts["SLVT"], share, MAX_SLVT_PERCENT,
            counts["RVT"], others))
        for name in total:
            total[name] += counts[name] * copies.get(level, 1)

    # The top counts each block once per copy, so its share is that of every cell of the design.
    if copies and not failures:
        cells = sum(total.values())
        share = 100.0 * total["SLVT"] / cells
        ok = share <= MAX_SLVT_PERCENT
        failures += 0 if ok else 1
        print("%s whole design: %d cells, %d SLVT (%.1f%%, at most %.0f%%)" % (
            "pass" if ok else "FAIL", cells, total["SLVT"], share, MAX_SLVT_PERCENT))

    print("%s: SLVT share" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
