#!/usr/bin/env python3
# Hold cells of a routed level by the input port group on which they sit
#
# A report, not a check: it reads the level's final DEF, follows each input
# port's net forward through buffers and hold cells (each with one input A and
# one output Y), and counts the hold cells (HB*) met on the way. Each input
# port falls in the first group whose pattern it matches.
#
# With --block NAME it counts instead, in a top, the hold cells whose chain of
# buffers and hold cells ends at an input pin of an instance of block NAME,
# by the group of that pin. A cell whose chain reaches pins of two groups
# counts in each.

import argparse
import fnmatch
import re
import sys
from pathlib import Path

from check_targets import InputError, section

GROUPS = ("req_*", "grp_*", "walk_req_*", "walk_done_*", "ctl_*", "core_rst_n", "scan_*")


def read_def(path):
    text = path.read_text()
    try:
        components = section(text, "COMPONENTS", path)
        pins = section(text, "PINS", path)
        nets = section(text, "NETS", path)
    except InputError as error:
        sys.exit(f"hold_cells: {error}")
    masters = {}
    for statement in components:
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if match:
            masters[match.group(1)] = match.group(2)
    inputs = [re.match(r"-\s+(\S+)", statement).group(1) for statement in pins
              if re.search(r"\+\s+DIRECTION\s+INPUT\b", statement)]
    net_of = {}
    sinks = {}
    ports = {}
    for statement in nets:
        net = re.match(r"-\s+(\S+)", statement).group(1)
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+ ROUTED")[0]):
            if instance == "PIN":
                ports[pin] = net
            else:
                net_of[instance, pin] = net
                sinks.setdefault(net, []).append((instance, pin))
    return masters, net_of, sinks, ports, inputs


def group_of(name):
    return next((group for group in GROUPS if fnmatch.fnmatchcase(name, group)), "other")


def buffer_like(master):
    return master.startswith("HB") or master.startswith("BUF")


def block_inputs(masters, net_of, sinks, block):
    blocks = {instance for instance, master in masters.items() if master == block}
    if not blocks:
        sys.exit(f"hold_cells: no instance of {block}")
    counts = {group: [len(blocks), 0] for group in GROUPS + ("other",)}
    for instance, master in masters.items():
        if not master.startswith("HB"):
            continue
        stack = [net_of.get((instance, "Y"))]
        seen = set()
        groups = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for sink, pin in sinks.get(net, []):
                if sink in blocks:
                    groups.add(group_of(pin))
                elif pin == "A" and buffer_like(masters.get(sink, "")):
                    stack.append(net_of.get((sink, "Y")))
        for group in groups:
            counts[group][1] += 1
    print(f"{'group':<14}{'copies':>7}{'hold cells':>12}")
    for group, (number, held) in counts.items():
        print(f"{group:<14}{number:>7}{held:>12}")
    print(f"{'in the level':<14}{'':>7}{sum(1 for master in masters.values() if master.startswith('HB')):>12}")


def main():
    parser = argparse.ArgumentParser(description="Count hold cells by input port group.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--block", help="count a top's hold cells by the input pin group of this block")
    arguments = parser.parse_args()
    masters, net_of, sinks, ports, inputs = read_def(arguments.def_file)
    if arguments.block:
        block_inputs(masters, net_of, sinks, arguments.block)
        return
    if not inputs:
        sys.exit(f"hold_cells: {arguments.def_file} has no input pin")
    total = sum(1 for master in masters.values() if master.startswith("HB"))
    counts = {group: [0, 0] for group in GROUPS + ("other",)}
    seen = set()
    for port in inputs:
        group = group_of(port)
        counts[group][0] += 1
        if port not in ports:
            sys.exit(f"hold_cells: input {port} is not in {arguments.def_file}")
        stack = [ports[port]]
        while stack:
            net = stack.pop()
            for instance, pin in sinks.get(net, []):
                master = masters.get(instance, "")
                if pin != "A" or not buffer_like(master) or instance in seen:
                    continue
                seen.add(instance)
                if master.startswith("HB"):
                    counts[group][1] += 1
                if (instance, "Y") in net_of:
                    stack.append(net_of[instance, "Y"])
    print(f"{'group':<14}{'ports':>7}{'hold cells':>12}")
    for group, (number, held) in counts.items():
        print(f"{group:<14}{number:>7}{held:>12}")
    print(f"{'on inputs':<14}{'':>7}{sum(held for _, held in counts.values()):>12}")
    print(f"{'in the level':<14}{'':>7}{total:>12}")


if __name__ == "__main__":
    main()
