#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import re
import sys
from collections import defaultdict

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
TIE_CELL = re.compile(r"sky130_fd_sc_hd__conb_\d+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
CONSTANT = re.compile(r"^\d*'[bh]([01])$")
FLOP_SUFFIX = re.compile(r"\$_\w+_$")
INDICES = re.compile(r"((?:\[\d+\])+)$")
# clock_edges counts the rising edges of a row's clock net in each clk_core
# cycle, so a gated branch shows how often its flops or macro port are
# clocked at all.
COLUMNS = ["kind", "bank", "flops", "enable_net", "duty", "basis", "clock_net", "clock_edges"]
LARGE_BANK = 16


def fail(message):
    print(f"bank-duty: FAIL, {message}")
    sys.exit(1)


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    with open(path, "rb") as netlist_file:
        content = netlist_file.read()
    text = content.decode()
    instances = []
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        buses = {}
        for pin, value in PIN.findall(match.group(3)):
            value = value.strip()
            if value.startswith("{"):
                buses[pin] = [net_name(part) for part in value.strip("{}").split(",")]
            else:
                pins[pin] = net_name(value)
        instances.append((match.group(1), net_name(match.group(2)), pins, buses))
    if not instances:
        fail(f"{path} holds no cell instances")
    return hashlib.sha256(content).hexdigest(), instances


def read_activity(path):
    header = {}
    nets = {}
    with open(path) as activity_file:
        for number, line in enumerate(activity_file, start=1):
            fields = line.split()
            if fields == ["net", "toggles", "high_ns", "high_cycles"]:
                break
            if len(fields) != 2:
                fail(f"{path} line {number} is not a header entry: {line.strip()}")
            header[fields[0]] = fields[1]
        else:
            fail(f"{path} has no net table")
        for number, line in enumerate(activity_file, start=number + 1):
            fields = line.split()
            if len(fields) != 4:
                fail(f"{path} line {number} is not a net entry: {line.strip()}")
            try:
                nets[fields[0]] = (int(fields[1]), float(fields[2]), int(fields[3]))
            except ValueError:
                fail(f"{path} line {number} is not a net entry: {line.strip()}")
    for key in ("netlist_sha256", "duration_ns", "cycles", "nets"):
        if key not in header:
            fail(f"{path} lacks its {key} line")
    if len(nets) != int(header["nets"]):
        fail(f"{path} lists {len(nets)} nets, its header says {header['nets']}")
    return header, nets


class Design:
    def __init__(self, instances, activity, duration, cycles):
        self.activity = activity
        self.duration = duration
        self.cycles = cycles
        self.drivers = {}
        for instance in instances:
            for pin, net in instance[2].items():
                if pin in OUTPUT_PINS and net:
                    self.drivers[net] = instance
            for pin, nets in instance[3].items():
                if pin in OUTPUT_PINS:
                    self.drivers.update((net, instance) for net in nets if net)
        self.roots = {}

    def constant(self, net):
        match = CONSTANT.match(net)
        if match:
            return int(match.group(1))
        driver = self.drivers.get(net)
        if driver and TIE_CELL.match(driver[0]):
            return 1 if driver[2].get("HI") == net else 0
        return None

    # A clock net is followed back through buffers, clock gates and the
    # functional leg of the clock muxes to the port that feeds it.
    def clock_root(self, start):
        if start not in self.roots:
            net = start
            for _ in range(64):
                driver = self.drivers.get(net)
                if driver is None:
                    break
                pins = driver[2]
                if "GCLK" in pins:
                    net = pins["CLK"]
                elif "A0" in pins and "S" in pins:
                    net = pins["A0"]
                elif set(pins) <= {"A", "X", "Y"}:
                    net = pins["A"]
                else:
                    break
            self.roots[start] = net
        return self.roots[start]

    # Share of the run in which the net is at the given level, counted in
    # clk_core cycles for nets clocked from clk_core and in time otherwise.
    def duty(self, net, level, clock):
        fixed = self.constant(net)
        if fixed is not None:
            return float(fixed == level), "constant"
        toggles, high_ns, high_cycles = self.activity[net]
        if self.clock_root(clock) == "clk_core":
            share = high_cycles / self.cycles
            basis = "cycles"
        else:
            share = high_ns / self.duration
            basis = "time"
        return (share if level else 1.0 - share), basis

    def clock_edges(self, net):
        if self.constant(net) is not None:
            return 0.0
        return self.activity[net][0] / 2 / self.cycles


def register(flop):
    name = FLOP_SUFFIX.sub("", flop)
    match = INDICES.search(name)
    if match is None:
        return name, ()
    return name[:match.start()], tuple(re.findall(r"\d+", match.group(1)))


# A register keeps the leading indices that all of its flops in the bank
# share (one row of a two-dimensional register), and several registers are
# listed under their common scope.
def bank_name(flops):
    indices = defaultdict(list)
    for flop in flops:
        base, index = register(flop)
        indices[base].append(index)
    names = []
    for base, rows in indices.items():
        shared = []
        for position in zip(*rows):
            if len(set(position)) != 1 or len(shared) == min(len(row) for row in rows) - 1:
                break
            shared.append(position[0])
        names.append(base + "".join(f"[{index}]" for index in shared))
    names.sort()
    if len(names) == 1:
        return names[0]
    parts = [name.split(".") for name in names]
    common = []
    for level in zip(*parts):
        if len(set(level)) != 1:
            break
        common.append(level[0])
    depth = min(len(common), min(len(part) for part in parts) - 1)
    scope = ".".join(common[:depth])
    leaves = [".".join(part[depth:]) for part in parts]
    shown = ",".join(leaves[:3]) + (f",+{len(leaves) - 3} more" if len(leaves) > 3 else "")
    return f"{scope}.{{{shown}}}" if scope else f"{{{shown}}}"


def joined(values):
    return " ".join(sorted(set(values)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True, help="activity file of workload_sim.py")
    parser.add_argument("--out", required=True, help="CSV to write")
    args = parser.parse_args()

    # INPUTS

    for path in (args.netlist, args.activity):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    digest, instances = read_netlist(args.netlist)
    header, activity = read_activity(args.activity)
    if header["netlist_sha256"] != digest:
        fail(f"{args.activity} was recorded on another netlist ({header.get('netlist', '?')})")
    cycles = int(header["cycles"])
    duration = float(header["duration_ns"])
    if cycles <= 0 or duration <= 0:
        fail(f"{args.activity} spans {cycles} cycles and {duration} ns")

    used = set()
    for cell, name, pins, buses in instances:
        for net in list(pins.values()) + [net for nets in buses.values() for net in nets]:
            if net and not CONSTANT.match(net):
                used.add(net)
    missing = sorted(used - set(activity))
    if missing:
        fail(f"nets of {args.netlist} without activity: {len(missing)}, first {' '.join(missing[:5])}")
    design = Design(instances, activity, duration, cycles)
    rows = []

    # SRAM PORTS

    for cell, name, pins, buses in instances:
        if cell != SRAM:
            continue
        for port in (0, 1):
            select, clock = pins.get(f"csb{port}"), pins.get(f"clk{port}")
            if not select or not clock:
                fail(f"{name} has no csb{port} or clk{port} connection")
            row = {"kind": "sram_port", "bank": f"{name} port {port}", "flops": "", "enable_net": select,
                   "clock_net": clock, "clock_edges": f"{design.clock_edges(clock):.4f}"}
            if design.constant(select) == 1:
                row.update(duty="", basis="unused")
            else:
                duty, basis = design.duty(select, 0, clock)
                row.update(duty=f"{duty:.4f}", basis=basis)
            rows.append(row)
    if not rows:
        fail(f"{args.netlist} has no {SRAM} instance")

    # REGISTER BANKS

    enabled = defaultdict(list)
    plain = defaultdict(list)
    for cell, name, pins, buses in instances:
        if "CLK" not in pins or not ({"Q", "Q_N"} & set(pins)) or "GCLK" in pins or cell == SRAM:
            continue
        if "DE" in pins:
            enabled[pins["DE"]].append((name, pins["CLK"]))
        else:
            plain[register(name)[0]].append((name, pins["CLK"]))
    if not enabled and not plain:
        fail(f"{args.netlist} has no flops")

    for net, flops in enabled.items():
        clocks = [clock for _, clock in flops]
        duty, basis = design.duty(net, 1, clocks[0])
        rows.append({"kind": "enable_bank", "bank": bank_name(name for name, _ in flops),
                     "flops": len(flops), "enable_net": net, "duty": f"{duty:.4f}", "basis": basis,
                     "clock_net": joined(clocks),
                     "clock_edges": f"{max(design.clock_edges(clock) for clock in set(clocks)):.4f}"})
    for name, flops in plain.items():
        clocks = [clock for _, clock in flops]
        rows.append({"kind": "plain_bank", "bank": name, "flops": len(flops), "enable_net": "",
                     "duty": "1.0000", "basis": "no enable", "clock_net": joined(clocks),
                     "clock_edges": f"{max(design.clock_edges(clock) for clock in set(clocks)):.4f}"})

    # TABLE AND SUMMARY

    order = {"sram_port": 0, "enable_bank": 1, "plain_bank": 2}
    rows.sort(key=lambda row: (order[row["kind"]], -int(row["flops"] or 0), row["bank"]))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)

    ports = [row for row in rows if row["kind"] == "sram_port"]
    used_ports = [row for row in ports if row["basis"] != "unused"]
    print(f"bank-duty: {len(used_ports)} SRAM ports in use, {len(ports) - len(used_ports)} tied off, "
          f"over {cycles} clk_core cycles")
    for row in ports:
        shown = "unused" if row["basis"] == "unused" else f"select {row['duty']} ({row['basis']})"
        print(f"  {row['bank']:<44} {shown}, clock edges {row['clock_edges']}")
    banks = [row for row in rows if row["kind"] != "sram_port"]
    enable_flops = sum(int(row["flops"]) for row in banks if row["kind"] == "enable_bank")
    plain_flops = sum(int(row["flops"]) for row in banks if row["kind"] == "plain_bank")
    print(f"bank-duty: {enable_flops} flops in {len(enabled)} enable banks, {plain_flops} plain flops "
          f"in {len(plain)} registers")
    rare = [row for row in banks if int(row["flops"]) >= LARGE_BANK and float(row["duty"]) < 0.5]
    rare.sort(key=lambda row: -int(row["flops"]))
    print(f"bank-duty: {len(rare)} banks of {LARGE_BANK} flops or more load in under half the cycles, "
          f"{sum(int(row['flops']) for row in rare)} flops")
    for row in rare:
        print(f"  {row['bank']:<56} {row['flops']:>5} flops, enable {row['enable_net']}, duty {row['duty']}")
    print(f"bank-duty: {len(rows)} rows written to {args.out}")


if __name__ == "__main__":
    main()
