#!/usr/bin/env python3
# Hand-off constraints against those of the sign-off run

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

LEVELS = ("stt_part", "anqing_stt")
MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
SIGNOFF_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
TIME_LIMIT = 1200

# Largest gap allowed between the two reference arrivals, early and late, in ps
# Sign-off times each corner in a session of its own and takes the register
# whose clock arrives nearest the mean there, midway between early and late.
# The hand-off constraints name one register for all three corners. Registers
# at the same mean differ in early and late arrival by their own spread, so a
# port's budget may move by a few ps. 5 ps is half a percent of the core_clk
# period, and a sixth of the 30 ps that sign-off lets a port register stand
# off the mean.
LATENCY_TOLERANCE = 5.0

SECTIONS = {
    "clocks": ("create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
               "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_clock_sense"),
    "case analysis": ("set_case_analysis", "set_logic_zero", "set_logic_one", "set_logic_dc"),
    "exceptions": ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_disable_timing"),
    "environment": ("set_timing_derate", "set_driving_cell", "set_load", "set_input_transition", "set_max_transition",
                    "set_max_capacitance", "set_max_fanout", "set_max_time_borrow"),
    "port delays": ("set_input_delay", "set_output_delay"),
}
DELAY = re.compile(r"(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*?)"
                   r"(?:-reference_pin \[get_pins \{([^}]+)\}\] )?\[get_ports \{([^}]+)\}\]$")


def say(text):
    print(f"constraints: {text}", flush=True)


def number(text):
    return f"{float(text):.3f}"


# Statements of a written SDC, by section: {section: {key: value}}

def read_statements(path):
    text = path.read_text().replace("\\\n", " ")
    sections = defaultdict(dict)
    unknown = []
    for line in text.splitlines():
        line = re.sub(r"\s+", " ", line).strip()
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        command = line.split(" ", 1)[0]
        section = next((name for name, commands in SECTIONS.items() if command in commands), None)
        if section is None:
            unknown.append(line)
            continue
        if section == "port delays":
            match = DELAY.fullmatch(line)
            if not match:
                unknown.append(line)
                continue
            command, value, clock, options, pin, port = match.groups()
            sections[section][command, port, clock, options.strip()] = (float(value), pin)
        else:
            normal = re.sub(r"(?<![\w\[])-?\d+\.\d+", lambda found: number(found.group(0)), line)
            sections[section][normal] = True
    return sections, unknown


def read_latencies(path):
    latencies = {}
    for line in path.read_text().splitlines():
        clock, pin, early, late = line.split()
        latencies[clock, pin] = (float(early), float(late))
    return latencies


# One session that reads both sets of constraints on the routed level

def run_session(command, arguments, level, mode, corner, reference):
    folder = arguments.out / f"{level}_{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, FLOW_LEVEL=level, FLOW_BUILD=str(folder), FLOW_THREADS=str(arguments.threads),
                       CONSTRAINTS_VIEWS=str(arguments.views), CONSTRAINTS_MODE=mode, CONSTRAINTS_CORNER=corner,
                       CONSTRAINTS_SIGNOFF=reference, PART_LEF=str(arguments.views / "stt_part.lef"),
                       PART_VIEWS=str(arguments.views), PART_VIEW_KIND="hand-off")
    log = folder / "session.log"
    with log.open("w") as channel:
        try:
            status = subprocess.run(shlex.split(command) + ["scripts/handoff_constraints.tcl"], env=environment,
                                    stdout=channel, stderr=subprocess.STDOUT, timeout=TIME_LIMIT).returncode
        except subprocess.TimeoutExpired:
            return None, f"no result after {TIME_LIMIT} s, see {log}"
    if status != 0 or "constraints: written" not in log.read_text(errors="replace"):
        return None, f"the session stopped with status {status}, see {log}"
    for side in ("signoff", "handoff"):
        read = (folder / f"{side}_read.log").read_text(errors="replace")
        for line in read.splitlines():
            if re.match(r"(?i)\s*\[?(warning|error)", line):
                return None, f"{side} constraints: {line.strip()}"
    return folder, None


# Differences between the two sides of one session, and the reference arrivals

