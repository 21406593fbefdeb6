#!/usr/bin/env python3
# Targets outside the sign-off command

import argparse
import fnmatch
import json
import os
import re
import sys
from pathlib import Path

PART = "stt_part"
TOP = "anqing_stt"
SLVT_MAX_PCT = 32.0
ASPECT_RANGE = (1.8, 2.2)
IR_MAX_PCT = {PART: 0.75, TOP: 2.25}
IR_TOTAL_MAX_PCT = 3.0
PART_START_PCT = 52.0
REGION_START_PCT = 58.0
SPINE_PLANNED_PCT = 16.0


class InputError(Exception):
    pass


def say(text):
    print(f"targets: {text}", flush=True)


# Cell sizes and classes from LEF

def read_lefs(paths):
    cells = {}
    for path in paths:
        if not path.is_file():
            raise InputError(f"missing LEF {path}")
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                cells[name] = {"size": None, "class": ""}
            elif name and words[0] == "CLASS":
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE" and len(words) >= 4:
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                if cells[name]["size"] is None:
                    raise InputError(f"{path}: {name} has no SIZE")
                name = None
    return cells


def kind_of(cells, master):
    if master not in cells:
        raise InputError(f"master {master} is in no LEF read")
    cell_class = cells[master]["class"]
    if cell_class.startswith("BLOCK"):
        return "macro"
    if "WELLTAP" in cell_class or "ENDCAP" in cell_class:
        return "tap"
    if "SPACER" in cell_class or master.startswith(("FILLER", "DECAP")):
        return "filler"
    return "logic"


# Placement data from DEF

def read_def(path):
    if not path.is_file():
        raise InputError(f"missing {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    design = {
        "path": path,
        "die": (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points)),
        "rows": [],
        "components": [],
        "regions": {},
        "groups": {},
        "blockages": [],
    }
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y),
                               int(step_x) / scale, int(step_y) / scale))
    if not design["rows"]:
        raise InputError(f"{path}: no ROW")
    components = section(text, "COMPONENTS", path)
    for statement in components:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise InputError(f"{path}: cannot parse component '{statement[:60]}'")
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        location = (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None
        design["components"].append((words[1], words[2], location))
    for statement in section(text, "REGIONS", path, required=False):
        words = statement.split()
        boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        design["regions"][words[1]] = [tuple(int(value) / scale for value in box) for box in boxes]
    for statement in section(text, "GROUPS", path, required=False):
        words = statement.split()
        members = []
        region = None
        for position, word in enumerate(words[2:], 2):
            if word == "+":
                if words[position + 1] == "REGION":
                    region = words[position + 2]
                break
            members.append(word)
        design["groups"][words[1]] = (region, members)
    for statement in section(text, "BLOCKAGES", path, required=False):
        if "PLACEMENT" in statement and "PARTIAL" not in statement and "SOFT" not in statement:
            for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                design["blockages"].append(tuple(int(value) / scale for value in box))
    return design


def section(text, name, path, required=True):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        if required:
            raise InputError(f"{path}: no {name} section")
        return []
    statements = [statement.strip() for statement in match.group(2).split(";") if statement.strip()]
    if len(statements) != int(match.group(1)):
        raise InputError(f"{path}: {name} declares {match.group(1)} items and holds {len(statements)}")
    return statements


def area(cells, master):
    width, height = cells[master]["size"]
    return width * height


def core_area(design, cells):
    low_x = min(row[1] for row in design["rows"])
    low_y = min(row[2] for row in design["rows"])
    high_x = max(row[1] + row[3] * row[5] for row in design["rows"])
    high_y = max(row[2] + (row[4] - 1) * row[6] for row in design["rows"]) + row_height(design, cells)
    return (high_x - low_x) * (high_y - low_y)


def row_height(design, cells):
    heights = sorted({row[2] for row in design["rows"]})
    steps = [high - low for low, high in zip(heights, heights[1:]) if high > low]
    if not steps:
        raise InputError(f"{design['path']}: cannot find the row height")
    return min(steps)


# Figures

def slvt_share(design, cells):
    logic = [master for _, master, _ in design["components"] if kind_of(cells, master) == "logic"]
    if not logic:
        raise InputError(f"{design['path']}: no logic cells")
    slvt = sum(master.endswith("_SL") for master in logic)
    return 100.0 * slvt / len(logic), f"{slvt} of {len(logic)} cells"


def partition_utilization(design, cells):
    used = sum(area(cells, master) for _, master, _ in design["components"]
               if kind_of(cells, master) in ("logic", "tap", "macro"))
    core = core_area(design, cells)
    return 100.0 * used / core, f"{used:.0f} of {core:.0f} um2"


def region_utilization(design, cells, plan=None):
    """Logic area of the regions' members over the regions' area.

    The flow drops the regions once the cells are placed, so a later layout
    takes the regions and their members from the placed one (plan) and the
    members' final cells from its own components."""
    plan = plan or design
    if not plan["groups"]:
        raise InputError(f"{plan['path']}: no GROUPS section")
    masters = {name: master for name, master, _ in design["components"]}
    used = 0.0
    total = 0.0
    for group, (region, members) in plan["groups"].items():
        if region not in plan["regions"]:
            raise InputError(f"{plan['path']}: group {group} has no region")
        total += sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in plan["regions"][region])
        for member in members:
            names = [member] if member in masters else fnmatch.filter(masters, member)
            used += sum(area(cells, masters[name]) for name in names if kind_of(cells, masters[name]) == "logic")
    return 100.0 * used / total, f"{used:.0f} of {total:.0f} um2 in {len(plan['groups'])} regions"


