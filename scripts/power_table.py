import csv
import json
import math
import os
import re
import tomllib
from collections import Counter, defaultdict

from openroad import Design, Tech

UNIT_ORDER = ["u_window", "u_corr_bank", "u_pilot_delay", "u_diff_detect", "u_score_chain", "u_capture",
              "u_freq_search", "u_sig_decode", "u_ctrl", "u_ring_slave"]
CLASSES = ["sram", "clock tree", "flops", "logic", "other"]
CLOCK_PORTS = ["clk_core", "ring_clk", "scan_clk"]
TRUNK = "clock trunk"
SPARES = "spares"
PHYSICAL = "physical"
UNASSIGNED = "unassigned"
SUM_TOLERANCE_MW = 0.01
UNASSIGNED_LIMIT = 0.01      # share of the file's total
PHYSICAL_CELL = re.compile(r"__(fill|tapvpwrvgnd|decap|diode)_")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}", flush=True)


def stop(message):
    fail(message)
    finish()


def finish():
    if failures:
        print(f"power_table: {len(failures)} failures", flush=True)
        os._exit(1)
    print("power_table: pass", flush=True)
    os._exit(0)


def setting(name, default=None):
    value = os.environ.get(name, default)
    if not value:
        stop(f"set {name}")
    return value


# LIBERTY

# Sequential cells and their clock pins, and the integrated clock gates,
# from the typical library.
def read_liberty(path):
    registers = set()
    clock_pins = defaultdict(set)
    gates = set()
    cell = pin = None
    cell_pattern = re.compile(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)')
    pin_pattern = re.compile(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)')
    with open(path) as liberty:
        for line in liberty:
            match = cell_pattern.match(line)
            if match:
                cell = match.group(1)
                continue
            match = pin_pattern.match(line)
            if match:
                pin = match.group(1)
                continue
            text = line.strip()
            if text.startswith("clock_gating_integrated_cell"):
                gates.add(cell)
            elif re.match(r"(ff|latch)\s*\(", text):
                registers.add(cell)
            elif re.match(r'clock\s*:\s*"?true', text):
                clock_pins[cell].add(pin)
    return {cell: clock_pins[cell] for cell in registers - gates}, gates


# INSTANCE TABLE

