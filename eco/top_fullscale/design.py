#!/usr/bin/env python3
import argparse
import json

# The full-scale frames ride along in the run that already sends cut frames with random holds
FLAG_RUN = "+test=cut "
FLAG_CASE = "top_fullscale"


def main():
    parser = argparse.ArgumentParser(description="Write the design description of the patched copy.")
    parser.add_argument("--base", default="design.json")
    parser.add_argument("--source", required=True, help="the patched copy, relative to the project's root")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.base) as handle:
        design = json.load(handle)
    source = arguments.source.rstrip("/")

    def moved(path):
        return f"{source}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    # The bench reads its vectors from the folder that +cases names
    runs = []
    flagged = 0
    for run in bench["plusargs"]:
        if run.startswith(FLAG_RUN):
            words = run.split()
            cases = [index for index, word in enumerate(words) if word.startswith("+case=")]
            if len(cases) != 1:
                raise SystemExit(f"the run '{run}' names no single case list")
            words[cases[0]] += "," + FLAG_CASE
            run = " ".join(words)
            flagged += 1
        runs.append(f"{run} +cases={moved('tests/cases')}")
    if flagged != 1:
        raise SystemExit(f"{flagged} runs start with '{FLAG_RUN}', the full-scale case needs exactly one")
    bench["plusargs"] = runs

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
