#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

COMPILE_SECONDS = 3600
RUN_SECONDS = 1800
TEST = "+test=workload +seed=1"
SCOPE = ("acq_tb", "dut")
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
SRAM_MODEL = os.path.join(ROOT, "tb", "models", "sky130_sram_2kbyte_1rw1r_32x512_8.v")
FLOP_MODELS = os.path.join(HERE, "workload_sim_flops.v")
FLOP_PRIMITIVES = ("sky130_fd_sc_hd__udp_dff$P", "sky130_fd_sc_hd__udp_dff$PR", "sky130_fd_sc_hd__udp_dff$PS")

DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]*);", re.M)
SAIF_NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)\)\s*$")
TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    print(f"workload-sim: FAIL, {message}")
    sys.exit(1)


def read_bench():
    with open(os.path.join(ROOT, "design.json")) as design_file:
        design = json.load(design_file)
    bench = design.get("bench")
    if not bench or "top" not in bench or "files" not in bench:
        fail("design.json has no bench section with a top and its files")
    if TEST not in bench.get("plusargs", []):
        fail(f"design.json's bench has no run '{TEST}'")
    if bench["top"] != SCOPE[0]:
        fail(f"the bench's top is {bench['top']}, the trace driver expects {SCOPE[0]}")
    return design["top"], bench


# Every net of the top module, bus bits named as name[index] and escaped
# names without their backslash, which is how both the trace and the timer
# spell them.
def netlist_nets(path, top):
    with open(path) as netlist_file:
        text = netlist_file.read()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if start is None:
        fail(f"{path} has no module {top}")
    end = text.find("endmodule", start.end())
    nets = set()
    for kind, msb, lsb, names in DECLARATION.findall(text[start.end():end]):
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if not name:
                continue
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                nets.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                nets.add(name)
    if not nets:
        fail(f"{path} declares no nets in module {top}")
    return nets


# Verilator runs a sequential UDP as blocking assignments and ignores
# UNIT_DELAY on it, so flops that share a clock race one another (a
# two-flop synchronizer passes its input in one edge). The PDK's flop
# primitives are left out of a copy of primitives.v and taken from
# workload_sim_flops.v, which updates them nonblocking.
def primitives_without_flops(source, target):
    with open(source) as primitives_file:
        text = primitives_file.read()
    removed = set()

    def drop(match):
        if match.group(1) in FLOP_PRIMITIVES:
            removed.add(match.group(1))
            return ""
        return match.group(0)

    text = re.sub(r"^primitive\s+(\S+)\s*\(.*?^endprimitive", drop, text, flags=re.S | re.M)
    if removed != set(FLOP_PRIMITIVES):
        fail(f"{source} lacks the primitives {' '.join(sorted(set(FLOP_PRIMITIVES) - removed))}")
    with open(target, "w") as primitives_file:
        primitives_file.write(text)


def read_saif(path):
    with open(path) as saif_file:
        text = saif_file.read()
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if scale is None or duration is None or scale.group(2) not in TIME_UNITS:
        fail(f"{path} lacks a readable TIMESCALE or DURATION")
    unit_ns = int(scale.group(1)) * TIME_UNITS[scale.group(2)]
    nets = {}
    scopes = []
    for number, line in enumerate(text.splitlines(), start=1):
        stripped = line.strip()
        if stripped.startswith("(INSTANCE "):
            scopes.append(stripped.split(None, 1)[1])
        elif stripped == "(NET":
            scopes.append(None)
        elif stripped == ")":
            if scopes:
                scopes.pop()
        elif stripped.startswith("(") and scopes and scopes[-1] is None:
            match = SAIF_NET.match(line)
            if match is None:
                fail(f"{path} line {number} is not a net entry: {stripped[:120]}")
            if tuple(scope for scope in scopes if scope is not None) != SCOPE:
                fail(f"{path} line {number} is outside {'.'.join(SCOPE)}")
            name, low, high, floating, unknown, toggles = match.groups()
            if int(floating) or int(unknown):
                fail(f"{path}: net {name} spent time at Z or X")
            nets[name.replace("\\", "")] = (int(toggles), int(high))
    if not nets:
        fail(f"{path} holds no net of {'.'.join(SCOPE)}")
    return int(duration.group(1)), unit_ns, nets


def run(command, log_path, seconds, cwd=None):
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=seconds, cwd=cwd)
    except subprocess.TimeoutExpired:
        return None
    return result.returncode