def spine_utilization(design, cells, partition):
    boxes = []
    for name, master, location in design["components"]:
        if master == partition:
            if location is None:
                raise InputError(f"{design['path']}: {name} is not placed")
            width, height = cells[master]["size"]
            boxes.append((location[0], location[1], location[0] + width, location[1] + height))
    if len(boxes) != 8:
        raise InputError(f"{design['path']}: {len(boxes)} partitions, expected 8")
    south_top = min(box[3] for box in boxes)
    north_bottom = max(box[1] for box in boxes)
    die_low_x, _, die_high_x, _ = design["die"]
    areas = [(die_low_x, south_top, die_high_x, north_bottom)]
    for row_bottom in sorted({box[1] for box in boxes}):
        row = sorted(box for box in boxes if box[1] == row_bottom)
        for west, east in zip(row, row[1:]):
            if east[0] > west[2]:
                areas.append((west[2], west[1], east[0], west[3]))
    total = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in areas)
    for x1, y1, x2, y2 in design["blockages"]:
        for a1, b1, a2, b2 in areas:
            overlap_x = min(x2, a2) - max(x1, a1)
            overlap_y = min(y2, b2) - max(y1, b1)
            if overlap_x > 0 and overlap_y > 0:
                total -= overlap_x * overlap_y
    used = 0.0
    for name, master, location in design["components"]:
        if kind_of(cells, master) != "logic" or location is None:
            continue
        if any(x1 <= location[0] < x2 and y1 <= location[1] < y2 for x1, y1, x2, y2 in areas):
            used += area(cells, master)
    return 100.0 * used / total, f"{used:.0f} of {total:.0f} um2"


def aspect_ratio(design):
    low_x, low_y, high_x, high_y = design["die"]
    return (high_x - low_x) / (high_y - low_y), f"{high_x - low_x:.1f} x {high_y - low_y:.1f} um"


def ir_drop(path):
    if not path.is_file():
        raise InputError(f"missing {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})")
    value = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise InputError(f"{path}: no figure ir_drop_pct")
    return float(value), f"verdict {report.get('verdict', 'none')}"


# Table

