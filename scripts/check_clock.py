#!/usr/bin/env python3

import argparse
import re
import sys

MIN_MACRO_LEAD_PS = 30.0
MAX_TILE_OFFSET_PS = 30.0
TILES = ("u_tile_nw", "u_tile_ne", "u_tile_sw", "u_tile_se")
NUMBER = r"(-?[0-9.]+)"

# SKEW TARGETS AT SS
# A capture clocked early comes straight off a path's setup slack and a late one off its hold slack, so each
# group of flops that launch into each other keeps its spread within 15 ps: under half of the hold that the
# shortest of these paths (a station's flop, an inverter and the next station's flop) has at FF without
# repair, and a fifth of the sketch loop's setup slack at 750 ps.
MAX_LOOP_SPREAD_PS = 15.0
MAX_COUNTER_SPREAD_PS = 15.0
MAX_STATION_SPREAD_PS = 15.0

SKEW = re.compile(r"(slow|fast): skew (.+?): (\d+) (?:flops|pairs)(?:, (?:arrival|capture less launch) %s / %s ps "
                  r"\(min / max\), spread %s ps)?" % (NUMBER, NUMBER, NUMBER))


def read_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def find(lines, pattern, what):
    for line in lines:
        match = re.fullmatch(pattern, line)
        if match:
            return [float(value) for value in match.groups()]
    raise ValueError("no line gives %s" % what)


def skew_groups(lines):
    groups = {}
    for line in lines:
        if not re.match(r"(slow|fast): skew ", line):
            continue
        match = SKEW.fullmatch(line)
        if not match or (match.group(1), match.group(2)) in groups:
            raise ValueError("cannot read the skew line '%s'" % line)
        corner, group, count = match.group(1), match.group(2), int(match.group(3))
        spread = float(match.group(6)) if match.group(6) is not None else None
        if count > 0 and spread is None:
            raise ValueError("no spread on the skew line '%s'" % line)
        groups[(corner, group)] = (count, spread)
    return groups


# A group that is missing or holds no flop fails at both corners. The fast corner's spread is a note.
def judge_skew(level, groups, names, limit, unit="flops"):
    failures = 0
    for corner in ("slow", "fast"):
        for name in names:
            if (corner, name) not in groups:
                print("FAIL %s %s: no skew line for %s" % (level, corner, name))
                failures += 1
                continue
            count, spread = groups[(corner, name)]
            if count == 0:
                print("FAIL %s %s: %s holds no %s" % (level, corner, name, unit[:-1]))
                failures += 1
            elif corner == "slow":
                ok = spread <= limit
                failures += 0 if ok else 1
                print("%s %s %s: %s spread %.1f ps over %d %s (at most %.0f)" % (
                    "pass" if ok else "FAIL", level, corner, name, spread, count, unit, limit))
            else:
                print("note %s %s: %s spread %.1f ps over %d %s" % (level, corner, name, spread, count, unit))
    return failures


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

        # SKETCH LOOPS
        # The report counts the rows from their macros, and every row must have its loop at both corners.
        slow_rows, = find(tile, r"slow: sketch rows (\d+)", "the number of sketch rows at SS")
        fast_rows, = find(tile, r"fast: sketch rows (\d+)", "the number of sketch rows at FF")
        if slow_rows == 0 or slow_rows != fast_rows:
            raise ValueError("the tile report finds %d sketch rows at SS and %d at FF" % (slow_rows, fast_rows))
        loops = ["sketch loop row %d" % row for row in range(int(slow_rows))]
        failures += judge_skew("tile", skew_groups(tile), loops, MAX_LOOP_SPREAD_PS)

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

            # COUNTERS AND STATIONS
            groups = skew_groups(top)
            failures += judge_skew("top", groups, ["counters"], MAX_COUNTER_SPREAD_PS)
            failures += judge_skew("top", groups, ["station pairs"], MAX_STATION_SPREAD_PS, "pairs")
    except ValueError as error:
        print("FAIL: %s" % error)
        return 1

    print("%s: clock" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
