#!/usr/bin/env python3
# Read-back of the hand-off views

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
CONTEXTS = ("chip", "partition", "abstract")
TIME_LIMIT = 1200

# What each context reads besides the kit's libraries
CONTEXT_VIEWS = {
    "chip": "both netlists together, both levels' SPEF, the top's SDC of each mode",
    "partition": "the partition's netlist, SPEF and SDC of each mode",
    "abstract": "the top's netlist with the partition's LEF abstract and Liberty view",
}


def say(text):
    print(f"readback: {text}", flush=True)


# Module definitions of a netlist: {name: (line, ports)}

def netlist_modules(path):
    modules = {}
    repeated = []
    pattern = re.compile(r"^module\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    text = path.read_text()
    for match in pattern.finditer(text):
        name = match.group(1).lstrip("\\")
        line = text.count("\n", 0, match.start()) + 1
        ports = [port.strip().lstrip("\\") for port in match.group(2).split(",") if port.strip()]
        if name in modules:
            repeated.append(f"{path.name} defines module {name} twice, at lines {modules[name][0]} and {line}")
        modules[name] = (line, ports)
    return modules, repeated


# Port bits and directions of one module of a netlist: {bit: direction}

def netlist_ports(path, module):
    text = path.read_text()
    match = re.search(rf"^module\s+{re.escape(module)}\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        return None
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", match.group(1), re.M):
        for name in (name.strip().lstrip("\\") for name in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


# Signal pins of a LEF macro: {pin: direction}, and its supply pins

def lef_pins(path, macro):
    text = path.read_text()
    match = re.search(rf"^MACRO {re.escape(macro)}\s(.*?)^END {re.escape(macro)}\s", text, re.M | re.S)
    if not match:
        return None, None
    pins = {}
    supplies = set()
    for name, body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s", match.group(1), re.M | re.S):
        use = re.search(r"\bUSE (\w+)", body)
        direction = re.search(r"\bDIRECTION (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
        else:
            pins[name.replace("\\", "")] = direction.group(1).lower() if direction else "none"
    return pins, supplies


# Signal pins of a Liberty cell: {pin: direction}, and its supply pins

def liberty_pins(path):
    pins = {}
    supplies = set()
    pending = None
    for line in path.read_text().splitlines():
        if match := re.match(r'\s*pg_pin\s*\(\s*"?([^")]+)"?\s*\)', line):
            supplies.add(match.group(1))
        elif match := re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line):
            pending = match.group(1)
        elif pending and (match := re.match(r"\s*direction\s*:\s*(\w+)", line)):
            pins[pending] = match.group(1)
            pending = None
    return pins, supplies


def compare_pins(left_name, left, right_name, right):
    findings = []
    for name in sorted(set(left) - set(right)):
        findings.append(f"{left_name} has pin {name}, which {right_name} lacks")
    for name in sorted(set(right) - set(left)):
        findings.append(f"{right_name} has pin {name}, which {left_name} lacks")
    for name in sorted(set(left) & set(right)):
        if left[name] != right[name]:
            findings.append(f"pin {name} is {left[name]} in {left_name} and {right[name]} in {right_name}")
    return findings


# Top cell, partition copies and black boxes of each level's GDS

def check_layouts(views, abstract_size):
    import klayout.db
    findings = []
    for level, copies in (("stt_part", 0), ("anqing_stt", 8)):
        path = views / f"{level}.gds"
        if not path.is_file():
            findings.append(f"missing {path.name}")
            continue
        layout = klayout.db.Layout()
        layout.read(str(path))
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [level]:
            findings.append(f"{path.name} has top cells {tops}, not {level}")
            continue
        top = layout.top_cell()
        box = top.dbbox()
        say(f"layout  {path.name}: top cell {level}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")
        empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
        if empty:
            say(f"note {path.name}: empty cells {', '.join(empty)}")
        if copies:
            placed = [instance for instance in top.each_inst() if instance.cell.name == "stt_part"]
            part = layout.cell("stt_part")
            if len(placed) != copies or part is None or part.is_empty():
                findings.append(f"{path.name} places {len(placed)} non-empty partitions, not {copies}")
            elif abstract_size and (round(part.dbbox().width(), 3), round(part.dbbox().height(), 3)) != abstract_size:
                findings.append(f"{path.name}: the partition measures {part.dbbox().width():.3f} x "
                                f"{part.dbbox().height():.3f} um, its abstract {abstract_size[0]} x {abstract_size[1]}")
            else:
                say(f"layout  {path.name}: {len(placed)} partitions merged, each {part.dbbox().width():.3f} x "
                    f"{part.dbbox().height():.3f} um")
    return findings


# One layout-tool session of a context and corner

def run_session(command, views, out, context, corner, threads):
    log = out / f"{context}_{corner}.log"
    environment = dict(os.environ, READBACK_VIEWS=str(views), READBACK_CONTEXT=context, READBACK_CORNER=corner,
                       READBACK_OUT=str(out), READBACK_THREADS=str(threads))
    started = time.time()
    with log.open("w") as channel:
        try:
            status = subprocess.run(shlex.split(command) + ["scripts/handoff_readback.tcl"], env=environment,
                                    stdout=channel, stderr=subprocess.STDOUT, timeout=TIME_LIMIT).returncode
        except subprocess.TimeoutExpired:
            return None, [f"{context} {corner}: no result after {TIME_LIMIT} s, see {log}"]
    text = log.read_text(errors="replace")
    lines = [line[len("readback: "):] for line in text.splitlines() if line.startswith("readback: ")]
    for line in lines:
        print(f"  {line}", flush=True)
    found = re.search(rf"^readback: {context} {corner} findings (\d+)$", text, re.M)
    if not found:
        return None, [f"{context} {corner}: the session ended with status {status} before its count, see {log}"]
    count = int(found.group(1))
    findings = [f"{context} {corner}: {line[5:]}" for line in lines if line.startswith("FAIL ")]
    if count and not findings:
        findings.append(f"{context} {corner}: {count} findings, see {log}")
    say(f"{context} {corner} took {time.time() - started:.0f} s, {count} findings")
    return count, findings


def main():
    parser = argparse.ArgumentParser(description="Read every hand-off view back in fresh sessions and stop on any missing object.")
    parser.add_argument("--views", type=Path, required=True, help="hand-off folder of one revision")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--contexts", nargs="+", choices=CONTEXTS, default=list(CONTEXTS))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    command = os.environ.get("PNR_RUN", "")
    if not command:
        say("FAIL PNR_RUN is not set")
        return 1
    views = arguments.views
    arguments.out.mkdir(parents=True, exist_ok=True)
    findings = []
    say(f"views of {views}")

    # Module names of both netlists, which must load together
    top_netlist = views / "anqing_stt.v"
    part_netlist = views / "stt_part.v"
    for path in (top_netlist, part_netlist):
        if not path.is_file():
            say(f"FAIL missing {path}")
            return 1
    top_modules, repeated = netlist_modules(top_netlist)
    part_modules, more = netlist_modules(part_netlist)
    findings.extend(repeated + more)
    say(f"{top_netlist.name} defines {len(top_modules)} modules, {part_netlist.name} {len(part_modules)}")
    for name in sorted(set(top_modules) & set(part_modules)):
        top_line, top_ports = top_modules[name]
        part_line, part_ports = part_modules[name]
        same = "the same ports" if top_ports == part_ports else \
            f"ports ({', '.join(top_ports)}) against ({', '.join(part_ports)})"
        findings.append(f"module {name} is defined by both netlists, {top_netlist.name} line {top_line} and "
                        f"{part_netlist.name} line {part_line}, with {same}")
        say(f"FAIL clash: {findings[-1]}")

    # Pins of the partition's netlist, abstract and timing views
    ports = netlist_ports(part_netlist, "stt_part")
    abstract, abstract_supplies = lef_pins(views / "stt_part.lef", "stt_part") if (views / "stt_part.lef").is_file() else (None, None)
    if ports is None:
        findings.append(f"{part_netlist.name} has no module stt_part")
    if abstract is None:
        findings.append("stt_part.lef has no macro stt_part")
    if ports is not None and abstract is not None:
        findings.extend(compare_pins("stt_part.v", ports, "stt_part.lef", abstract))
        say(f"stt_part.v has {len(ports)} port bits, stt_part.lef {len(abstract)} signal pins "
            f"and supplies {', '.join(sorted(abstract_supplies))}")
        for corner in arguments.corners:
            path = views / f"stt_part_{corner}.lib"
            if not path.is_file():
                findings.append(f"missing {path.name}")
                continue
            pins, supplies = liberty_pins(path)
            findings.extend(compare_pins("stt_part.lef", abstract, path.name, pins))
            if supplies != abstract_supplies:
                findings.append(f"{path.name} has supplies {sorted(supplies)}, stt_part.lef {sorted(abstract_supplies)}")
            say(f"{path.name} has {len(pins)} signal pins and supplies {', '.join(sorted(supplies))}")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", (views / "stt_part.lef").read_text(), re.M) \
        if (views / "stt_part.lef").is_file() else None
    findings.extend(check_layouts(views, tuple(float(value) for value in size.groups()) if size else None))
    for finding in findings:
        if not finding.startswith("module "):
            say(f"FAIL {finding}")

    # Every view in fresh sessions, one for each context and corner
    rows = []
    for context in arguments.contexts:
        for corner in arguments.corners:
            say(f"{context} {corner}: {CONTEXT_VIEWS[context]}")
            count, found = run_session(command, views, arguments.out, context, corner, arguments.threads)
            findings.extend(found)
            rows.append((context, corner, "no result" if count is None else str(count)))

    print(flush=True)
    print("context    corner   findings")
    for context, corner, count in rows:
        print(f"{context:<10} {corner:<8} {count}")
    print(flush=True)
    if findings:
        say(f"FAIL {len(findings)} findings; the first of each kind:")
        shown = set()
        for finding in findings:
            key = re.sub(r"\d+", "N", re.sub(r"^\w+ (slow|typical|fast): ", "", finding))[:60]
            if key not in shown:
                shown.add(key)
                print(f"  {finding}")
        return 1
    say("PASS every view read back without a missing object")
    return 0


if __name__ == "__main__":
    sys.exit(main())
