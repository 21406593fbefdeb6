#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import threading
from pathlib import Path

from scan_sim import CheckError, check_block, write_cell_models

TIME_LIMIT = 600

BENCHES = {
    "stt_part": ("stt_part_reset_tb", "tests/reset/stt_part_reset_tb.sv"),
    "anqing_stt": ("stt_reset_tb", "tests/reset/stt_reset_tb.sv"),
}


def say(text):
    print(f"reset: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Reset a level from an unknown state and watch its control outputs.")
    parser.add_argument("level", choices=sorted(BENCHES))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--patch", type=Path, help="patch applied to a copy of the RTL first")
    parser.add_argument("--cells", type=Path, action="append", default=[], help="kit cell model")
    parser.add_argument("--netlist", type=Path, action="append", default=[],
                        help="netlist in place of the RTL, then those of its hardened blocks")
    arguments = parser.parse_args()

    variable = "SIM_NETLIST_RUN" if arguments.netlist else "SIM_RTL_RUN"
    command = os.environ.get(variable, "")
    if not command:
        fail(f"{variable} is not set")
    top, bench = BENCHES[arguments.level]
    description = Path("designs") / f"{arguments.level}.json"
    if not description.is_file():
        fail(f"missing {description}")
    design = json.loads(description.read_text())
    for path in [bench] + [str(cell) for cell in arguments.cells] + [str(netlist) for netlist in arguments.netlist]:
        if not Path(path).is_file():
            fail(f"missing {path}")

    # Take the RTL, or the package that the bench imports and the netlists
    defined = set()
    for netlist in arguments.netlist:
        defined.update(re.findall(r"^module\s+(\S+)", netlist.read_text(), re.M))
    if arguments.netlist:
        sources = [source for source in design["files"] if source.endswith("_pkg.sv")]
    else:
        sources = list(design["files"])
    for macro in design.get("macros", []):
        models = macro.get("model", [])
        models = [models] if isinstance(models, str) else models
        if macro["name"] not in defined:
            sources += [model for model in models if model not in sources]
    for path in sources:
        if not Path(path).is_file():
            fail(f"missing {path}")
    arguments.out.mkdir(parents=True, exist_ok=True)
    cells = [str(cell) for cell in arguments.cells]
    if arguments.netlist:
        names = set()
        for netlist in arguments.netlist:
            names.update(re.findall(r"\b\w+_ASAP7_75t_\w+\b", netlist.read_text()))
        try:
            cells = [str(path) for path in write_cell_models(arguments.cells, names, arguments.out)[0]]
            blocks = [check_block(block, arguments.netlist[0]) for block in arguments.netlist[1:]]
        except CheckError as error:
            fail(str(error))
        sources += [str(netlist) for netlist in arguments.netlist[:1] + blocks]
        say(f"{arguments.level}: netlists {' '.join(str(netlist) for netlist in arguments.netlist)}")

    # Copy the RTL and apply the patch
    if arguments.patch and arguments.netlist:
        fail("a patch applies to the RTL, not to a netlist")
    if arguments.patch:
        if not arguments.patch.is_file():
            fail(f"missing {arguments.patch}")
        copy = arguments.out / "rtl_copy"
        shutil.rmtree(copy, ignore_errors=True)
        for source in sources:
            target = copy / source
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(source, target)
        applied = subprocess.run(["patch", "-p1", "--forward", "-d", str(copy), "-i", str(arguments.patch.resolve())],
                                 capture_output=True, text=True)
        if applied.returncode != 0:
            fail(f"{arguments.patch} does not apply: {applied.stdout.strip()} {applied.stderr.strip()}")
        say(f"applied {arguments.patch} to a copy of the RTL")
        sources = [str(copy / source) for source in sources]

    # Simulate
    file_list = arguments.out / "files.f"
    file_list.write_text("\n".join(cells + sources + [bench]) + "\n")
    run = command.replace("{files}", str(file_list)).replace("{top}", top)
    log = arguments.out / f"{arguments.level}.log"
    say(f"{arguments.level}: {len(sources)} source files, bench {bench}, log {log}")
    lines = []
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(shlex.split(run), stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            fail(f"cannot start the simulator: {error}")
        timer = threading.Timer(TIME_LIMIT, process.kill)
        timer.start()
        for line in process.stdout:
            output.write(line)
            lines.append(line.rstrip())
            if line.startswith(("reset:", "FATAL", "ERROR")):
                print(line.rstrip(), flush=True)
        status = process.wait()
        timer.cancel()
    if status < 0:
        fail(f"{arguments.level}: simulation stopped after {TIME_LIMIT} s")

    # Judge from the exit status and the bench's own verdict
    if status != 0 or f"reset: {arguments.level} PASS" not in lines:
        fail(f"{arguments.level}: simulation exit {status}, see {log}")
    say(f"{arguments.level}: PASS")


if __name__ == "__main__":
    main()
