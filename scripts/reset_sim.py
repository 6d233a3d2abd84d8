#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

COMPILE_SECONDS = 1200
RUN_SECONDS = 600
HERE = os.path.dirname(os.path.abspath(__file__))

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "Z"}
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    print(f"reset-sim: FAIL, {message}")
    sys.exit(1)


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_instances(text):
    instances = []
    for match in INSTANCE.finditer(text):
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
        instances.append((match.group(1), match.group(2).strip(), pins, match.start(3), match.end(3)))
    return instances


# A buffered port is followed back through its repeaters to the flop.
def output_flop(instances, port):
    drivers = {}
    for instance in instances:
        for pin, net in instance[2].items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = instance
    net = port
    for _ in range(16):
        if net not in drivers:
            fail(f"no cell drives {net}")
        cell, name, pins, start, end = drivers[net]
        if "CLK" in pins and "Q" in pins:
            return drivers[net]
        if not BUFFER.match(cell):
            fail(f"{port} is driven by {cell} {name}, not by a flop")
        net = pins["A"]
    fail(f"{port} is more than 16 buffers from a flop")


def open_reset(netlist, broken, port):
    with open(netlist) as source:
        text = source.read()
    cell, name, pins, start, end = output_flop(read_instances(text), port)
    edited, count = re.subn(r"\.(RESET_B|SET_B)\([^()]*\)", r".\1()", text[start:end])
    if count != 1:
        fail(f"{cell} {name} behind {port} has {count} asynchronous reset or set pins")
    with open(broken, "w") as target:
        target.write(text[:start] + edited + text[end:])
    return name.lstrip("\\")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--open-reset", metavar="OUTPUT",
                        help="leave open the reset pin of the flop behind this output in a copy of the netlist")
    args = parser.parse_args()

    # INPUTS AND TOOLS

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    cell_models = os.path.join(pdk_root, "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    sources = [
        os.path.join(HERE, "reset_sim.v"),
        args.netlist,
        os.path.join(cell_models, "primitives.v"),
        os.path.join(cell_models, "sky130_fd_sc_hd.v"),
        os.path.join(HERE, "..", "tb", "models", "sky130_sram_2kbyte_1rw1r_32x512_8.v"),
    ]
    for path in sources:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    os.makedirs(args.work, exist_ok=True)

    if args.open_reset is not None:
        broken = os.path.join(args.work, "broken.v")
        flop = open_reset(args.netlist, broken, args.open_reset)
        sources[1] = broken
        print(f"reset-sim: reset pin of {flop} left open, behind {args.open_reset}")

    # COMPILE

    binary = os.path.join(args.work, "reset_sim.vvp")
    compile_log = os.path.join(args.work, "compile.log")
    # UNIT_DELAY gives each flop a 1 ns clock-to-output delay, so the bench
    # reads the outputs on a rising edge before they change.
    command = ["iverilog", "-g2005", "-DFUNCTIONAL", "-DUNIT_DELAY=#1",
               "-s", "reset_sim", "-o", binary] + sources
    try:
        with open(compile_log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=COMPILE_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"iverilog ran over {COMPILE_SECONDS} s")
    if result.returncode != 0:
        with open(compile_log) as log:
            sys.stdout.write("".join(log.readlines()[-20:]))
        fail(f"iverilog stopped with status {result.returncode}, see {compile_log}")

    # RUN

    run_log = os.path.join(args.work, "reset_sim.log")
    try:
        with open(run_log, "w") as log:
            result = subprocess.run(["vvp", "-n", binary], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"vvp ran over {RUN_SECONDS} s")
    with open(run_log) as log:
        lines = [line.rstrip("\n") for line in log if line.startswith("reset-sim:")]
    for line in lines:
        print(line)
    if result.returncode != 0:
        fail(f"vvp stopped with status {result.returncode}, see {run_log}")
    verdict = lines[-1] if lines else ""
    if verdict.startswith("reset-sim: PASS") and not any("FAIL" in line for line in lines):
        return
    if not verdict.startswith("reset-sim: FAIL"):
        fail(f"the simulation ended without a verdict, see {run_log}")
    sys.exit(1)


if __name__ == "__main__":
    main()
