#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

from scan_sim import CheckError, check_block

MODES = ("func", "shift")
CORNERS = ("slow", "fast", "typical")
JUDGED_CORNERS = ("slow", "fast")

# Names that the sign-off runs give the kit's corners
SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
TIME_LIMIT = 1800
LOOP_TARGET = 150.0

# Warnings that a timing-only session gives on sound inputs
# The tool counts every net without parasitics (STA-3366), loaded or not, so
# the session counts the loaded ones itself.
QUIET_WARNINGS = {"LPN-0068", "STA-3366"}

# In func the scan ports are held by case analysis, so their rows may be untimed there.
UNTIMED_IN_FUNC = ("scan_in*", "scan_out*")

NAME = r"(\S+)"
NUMBER = r"(-?\d+(?:\.\d+)?)"
PATH = rf"(?:none|{NUMBER} {NAME} {NAME})"
LINES = {
    "session": re.compile(r"session (\w+) (\w+)"),
    "parasitics": re.compile(r"parasitics unannotated (\d+) partial (\d+)"),
    "constraints": re.compile(r"constraints findings (\d+)"),
    "slack": re.compile(rf"slack (setup|hold) wns {NUMBER} tns {NUMBER}"),
    "border": re.compile(rf"border (setup|hold) {PATH}"),
    "copy_border": re.compile(rf"copy_border (setup|hold) {NAME} {PATH}"),
    "loop": re.compile(rf"loop (setup|hold) {NAME} {PATH}"),
    "inside": re.compile(rf"inside (setup|hold) {NAME} {PATH}"),
    "clock": re.compile(rf"clock core_clk period {NUMBER} uncertainty {NUMBER}"),
    "reference": re.compile(rf"reference {NAME} {NAME} mean {NUMBER} early {NUMBER} late {NUMBER} registers (\d+)"),
    "port": re.compile(rf"port (\d+) {NAME} (input|output) (?:untimed|{NUMBER} {NUMBER} {NUMBER})"),
    "end": re.compile(r"end"),
}


def say(text):
    print(f"flat: {text}", flush=True)


# Budget table of the partition's constraints: {pattern, direction, share in percent}

def read_budget(path):
    if not path.is_file():
        raise CheckError(f"missing budget table {path}")
    match = re.search(r"^set port_budget \{\n(.*?)^\}", path.read_text(), re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no port_budget table")
    rows = []
    for line in match.group(1).splitlines():
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3 or fields[1] not in ("input", "output") or not fields[2].isdigit():
            raise CheckError(f"{path}: cannot parse the budget row '{line.strip()}'")
        rows.append({"pattern": fields[0], "direction": fields[1], "share": int(fields[2])})
    if not rows:
        raise CheckError(f"{path}: the port_budget table is empty")
    return rows


# Figures of one sign-off run, in ps

def read_signoff(path):
    if not path.is_file():
        raise CheckError(f"missing sign-off report {path}")
    figures = json.loads(path.read_text()).get("figures", {})
    slack = {}
    for check in ("setup", "hold"):
        key = f"{check}_slack_ns"
        if key not in figures:
            raise CheckError(f"{path} has no figure {key}")
        slack[check] = figures[key] * 1000
        for mode in MODES:
            for corner in CORNERS:
                key = f"{check}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns"
                if key in figures:
                    slack[check, mode, corner] = figures[key] * 1000
    return slack


# One layout-tool session for a mode and corner

def run_session(command, mode, corner, inputs, out, threads):
    folder = out / f"{mode}_{corner}"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(folder),
                       FLAT_THREADS=str(threads), FLAT_BUDGET=str(out / "budget.txt"),
                       FLAT_TOP_NETLIST=str(inputs["top_netlist"]),
                       FLAT_PART_NETLIST=str(inputs["part_netlist"]),
                       FLAT_TOP_SPEF=str(inputs["top_spef"][corner]),
                       FLAT_PART_SPEF=str(inputs["part_spef"][corner]))
    log = folder / "session.log"
    started = time.time()
    with log.open("w") as channel:
        try:
            status = subprocess.run(shlex.split(command) + ["scripts/flat_timing.tcl"], env=environment,
                                    stdout=channel, stderr=subprocess.STDOUT, timeout=TIME_LIMIT).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{mode} {corner}: no result after {TIME_LIMIT} s, see {log}")
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("flat: "):
            print(f"  {line[6:]}", flush=True)
    if status != 0:
        raise CheckError(f"{mode} {corner}: the layout tool stopped with status {status}, see {log}")
    for line in text.splitlines():
        if re.match(r"\[?ERROR|Error", line):
            raise CheckError(f"{mode} {corner}: {line.strip()}")
        warning = re.match(r"\[WARNING (\S+)\]", line)
        if warning and warning.group(1) not in QUIET_WARNINGS:
            raise CheckError(f"{mode} {corner}: {line.strip()}")
    say(f"{mode} {corner} took {time.time() - started:.0f} s")
    return read_figures(folder / "figures.txt", mode, corner)


