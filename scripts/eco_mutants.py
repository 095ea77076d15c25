#!/usr/bin/env python3
"""Mutants of the logic that release 1.1 changed, each run against the patched bench.

Each mutant is a sed script in a folder (tests/eco_mutants); its first line names the RTL file that it
changes and says what it does: '# rtl/csr_block.v: MODE loses its reset'. The script copies the patched
sources, applies one mutant, checks that the file changed, and runs the bench's runs in turn until one
fails. A mutant is caught when a run fails; it survives when every run ends in BENCH PASS. The sources
without a mutant must pass every run first. A run that cannot be built (a compile error) fails the check
rather than counting as a catch. The simulator's command line comes from the caller, which appends the
source files and the run's plusargs.
"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

BUILD_ERROR = re.compile(r"^\S+:\d+: error:|syntax error", re.MULTILINE)


def read_mutants(folder):
    mutants = []
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".sed"):
            continue
        with open(os.path.join(folder, name)) as handle:
            first = handle.readline()
        match = re.match(r"#\s*(\S+):\s*(.+)", first)
        if not match:
            sys.exit(f"FAIL: {name}: the first line must be '# FILE: what the mutant does'")
        mutants.append((name[:-4], os.path.join(folder, name), match.group(1), match.group(2).strip()))
    if not mutants:
        sys.exit(f"FAIL: {folder} holds no mutant")
    return mutants


def run_bench(sim, files, plusargs, log):
    command = shlex.split(sim) + files + shlex.split(plusargs)
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        text = handle.read()
    if BUILD_ERROR.search(text):
        return "build error"
    lines = [line for line in text.splitlines() if line.strip()]
    passed = status == 0 and lines and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in text
    return "pass" if passed else "fail"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description whose files and bench are run")
    parser.add_argument("--mutants", required=True, help="folder of sed scripts")
    parser.add_argument("--work", required=True, help="work folder, emptied first")
    parser.add_argument("--sim", required=True, help="simulator command line before the files")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models put before the sources")
    parser.add_argument("--runs", required=True, help="plusargs of the bench runs, runs separated by '|'")
    parser.add_argument("--period-ns", type=float, required=True, help="applied to every run as +period_ns")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    rtl = design["files"]
    bench = design["bench"]["files"]
    source_root = os.path.commonpath([os.path.dirname(path) for path in rtl])
    source_root = os.path.dirname(source_root)
    runs = [f"{run.strip()} +period_ns={arguments.period_ns}" for run in arguments.runs.split("|") if run.strip()]
    mutants = read_mutants(arguments.mutants)

    shutil.rmtree(arguments.work, ignore_errors=True)
    os.makedirs(arguments.work)

    def files_in(root):
        return arguments.models + [os.path.join(root, os.path.relpath(path, source_root)) for path in rtl + bench]

    # No mutant: every run passes.
    for index, run in enumerate(runs):
        result = run_bench(arguments.sim, files_in(source_root), run,
                           os.path.join(arguments.work, f"original_{index}.log"))
        if result != "pass":
            print(f"FAIL: the sources without a mutant give '{result}' in the run {run}")
            return 1
    print(f"the sources without a mutant pass {len(runs)} runs")

    survivors = []
    errors = []
    for name, script, target, what in mutants:
        root = os.path.join(arguments.work, name)
        shutil.copytree(source_root, root)
        path = os.path.join(root, target)
        if not os.path.isfile(path):
            errors.append(f"{name}: no file {target}")
            continue
        with open(path) as handle:
            before = handle.read()
        after = subprocess.run(["sed", "-f", script, path], capture_output=True, text=True, check=True).stdout
        if after == before:
            errors.append(f"{name}: changes nothing in {target}")
            continue
        with open(path, "w") as handle:
            handle.write(after)
        verdict = "survived"
        for index, run in enumerate(runs):
            result = run_bench(arguments.sim, files_in(root), run, os.path.join(root, f"run_{index}.log"))
            if result == "build error":
                errors.append(f"{name}: does not build (see {root}/run_{index}.log)")
                verdict = "error"
                break
            if result == "fail":
                verdict = f"caught by {run.split(' +period_ns')[0]}"
                break
        print(f"{name}: {what}: {verdict}")
        if verdict == "survived":
            survivors.append(name)

    caught = len(mutants) - len(survivors) - len(errors)
    for error in errors:
        print(f"FAIL: {error}")
    if survivors or errors:
        print(f"ECO MUTANTS FAIL: {caught} of {len(mutants)} caught, survivors: {', '.join(survivors) or 'none'}")
        return 1
    print(f"ECO MUTANTS PASS: {caught} of {len(mutants)} mutants of the changed logic caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
