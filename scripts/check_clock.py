#!/usr/bin/env python3

import argparse
import re
import sys

MIN_MACRO_LEAD_PS = 30.0
MAX_TILE_OFFSET_PS = 30.0
TILES = ("u_tile_nw", "u_tile_ne", "u_tile_sw", "u_tile_se")
NUMBER = r"(-?[0-9.]+)"


def read_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def find(lines, pattern, what):
    for line in lines:
        match = re.fullmatch(pattern, line)
        if match:
            return [float(value) for value in match.groups()]
    raise ValueError("no line gives %s" % what)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-report", required=True, help="the tile's clock report, slow and fast")
    parser.add_argument("--top-report", help="the top's clock arrivals, slow and fast")
    arguments = parser.parse_args()

    failures = 0
    try:
        tile = read_lines(arguments.tile_report)
        top = read_lines(arguments.top_report) if arguments.top_report else None
    except OSError as error:
        print("FAIL: %s" % error)
        return 1

    try:
        # MACRO CLOCK LEAD
        # The plan asks for 30 ps at FF. The slow corner's lead is printed for the record.
        for corner in ("slow", "fast"):
            mean, worst = find(tile, r"%s: macro lead %s ps mean, %s ps worst" % (corner, NUMBER, NUMBER),
                               "the %s macro lead" % corner)
            if corner == "fast":
                ok = worst >= MIN_MACRO_LEAD_PS
                failures += 0 if ok else 1
                print("%s tile %s: macro clock pins lead the register leaves by %.1f ps at worst, %.1f ps on the mean "
                      "(at least %.0f)" % ("pass" if ok else "FAIL", corner, worst, mean, MIN_MACRO_LEAD_PS))
            else:
                print("note tile %s: macro lead %.1f ps at worst, %.1f ps on the mean" % (corner, worst, mean))

        # TILE INSERTION AT THE TOP
        # A tile's registers are clocked at its pin's arrival plus its own insertion delay, which must land
        # near the spine registers' mean arrival.
        if top is not None:
            for corner in ("slow", "fast"):
                _, latency, _ = find(tile, r"%s: register leaves \d+: latency %s / %s / %s ps \(min / mean / max\)" % (
                    corner, NUMBER, NUMBER, NUMBER), "the tile's %s register latency" % corner)
                low, spine, high = find(top, r"%s: spine registers \d+: arrival %s / %s / %s ps \(min / mean / max\)" % (
                    corner, NUMBER, NUMBER, NUMBER), "the spine's %s arrival" % corner)
                print("note top %s: spine registers %.1f to %.1f ps, mean %.1f; tile insertion %.1f ps" % (
                    corner, low, high, spine, latency))
                for name in TILES:
                    pin, = find(top, r"%s: %s clock pin: arrival %s ps" % (corner, name, NUMBER),
                                "the %s clock pin of %s" % (corner, name))
                    offset = pin + latency - spine
                    ok = abs(offset) <= MAX_TILE_OFFSET_PS
                    failures += 0 if ok else 1
                    print("%s top %s: %s pin %.1f + insertion %.1f = %.1f ps, %+.1f ps from the spine mean (within %.0f)" % (
                        "pass" if ok else "FAIL", corner, name, pin, latency, pin + latency, offset, MAX_TILE_OFFSET_PS))
    except ValueError as error:
        print("FAIL: %s" % error)
        return 1

    print("%s: clock" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
