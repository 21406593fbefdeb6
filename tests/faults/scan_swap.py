#!/usr/bin/env python3
# Scan chain with two links swapped

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_sim  # noqa: E402


def parent_of(modules, top, name):
    parts = scan_sim.split_name(name)
    reference, cell, pins = scan_sim.resolve(modules, top, name)
    module = modules[top]
    for part in parts[:-1]:
        module = modules[module["instances"][part][0]]
    return module["name"], parts[-1], pins


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy in which two flops of chain 0 swap their scan inputs.")
    parser.add_argument("level")
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--chains", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    chain_file = arguments.chains or arguments.build / arguments.level / "scan_chains.txt"
    netlist = arguments.netlist or scan_sim.default_netlist(arguments.build / arguments.level, chain_file)
    arguments.netlist = netlist
    arguments.top = arguments.level
    print(f"fault: chains {chain_file}, netlist {netlist}")
    chains = scan_sim.read_chains(chain_file)
    modules = scan_sim.read_netlists([netlist])
    flops = chains[0]["instances"]

    # Pick two flops two links apart in one module, from the middle of the chain on
    start = len(flops) // 2
    for first in list(range(start, len(flops) - 2)) + list(range(0, start)):
        module, first_name, first_pins = parent_of(modules, arguments.top, flops[first])
        other, second_name, second_pins = parent_of(modules, arguments.top, flops[first + 2])
        if module == other and "SI" in first_pins and "SI" in second_pins:
            break
    else:
        raise SystemExit("fault: no two flops of chain 0 share a module")

    # Swap the two scan inputs inside that module's text
    text = arguments.netlist.read_text()
    header = re.search(rf"^module\s+{re.escape(scan_sim.verilog_name(module).strip())}\s*\(", text, re.M)
    end = text.index("endmodule", header.start())
    body = text[header.start():end]
    for name, wanted in ((first_name, second_pins["SI"]), (second_name, first_pins["SI"])):
        instance = re.search(rf"\s{re.escape(scan_sim.verilog_name(name).strip())}\s*\(.*?\);", body, re.S)
        connection = re.sub(r"\.SI\s*\([^)]*\)", f".SI({wanted})", instance.group(0))
        body = body[:instance.start()] + connection + body[instance.end():]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text[:header.start()] + body + text[end:])
    print(f"fault: chain 0 flops {first + 1} and {first + 3} in {module} swap their scan inputs")
    print(f"fault: {flops[first]} and {flops[first + 2]}")
    print(f"fault: wrote {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except scan_sim.CheckError as error:
        raise SystemExit(f"fault: {error}")
