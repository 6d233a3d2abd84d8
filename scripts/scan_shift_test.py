#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

CHAINS = 8
COMPILE_SECONDS = 1200
RUN_SECONDS = 1800
HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"scan-sim: FAIL, {message}")
    sys.exit(1)


def read_chains(path):
    lengths = {}
    names = {}
    with open(path) as chain_file:
        header = chain_file.readline().split()
        if header != ["chain", "position", "flop"]:
            fail(f"{path} does not start with the chain, position, flop header")
        for number, line in enumerate(chain_file, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path} line {number} is not a chain entry: {line.strip()}")
            chain, position, flop = int(fields[0]), int(fields[1]), fields[2]
            if position != lengths.get(chain, 0):
                fail(f"{path} line {number}: chain {chain} skips to position {position}")
            lengths[chain] = position + 1
            names[(chain, position)] = flop
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path} holds chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths, names


# The database escapes brackets in flat names, and the netlist writes them
# as escaped identifiers, which end at a space.
def netlist_name(flop):
    return "\\" + flop.replace("\\", "") + " "


def break_link(netlist, broken, flop):
    with open(netlist) as source:
        text = source.read()
    start = text.find(" " + netlist_name(flop))
    if start < 0:
        fail(f"flop {flop} is not in {netlist}")
    end = text.find(");", start)
    cell = text[start:end]
    edited, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", cell)
    if count != 1:
        fail(f"flop {flop} has {count} SCD connections in {netlist}")
    with open(broken, "w") as target:
        target.write(text[:start] + edited + text[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--break-chain", type=int,
                        help="tie the SCD pin of this chain's middle flop low in a copy of the netlist")
    args = parser.parse_args()

    # INPUTS AND TOOLS

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    cell_models = os.path.join(pdk_root, "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    sources = [
        os.path.join(HERE, "scan_shift_test.v"),
        args.netlist,
        os.path.join(cell_models, "primitives.v"),
        os.path.join(cell_models, "sky130_fd_sc_hd.v"),
        os.path.join(HERE, "..", "tb", "models", "sky130_sram_2kbyte_1rw1r_32x512_8.v"),
    ]
    for path in sources + [args.chains]:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    lengths, names = read_chains(args.chains)
    os.makedirs(args.work, exist_ok=True)

    if args.break_chain is not None:
        if args.break_chain not in lengths:
            fail(f"there is no chain {args.break_chain}")
        position = lengths[args.break_chain] // 2
        flop = names[(args.break_chain, position)]
        broken = os.path.join(args.work, "broken.v")
        break_link(args.netlist, broken, flop)
        sources[1] = broken
        print(f"scan-sim: chain {args.break_chain} broken at position {position}, {flop}/SCD tied low")

    # COMPILE

    binary = os.path.join(args.work, "scan_shift_test.vvp")
    compile_log = os.path.join(args.work, "compile.log")
    # UNIT_DELAY gives each flop a 1 ns clock-to-output delay. Without it the
    # zero-delay models race wherever a clock gate adds a delta cycle.
    command = ["iverilog", "-g2005", "-DFUNCTIONAL", "-DUNIT_DELAY=#1",
               "-s", "scan_shift_test", "-o", binary] + sources
    try:
        with open(compile_log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=COMPILE_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"iverilog ran over {COMPILE_SECONDS} s")
    if result.returncode != 0:
        with open(compile_log) as log:
            sys.stdout.write("".join(log.readlines()[-20:]))
        fail(f"iverilog stopped with status {result.returncode}, see {compile_log}")

    # SHIFT

    run_log = os.path.join(args.work, "scan_shift_test.log")
    plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    try:
        with open(run_log, "w") as log:
            result = subprocess.run(["vvp", "-n", binary] + plusargs, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"vvp ran over {RUN_SECONDS} s")
    with open(run_log) as log:
        lines = [line.rstrip("\n") for line in log if line.startswith("scan-sim:")]
    for line in lines:
        print(line)
    if result.returncode != 0:
        fail(f"vvp stopped with status {result.returncode}, see {run_log}")
    verdict = lines[-1] if lines else ""
    if verdict.startswith("scan-sim: PASS") and not any("FAIL" in line for line in lines):
        return
    if not verdict.startswith("scan-sim: FAIL"):
        fail(f"the simulation ended without a verdict, see {run_log}")
    sys.exit(1)


if __name__ == "__main__":
    main()