# Figures of a session, every line of which must parse

def read_figures(path, mode, corner):
    if not path.is_file():
        raise CheckError(f"{mode} {corner}: no figures at {path}")
    result = {"border": {"setup": [], "hold": []}, "copy_border": {}, "loop": {}, "inside": {}, "reference": {}, "ports": [],
              "complete": False}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        kind = line.split(" ", 1)[0]
        match = LINES[kind].fullmatch(line) if kind in LINES else None
        if not match or result["complete"]:
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        values = match.groups()
        if kind == "session" and values != (mode, corner):
            raise CheckError(f"{path}: figures of {values[0]} {values[1]}, not {mode} {corner}")
        elif kind == "parasitics":
            result["unannotated"], result["partial"] = int(values[0]), int(values[1])
        elif kind == "constraints":
            result["constraints"] = int(values[0])
        elif kind == "slack":
            result[values[0]] = (float(values[1]), float(values[2]))
        elif kind == "border":
            result["border"][values[0]].append(path_of(values[1:]))
        elif kind == "copy_border":
            result["copy_border"][values[0], values[1]] = path_of(values[2:])
        elif kind in ("loop", "inside"):
            result[kind][values[0], values[1]] = path_of(values[2:])
        elif kind == "clock":
            result["period"], result["uncertainty"] = float(values[0]), float(values[1])
        elif kind == "reference":
            result["reference"][values[0]] = {"pin": values[1], "mean": float(values[2]), "early": float(values[3]),
                                              "late": float(values[4]), "registers": int(values[5])}
        elif kind == "port":
            row, name, direction = int(values[0]), values[1], values[2]
            timed = values[3] is not None
            result["ports"].append({"row": row, "name": name, "direction": direction, "timed": timed,
                                    "inside": float(values[3]) if timed else None,
                                    "outside": float(values[4]) if timed else None,
                                    "slack": float(values[5]) if timed else None})
        elif kind == "end":
            result["complete"] = True
    missing = [name for name in ("unannotated", "constraints", "setup", "hold", "period") if name not in result]
    if not result["complete"] or missing:
        raise CheckError(f"{path}: the figures end early ({', '.join(missing) or 'no end line'})")
    return result


def path_of(values):
    slack, start, end = values
    return None if slack is None else {"slack": float(slack), "start": start, "end": end}


# Side of a pin name: a partition copy or the top

def side(name, copies):
    head = name.split("/", 1)[0]
    return head if head in copies else "top"


