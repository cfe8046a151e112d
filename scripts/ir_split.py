#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import shutil
import sys
import tomllib

RAILS = ("VDD", "VSS")

# Exit codes: 1 when a drop is over its share, 2 when the check cannot run
OVER = 1
CANNOT_RUN = 2


class CheckError(Exception):
    pass


# SIGN-OFF RUN
def supply_volts(run):
    path = os.path.join(run, "ir", "VDD.log")
    if not os.path.isfile(path):
        raise CheckError(f"no {path}")
    with open(path) as handle:
        match = re.search(r"^Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", handle.read(), re.M)
    if not match or float(match.group(1)) <= 0:
        raise CheckError(f"{path} gives no supply voltage")
    return float(match.group(1))


def stated_drops(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise CheckError(f"no {path}")
    with open(path) as handle:
        check = json.load(handle).get("checks", {}).get("ir")
    if not check or not check.get("items"):
        raise CheckError(f"{path} has no ir result")
    drops = {}
    for item in check["items"]:
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        number = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if match and number:
            drops[match.group(1)] = float(number.group(1))
    for rail in RAILS:
        if rail not in drops:
            raise CheckError(f"{path} gives no drop on {rail}")
    return drops


# Each row is a supply pin of an instance with its solved voltage. A power rail drops below the supply, and a
# ground rail rises above 0.
def pin_drops(run, rail, volts):
    path = os.path.join(run, "ir", f"{rail}.voltage.csv")
    if not os.path.isfile(path):
        raise CheckError(f"no {path}")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise CheckError(f"{path} has another header")
        for row in reader:
            try:
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                raise CheckError(f"{path}: unread row {row}")
            drop = volts - voltage if rail == "VDD" else voltage
            rows.append((row[0].replace("\\", ""), x, y, 100 * drop / volts))
    if not rows:
        raise CheckError(f"{path} has no rows")
    return rows


def worst(rows):
    return max(rows, key=lambda row: row[3])


# PARTITION FOOTPRINTS
def footprints(run, masters, lefs):
    sizes = {}
    for master in masters:
        with open(lefs[master]) as handle:
            match = re.search(rf"MACRO\s+{master}\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", handle.read(), re.S)
        if not match:
            raise CheckError(f"{lefs[master]} gives no size of {master}")
        sizes[master] = (float(match.group(1)), float(match.group(2)))
    path = os.path.join(run, "layout", "final.def")
    if not os.path.isfile(path):
        raise CheckError(f"no {path}")
    boxes = {}
    units = None
    component = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = component.search(line)
            if match and match.group(2) in sizes:
                if units is None:
                    raise CheckError(f"{path} places components before its units")
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(match.group(3)) / units, float(match.group(4)) / units
                boxes[match.group(1).replace("\\", "")] = (match.group(2), (x, y, x + width, y + height))
            if line.startswith("END COMPONENTS"):
                break
    for master in masters:
        if not any(entry[0] == master for entry in boxes.values()):
            raise CheckError(f"{path} places no {master}")
    return boxes


def inside(row, box):
    return box[0] <= row[1] <= box[2] and box[1] <= row[2] <= box[3]


# FAULT
# A copy of the run in which one pin of the first row reads the given drop, in the voltages and in report.json
def make_fault(run, out, percent):
    copy = os.path.join(out, "fault_run")
    os.makedirs(os.path.join(copy, "ir"), exist_ok=True)
    volts = supply_volts(run)
    for rail in RAILS:
        shutil.copy(os.path.join(run, "ir", f"{rail}.log"), os.path.join(copy, "ir", f"{rail}.log"))
        source = os.path.join(run, "ir", f"{rail}.voltage.csv")
        target = os.path.join(copy, "ir", f"{rail}.voltage.csv")
        if rail != "VDD":
            shutil.copy(source, target)
            continue
        with open(source) as reader, open(target, "w") as writer:
            writer.write(reader.readline())
            fields = reader.readline().rstrip("\n").split(",")
            fields[5] = f"{volts * (1 - percent / 100):.6f}"
            writer.write(",".join(fields) + "\n")
            shutil.copyfileobj(reader, writer)
    with open(os.path.join(run, "report.json")) as handle:
        report = json.load(handle)
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == "drop/VDD":
            item["text"] = f"{percent} % (copy with one pin pulled down)"
    with open(os.path.join(copy, "report.json"), "w") as handle:
        json.dump(report, handle)
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="the level's full sign-off run")
    parser.add_argument("--partition", action="append", default=[], help="MASTER=RUN of a partition's own run")
    parser.add_argument("--lef", action="append", default=[], help="MASTER=LEF of a partition, for its footprint")
    parser.add_argument("--total", type=float, required=True, help="drop of the top and a partition together, in %%")
    parser.add_argument("--fault", type=float, help="check a copy of the run with one VDD pin at this drop, in %%")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    limits_path = f"signoff/{arguments.level}.limits.toml"
    with open(limits_path, "rb") as handle:
        limit = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
    if limit is None:
        raise CheckError(f"{limits_path} sets no ir_drop_pct")
    if not os.path.isdir(arguments.run):
        raise CheckError(f"no sign-off run {arguments.run}")
    if arguments.fault is not None:
        arguments.run = make_fault(arguments.run, arguments.out, arguments.fault)

    # OWN DROP
    # The CSV must agree with the figure that sign-off states, to 0.01%, or it is not this run's
    volts = supply_volts(arguments.run)
    stated = stated_drops(arguments.run)
    drops = {}
    for rail in RAILS:
        drops[rail] = pin_drops(arguments.run, rail, volts)
        if abs(worst(drops[rail])[3] - stated[rail]) > 0.01:
            raise CheckError(f"{rail}: the voltages give {worst(drops[rail])[3]:.3f}%, report.json {stated[rail]}%")

    failures = []
    print(f"{'rail':<5} {'part':<28} {'drop %':>7} {'mV':>6} {'limit %':>8}  worst pin")
    for rail in RAILS:
        name, x, y, percent = worst(drops[rail])
        print(f"{rail:<5} {arguments.level + ' own':<28} {percent:7.3f} {percent * volts * 10:6.2f} {limit:8.1f}  "
              f"{name} ({x:.2f}, {y:.2f})")
        if percent > limit:
            failures.append(f"{rail} {percent:.3f}% over {limit}%")

    # TOTAL AT EACH PARTITION
    # The top's drop at a partition is its worst pin within the footprint, which covers the partition's own
    # supply pins. The partition's own worst drop adds to it.
    if arguments.partition:
        runs = dict(entry.split("=", 1) for entry in arguments.partition)
        lefs = dict(entry.split("=", 1) for entry in arguments.lef)
        for master in runs:
            if master not in lefs:
                raise CheckError(f"no LEF of {master}")
        boxes = footprints(arguments.run, list(runs), lefs)
        inner = {}
        for master, run in runs.items():
            if not os.path.isdir(run):
                raise CheckError(f"no sign-off run {run} of {master}")
            inner_volts = supply_volts(run)
            inner_stated = stated_drops(run)
            for rail in RAILS:
                rows = pin_drops(run, rail, inner_volts)
                if abs(worst(rows)[3] - inner_stated[rail]) > 0.01:
                    raise CheckError(f"{run} {rail}: the voltages give {worst(rows)[3]:.3f}%, "
                                     f"report.json {inner_stated[rail]}%")
                inner[(master, rail)] = worst(rows)[3]
        print()
        print(f"{'rail':<5} {'instance':<28} {'top %':>7} {'inside %':>8} {'total %':>8} {'limit %':>8}")
        for rail in RAILS:
            for instance, (master, box) in sorted(boxes.items()):
                at_partition = [row for row in drops[rail] if row[0] == instance or inside(row, box)]
                if not at_partition:
                    raise CheckError(f"{rail}: no pin of {instance} in the top's voltages")
                top = worst(at_partition)[3]
                total = top + inner[(master, rail)]
                print(f"{rail:<5} {instance:<28} {top:7.3f} {inner[(master, rail)]:8.3f} {total:8.3f} "
                      f"{arguments.total:8.1f}")
                if total > arguments.total:
                    failures.append(f"{rail} at {instance} {total:.3f}% over {arguments.total}%")

    if failures:
        print(f"IR SPLIT FAIL {arguments.level}: " + ", ".join(failures))
        return OVER
    print(f"IR SPLIT PASS {arguments.level}: VDD {worst(drops['VDD'])[3]:.3f}% and VSS {worst(drops['VSS'])[3]:.3f}%, "
          f"at most {limit}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"IR SPLIT FAIL: {error}")
        sys.exit(CANNOT_RUN)
