#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shlex
import subprocess
import sys
import threading
from pathlib import Path

CHAIN_LINE = re.compile(r"chain (\d+) in (\S+) out (\S+) length (\d+) inversions (\d+)")
PORT_BIT = re.compile(r"([A-Za-z_][A-Za-z0-9_$]*)(?:\[(\d+)\])?$")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
LATCH = re.compile(r"^D[HL]Lx")
WINDOW = 200
TIME_LIMIT = 1800


class CheckError(Exception):
    pass


def say(text):
    print(f"scan: {text}", flush=True)


# Parse the chain description

def read_chains(path):
    if not path.is_file():
        raise CheckError(f"missing chain file {path}")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("  ") and not line[2:3].isspace():
            if not chains:
                raise CheckError(f"{path}:{number}: instance before any chain line")
            chains[-1]["instances"].append(line[2:].rstrip())
            continue
        match = CHAIN_LINE.fullmatch(line.rstrip())
        if not match:
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        index, port_in, port_out, length, inversions = match.groups()
        chains.append({"index": int(index), "in": port_in, "out": port_out, "length": int(length),
                       "inversions": int(inversions), "instances": []})
    if not chains:
        raise CheckError(f"{path}: no chain")
    indices = [chain["index"] for chain in chains]
    if len(set(indices)) != len(indices):
        raise CheckError(f"{path}: a chain number appears twice")
    for chain in chains:
        if chain["length"] < 1:
            raise CheckError(f"{path}: chain {chain['index']} has length {chain['length']}")
    return chains


# Parse a gate-level netlist into modules, ports and instances