class Table:
    def __init__(self):
        self.rows = []
        self.failed = 0
        self.passed = 0

    def add(self, level, target, limit, measure, judge=None):
        try:
            value, detail = measure()
        except InputError as error:
            self.rows.append((level, target, limit, "-", str(error), "FAIL"))
            self.failed += 1
            return None
        if judge is None:
            result = "report"
        elif judge(value):
            result = "PASS"
            self.passed += 1
        else:
            result = "FAIL"
            self.failed += 1
        self.rows.append((level, target, limit, f"{value:.2f}", detail, result))
        return value

    def print(self, level):
        rows = [row[1:] for row in self.rows if row[0] == level]
        header = ("target", "limit", "figure", "detail", "result")
        widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(5)]
        print(f"\n{level}")
        for row in [header, tuple("-" * width for width in widths)] + rows:
            print("  " + "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser(description="Report the targets that the sign-off command does not measure.")
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--platform", type=Path, default=Path(os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))))
    parser.add_argument("--placed", action="append", default=[], help="LEVEL=DEF of the placed stage")
    parser.add_argument("--final", action="append", default=[], help="LEVEL=DEF of the final layout")
    parser.add_argument("--report", action="append", default=[], help="LEVEL=sign-off report.json")
    parser.add_argument("--only", choices=["ir"], help="judge the IR split alone")
    arguments = parser.parse_args()

    def chosen(pairs, default):
        paths = {level: default(level) for level in (PART, TOP)}
        for pair in pairs:
            level, _, path = pair.partition("=")
            if level not in paths or not path:
                raise SystemExit(f"targets: cannot read the option {pair}")
            paths[level] = Path(path)
        return paths

    placed = chosen(arguments.placed, lambda level: arguments.build / level / "4_place.def")
    final = chosen(arguments.final, lambda level: arguments.build / level / "final.def")
    reports = chosen(arguments.report, lambda level: arguments.build / "signoff" / level / "report.json")
    table = Table()

    designs = {}
    cells = {}
    part_lef = arguments.build / PART / f"{PART}.lef"

    def design(path):
        if path not in designs:
            say(f"reading {path}")
            try:
                designs[path] = read_def(path)
            except InputError as error:
                designs[path] = error
        if isinstance(designs[path], InputError):
            raise designs[path]
        return designs[path]

    def need_partition_lef():
        if not part_lef.is_file():
            raise InputError(f"missing {part_lef}")

    if arguments.only != "ir":
        # Read the cell and macro sizes
        lefs = sorted(arguments.platform.glob("lef/asap7sc7p5t_*.lef"))
        lefs += [arguments.platform / "lef" / "fakeram_256x64.lef", arguments.platform / "lef" / "fakeram7_128x64.lef"]
        say(f"reading {len(lefs)} kit LEF files")
        try:
            cells.update(read_lefs(lefs))
        except InputError as error:
            say(f"FAIL {error}")
            return 1
        if part_lef.is_file():
            cells.update(read_lefs([part_lef]))

        # Partition
        table.add(PART, "SLVT share of cells", f"at most {SLVT_MAX_PCT:.0f}%",
                  lambda: slvt_share(design(final[PART]), cells), lambda value: value <= SLVT_MAX_PCT)
        table.add(PART, "utilization, placed", f"{PART_START_PCT:.0f}% at start",
                  lambda: partition_utilization(design(placed[PART]), cells))
        table.add(PART, "utilization, final", f"{PART_START_PCT:.0f}% at start",
                  lambda: partition_utilization(design(final[PART]), cells))

        # Top
        table.add(TOP, "SLVT share of cells", f"at most {SLVT_MAX_PCT:.0f}%",
                  lambda: (need_partition_lef(), slvt_share(design(final[TOP]), cells))[1],
                  lambda value: value <= SLVT_MAX_PCT)
        table.add(TOP, "die aspect ratio", f"{ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}",
                  lambda: aspect_ratio(design(final[TOP])),
                  lambda value: ASPECT_RANGE[0] <= value <= ASPECT_RANGE[1])
        table.add(TOP, "utilization of regions, placed", f"{REGION_START_PCT:.0f}% at start",
                  lambda: (need_partition_lef(), region_utilization(design(placed[TOP]), cells))[1])
        table.add(TOP, "utilization of regions, final", f"{REGION_START_PCT:.0f}% at start",
                  lambda: (need_partition_lef(),
                           region_utilization(design(final[TOP]), cells, design(placed[TOP])))[1])
        table.add(TOP, "utilization of spine and channels", f"{SPINE_PLANNED_PCT:.0f}% planned",
                  lambda: (need_partition_lef(), spine_utilization(design(final[TOP]), cells, PART))[1])

    # IR split
    part_drop = table.add(PART, "static IR drop", f"at most {IR_MAX_PCT[PART]}%",
                          lambda: ir_drop(reports[PART]), lambda value: value <= IR_MAX_PCT[PART])
    top_drop = table.add(TOP, "static IR drop", f"at most {IR_MAX_PCT[TOP]}%",
                         lambda: ir_drop(reports[TOP]), lambda value: value <= IR_MAX_PCT[TOP])

    def total_drop():
        if part_drop is None or top_drop is None:
            raise InputError("a level's drop is missing")
        return part_drop + top_drop, f"{part_drop:.2f} + {top_drop:.2f}"

    table.add("both levels", "static IR drop, sum", f"at most {IR_TOTAL_MAX_PCT}%", total_drop,
              lambda value: value <= IR_TOTAL_MAX_PCT)

    # Print one table a level
    for level in (PART, TOP, "both levels"):
        table.print(level)
    if arguments.only != "ir":
        print("\nThe spine's height is set by the routing of its buses, not by its cells, so its utilization")
        print("stays far below the regions' and is reported only.")
    print()
    say(f"{table.passed} passed, {table.failed} failed")
    return 1 if table.failed else 0


if __name__ == "__main__":
    sys.exit(main())
