#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import shutil
import subprocess
import sys

HEADER = re.compile(r"#\s*(lane_tile|flood_detector)\s+(\d+):\s*(.+)")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
VERDICT = re.compile(r"^COMPARE (SAME|DIFFER)\b", re.MULTILINE)
SUMMARY = re.compile(r"^seed \d+: .*$", re.MULTILINE)


def level_options(values, name):
    options = {}
    for value in values:
        level, _, setting = value.partition("=")
        if level not in ("lane_tile", "flood_detector") or not setting:
            sys.exit(f"FAIL: --{name} takes LEVEL=VALUE, not '{value}'")
        options[level] = setting
    return options


def read_mutant(path):
    with open(path) as handle:
        match = HEADER.match(handle.readline())
    if not match:
        sys.exit(f"FAIL: {path}: the first line must be '# LEVEL NUMBER: what the mutant does'")
    return match.group(1), int(match.group(2)), match.group(3).strip()


# The copy's modules take a suffix, in their declarations and their instances, so that the original and the
# mutant elaborate side by side. Cells and macro models keep their names.
def rename_modules(text, modules, suffix):
    names = "|".join(sorted(modules, key=len, reverse=True))
    pattern = re.compile(r"^(\s*(?:module\s+)?)(" + names + r")\b(?=\s*(?:#|\(|[A-Za-z_]))", re.MULTILINE)
    return pattern.sub(lambda match: match.group(1) + match.group(2) + suffix, text)


def mutant_copy(rtl, script, folder, suffix):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    modules = set()
    for path in rtl:
        with open(path) as handle:
            modules.update(MODULE.findall(handle.read()))
    changed = []
    copies = []
    for path in rtl:
        with open(path) as handle:
            before = handle.read()
        after = subprocess.run(["sed", "-f", script, path], capture_output=True, text=True, check=True).stdout
        if after != before:
            changed.append(os.path.basename(path))
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(rename_modules(after, modules, suffix))
        copies.append(copy)
    return changed, copies


def run_compare(command, log):
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        text = handle.read()
    verdicts = VERDICT.findall(text)
    summary = SUMMARY.findall(text)
    if status != 0 or len(verdicts) != 1 or len(summary) != 1:
        return "error", f"exit {status}, see {log}"
    return verdicts[0].lower(), summary[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, copied for each mutant")
    parser.add_argument("--mutants", nargs="+", required=True, help="sed scripts, each starting '# LEVEL NUMBER: what'")
    parser.add_argument("--expect", choices=("same", "differ"), required=True,
                        help="outcome that every run of every mutant must give")
    parser.add_argument("--work", required=True, help="work folder, emptied first")
    parser.add_argument("--sim", required=True, help="simulator command line before the files, {top} standing for the bench module")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models and bench packages, put first")
    parser.add_argument("--bench", action="append", default=[], help="LEVEL=FILE, the compare bench of a level")
    parser.add_argument("--cycles", action="append", default=[], help="LEVEL=N, core cycles of each run")
    parser.add_argument("--plusargs", action="append", default=[], help="LEVEL=ARGS, more plusargs of each run")
    parser.add_argument("--seeds", nargs="+", required=True, help="seeds of the runs of each mutant")
    parser.add_argument("--jobs", type=int, default=1, help="runs at a time")
    arguments = parser.parse_args()

    benches = level_options(arguments.bench, "bench")
    cycles = level_options(arguments.cycles, "cycles")
    plusargs = level_options(arguments.plusargs, "plusargs")
    seeds = [int(seed) for seed in arguments.seeds]
    for path in arguments.rtl + arguments.models + list(benches.values()):
        if not os.path.isfile(path):
            sys.exit(f"FAIL: {path} is missing")

    shutil.rmtree(arguments.work, ignore_errors=True)
    os.makedirs(arguments.work)

    # MUTANT COPIES
    errors = []
    runs = []
    for script in arguments.mutants:
        level, number, what = read_mutant(script)
        name = os.path.basename(script)[:-4]
        if level not in benches or level not in cycles:
            errors.append(f"{name}: no bench or cycle count for {level}")
            continue
        folder = os.path.join(arguments.work, name)
        changed, copies = mutant_copy(arguments.rtl, script, os.path.join(folder, "rtl"), "_mutant")
        if not changed:
            errors.append(f"{name}: changes nothing in the RTL")
            continue
        print(f"{name}: {level} mutant {number}, {what} ({', '.join(changed)})")
        bench = benches[level]
        top = os.path.splitext(os.path.basename(bench))[0]
        for seed in seeds:
            command = (shlex.split(arguments.sim.replace("{top}", top)) + arguments.models + arguments.rtl
                       + copies + [bench, f"+seed={seed}", f"+cycles={cycles[level]}"]
                       + shlex.split(plusargs.get(level, "")))
            runs.append((name, seed, command, os.path.join(folder, f"seed_{seed}.log")))

    # RUNS
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(lambda run: run_compare(run[2], run[3]), runs))

    misses = []
    expected = 0
    for (name, seed, _, _), (outcome, detail) in zip(runs, results):
        print(f"{name}, {detail}: {outcome}")
        if outcome == "error":
            errors.append(f"{name} seed {seed}: no verdict ({detail})")
        elif outcome != arguments.expect:
            misses.append(f"{name} seed {seed}")
        else:
            expected += 1

    for error in errors:
        print(f"FAIL: {error}")
    wanted = "no output differed" if arguments.expect == "same" else "an output differed"
    if errors or misses:
        if misses:
            print(f"FAIL: expected that {wanted}, but not so in {', '.join(misses)}")
        print(f"COMPARE MUTANTS FAIL: {expected} of {len(runs)} runs as expected")
        return 1
    print(f"COMPARE MUTANTS PASS: {wanted} in each of {len(runs)} runs of {len(arguments.mutants)} mutants")
    return 0


if __name__ == "__main__":
    sys.exit(main())
