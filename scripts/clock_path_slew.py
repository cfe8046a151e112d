#!/usr/bin/env python3
import argparse
import os
import sys

# Exit codes: 1 when a constraint limits clock-path slew, 2 when the check cannot run
LIMITED = 1
CANNOT_RUN = 2


class CheckError(Exception):
    pass


# Comments go, continued lines join, and every command stands on its own line
def commands(path):
    if not os.path.isfile(path):
        raise CheckError(f"no {path}")
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    found = []
    for number, line in enumerate(text.split("\n"), 1):
        for command in line.split(";"):
            words = command.split()
            if not words or words[0].startswith("#"):
                break
            found.append((number, words))
    return found


# Sourced files of the project are read too. Files outside the repository are the tools' own.
def read_constraints(path, seen):
    if path in seen:
        return []
    seen.add(path)
    found = []
    for number, words in commands(path):
        found.append((path, number, words))
        if words[0] == "source" and len(words) == 2 and not os.path.isabs(words[1]) and "$" not in words[1]:
            found += read_constraints(words[1], seen)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--sdc", action="append", required=True, help="a constraint file of the level, by mode")
    arguments = parser.parse_args()

    limits = []
    clock_path = []
    seen = set()
    print(f"{'file':<44} {'commands':>8} {'max transition':>15} {'on clock paths':>15}")
    for path in arguments.sdc:
        found = read_constraints(path, seen)
        if not found:
            raise CheckError(f"{path} holds no command")
        transitions = [entry for entry in found if entry[2][0] == "set_max_transition"]
        on_clocks = [entry for entry in found if "-clock_path" in entry[2]]
        limits += transitions
        clock_path += on_clocks
        print(f"{path:<44} {len(found):>8} {len(transitions):>15} {len(on_clocks):>15}")
    for path, number, words in clock_path:
        print(f"FAIL {path}:{number}: {' '.join(words)}")

    if clock_path:
        print(f"CLOCK PATH SLEW FAIL {arguments.level}: {len(clock_path)} clock-path slew limits, so every pin of the "
              "clock tree must be measured at each corner and mode")
        return LIMITED
    print(f"CLOCK PATH SLEW PASS {arguments.level}: {len(arguments.sdc)} constraint files set no clock-path slew "
          f"limit ({len(limits)} data limits)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"CLOCK PATH SLEW FAIL: {error}")
        sys.exit(CANNOT_RUN)