def compare(folder):
    signoff, signoff_unknown = read_statements(folder / "signoff.sdc")
    handoff, handoff_unknown = read_statements(folder / "handoff.sdc")
    signoff_latency = read_latencies(folder / "signoff_latency.txt")
    handoff_latency = read_latencies(folder / "handoff_latency.txt")
    differences = []
    for line in signoff_unknown + handoff_unknown:
        differences.append(f"unread statement: {line[:100]}")
    counts = {}
    for section in SECTIONS:
        left, right = signoff.get(section, {}), handoff.get(section, {})
        counts[section] = len(right)
        if section != "port delays":
            for key in sorted(set(left) - set(right)):
                differences.append(f"{section}: only sign-off has {key[:120]}")
            for key in sorted(set(right) - set(left)):
                differences.append(f"{section}: only the hand-off has {key[:120]}")
            continue
        for key in sorted(set(left) ^ set(right)):
            owner = "sign-off" if key in left else "the hand-off"
            differences.append(f"port delays: only {owner} has {key[0]} on {key[1]} against {key[2]} {key[3]}")
        for key in sorted(set(left) & set(right)):
            if abs(left[key][0] - right[key][0]) > 0.0005:
                differences.append(f"port delays: {key[0]} on {key[1]} {key[3]} is {left[key][0]} in sign-off and "
                                   f"{right[key][0]} in the hand-off")
            if (left[key][1] is None) != (right[key][1] is None):
                differences.append(f"port delays: {key[0]} on {key[1]} {key[3]} has a reference register on one side only")

    # Reference arrivals by clock; each side must name one register a clock
    references = {}
    for side, sections, latencies in (("signoff", signoff, signoff_latency), ("handoff", handoff, handoff_latency)):
        pins = defaultdict(set)
        for (command, port, clock, options), (value, pin) in sections.get("port delays", {}).items():
            if pin is not None:
                pins[clock].add(pin)
        for clock, names in pins.items():
            if len(names) != 1:
                differences.append(f"{side} counts {clock} port delays from {len(names)} registers: {', '.join(sorted(names))}")
                continue
            pin = next(iter(names))
            references.setdefault(clock, {})[side] = (pin, *latencies[clock, pin])
    rows = []
    for clock in sorted(references):
        sides = references[clock]
        if set(sides) != {"signoff", "handoff"}:
            differences.append(f"{clock} has a reference register on one side only")
            continue
        early = sides["handoff"][1] - sides["signoff"][1]
        late = sides["handoff"][2] - sides["signoff"][2]
        if max(abs(early), abs(late)) > LATENCY_TOLERANCE:
            differences.append(f"{clock} reference arrives {early:+.1f} ps early and {late:+.1f} ps late against "
                               f"sign-off's, beyond {LATENCY_TOLERANCE} ps")
        rows.append((clock, sides["signoff"], sides["handoff"], early, late, (early + late) / 2))
    return counts, rows, differences


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off constraints with those that sign-off uses.")
    parser.add_argument("--views", type=Path, required=True, help="hand-off folder of one revision")
    parser.add_argument("--signoff", type=Path, nargs=2, metavar=("PARTITION_RUN", "TOP_RUN"),
                        help="sign-off run folders whose timing/MODE/CORNER/effective.sdc are compared; "
                             "without them, or where a file is missing, sign-off's reading of sdc/ is rebuilt")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=list(LEVELS))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    command = os.environ.get("PNR_RUN", "")
    if not command:
        say("FAIL PNR_RUN is not set")
        return 1
    runs = dict(zip(LEVELS, arguments.signoff)) if arguments.signoff else {}
    failures = []
    table = []
    for level in arguments.levels:
        for mode in arguments.modes:
            for corner in arguments.corners:
                effective = runs[level] / "timing" / mode / SIGNOFF_CORNERS[corner] / "effective.sdc" if level in runs else None
                if effective is not None and effective.is_file():
                    reference, source = str(effective), f"run {runs[level]}"
                else:
                    reference, source = "repository", f"sdc/{level}_{mode}.sdc read as sign-off reads it"
                started = time.time()
                say(f"{level} {mode} {corner}: hand-off against {source}")
                folder, error = run_session(command, arguments, level, mode, corner, reference)
                if error:
                    failures.append(f"{level} {mode} {corner}: {error}")
                    say(f"FAIL {failures[-1]}")
                    table.append((level, mode, corner, "no result", "", "", "", "", ""))
                    continue
                counts, rows, differences = compare(folder)
                for difference in differences:
                    failures.append(f"{level} {mode} {corner}: {difference}")
                for line in differences[:10]:
                    say(f"FAIL {level} {mode} {corner}: {line}")
                summary = ", ".join(f"{count} {section}" for section, count in counts.items())
                say(f"{level} {mode} {corner}: {len(differences)} differences in {summary} "
                    f"({time.time() - started:.0f} s)")
                for clock, signoff, handoff, early, late, middle in rows:
                    table.append((level, mode, corner, clock, f"{signoff[1]:.1f} / {signoff[2]:.1f}",
                                  f"{handoff[1]:.1f} / {handoff[2]:.1f}", f"{early:+.1f} / {late:+.1f}", f"{middle:+.1f}",
                                  "same" if not differences else f"{len(differences)} differences"))
                    say(f"  {clock} sign-off {signoff[0]}, hand-off {handoff[0]}")

    print(flush=True)
    header = ("level", "mode", "corner", "clock", "sign-off early / late", "hand-off early / late", "gap",
              "gap of mid", "statements")
    widths = [max(len(str(row[index])) for row in [header] + table) for index in range(len(header))]
    for row in [header] + table:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(flush=True)
    if failures:
        say(f"FAIL {len(failures)} differences")
        return 1
    say(f"PASS clocks, case analysis, exceptions, environment and port delays match, "
        f"each reference within {LATENCY_TOLERANCE} ps of sign-off's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
