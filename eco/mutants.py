#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys

# Exit codes as the project's other checks: 1 for a surviving mutant, 2 when the check cannot run
SURVIVED = 1
CANNOT_RUN = 2


def read_mutants(path):
    mutants = []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        parts = [part.strip() for part in line.split(" | ")]
        if len(parts) != 3:
            raise ValueError(f"{path}:{number}: expected 'name | original | replacement'")
        mutants.append(parts)
    return mutants


def build(design, models, sources, directory):
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "-Mdir", os.path.join(directory, "obj"),
               "--timescale", bench.get("timescale", "1ns/1ps"), "-j", "4"]
    command += sources + bench["files"] + models
    with open(os.path.join(directory, "build.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    return status == 0


def run(design, directory, plusargs, timeout):
    binary = os.path.join(directory, "obj", "V" + design["bench"]["top"])
    name = ",".join(part.lstrip("+") for part in plusargs.split() if not part.startswith("+case_dir="))
    log_path = os.path.join(directory, name.replace("=", "_").replace(",", "_") + ".log")
    try:
        result = subprocess.run([binary] + plusargs.split(), capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        output, status = "time-out\n", -1
    with open(log_path, "w") as log:
        log.write(output)
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("-")]
    passed = status == 0 and lines and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
    first_fail = next((line for line in lines if "BENCH FAIL" in line), lines[-1] if lines else "no output")
    return passed, name, first_fail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--file", required=True, help="the RTL file that the mutants change")
    parser.add_argument("--mutants", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=120)
    args = parser.parse_args()

    try:
        design = json.load(open(args.design))
        mutants = read_mutants(args.mutants)
        original = open(args.file).read()
    except (OSError, ValueError) as error:
        print(f"MUTANTS FAIL: {error}")
        return CANNOT_RUN
    if args.file not in design["files"]:
        print(f"MUTANTS FAIL: {args.file} is not among the design's files")
        return CANNOT_RUN
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)

    # clean design first: every run must pass, or no verdict on the mutants means anything
    clean = os.path.join(args.out, "clean")
    os.makedirs(clean)
    if not build(design, args.models, design["files"], clean):
        print(f"MUTANTS FAIL: the clean bench does not build, see {clean}/build.log")
        return CANNOT_RUN
    for plusargs in design["bench"]["plusargs"]:
        passed, name, message = run(design, clean, plusargs, args.timeout)
        if not passed:
            print(f"MUTANTS FAIL: run {name} fails without a mutant: {message}")
            return CANNOT_RUN

    survivors = []
    for name, before, after in mutants:
        if original.count(before) != 1:
            print(f"MUTANTS FAIL: mutant {name}: '{before}' occurs {original.count(before)} times in {args.file}")
            return CANNOT_RUN
        directory = os.path.join(args.out, name)
        os.makedirs(directory)
        mutated = os.path.join(directory, os.path.basename(args.file))
        with open(mutated, "w") as handle:
            handle.write(original.replace(before, after))
        sources = [mutated if path == args.file else path for path in design["files"]]
        if not build(design, args.models, sources, directory):
            print(f"MUTANTS FAIL: mutant {name} does not build, see {directory}/build.log")
            return CANNOT_RUN
        verdict = None
        for plusargs in design["bench"]["plusargs"]:
            passed, run_name, message = run(design, directory, plusargs, args.timeout)
            if not passed:
                verdict = f"caught by {run_name}: {message}"
                break
        if verdict is None:
            survivors.append(name)
            verdict = "survived every run"
        print(f"{name:24s} {verdict}")

    caught = len(mutants) - len(survivors)
    if survivors:
        print(f"MUTANTS FAIL survivors: {caught} of {len(mutants)} caught, {' '.join(survivors)} survived")
        return SURVIVED
    print(f"MUTANTS PASS: {caught} of {len(mutants)} caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