def show(value, digits=1):
    return "n/a" if value is None else f"{value:.{digits}f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Time the top with its eight partitions flat, and check the spine budgets.")
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--budget", type=Path, default=Path("sdc/stt_part_ports.sdc"),
                        help="file that holds the port_budget table")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--threads", type=int, default=4)
    for level in ("top", "part"):
        parser.add_argument(f"--{level}-netlist", type=Path)
        parser.add_argument(f"--{level}-spef",
                            help="SPEF file; {corner} stands for slow, fast or typical, {kit} for SS, FF or TT")
        parser.add_argument(f"--{level}-report", type=Path, help="report.json of the level's own sign-off")
    arguments = parser.parse_args()

    failures = []
    lines = []

    def record(text=""):
        print(text, flush=True)
        lines.append(text)

    try:
        command = os.environ.get("PNR_RUN", "")
        if not command:
            raise CheckError("PNR_RUN is not set")

        # Inputs of both levels
        runs = {"top": arguments.build / "signoff" / "anqing_stt", "part": arguments.build / "signoff" / "stt_part"}
        inputs = {}
        for level, run in runs.items():
            netlist = getattr(arguments, f"{level}_netlist") or run / "layout" / "final.v"
            spef = getattr(arguments, f"{level}_spef") or str(run / "parasitics" / "{kit}.spef")
            inputs[f"{level}_netlist"] = netlist
            inputs[f"{level}_spef"] = {corner: Path(spef.format(corner=corner, kit=SIGNOFF_CORNERS[corner]))
                                       for corner in arguments.corners}
            inputs[f"{level}_report"] = getattr(arguments, f"{level}_report") or run / "report.json"
            for path in [netlist, *inputs[f"{level}_spef"].values()]:
                if not path.is_file():
                    raise CheckError(f"missing {path}")
            say(f"{level}: {netlist}, {spef}")
        signoff = {level: read_signoff(inputs[f"{level}_report"]) for level in runs}
        rows = read_budget(arguments.budget)
        say(f"budget table {arguments.budget}: {len(rows)} rows")

        # Partition netlist beside the top's, whose module names must differ
        arguments.out.mkdir(parents=True, exist_ok=True)
        check_block(inputs["part_netlist"], inputs["top_netlist"])
        say(f"partition netlist {inputs['part_netlist']} loads beside the top's")
        (arguments.out / "budget.txt").write_text(
            "".join(f"{row['pattern']} {row['direction']} {row['share']}\n" for row in rows))

        # One session for each mode and corner
        sessions = {}
        for mode in arguments.modes:
            for corner in arguments.corners:
                say(f"{mode} {corner}: timing")
                sessions[mode, corner] = run_session(command, mode, corner, inputs, arguments.out, arguments.threads)
    except CheckError as error:
        say(f"FAIL {error}")
        sys.exit(1)

    copies = sorted(next(iter(sessions.values()))["reference"])
    record()

    # Slack beside each level's own sign-off
    body = []
    for (mode, corner), result in sessions.items():
        judged = corner in JUDGED_CORNERS
        for check in ("setup", "hold"):
            wns, tns = result[check]
            if judged and wns < 0:
                failures.append(f"{check} slack {wns:.1f} ps in {mode} at {corner}")
        if result["constraints"]:
            failures.append(f"{result['constraints']} unclocked registers, open endpoints or loops in {mode} "
                            f"at {corner}, see the session log")
        if result["unannotated"] or result["partial"]:
            failures.append(f"{result['unannotated']} loaded nets without parasitics and {result['partial']} "
                            f"partly annotated in {mode} at {corner}")
        body.append([mode, corner, "yes" if judged else "info",
                     show(result["setup"][0]), show(result["setup"][1]), show(result["hold"][0]), show(result["hold"][1]),
                     show(signoff["top"].get(("setup", mode, corner))), show(signoff["top"].get(("hold", mode, corner))),
                     show(signoff["part"].get(("setup", mode, corner))), show(signoff["part"].get(("hold", mode, corner)))])
    record("Flat slack (ps) beside each level's own sign-off")
    record(table(["mode", "corner", "judged", "setup WNS", "setup TNS", "hold WNS", "hold TNS",
                  "top setup", "top hold", "partition setup", "partition hold"], body))
    record(f"Own sign-off, worst of all modes and corners: top setup {signoff['top']['setup']:.1f}, "
           f"hold {signoff['top']['hold']:.1f}; partition setup {signoff['part']['setup']:.1f}, "
           f"hold {signoff['part']['hold']:.1f}")
    record()

    # Worst paths across a partition's border
    body = []
    for (mode, corner), result in sessions.items():
        for check in ("setup", "hold"):
            for path in result["border"][check][:3]:
                crossing = f"{side(path['start'], copies)} to {side(path['end'], copies)}"
                body.append([mode, corner, check, f"{path['slack']:.1f}", crossing, path["start"], path["end"]])
    record("Worst paths across a partition border (three of each kind)")
    record(table(["mode", "corner", "check", "slack", "crossing", "startpoint", "endpoint"], body))
    record()
    header = ["mode", "corner", "check"] + copies
    body = []
    for (mode, corner), result in sessions.items():
        for check in ("setup", "hold"):
            body.append([mode, corner, check] + [show(path and path["slack"]) for path in
                                                 (result["copy_border"].get((check, copy)) for copy in copies)])
    record("Worst border slack of each copy (ps)")
    record(table(header, body))
    record()

    # Paths inside each copy beside the partition's own sign-off
    body = []
    for (mode, corner), result in sessions.items():
        for check in ("setup", "hold"):
            body.append([mode, corner, check] + [show(path and path["slack"]) for path in
                                                 (result["inside"].get((check, copy)) for copy in copies)]
                        + [show(signoff["part"].get((check, mode, corner)))])
    record("Worst path from register to register inside each copy (ps), beside the partition's own sign-off "
           "over all its paths")
    record(table(header + ["own"], body))
    record()

    # Grouping loop of each copy
    body = []
    for (mode, corner), result in sessions.items():
        for check in ("setup", "hold"):
            row = [mode, corner, check]
            for copy in copies:
                path = result["loop"].get((check, copy))
                if path is None:
                    failures.append(f"no {check} path in the grouping loop of {copy} in {mode} at {corner}")
                row.append(show(path and path["slack"]))
            body.append(row)
    record(f"Grouping loop slack of each copy (ps); the ECO needs {LOOP_TARGET:.0f} of setup slack at slow in func")
    record(table(header, body))
    loops = sessions.get(("func", "slow"), {}).get("loop", {})
    low = [f"{copy} {loops['setup', copy]['slack']:.1f}" for copy in copies
           if loops.get(("setup", copy)) and loops["setup", copy]["slack"] < LOOP_TARGET]
    if low:
        record(f"Below the ECO's loop target (not judged here): {', '.join(low)}")
    record()

    # Spine and lane budgets against the table
    # A port that two rows match takes the later one, as a later set_input_delay replaces an earlier one.
    body = []
    for (mode, corner), result in sessions.items():
        judged = corner in JUDGED_CORNERS
        owner = {}
        for port in result["ports"]:
            owner[port["name"]] = port["row"]
        for index, row in enumerate(rows):
            ports = [port for port in result["ports"] if port["row"] == index and owner[port["name"]] == index]
            share = result["period"] * row["share"] / 100
            label = f"{row['pattern']} {row['direction']}"
            if not ports:
                failures.append(f"budget row {label} matches no port of a copy")
                continue
            timed = [port for port in ports if port["timed"]]
            untimed = len(ports) - len(timed)
            if not timed:
                allowed = mode == "func" and row["pattern"] in UNTIMED_IN_FUNC
                verdict = "untimed" if allowed or not judged else "FAIL untimed"
                if judged and not allowed:
                    failures.append(f"budget row {label} has no timed port in {mode} at {corner}")
                body.append([mode, corner, label, f"{share:.0f}", "", "", "", "", f"{untimed}", verdict])
                continue
            worst = max(timed, key=lambda port: port["inside"])
            margin = share - worst["inside"]
            verdict = "pass" if margin >= 0 else "FAIL"
            if not judged:
                verdict = "info" if margin >= 0 else "info, over"
            elif margin < 0:
                failures.append(f"{worst['name']} spends {worst['inside']:.1f} ps inside against {share:.0f} "
                                f"({label}) in {mode} at {corner}")
            body.append([mode, corner, label, f"{share:.0f}", f"{worst['inside']:.1f}", f"{margin:.1f}",
                         f"{worst['outside']:.1f}", worst["name"], f"{untimed}", verdict])
    record("Port budgets: the worst inside share of each row over all copies (ps)")
    record(table(["mode", "corner", "row", "share", "inside", "margin", "outside", "worst port", "untimed",
                  "verdict"], body))
    record()

    shown = ("func", "slow") if ("func", "slow") in sessions else next(iter(sessions))
    references = sessions[shown]["reference"]
    record(f"Clock arrival at each copy's reference register (ps) in {shown[0]} at {shown[1]}, "
           "from which the shares count")
    record(table(["copy", "reference register", "registers", "mean", "early", "late"],
                 [[copy, references[copy]["pin"], references[copy]["registers"], f"{references[copy]['mean']:.1f}",
                   f"{references[copy]['early']:.1f}", f"{references[copy]['late']:.1f}"] for copy in copies]))
    record()

    if failures:
        for failure in failures:
            record(f"flat: FAIL {failure}")
        record(f"flat: FAIL, {len(failures)} findings")
    else:
        record(f"flat: PASS, {len(sessions)} sessions")
    (arguments.out / "flat_timing.txt").write_text("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
