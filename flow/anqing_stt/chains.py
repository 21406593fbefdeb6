#!/usr/bin/env python3
# Scan chains of the top

import argparse
import re
import sys


def say(text):
    print(f"scan: {text}", flush=True)


def read_lists(path, word):
    """Read 'WORD index ... key value ...' headers, each followed by its flop names."""
    entries = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith(word + " "):
                fields = line.split()
                header = dict(zip(fields[2::2], fields[3::2]))
                current = {"header": header, "flops": []}
                entries[int(fields[1])] = current
            elif line.startswith("  ") and current is not None:
                current["flops"].append(line.strip())
            elif line.strip():
                raise SystemExit(f"scan: {path} line {number} is neither a {word} nor a flop: {line.strip()}")
    for index, entry in entries.items():
        if int(entry["header"]["length"]) != len(entry["flops"]):
            raise SystemExit(f"scan: {path} {word} {index} gives length {entry['header']['length']} "
                             f"but lists {len(entry['flops'])} flops")
    return entries


def main():
    parser = argparse.ArgumentParser(description="Join the top's chain segments with the partition's chains.")
    parser.add_argument("--segments", required=True, help="the top's segments, as the layout writes them")
    parser.add_argument("--partition", required=True, help="the partition's chains")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    segments = read_lists(arguments.segments, "segment")
    partition = read_lists(arguments.partition, "chain")
    say(f"{len(segments)} top segments, {len(partition)} partition chains of "
        f"{', '.join(str(len(chain['flops'])) for chain in partition.values())} flops")

    # Each top chain is its segment, then the named partition chain under the instance's name
    lines = []
    for index in sorted(segments):
        header = segments[index]["header"]
        part_chain = int(header["chain"])
        if part_chain not in partition:
            raise SystemExit(f"scan: segment {index} enters partition chain {part_chain}, which the partition lacks")
        inner = partition[part_chain]
        if not re.fullmatch(r"u_part\d+", header["partition"]):
            raise SystemExit(f"scan: segment {index} enters an unknown instance {header['partition']}")
        flops = segments[index]["flops"] + [f"{header['partition']}/{name}" for name in inner["flops"]]
        inversions = int(header["inversions"]) + int(inner["header"]["inversions"]) + int(header["inversions_after"])
        lines.append(f"chain {index} in {header['in']} out {header['out']} length {len(flops)} inversions {inversions}")
        lines.extend(f"  {name}" for name in flops)
        say(f"chain {index} {header['in']} to {header['out']}, {len(flops)} flops, {inversions} inversions")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
