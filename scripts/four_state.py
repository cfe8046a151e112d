#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

MODELS = ["models/fakeram_256x64.v", "models/fakeregfile_128x64.v", "tb/models/ICGx1_ASAP7_75t_R.v"]
SUMMARY = re.compile(r"four-state checked (\d+) of (\d+) cycles, (\d+) unknown")

# Exit codes: 1 when an output is unknown, 2 when the check cannot run
UNKNOWN = 1
BROKEN = 2


class CheckError(Exception):
    pass


def run(command, log, timeout, environment=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
        except OSError as error:
            return str(error)
    return None if result.returncode == 0 else f"exit code {result.returncode}"


def package_first(files):
    unique = list(dict.fromkeys(files))
    return [name for name in unique if name.endswith("_pkg.sv")] + [name for name in unique if not name.endswith("_pkg.sv")]


def drop_line(rtl, fault, out):
    path, text = fault.split(":", 1)
    if path not in rtl:
        raise CheckError(f"{path} is not among the RTL files of this level")
    with open(path) as handle:
        lines = handle.readlines()
    matches = [number for number, line in enumerate(lines) if line.strip() == text.strip()]
    if len(matches) != 1:
        raise CheckError(f"'{text.strip()}' is found {len(matches)} times in {path}, not once")
    del lines[matches[0]]
    copy = os.path.join(out, "fault", os.path.basename(path))
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "w") as handle:
        handle.writelines(lines)
    print(f"fault: line {matches[0] + 1} of {path} removed ({text.strip()})")
    return [copy if name == path else name for name in rtl]


def unsupported(log):
    with open(log) as handle:
        lines = [line.strip() for line in handle]
    sorry = [line for line in lines if ": sorry:" in line]
    errors = [line for line in lines if "error" in line and "error(s)" not in line]
    return sorry if sorry and not errors else []


def synthesize(level, rtl, out, timeout):
    synthesis = os.path.join(out, "synth")
    os.makedirs(synthesis, exist_ok=True)
    environment = dict(os.environ, LEVEL=level, OUT=synthesis, RTL=" ".join(rtl))
    log = os.path.join(synthesis, "synth.log")
    error = run(["yosys", "-c", "flow/synth.tcl"], log, timeout, environment)
    netlist = os.path.join(synthesis, "synth.v")
    if error or not os.path.isfile(netlist):
        raise CheckError(f"synthesis of {level} failed ({error}), see {log}")
    return netlist


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--partition-rtl", nargs="*", default=[], help="RTL of the partitions, for a netlist run")
    parser.add_argument("--cells", required=True, help="cell models read from the kit's Liberty")
    parser.add_argument("--fault", help="FILE:LINE, a line that a copy of the RTL leaves out")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=120)
    arguments = parser.parse_args()

    if os.path.isdir(arguments.out):
        shutil.rmtree(arguments.out)
    os.makedirs(arguments.out)
    rtl = package_first(arguments.rtl)
    if arguments.fault:
        rtl = drop_line(rtl, arguments.fault, arguments.out)
    for source in rtl + arguments.partition_rtl + MODELS + [arguments.bench, arguments.cells]:
        if not os.path.isfile(source):
            raise CheckError(f"missing {source}")
    top = os.path.splitext(os.path.basename(arguments.bench))[0]

    # RTL
    binary = os.path.join(arguments.out, "four_state.vvp")
    log = os.path.join(arguments.out, "compile_rtl.log")
    view = "RTL"
    error = run(["iverilog", "-g2012", "-s", top, "-o", binary] + rtl + MODELS + [arguments.bench], log,
                arguments.timeout)
    if error:
        sorry = unsupported(log)
        if not sorry:
            raise CheckError(f"iverilog {error} on the RTL, see {log}")

        # NETLIST OF THE LEVEL
        print(f"Icarus cannot elaborate the RTL of {arguments.level}:")
        for line in sorry:
            print("  " + line)
        netlist = synthesize(arguments.level, rtl, arguments.out, arguments.timeout)
        partitions = package_first([name for name in arguments.partition_rtl if name.endswith("_pkg.sv")]
                                   + [name for name in rtl if name.endswith("_pkg.sv")] + arguments.partition_rtl)
        view = "synthesized netlist" + (", partitions as RTL" if arguments.partition_rtl else "")
        print(f"The check falls back to the {view}.")
        log = os.path.join(arguments.out, "compile_netlist.log")
        error = run(["iverilog", "-g2012", "-s", top, "-o", binary] + partitions
                    + [netlist, arguments.cells] + MODELS + [arguments.bench], log, arguments.timeout)
        if error:
            raise CheckError(f"iverilog {error} on the netlist, see {log}")

    # SIMULATION
    log = os.path.join(arguments.out, "simulation.log")
    error = run(["vvp", "-n", binary], log, arguments.timeout)
    if error:
        raise CheckError(f"vvp {error}, see {log}")
    with open(log) as handle:
        lines = [line.rstrip() for line in handle]
    reports = [line for line in lines if line.startswith("unknown at ")]
    summaries = [SUMMARY.fullmatch(line) for line in lines if SUMMARY.fullmatch(line)]
    if len(summaries) != 1:
        raise CheckError(f"no summary line in {log}")
    checked, planned, unknown = (int(value) for value in summaries[0].groups())
    if checked != planned or checked == 0:
        raise CheckError(f"{checked} of {planned} cycles checked")
    if unknown != len(reports):
        raise CheckError(f"{unknown} unknown cycles counted but {len(reports)} reported in {log}")

    # VERDICT
    for line in reports[:10]:
        print(line)
    if unknown:
        print(f"FOUR STATE FAIL {arguments.level} ({view}): {unknown} of {checked} cycles with an unknown control output")
        return UNKNOWN
    print(f"FOUR STATE PASS {arguments.level} ({view}): {checked} cycles checked after reset, none unknown")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"FOUR STATE FAIL: {error}")
        sys.exit(BROKEN)
