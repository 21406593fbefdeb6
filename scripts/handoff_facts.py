#!/usr/bin/env python3
# Integration figures of a hand-off

import argparse
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# Pin groups of the top, in the order of the integration notes
PIN_GROUPS = [(f"sm{index}_*", rf"sm{index}_") for index in range(8)] + [
    ("axi_*", r"axi_"),
    ("ahb_*", r"ahb_"),
    ("clocks and resets", r"(core_clk|fab_clk|core_rst_n|fab_rst_n)$"),
    ("scan_*", r"scan_"),
]


def say(text):
    print(f"facts: {text}", flush=True)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        raise SystemExit(f"facts: the DEF has no {name} section")
    return match.group(1)


# Die, pins, blockages and partition placements of the top's DEF

def read_top(path):
    text = path.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    pins = {}
    supplies = defaultdict(lambda: defaultdict(list))
    for block in re.split(r"^    - ", section(text, "PINS"), flags=re.M)[1:]:
        name = block.split()[0]
        if "+ USE POWER" in block or "+ USE GROUND" in block:
            origin = [int(value) / units for value in re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block).groups()]
            for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
                x1, y1, x2, y2 = (int(value) / units for value in box)
                supplies[name][layer].append((origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2))
            continue
        layer = re.search(r"\+ LAYER (\S+)", block).group(1)
        x, y = (int(value) / units for value in re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block).groups())
        direction = re.search(r"\+ DIRECTION (\w+)", block).group(1).lower()
        pins[name] = (layer, x, y, direction)
    blockages = []
    for line in section(text, "BLOCKAGES").splitlines():
        match = re.match(r"\s*- (LAYER (\S+)|PLACEMENT)( \+ SOFT)? RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if match:
            kind = match.group(2) or ("soft placement" if match.group(3) else "placement")
            blockages.append((kind, *(int(value) / units for value in match.groups()[3:])))
    partitions = {}
    for name, master, x, y, orientation in re.findall(r"^    - (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+) ;",
                                                     section(text, "COMPONENTS"), re.M):
        if master == "stt_part":
            partitions[name] = (int(x) / units, int(y) / units, orientation)
    return die, pins, supplies, blockages, partitions


def side_of(x, y, die):
    width, height = die[2], die[3]
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def read_abstract(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M).groups()
    layers = defaultdict(int)
    for name, body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s", text, re.M | re.S):
        if re.search(r"\bUSE (POWER|GROUND)", body):
            continue
        for layer in set(re.findall(r"^\s*LAYER (\S+) ;", body, re.M)):
            layers[layer] += 1
    return [float(value) for value in size], dict(layers)


def read_chains(path):
    return [(int(index), port_in, port_out, int(length)) for index, port_in, port_out, length in
            re.findall(r"^chain (\d+) in (\S+) out (\S+) length (\d+)", path.read_text(), re.M)]


# Bump centres of each rail: the sources cluster into pads of several feed points

def read_bumps(path):
    sources = tomllib.loads(path.read_text()).get("power", {}).get("sources", {})
    bumps = {}
    for net, points in sources.items():
        centres = []
        for axis in (1, 2):
            values = sorted({point[axis] for point in points})
            clusters = [[values[0]]]
            for value in values[1:]:
                if value - clusters[-1][-1] > 4.0:
                    clusters.append([])
                clusters[-1].append(value)
            centres.append([sum(cluster) / len(cluster) for cluster in clusters])
        layer = sorted({point[0] for point in points})
        occupied = {(min(centres[0], key=lambda c: abs(c - p[1])), min(centres[1], key=lambda c: abs(c - p[2]))) for p in points}
        bumps[net] = (layer, centres[0], centres[1], len(occupied), len(points))
    return bumps


def main():
    parser = argparse.ArgumentParser(description="Print the figures that chip integration takes from a hand-off.")
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--bumps", type=Path, default=Path("signoff/anqing_stt.toml"),
                        help="sign-off configuration that holds the bump sources")
    arguments = parser.parse_args()

    for name in ("anqing_stt.def", "stt_part.lef", "anqing_stt_scan_chains.txt", "stt_part_scan_chains.txt"):
        if not (arguments.views / name).is_file():
            say(f"FAIL missing {arguments.views / name}")
            return 1
    die, pins, supplies, blockages, partitions = read_top(arguments.views / "anqing_stt.def")
    say(f"views of {arguments.views}")
    say(f"die {die[2]:.3f} x {die[3]:.3f} um")

    # Partitions
    size, part_layers = read_abstract(arguments.views / "stt_part.lef")
    say(f"partition abstract {size[0]:.3f} x {size[1]:.3f} um, signal pins on {', '.join(f'{layer} ({count})' for layer, count in sorted(part_layers.items()))}")
    for name, (x, y, orientation) in sorted(partitions.items()):
        say(f"partition {name} at x {x:.3f} y {y:.3f}, {orientation}")

    # Pins by group
    grouped = set()
    for label, pattern in PIN_GROUPS:
        members = {name: pin for name, pin in pins.items() if re.match(pattern, name)}
        grouped.update(members)
        if not members:
            say(f"pins {label}: none")
            continue
        sides = sorted({side_of(pin[1], pin[2], die) for pin in members.values()})
        layers = sorted({pin[0] for pin in members.values()})
        along = [pin[2] if side_of(pin[1], pin[2], die) in ("west", "east") else pin[1] for pin in members.values()]
        directions = defaultdict(int)
        for pin in members.values():
            directions[pin[3]] += 1
        say(f"pins {label}: {len(members)} ({', '.join(f'{count} {kind}' for kind, count in sorted(directions.items()))}), "
            f"{'/'.join(sides)} edge, {min(along):.3f} to {max(along):.3f} um along it, on {', '.join(layers)}")
    rest = sorted(set(pins) - grouped)
    if rest:
        say(f"pins in no group: {', '.join(rest[:10])}")

    # Supplies and bumps
    for net, layers in sorted(supplies.items()):
        for layer, boxes in sorted(layers.items()):
            lefts = sorted(box[0] for box in boxes)
            widths = sorted({round(box[2] - box[0], 3) for box in boxes})
            heights = sorted({round(box[3] - box[1], 3) for box in boxes})
            pitch = (lefts[-1] - lefts[0]) / (len(lefts) - 1) if len(lefts) > 1 else 0
            say(f"supply {net}: {len(boxes)} pin shapes on {layer}, {'/'.join(map(str, widths))} x "
                f"{'/'.join(map(str, heights))} um, centres x {lefts[0] + widths[0] / 2:.3f} to "
                f"{lefts[-1] + widths[0] / 2:.3f} every {pitch:.1f} um")
    if arguments.bumps.is_file():
        for net, (layer, xs, ys, count, points) in sorted(read_bumps(arguments.bumps).items()):
            pitch_x = (xs[-1] - xs[0]) / (len(xs) - 1) if len(xs) > 1 else 0
            pitch_y = (ys[-1] - ys[0]) / (len(ys) - 1) if len(ys) > 1 else 0
            say(f"bumps {net}: {count} on {', '.join(layer)} ({points} feed points), x {xs[0]:.2f} to {xs[-1]:.2f} "
                f"every {pitch_x:.1f} um, y {ys[0]:.2f} to {ys[-1]:.2f} every {pitch_y:.1f} um, from {arguments.bumps}")

    # Keep-out and other blockages
    for kind, x1, y1, x2, y2 in blockages:
        say(f"blockage {kind}: x {x1:.3f} to {x2:.3f}, y {y1:.3f} to {y2:.3f} um ({x2 - x1:.2f} x {y2 - y1:.2f})")

    # Scan chains
    for index, port_in, port_out, length in read_chains(arguments.views / "anqing_stt_scan_chains.txt"):
        say(f"chain {index} {port_in} to {port_out}, {length} flops")
    for index, port_in, port_out, length in read_chains(arguments.views / "stt_part_scan_chains.txt"):
        say(f"partition chain {index} {port_in} to {port_out}, {length} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
