#!/usr/bin/env python3
"""Flat timing of the top with every partition's own netlist and parasitics, against the top timed by the views."""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ALLOWED_WARNINGS = {
    # core_clk and pix_clk are related on purpose, so that every crossing keeps its bound
    "1010",
}


def parse_pairs(values):
    pairs = {}
    for value in values or []:
        name, _, path = value.partition("=")
        pairs[name] = path
    return pairs


def session_env(args, hierarchy, mode, corner, out):
    env = dict(os.environ)
    env.update({
        "MODE": mode,
        "CORNER": corner,
        "HIERARCHY": hierarchy,
        "OUT": out,
        "PARTITIONS": " ".join(args.partitions),
        "MACROS": " ".join(args.macros),
        "TOP_NETLIST": args.top_netlist,
        "TOP_SPEF": args.top_spef,
        "SDC": args.sdc.replace("{mode}", mode),
    })
    netlists = parse_pairs(args.netlist)
    spefs = parse_pairs(args.spef)
    views = parse_pairs(args.view)
    for partition in args.partitions:
        env["NETLIST_" + partition] = netlists.get(partition, "")
        env["SPEF_" + partition] = spefs.get(partition, "")
        env["VIEW_" + partition] = views.get(partition, "").replace("{corner}", corner)
    return env


def run_sessions(args, sessions):
    """Run sta sessions, at most args.jobs at once, and record time and peak memory of each."""
    running = {}
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(1))
    try:
        start_sessions(args, list(sessions), running)
    finally:
        for session in running.values():
            os.killpg(session["process"].pid, signal.SIGKILL)