def read_table(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            stop(f"{path}: unexpected header {header}")
        for line, fields in enumerate(reader, start=2):
            if len(fields) != 6:
                stop(f"{path}:{line}: {len(fields)} fields, expected 6")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                stop(f"{path}:{line}: unreadable power")
            if not all(math.isfinite(value) for value in values):
                stop(f"{path}:{line}: power not finite")
            if fields[0] in rows:
                stop(f"{path}:{line}: {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], values[3])
    if not rows:
        stop(f"{path}: no instances")
    return rows


def name_unit(name):
    if "." in name:
        return name.split(".", 1)[0]
    if name.startswith("spare_g"):
        return SPARES
    return None


def majority(votes):
    return sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]


# Multi-source breadth-first search from the cells that have a unit. A cell
# takes the unit most often seen among its neighbours of the level that
# reached it first, ties going to the first name in order.
def nearest_unit(seeds, neighbours, eligible):
    found = {}
    frontier = dict(seeds)
    while frontier:
        votes = defaultdict(Counter)
        for cell, unit in frontier.items():
            for other in neighbours[cell]:
                if other in eligible and other not in found:
                    votes[other][unit] += 1
        frontier = {cell: majority(counts) for cell, counts in votes.items()}
        found.update(frontier)
    return found


def main():
    db_path = setting("POWER_DB")
    table_path = setting("POWER_TSV")
    report_path = setting("POWER_REPORT")
    csv_path = setting("POWER_CSV")
    limits_path = setting("POWER_LIMITS", "signoff/acq.limits.toml")
    liberty_path = os.path.join(setting("PDK_ROOT"),
                                "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib")
    for path in [db_path, table_path, report_path, limits_path, liberty_path]:
        if not os.path.isfile(path):
            stop(f"{path} is missing")

    sequential, gates = read_liberty(liberty_path)
    if not sequential or not gates:
        stop(f"{liberty_path}: no sequential cells or clock gates found")
    power = read_table(table_path)

    # DATABASE

    # The technology must outlive the design, or reading crashes.
    tech = Tech()
    design = Design(tech)
    design.readDb(db_path)
    block = design.getBlock()
    if block is None:
        stop(f"{db_path} holds no block")

    # The table writes names without the escapes that the database keeps.
    cells = {}
    masters = {}
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        if name in cells:
            stop(f"{name} appears twice in {db_path} once escapes are removed")
        cells[name] = inst
        masters[name] = inst.getMaster()

    only_db = sorted(set(cells) - set(power))
    only_table = sorted(set(power) - set(cells))
    for names, where, other in [(only_db, db_path, table_path), (only_table, table_path, db_path)]:
        if names:
            fail(f"{len(names)} instance{'s' if len(names) > 1 else ''} in {where} and not in {other}, "
                 f"first {', '.join(names[:5])}")
    wrong_cell = sorted(name for name in set(cells) & set(power) if masters[name].getName() != power[name][0])
    if wrong_cell:
        fail(f"{len(wrong_cell)} instances have another cell in {table_path} than in {db_path}, "
             f"first {', '.join(wrong_cell[:5])}")
    if failures:
        finish()

    # CONNECTIVITY

    macros = {name for name, master in masters.items() if master.isBlock()}
    physical = {name for name, master in masters.items() if PHYSICAL_CELL.search(master.getName())}
    drivers = defaultdict(list)      # net: driving cells
    sinks = defaultdict(list)        # net: (cell, pin)
    outputs = defaultdict(list)      # cell: nets it drives
    inputs = defaultdict(list)       # cell: nets it reads
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        net_name = net.getName()
        for iterm in net.getITerms():
            cell = iterm.getInst().getName().replace("\\", "")
            if cell in physical:
                continue
            direction = iterm.getMTerm().getIoType()
            if direction in ("OUTPUT", "INOUT"):
                drivers[net_name].append(cell)
                outputs[cell].append(net_name)
            if direction in ("INPUT", "INOUT"):
                sinks[net_name].append((cell, iterm.getMTerm().getName()))
                inputs[cell].append(net_name)

    # CLOCK TREE

    # Every combinational cell reached from a clock port before a flop, a
    # latch or a macro is a tree cell. The tree builder's dummy loads hang on
    # leaf nets with their outputs open, and are tree cells as well.
    tree = set()
    ends = set()
    pending = []
    for port in CLOCK_PORTS:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            stop(f"clock port {port} is missing or unconnected in {db_path}")
        pending.append(bterm.getNet().getName())
    clock_nets = set()
    while pending:
        net_name = pending.pop()
        if net_name in clock_nets:
            continue
        clock_nets.add(net_name)
        for cell, pin in sinks[net_name]:
            master = masters[cell].getName()
            if cell in macros:
                ends.add(cell)
            elif master in sequential:
                ends.add(cell)
                if pin not in sequential[master]:
                    fail(f"clock net {net_name} reaches data pin {cell}/{pin}")
            else:
                if master in gates and pin != "CLK":
                    fail(f"clock net {net_name} reaches the enable {cell}/{pin} of a clock gate")
                tree.add(cell)
                pending.extend(outputs[cell])
    tree |= {name for name, master in masters.items() if master.getName() in gates}

    # CLASSES

    def cell_class(name):
        if name in macros:
            return "sram"
        if name in physical:
            return "other"
        if name in tree:
            return "clock tree"
        if masters[name].getName() in sequential:
            return "flops"
        return "logic"

    classes = {name: cell_class(name) for name in cells}

    # UNITS

    # A cell named in the RTL hierarchy keeps its top-level instance, and the
    # spare groups are a row of their own.
    units = {}
    how = {}
    for name in cells:
        if name in physical:
            units[name], how[name] = PHYSICAL, "physical"
        elif name_unit(name):
            units[name], how[name] = name_unit(name), "name"

    # An unnamed leaf cell of a tree goes to the unit of most of the flops and
    # macros it drives. A cell higher up goes to the one unit beneath it, or
    # to the trunk when there are several. A dummy load goes with the cell
    # that drives its net.
    beneath = {}

    def clocked_units(cell):
        if cell not in beneath:
            direct = Counter()
            found = set()
            for net_name in outputs[cell]:
                for sink, _ in sinks[net_name]:
                    if sink in ends:
                        direct[units.get(sink, UNASSIGNED)] += 1
                    elif sink in tree:
                        found |= clocked_units(sink)[1]
            beneath[cell] = (direct, found | set(direct))
        return beneath[cell]

    loads = []
    for cell in sorted(tree - set(units)):
        direct, found = clocked_units(cell)
        if found == set(direct) and direct:
            units[cell] = majority(direct)
        elif len(found) == 1:
            units[cell] = next(iter(found))
        elif found:
            units[cell] = TRUNK
        else:
            loads.append(cell)
            continue
        how[cell] = "clock sinks"
    for cell in loads:
        found = {units.get(driver, UNASSIGNED) for net_name in inputs[cell] for driver in drivers[net_name]}
        if len(found) == 1:
            units[cell], how[cell] = found.pop(), "clock sinks"
        else:
            units[cell], how[cell] = UNASSIGNED, "none"

    # An unnamed logic cell goes to the unit of the flops, macros or named
    # cells reached first in its fan-out, else in its fan-in.
    logic = {name for name in cells if name not in units and name not in tree}
    seeds = {name: units[name] for name in cells if name in units and name not in tree and name not in physical}
    fanin = defaultdict(set)
    fanout = defaultdict(set)
    for net_name, net_drivers in drivers.items():
        for driver in net_drivers:
            for sink, _ in sinks[net_name]:
                fanout[driver].add(sink)
                fanin[sink].add(driver)
    by_fanout = nearest_unit(seeds, fanin, logic)
    by_fanin = nearest_unit(seeds, fanout, logic)
    for cell in logic:
        if cell in by_fanout:
            units[cell], how[cell] = by_fanout[cell], "fan-out"
        elif cell in by_fanin:
            units[cell], how[cell] = by_fanin[cell], "fan-in"
        else:
            units[cell], how[cell] = UNASSIGNED, "none"

    # TABLES

    matrix = defaultdict(float)
    counts = Counter()
    for name in cells:
        matrix[units[name], classes[name]] += power[name][1] * 1e3
        counts[units[name], classes[name]] += 1
    row_names = {unit for unit, _ in matrix}
    extra = [TRUNK, SPARES, PHYSICAL, UNASSIGNED]
    rows = [unit for unit in UNIT_ORDER if unit in row_names]
    rows += sorted(row_names - set(rows) - set(extra))
    rows += [unit for unit in extra if unit in row_names]
    unit_mw = {unit: sum(matrix[unit, kind] for kind in CLASSES) for unit in rows}
    unit_cells = {unit: sum(counts[unit, kind] for kind in CLASSES) for unit in rows}
    class_mw = {kind: sum(matrix[unit, kind] for unit in rows) for kind in CLASSES}
    class_cells = {kind: sum(counts[unit, kind] for unit in rows) for kind in CLASSES}
    file_mw = math.fsum(total for _, total in power.values()) * 1e3

    os.makedirs(os.path.dirname(os.path.abspath(csv_path)), exist_ok=True)
    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "cells"] + [f"{kind.replace(' ', '_')}_mw" for kind in CLASSES] + ["total_mw"])
        for unit in rows:
            writer.writerow([unit, unit_cells[unit]] + [f"{matrix[unit, kind]:.6f}" for kind in CLASSES]
                            + [f"{unit_mw[unit]:.6f}"])
        writer.writerow(["total", len(cells)] + [f"{class_mw[kind]:.6f}" for kind in CLASSES] + [f"{file_mw:.6f}"])

    print(f"\n{'class':<12} {'cells':>8} {'mW':>9} {'share':>7}")
    for kind in CLASSES:
        print(f"{kind:<12} {class_cells[kind]:>8} {class_mw[kind]:>9.3f} {100 * class_mw[kind] / file_mw:>6.1f}%")
    print(f"{'total':<12} {len(cells):>8} {sum(class_mw.values()):>9.3f}")

    print(f"\n{'unit':<18} {'cells':>8} {'mW':>9} {'share':>7}")
    for unit in rows:
        print(f"{unit:<18} {unit_cells[unit]:>8} {unit_mw[unit]:>9.3f} {100 * unit_mw[unit] / file_mw:>6.1f}%")
    print(f"{'total':<18} {len(cells):>8} {sum(unit_mw.values()):>9.3f}")

    print(f"\n{'unit, mW':<18}" + "".join(f"{kind:>11}" for kind in CLASSES) + f"{'total':>11}")
    for unit in rows:
        print(f"{unit:<18}" + "".join(f"{matrix[unit, kind]:>11.3f}" for kind in CLASSES) + f"{unit_mw[unit]:>11.3f}")
    print(f"{'total':<18}" + "".join(f"{class_mw[kind]:>11.3f}" for kind in CLASSES) + f"{file_mw:>11.3f}")

    print()
    assigned = Counter(how.values())
    print("assigned by " + ", ".join(f"{method} {assigned[method]}" for method in
                                     ["name", "clock sinks", "fan-out", "fan-in", "physical", "none"]) + " cells")
    print(f"clock nets {len(clock_nets)}, tree cells {len(tree)}, clocked flops and macros {len(ends)}")
    left = [name for name in cells if units[name] == UNASSIGNED]
    left_mw = math.fsum(power[name][1] for name in left) * 1e3
    print(f"unassigned: {len(left)} cells, {left_mw:.4f} mW"
          + (f", first {', '.join(sorted(left)[:5])}" if left else ""))
    print(f"table written to {csv_path}")

    # TOTALS

    rows_mw = math.fsum(unit_mw.values())
    print(f"rows {rows_mw:.4f} mW, {table_path} {file_mw:.4f} mW")
    if abs(rows_mw - file_mw) > SUM_TOLERANCE_MW or abs(math.fsum(class_mw.values()) - file_mw) > SUM_TOLERANCE_MW:
        fail(f"the rows add up to {rows_mw:.4f} mW, the file to {file_mw:.4f} mW")
    if left_mw > UNASSIGNED_LIMIT * file_mw:
        fail(f"{left_mw:.3f} mW unassigned, over {100 * UNASSIGNED_LIMIT:.0f}% of the total")

    # The sign-off figure adds a fixed power for each macro from the limits.
    try:
        with open(report_path) as handle:
            signoff_mw = float(json.load(handle)["figures"]["power_mw"])
        with open(limits_path, "rb") as handle:
            macro_mw = tomllib.load(handle)["power"]["macro_mw"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        stop(f"sign-off figure or macro power not readable: {error!r}")
    added_mw = 0.0
    for name in macros:
        master = masters[name].getName()
        if master not in macro_mw:
            stop(f"{limits_path} gives no power for {master}")
        added_mw += float(macro_mw[master])
    print(f"sign-off {signoff_mw:.4f} mW, less {added_mw:.1f} mW for {len(macros)} macros: "
          f"{signoff_mw - added_mw:.4f} mW")
    if abs(signoff_mw - added_mw - rows_mw) > SUM_TOLERANCE_MW:
        fail(f"the rows add up to {rows_mw:.4f} mW, the sign-off figure less the macros' "
             f"to {signoff_mw - added_mw:.4f} mW")
    finish()


try:
    main()
except Exception as error:
    stop(f"power_table stopped: {error!r}")
