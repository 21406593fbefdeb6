#!/usr/bin/env python3
# Bump sources of the top's supply mesh

import argparse
import re
import sys

BEGIN = "# Bump sources, written by flow/anqing_stt/bumps.py from the mesh in the DEF"
END = "# End of bump sources"


def say(text):
    print(f"bumps: {text}", flush=True)


def read_straps(path, layer):
    """Centre x and width of each vertical supply strap on a layer, by net, from the DEF's special nets."""
    straps = {}
    units = 1000
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            found = re.match(r"\s*- (\S+)", line)
            if found:
                net = found.group(1)
                continue
            found = re.search(rf"\b{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and net:
                width, x1, y1, x2, y2 = (int(value) for value in found.groups())
                if x1 == x2:
                    straps.setdefault(net, set()).add((x1 / units, width / units))
    return {net: sorted(xs) for net, xs in straps.items()}


def main():
    parser = argparse.ArgumentParser(description="Place bumps on the top's M9 straps and write them as sign-off power sources.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--toml", required=True, help="sign-off configuration whose bump block is replaced")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch-x", type=float, default=40.0, help="bump pitch of one rail along x, um")
    parser.add_argument("--pitch-y", type=float, default=40.0, help="bump pitch of one rail along y, um")
    parser.add_argument("--pad", type=float, default=16.0, help="width of a bump pad, um")
    parser.add_argument("--points", type=int, default=5, help="feed points along the strap under each pad")
    parser.add_argument("--across", type=int, default=3, help="feed points across the strap under each pad")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    arguments = parser.parse_args()

    straps = read_straps(arguments.def_file, arguments.layer)
    if set(straps) != {"VDD", "VSS"}:
        raise SystemExit(f"bumps: found straps of {sorted(straps)} on {arguments.layer}, expected VDD and VSS")

    # Put each rail's bumps on every other strap of its own, the two rails a half pitch apart in y
    lines = [BEGIN, "[power.sources]"]
    step = arguments.pad / (arguments.points + 1)
    for net, offset in (("VDD", 0.5), ("VSS", 1.0)):
        xs = straps[net]
        strap_pitch = xs[1][0] - xs[0][0]
        every = max(1, round(arguments.pitch_x / strap_pitch))
        first = 0 if net == "VDD" else every // 2
        columns = xs[first::every]
        rows = []
        y = offset * arguments.pitch_y
        while y + arguments.pad / 2 <= arguments.height:
            rows.append(y)
            y += arguments.pitch_y
        points = []
        for x, width in columns:
            offsets = [width * ((2 * side + 1) / (2 * arguments.across) - 0.5) for side in range(arguments.across)]
            for row in rows:
                for index in range(arguments.points):
                    for offset in offsets:
                        points.append(f'["{arguments.layer}", {x + offset:.3f}, {row - arguments.pad / 2 + step * (index + 1):.3f}]')
        lines.append(f"{net} = [")
        lines.extend(f"    {point}," for point in points)
        lines.append("]")
        say(f"{net}: {len(columns)} x {len(rows)} bumps, {len(points)} feed points")
    lines.append(END)

    # Replace the block between its markers, or add it at the end
    with open(arguments.toml) as handle:
        text = handle.read()
    block = "\n".join(lines) + "\n"
    if BEGIN in text:
        head, rest = text.split(BEGIN, 1)
        if END not in rest:
            raise SystemExit(f"bumps: {arguments.toml} has the start of a bump block but no end")
        text = head + block + rest.split(END, 1)[1].lstrip("\n")
    else:
        text = text.rstrip("\n") + "\n\n" + block
    with open(arguments.toml, "w") as handle:
        handle.write(text)
    say(f"wrote the bump block of {arguments.toml}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
