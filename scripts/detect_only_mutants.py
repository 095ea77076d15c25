#!/usr/bin/env python3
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
            sys.exit(f"FAIL: {name}: the first line must be '# FILE[,FILE]: what the mutant does'")
        targets = match.group(1).split(",")
        mutants.append((name[:-4], os.path.join(folder, name), targets, match.group(2).strip()))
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
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description whose files and bench are run")
    parser.add_argument("--mutants", required=True,
                        help="folder of sed scripts, each starting '# FILE[,FILE]: what the mutant does'")
    parser.add_argument("--sources", default=".", help="folder that the mutants' file names are relative to")
    parser.add_argument("--name", default="detect-only", help="the logic that the mutants change, for the report")
    parser.add_argument("--work", required=True, help="work folder, emptied first")
    parser.add_argument("--sim", required=True, help="simulator command line before the files")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models put before the sources")
    parser.add_argument("--runs", required=True, help="plusargs of the bench runs, runs separated by '|'")
    parser.add_argument("--period-ns", type=float, required=True, help="applied to every run as +period_ns")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    rtl = design["files"]
    sources = rtl + design["bench"]["files"]
    runs = [f"{run.strip()} +period_ns={arguments.period_ns}" for run in arguments.runs.split("|") if run.strip()]
    mutants = read_mutants(arguments.mutants)

    shutil.rmtree(arguments.work, ignore_errors=True)
    os.makedirs(arguments.work)

    def files_in(root):
        return arguments.models + [os.path.join(root, path) for path in sources]

    # SOURCES WITHOUT A MUTANT
    for index, run in enumerate(runs):
        result = run_bench(arguments.sim, files_in("."), run, os.path.join(arguments.work, f"original_{index}.log"))
        if result != "pass":
            print(f"FAIL: the sources without a mutant give '{result}' in the run {run}")
            return 1
    print(f"the sources without a mutant pass {len(runs)} runs")

    # MUTANTS
    # Each mutant runs on a copy of the design's files, and must change every file that it names. A run that
    # does not build fails the check rather than counting as a catch.
    survivors = []
    errors = []
    for name, script, targets, what in mutants:
        paths = [os.path.normpath(os.path.join(arguments.sources, target)) for target in targets]
        missing = [target for target, path in zip(targets, paths) if path not in rtl]
        if missing:
            errors.append(f"{name}: {', '.join(missing)} not a source of {arguments.design} in {arguments.sources}")
            continue
        root = os.path.join(arguments.work, name)
        for path in sources:
            os.makedirs(os.path.join(root, os.path.dirname(path)), exist_ok=True)
            shutil.copyfile(path, os.path.join(root, path))
        unchanged = []
        for target, path in zip(targets, paths):
            with open(os.path.join(root, path)) as handle:
                before = handle.read()
            after = subprocess.run(["sed", "-f", script, os.path.join(root, path)], capture_output=True, text=True,
                                   check=True).stdout
            if after == before:
                unchanged.append(target)
            with open(os.path.join(root, path), "w") as handle:
                handle.write(after)
        if unchanged:
            errors.append(f"{name}: changes nothing in {', '.join(unchanged)}")
            continue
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
    label = arguments.name.upper()
    if survivors or errors:
        print(f"{label} MUTANTS FAIL: {caught} of {len(mutants)} caught, survivors: {', '.join(survivors) or 'none'}")
        return 1
    print(f"{label} MUTANTS PASS: {caught} of {len(mutants)} mutants of the {arguments.name} logic caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