def start_sessions(args, waiting, running):
    while waiting or running:
        while waiting and len(running) < args.jobs:
            session = waiting.pop(0)
            shutil.rmtree(session["out"], ignore_errors=True)
            os.makedirs(session["out"])
            log = open(os.path.join(session["out"], "session.log"), "w")
            process = subprocess.Popen(
                ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", args.script],
                env=session["env"], stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
            session.update(process=process, log=log, start=time.time())
            running[process.pid] = session
        pid, status, usage = os.wait4(-1, os.WNOHANG)
        if pid == 0:
            time.sleep(1)
            for session in running.values():
                if time.time() - session["start"] > args.timeout and not session.get("killed"):
                    os.killpg(session["process"].pid, signal.SIGKILL)
                    session["killed"] = True
            continue
        if pid not in running:
            continue
        session = running.pop(pid)
        session["log"].close()
        session["seconds"] = time.time() - session["start"]
        session["megabytes"] = usage.ru_maxrss / 1024
        session["status"] = os.waitstatus_to_exitcode(status)
        print(f"{session['name']}: {session['seconds']:.0f} s, {session['megabytes']:.0f} MB, exit {session['status']}",
              flush=True)


def parse_worst(path, side):
    text = open(path).read()
    worst = re.search(rf"^worst slack {side} (\S+)$", text, re.M)
    total = re.search(rf"^tns {side} (\S+)$", text, re.M)
    if not worst or not total:
        raise ValueError(f"{path} has no worst slack or tns line")
    return float(worst.group(1)), float(total.group(1))


def parse_paths(path):
    """Slack of each path in a report_checks file, in order."""
    starts = 0
    slacks = []
    for line in open(path):
        if line.startswith("Startpoint: "):
            starts += 1
        found = re.match(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)\s*$", line)
        if found:
            slacks.append(float(found.group(1)))
        elif "slack" in line and not line.lstrip().startswith(("data", "clock", "library", "-")):
            raise ValueError(f"{path}: unparsed slack line '{line.strip()}'")
    if starts == 0 or starts != len(slacks):
        raise ValueError(f"{path}: {starts} paths but {len(slacks)} slack lines")
    return slacks


def route_class(route):
    domains = route.split(">")
    if domains == ["top"]:
        return "top only"
    if len(domains) == 1:
        return "inside " + domains[0]
    return "crosses " + " > ".join(domains)


def judge(session):
    """Read one session's output; return its figures and the reasons it fails."""
    reasons = []
    figures = {"paths": [], "boundary": {}, "records": {}}
    out = session["out"]
    name = session["name"]
    if session.get("killed"):
        reasons.append(f"{name}: timed out")
    elif session["status"] != 0:
        reasons.append(f"{name}: sta exited with {session['status']}")
    log_path = os.path.join(out, "session.log")
    done = False
    warnings = []
    for line in open(log_path, errors="replace"):
        line = line.rstrip("\n")
        if line.startswith("FLAT "):
            words = line.split(" ")
            kind = words[1]
            if kind == "error":
                reasons.append(f"{name}: {' '.join(words[2:])}")
            elif kind == "warning":
                figures["records"].setdefault("warning", []).append(" ".join(words[2:]))
            elif kind == "time":
                figures["records"].setdefault("time", []).append(words[2:])
            elif kind == "done":
                done = True
            elif kind == "path":
                check, slack, start, end, route = words[2], float(words[3]), words[4], words[5], words[6]
                figures["paths"].append((check, slack, start, end, route))
            elif kind == "boundary":
                copy, direction, check = words[2:5]
                slack = None if words[5] == "none" else float(words[5])
                figures["boundary"][(copy, direction, check)] = (slack, words[6:8] if slack is not None else [])
            else:
                figures["records"][kind] = words[2:]
        elif re.match(r"^(Warning|Error)\b", line):
            number = re.match(r"^\w+:? (\d+)", line)
            if line.startswith("Error") or not number or number.group(1) not in ALLOWED_WARNINGS:
                warnings.append(line)
    if warnings:
        reasons.append(f"{name}: {len(warnings)} warnings or errors in the log, first: {warnings[0][:160]}")
    if not done:
        reasons.append(f"{name}: the session did not finish")
        return figures, reasons
    records = figures["records"]
    try:
        if int(records["cells"][2]) != 0:
            reasons.append(f"{name}: {records['cells'][2]} unlinked instances")
        annotation = dict(zip(records["annotation"][0::2], records["annotation"][1::2]))
        copies = records["copies"]
        domains = {}
        for line in open(os.path.join(out, "unannotated_loaded.rpt")):
            if line.strip():
                pin = line.split()[1]
                first = pin.split("/")[0]
                domain = first if "/" in pin and first in copies else "top"
                domains[domain] = domains.get(domain, 0) + 1
        if sum(domains.values()) != int(annotation["loaded"]):
            raise ValueError("unannotated_loaded.rpt disagrees with the session's count")
        for domain, count in sorted(domains.items()):
            reasons.append(f"{name}: {domain} has {count} loaded nets without parasitics (unannotated_loaded.rpt)")
        figures["setup"] = parse_worst(os.path.join(out, "worst_setup.rpt"), "max")
        figures["hold"] = parse_worst(os.path.join(out, "worst_hold.rpt"), "min")
        for check in ("setup", "hold"):
            slacks = parse_paths(os.path.join(out, f"{check}.rpt"))
            if abs(min(slacks) - figures[check][0]) > 0.011:
                reasons.append(f"{name}: {check}.rpt's worst path {min(slacks)} differs from worst slack {figures[check][0]}")
            if not [path for path in figures["paths"] if path[0] == check]:
                reasons.append(f"{name}: no {check} path traced")
    except (KeyError, IndexError, ValueError) as error:
        reasons.append(f"{name}: unparsed output ({error})")
    return figures, reasons


def number(value):
    return "-" if value is None else f"{value:.1f}"


def difference(flat, views):
    return "-" if flat is None or views is None else f"{flat - views:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--script", default="scripts/flat_timing.tcl")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--partitions", nargs="+", default=["mandolin_lane", "mandolin_engine"])
    parser.add_argument("--macros", nargs="+", default=["fakeram_256x64", "fakeregfile_128x64"])
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--netlist", action="append", help="PARTITION=final.v")
    parser.add_argument("--spef", action="append", help="PARTITION=final.spef")
    parser.add_argument("--view", action="append", help="PARTITION=Liberty view, {corner} for the corner")
    parser.add_argument("--sdc", default="constraints/mandolin_top.{mode}.sdc")
    parser.add_argument("--no-compare", action="store_true", help="leave out the top timed against the views")
    parser.add_argument("--development", help="why this run can't sign off; the run then always fails")
    parser.add_argument("--expect", help="text of the reason that a bad input must give; exits 0 only then")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    hierarchies = ["netlists"] if args.no_compare else ["netlists", "views"]
    sessions = []
    for hierarchy in hierarchies:
        for mode in args.modes:
            for corner in args.corners:
                out = os.path.join(args.out, hierarchy, f"{mode}_{corner}")
                sessions.append({"name": f"{hierarchy}/{mode}/{corner}", "hierarchy": hierarchy, "mode": mode,
                                 "corner": corner, "out": out,
                                 "env": session_env(args, hierarchy, mode, corner, out)})
    os.makedirs(args.out, exist_ok=True)
    run_sessions(args, sessions)

    reasons = []
    results = {}
    for session in sessions:
        figures, found = judge(session)
        results[(session["hierarchy"], session["mode"], session["corner"])] = (session, figures)
        reasons += found
        if session["hierarchy"] == "netlists":
            for check in ("setup", "hold"):
                if check in figures and figures[check][0] < 0:
                    reasons.append(f"{session['name']}: negative {check} slack {figures[check][0]:.2f} ps")
    if args.development:
        reasons.insert(0, f"development run, not sign-off: {args.development}")

    lines = ["FLAT TIMING " + ("FAIL" if reasons else "PASS"), ""]
    if args.development:
        lines += [f"Development run: {args.development}.", ""]
    lines += ["Flat: the top's netlist with each partition's own netlist and SPEF (slack and TNS in ps)", ""]
    lines.append(f"{'mode':6} {'corner':6} {'setup':>9} {'setup TNS':>11} {'hold':>9} {'hold TNS':>11} "
                 f"{'seconds':>7} {'MB':>6}")
    for mode in args.modes:
        for corner in args.corners:
            session, figures = results[("netlists", mode, corner)]
            setup = figures.get("setup", (None, None))
            hold = figures.get("hold", (None, None))
            lines.append(f"{mode:6} {corner:6} {number(setup[0]):>9} {number(setup[1]):>11} {number(hold[0]):>9} "
                         f"{number(hold[1]):>11} {session['seconds']:7.0f} {session['megabytes']:6.0f}")
    lines += ["", "Worst paths of the flat run (five per path group, worst first)", ""]
    for mode in args.modes:
        for corner in args.corners:
            session, figures = results[("netlists", mode, corner)]
            for check in ("setup", "hold"):
                paths = sorted((path for path in figures["paths"] if path[0] == check), key=lambda path: path[1])
                for path in paths[:5]:
                    lines.append(f"{mode:6} {corner:3} {check:5} {path[1]:9.1f}  {route_class(path[4])}: "
                                 f"{path[2]} -> {path[3]}")
    if "views" in hierarchies:
        lines += ["", "The top against the views and flat, same mode and corner (ps; difference is flat less views)", ""]
        lines.append(f"{'mode':6} {'corner':6} {'views setup':>11} {'flat setup':>10} {'diff':>7} "
                     f"{'views hold':>10} {'flat hold':>9} {'diff':>7} {'seconds':>7} {'MB':>6}")
        for mode in args.modes:
            for corner in args.corners:
                session, views = results[("views", mode, corner)]
                _, flat = results[("netlists", mode, corner)]
                row = [mode.ljust(6), corner.ljust(6)]
                for check, width in (("setup", 10), ("hold", 9)):
                    view_slack = views.get(check, (None,))[0]
                    flat_slack = flat.get(check, (None,))[0]
                    row += [number(view_slack).rjust(width + 1 if check == "setup" else width + 1),
                            number(flat_slack).rjust(width), difference(flat_slack, view_slack).rjust(7)]
                row += [f"{session['seconds']:7.0f}", f"{session['megabytes']:6.0f}"]
                lines.append(" ".join(row))
        lines += ["", "Partition boundaries: worst slack through each copy's data pins (ps)", ""]
        lines.append(f"{'mode':6} {'corner':6} {'copy':9} {'pins':6} {'check':5} {'views':>9} {'flat':>9} {'diff':>7}"
                     "  flat path")
        for mode in args.modes:
            for corner in args.corners:
                _, views = results[("views", mode, corner)]
                _, flat = results[("netlists", mode, corner)]
                for key in sorted(set(flat["boundary"]) | set(views["boundary"])):
                    view_slack = views["boundary"].get(key, (None, []))[0]
                    flat_slack, flat_path = flat["boundary"].get(key, (None, []))
                    lines.append(f"{mode:6} {corner:6} {key[0]:9} {key[1][:6]:6} {key[2]:5} {number(view_slack):>9} "
                                 f"{number(flat_slack):>9} {difference(flat_slack, view_slack):>7}  "
                                 f"{' -> '.join(flat_path)}")
    lines += ["", "Reasons" if reasons else "No reason to fail."]
    lines += [f"- {reason}" for reason in reasons]
    summary = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(summary)
    print(summary)

    if args.expect is not None:
        seen = [reason for reason in reasons if args.expect in reason]
        print(f"EXPECTED FAILURE {'SEEN' if seen else 'NOT SEEN'}: '{args.expect}'")
        return 0 if seen else 1
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