def tokens(text):
    for match in TOKEN.finditer(COMMENT.sub(" ", text)):
        escaped, word, number, other = match.groups()
        if escaped is not None:
            yield ("escaped", escaped)
        elif word is not None:
            yield ("id", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("punct", other)


def statements(text):
    statement = []
    for kind, value in tokens(text):
        if kind == "id" and value in ("endmodule", "endprimitive") and not statement:
            yield [(kind, value)]
            continue
        if kind == "punct" and value == ";":
            yield statement
            statement = []
        else:
            statement.append((kind, value))
    if statement:
        yield statement


def parse_range(statement, position):
    if position < len(statement) and statement[position][1] == "[":
        closing = position
        while statement[closing][1] != "]":
            closing += 1
        values = [int(value) for kind, value in statement[position + 1:closing] if kind == "number"]
        if len(values) != 2:
            raise CheckError("cannot parse a port range")
        return (values[0], values[1]), closing + 1
    return None, position


def parse_instance(statement, module, path):
    cell = statement[0][1]
    position = 1
    if statement[position][1] == "#":
        depth = 0
        while True:
            value = statement[position][1]
            depth += value == "("
            depth -= value == ")"
            position += 1
            if value == ")" and depth == 0:
                break
    name = statement[position][1]
    pins = {}
    position += 1
    depth = 0
    current = None
    expression = []
    for kind, value in statement[position:]:
        if value == "(":
            depth += 1
            if depth == 2:
                expression = []
                continue
        elif value == ")":
            depth -= 1
            if depth == 1 and current is not None:
                pins[current] = "".join(f"\\{text} " if kind == "escaped" else text for kind, text in expression)
                current = None
                continue
        if depth == 1 and value == ".":
            current = ""
        elif depth == 1 and current == "" and kind == "id":
            current = value
        elif depth >= 2:
            expression.append((kind, value))
    if depth != 0:
        raise CheckError(f"{path}: unbalanced connections of {name} in {module}")
    return name, cell, pins


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not path.is_file():
            raise CheckError(f"missing netlist {path}")
        current = None
        for statement in statements(path.read_text()):
            if not statement:
                continue
            head = statement[0][1]
            if head == "module":
                current = {"name": statement[1][1], "ports": {}, "order": [], "instances": {}}
                if current["name"] in modules:
                    raise CheckError(f"{path}: module {current['name']} is defined twice")
                modules[current["name"]] = current
            elif head == "endmodule":
                current = None
            elif current is None:
                raise CheckError(f"{path}: text outside a module near '{head}'")
            elif head in ("input", "output", "inout"):
                bits, position = parse_range(statement, 1)
                for kind, value in statement[position:]:
                    if kind in ("id", "escaped") and value not in ("wire", "reg", "logic"):
                        current["ports"][value] = (head, bits)
                        current["order"].append(value)
            elif head in ("wire", "reg", "assign", "supply0", "supply1", "tri", "tri0", "tri1"):
                continue
            elif statement[0][0] in ("id", "escaped"):
                name, cell, pins = parse_instance(statement, current["name"], path)
                current["instances"][name] = (cell, pins)
            else:
                raise CheckError(f"{path}: cannot parse a statement in {current['name']} near '{head}'")
    return modules


# Find a chain instance in the hierarchy

def split_name(name):
    parts = [""]
    escaped = False
    for character in name:
        if escaped:
            parts[-1] += character
            escaped = False
        elif character == "\\":
            escaped = True
        elif character == "/":
            parts.append("")
        else:
            parts[-1] += character
    return parts


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def resolve(modules, top, name):
    parts = split_name(name)
    module = modules[top]
    path = []
    position = 0
    while position < len(parts):
        found = None
        for end in range(position + 1, len(parts) + 1):
            candidate = "/".join(parts[position:end])
            if candidate in module["instances"]:
                found = (candidate, end)
                break
        if found is None:
            raise CheckError(f"instance {name} is not in the netlist")
        candidate, position = found
        cell, pins = module["instances"][candidate]
        path.append(verilog_name(candidate))
        if position == len(parts):
            return ".".join(path), cell, pins
        if cell not in modules:
            raise CheckError(f"instance {name} passes through the leaf cell {cell}")
        module = modules[cell]
    raise CheckError(f"instance {name} is not in the netlist")


# Copy a hardened block's netlist with its inner modules renamed
# The top's netlist can define a module of the same name with other ports (a clock gate, say),
# so every module below the block's own top takes the block's name as a prefix.

def check_block(path, main):
    for netlist in (path, main):
        if not netlist.is_file():
            raise CheckError(f"missing netlist {netlist}")
    defined = set(re.findall(r"^module\s+\\?(\S+?)\s*\(", path.read_text(), re.M))
    main_defined = set(re.findall(r"^module\s+\\?(\S+?)\s*\(", main.read_text(), re.M))
    clashes = sorted(defined & main_defined)
    if clashes:
        raise CheckError(f"{path} and {main} both define {', '.join(clashes[:5])}"
                         f"{' and more' if len(clashes) > 5 else ''}")
    return path


# Cell models for every threshold voltage that the netlist uses

def write_cell_models(model_files, netlist_cells, folder):
    suffixes = sorted({match.group(1) for cell in netlist_cells
                       for match in [re.search(r"_ASAP7_75t_(\w+)$", cell)] if match})
    written = []
    defined = set()
    for model in model_files:
        if not model.is_file():
            raise CheckError(f"missing cell model {model}")
        text = model.read_text()
        for suffix in suffixes or ["R"]:
            target = folder / f"{model.stem}_{suffix}.v"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            written.append(target)
            defined.update(re.findall(r"^\s*module\s+(\w+)", target.read_text(), re.M))
    return written, defined


# Write the shift bench

def port_signal(port):
    match = PORT_BIT.match(port)
    if not match:
        raise CheckError(f"cannot parse the port {port}")
    return match.group(1), match.group(2)


def write_bench(path, top, ports, order, clocks, ties, chains, cycles, seed, period):
    lines = ["// Scan shift bench, written by scripts/scan_sim.py", "", "`timescale 1ns/1ps", "",
             "module scan_shift_tb;", "",
             f"  localparam int CYCLES = {cycles};",
             f"  localparam real PERIOD = {period};", "",
             "  logic clock = 1'b0;"]
    connections = []
    for name in order:
        direction, bits = ports[name]
        width = f"[{bits[0]}:{bits[1]}] " if bits else ""
        signal = f"port_{name}"
        if direction == "input":
            if name in clocks:
                connections.append(f"    .{name} (clock)")
                continue
            value = ties.get(name, "'0")
            lines.append(f"  logic {width}{signal} = {value};")
        else:
            lines.append(f"  wire {width}{signal};")
        connections.append(f"    .{name} ({signal})")
    lines.append("")
    for chain in chains:
        index = chain["index"]
        lines.append(f"  bit pattern_{index} [CYCLES];")
        lines.append(f"  logic [{chain['length']}:1] state_{index};")
        lines.append(f"  bit [{chain['length']}:1] polarity_{index};")
        for position, (reference, pin) in enumerate(chain["probes"], 1):
            lines.append(f"  assign state_{index}[{position}] = dut.{reference}.{pin};")
        lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  int mismatches [int];")
    lines.append("  int first_mismatch [int];")
    lines.append("  int first_flop [int];")
    lines.append("  int failed = 0;")
    lines.append("  logic observed;")
    lines.append("  logic expected;")
    lines.append("  logic value;")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    void'($urandom({seed}));")
    for chain in chains:
        index = chain["index"]
        lines.append(f"    foreach (pattern_{index}[cycle]) pattern_{index}[cycle] = 1'($urandom_range(1));")
        lines.append(f"    mismatches[{index}] = 0;")
        lines.append(f"    first_mismatch[{index}] = -1;")
        lines.append(f"    first_flop[{index}] = 0;")
    lines.append("    $display(\"scan: shifting %0d cycles at %0.1f ns with scan_en and scan_mode high\", CYCLES, PERIOD);")
    lines.append("    #(PERIOD / 4);")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        out_name, out_bit = port_signal(chain["out"])
        in_name, in_bit = port_signal(chain["in"])
        out_ref = f"port_{out_name}" + (f"[{out_bit}]" if out_bit is not None else "")
        in_ref = f"port_{in_name}" + (f"[{in_bit}]" if in_bit is not None else "")
        lines.append(f"      if (cycle >= {length}) begin")
        lines.append(f"        observed = {out_ref};")
        lines.append(f"        expected = pattern_{index}[cycle - {length}] ^ 1'b{chain['inversions'] % 2};")
        lines.append("        if (observed !== expected) begin")
        lines.append(f"          if (first_mismatch[{index}] < 0) first_mismatch[{index}] = cycle;")
        lines.append(f"          mismatches[{index}]++;")
        lines.append("        end")
        # Learn each flop's polarity once the chain is full, since the chain file gives only the total
        # inversion count, then hold every flop to it so that a break is found at its first flop.
        lines.append(f"        for (int flop = 1; flop <= {length}; flop++) begin")
        lines.append(f"          value = state_{index}[flop] ^ pattern_{index}[cycle - flop];")
        lines.append(f"          if (cycle == {length} && !$isunknown(value)) polarity_{index}[flop] = value;")
        lines.append(f"          else if (value !== polarity_{index}[flop] && (first_flop[{index}] == 0 || flop < first_flop[{index}])) begin")
        lines.append(f"            first_flop[{index}] = flop;")
        lines.append("          end")
        lines.append("        end")
        lines.append("      end")
        lines.append(f"      {in_ref} = pattern_{index}[cycle];")
    lines.append("      if (cycle % 1000 == 999) $display(\"scan: cycle %0d of %0d\", cycle + 1, CYCLES);")
    lines.append("      #(PERIOD / 4) clock = 1'b1;")
    lines.append("      #(PERIOD / 2) clock = 1'b0;")
    lines.append("      #(PERIOD / 4);")
    lines.append("    end")
    for chain in chains:
        index = chain["index"]
        compared = cycles - chain["length"]
        lines.append(f"    if (mismatches[{index}] == 0 && first_flop[{index}] == 0) begin")
        lines.append(f"      $display(\"scan: chain {index} {chain['in']} to {chain['out']} length {chain['length']} "
                     f"inversions {chain['inversions']}: PASS, {compared} bits compared\");")
        lines.append("    end else begin")
        lines.append("      failed++;")
        lines.append(f"      $display(\"scan: chain {index} {chain['in']} to {chain['out']} length {chain['length']} "
                     f"inversions {chain['inversions']}: FAIL, %0d of {compared} bits wrong from cycle %0d, "
                     f"first flop off the pattern %0d\", mismatches[{index}], first_mismatch[{index}], first_flop[{index}]);")
        lines.append("    end")
    lines.append("    if (failed != 0) $error(\"scan: FAIL\");")
    lines.append("    else $display(\"scan: PASS\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# Choose the level's stitched netlist

def default_netlist(level_folder, chain_file):
    final = level_folder / "final.v"
    if final.is_file():
        return final
    if not chain_file.is_file():
        raise CheckError(f"missing chain file {chain_file}")
    stages = list(level_folder.glob("[0-9]*_*.v"))
    if not stages:
        raise CheckError(f"no final.v and no stage netlist in {level_folder}")
    return max(stages, key=lambda path: path.stat().st_mtime)


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist.")
    parser.add_argument("level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--netlist", type=Path, help="stitched netlist (default: final.v or the latest stitched stage)")
    parser.add_argument("--more", type=Path, action="append", default=[], help="netlist of a hardened block inside it")
    parser.add_argument("--chains", type=Path, help="chain file (default: BUILD/LEVEL/scan_chains.txt)")
    parser.add_argument("--top", help="top module (default: the level)")
    parser.add_argument("--clock", action="append", default=[], help="clock port, driven at the shift period")
    parser.add_argument("--tie", action="append", default=[], help="PORT=VALUE for an input, others are 0")
    parser.add_argument("--cells", type=Path, action="append", default=[], help="kit cell models")
    parser.add_argument("--model", type=Path, action="append", default=[], help="macro model")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--period", type=float, default=10.0)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    command = os.environ.get("SIM_NETLIST_RUN", "")
    if not command:
        raise CheckError("SIM_NETLIST_RUN is not set")
    level_folder = Path(arguments.build) / arguments.level
    chain_file = arguments.chains or level_folder / "scan_chains.txt"
    netlist = arguments.netlist or default_netlist(level_folder, chain_file)
    top = arguments.top or arguments.level

    # Read the chains and the netlist
    say(f"{arguments.level}: chains {chain_file}")
    chains = read_chains(chain_file)
    say(f"{arguments.level}: netlist {netlist}")
    arguments.out.mkdir(parents=True, exist_ok=True)
    arguments.more = [check_block(block, netlist) for block in arguments.more]
    modules = read_netlists([netlist] + arguments.more)
    if top not in modules:
        raise CheckError(f"module {top} is not in {netlist}")
    ports = modules[top]["ports"]
    say(f"{len(modules)} modules, {len(chains)} chains, "
        f"{sum(chain['length'] for chain in chains)} flops in them")

    # Find each chain's ports and flops
    clocks = [clock for clock in arguments.clock if clock in ports]
    if not clocks:
        raise CheckError(f"none of the clocks {arguments.clock} is a port of {top}")
    for chain in chains:
        for key, direction in (("in", "input"), ("out", "output")):
            name, bit = port_signal(chain[key])
            if name not in ports or ports[name][0] != direction:
                raise CheckError(f"chain {chain['index']}: {chain[key]} is not an {direction} of {top}")
            bits = ports[name][1]
            if bit is not None and (bits is None or not min(bits) <= int(bit) <= max(bits)):
                raise CheckError(f"chain {chain['index']}: {chain[key]} is outside the port")
        probes = []
        for instance in chain["instances"]:
            reference, cell, pins = resolve(modules, top, instance)
            if LATCH.match(cell):
                continue
            pin = "QN" if "QN" in pins else "Q" if "Q" in pins else None
            if pin is None:
                raise CheckError(f"chain {chain['index']}: {instance} ({cell}) has no flop output")
            probes.append((reference, pin))
        if len(probes) != chain["length"]:
            raise CheckError(f"chain {chain['index']}: {len(probes)} flops listed, length {chain['length']}")
        chain["probes"] = probes
    for name in ("scan_en", "scan_mode"):
        if name not in ports or ports[name][0] != "input":
            raise CheckError(f"{top} has no input {name}")
    ties = {"scan_en": "1'b1", "scan_mode": "1'b1"}
    for tie in arguments.tie:
        name, _, value = tie.partition("=")
        if name not in ports or not value:
            raise CheckError(f"cannot tie {tie}")
        ties[name] = value

    # Check every cell has a model
    cells = {cell for module in modules.values() for cell, _ in module["instances"].values()}
    models, defined = write_cell_models(arguments.cells, cells, arguments.out)
    others = arguments.model
    for model in others:
        if not model.is_file():
            raise CheckError(f"missing model {model}")
        defined.update(re.findall(r"^\s*module\s+(\w+)", model.read_text(), re.M))
    missing = sorted(cell for cell in cells if cell not in modules and cell not in defined)
    if missing:
        raise CheckError(f"no model for {len(missing)} cells: {' '.join(missing[:8])}")

    # Write the bench and file list, then simulate
    cycles = max(chain["length"] for chain in chains) + WINDOW
    bench = arguments.out / "scan_shift_tb.sv"
    write_bench(bench, top, ports, modules[top]["order"], clocks, ties, chains, cycles, arguments.seed, arguments.period)
    file_list = arguments.out / "files.f"
    file_list.write_text("\n".join(str(path) for path in models + others + [netlist] + arguments.more + [bench]) + "\n")
    run = command.replace("{files}", str(file_list)).replace("{top}", "scan_shift_tb")
    log = arguments.out / "scan_sim.log"
    say(f"simulating {cycles} cycles, log {log}")
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(shlex.split(run), stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise CheckError(f"cannot start the simulator: {error}")
        timer = threading.Timer(TIME_LIMIT, process.kill)
        timer.start()
        lines = []
        for line in process.stdout:
            output.write(line)
            lines.append(line.rstrip())
            if line.startswith("scan:"):
                print(line.rstrip(), flush=True)
        status = process.wait()
        timer.cancel()
    if status < 0:
        raise CheckError(f"{arguments.level}: simulation stopped after {TIME_LIMIT} s")

    # Judge from the exit status and every chain's own line
    for line in lines:
        match = re.match(r"scan: chain (\d+) .*first flop off the pattern (\d+)", line)
        if match and int(match.group(2)) > 0:
            chain = next(chain for chain in chains if chain["index"] == int(match.group(1)))
            flops = [name for name in chain["instances"] if not LATCH.match(resolve(modules, top, name)[1])]
            say(f"chain {chain['index']}: the first flop off the pattern is {flops[int(match.group(2)) - 1]}")
    passed = [line for line in lines if re.match(r"scan: chain \d+ .*: PASS", line)]
    if status != 0 or len(passed) != len(chains) or "scan: PASS" not in lines:
        for line in lines[-15:]:
            if not line.startswith("scan:"):
                print(line)
        raise CheckError(f"{arguments.level}: simulation exit {status}, {len(passed)} of {len(chains)} chains passed")
    say(f"{arguments.level}: PASS, {len(chains)} chains")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        say(f"FAIL {error}")
        sys.exit(1)