def tail(path, count=20):
    with open(path) as log:
        sys.stdout.write("".join(log.readlines()[-count:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="activity file to write")
    parser.add_argument("--work", help="build and run folder (default: beside --out)")
    args = parser.parse_args()
    work = os.path.abspath(args.work or os.path.splitext(args.out)[0] + "_sim")

    # INPUTS AND TOOLS

    top, bench = read_bench()
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    cell_models = os.path.join(pdk_root, "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    netlist = os.path.abspath(args.netlist)
    bench_files = [os.path.join(ROOT, path) for path in bench["files"]]
    primitives = os.path.join(cell_models, "primitives.v")
    sources = bench_files + [netlist, os.path.join(cell_models, "sky130_fd_sc_hd.v"), SRAM_MODEL, FLOP_MODELS]
    driver = os.path.join(HERE, "workload_sim.cpp")
    for path in sources + [primitives, driver]:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    for tool in ("verilator", "make", "c++"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    probe = subprocess.run(["verilator", "--trace-saif", "--version"], capture_output=True, text=True)
    if probe.returncode != 0:
        fail(f"{shutil.which('verilator')} has no --trace-saif (a Verilator with SAIF traces is needed)")
    nets = netlist_nets(netlist, top)
    os.makedirs(work, exist_ok=True)
    started = time.time()

    # BUILD

    primitives_copy = os.path.join(work, "primitives.v")
    primitives_without_flops(primitives, primitives_copy)

    # The cycle mode reads the bench's clock, which must be public to be read.
    config = os.path.join(work, "public.vlt")
    with open(config, "w") as config_file:
        config_file.write("`verilator_config\n")
        config_file.write(f'public_flat_rd -module "{bench["top"]}" -var "clk_core"\n')

    # Tracing below the netlist's own nets trips an internal error of
    # Verilator 5.046 on the clock gate latches, so the trace stops at depth 2.
    objects = os.path.join(work, "obj")
    command = ["verilator", "--cc", "--exe", "--build", "-j", "4", "--timing",
               "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--top-module", bench["top"], "--prefix", "Vbench", "-o", "bench", "--Mdir", objects,
               "--trace-saif", "--trace-underscore", "--trace-depth", "2",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "-I" + os.path.join(ROOT, "tb")]
    command += [f"-I{os.path.join(ROOT, path)}" for path in bench.get("inc", [])]
    command += [config, driver, primitives_copy] + sources
    build_log = os.path.join(work, "build.log")
    status = run(command, build_log, COMPILE_SECONDS)
    if status is None:
        fail(f"verilator ran over {COMPILE_SECONDS} s, see {build_log}")
    if status != 0:
        tail(build_log)
        fail(f"verilator stopped with status {status}, see {build_log}")
    built = time.time()
    print(f"workload-sim: built in {built - started:.0f} s")

    # RUN

    # The two runs are the same simulation: one traces in time, the other
    # samples every net just before each rising edge of clk_core.
    binary = os.path.join(objects, "bench")
    modes = {"time": os.path.join(work, "time.saif"), "cycles": os.path.join(work, "cycles.saif")}
    plusargs = TEST.split()
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {mode: pool.submit(run, [binary] + plusargs + [f"+saif={saif}", f"+sample={mode}"],
                                  os.path.join(work, f"run_{mode}.log"), RUN_SECONDS, ROOT)
                for mode, saif in modes.items()}
    edges = None
    for mode, job in jobs.items():
        log_path = os.path.join(work, f"run_{mode}.log")
        status = job.result()
        if status is None:
            fail(f"the {mode} run ran over {RUN_SECONDS} s, see {log_path}")
        with open(log_path) as log:
            lines = log.read().splitlines()
        if status != 0:
            tail(log_path)
            fail(f"the {mode} run stopped with status {status}, see {log_path}")
        if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
            tail(log_path)
            fail(f"the bench did not pass in the {mode} run, see {log_path}")
        for line in lines:
            match = re.match(r"workload-sim: (\d+) rising edges of clk_core", line)
            if match:
                edges = int(match.group(1))
    if not edges:
        fail("the cycle run did not report its clk_core edges")
    print(f"workload-sim: BENCH PASS, ran in {time.time() - built:.0f} s")

    # ACTIVITY

    duration, unit_ns, timed = read_saif(modes["time"])
    cycle_duration, _, sampled = read_saif(modes["cycles"])
    cycle_unit = 1 << 32
    if cycle_duration // cycle_unit != edges:
        fail(f"the cycle trace spans {cycle_duration / cycle_unit:.3f} cycles, the run counted {edges}")
    missing = sorted((nets - set(timed)) | (nets - set(sampled)))
    if missing:
        fail(f"{len(missing)} nets of the netlist are not in the traces, first {' '.join(missing[:5])}")

    with open(args.netlist, "rb") as netlist_file:
        digest = hashlib.sha256(netlist_file.read()).hexdigest()
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(f"netlist {netlist}\n")
        out.write(f"netlist_sha256 {digest}\n")
        out.write(f"run {TEST.replace(' ', ',')}\n")
        out.write(f"duration_ns {duration * unit_ns:.3f}\n")
        out.write(f"cycles {edges}\n")
        out.write(f"nets {len(nets)}\n")
        out.write("net toggles high_ns high_cycles\n")
        for name in sorted(nets):
            toggles, high = timed[name]
            cycles_high = round(sampled[name][1] / cycle_unit)
            out.write(f"{name} {toggles} {high * unit_ns:.3f} {cycles_high}\n")

    print(f"workload-sim: {len(nets)} nets over {duration * unit_ns / 1000:.3f} us and {edges} clk_core cycles, "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
