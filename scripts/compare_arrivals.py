#!/usr/bin/env python3
"""Compare two runs' clk_core arrivals (clock_arrivals.tcl) sink by sink."""
import argparse
import csv
import math
import sys


def read_arrivals(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["pin", "arrival_ns", "x_um", "y_um", "driver"]:
            sys.exit(f"compare_arrivals: {path}: unexpected header {reader.fieldnames}")
        for line, row in enumerate(reader, start=2):
            try:
                rows[row["pin"]] = (float(row["arrival_ns"]), float(row["x_um"]),
                                    float(row["y_um"]), row["driver"])
            except (TypeError, ValueError):
                sys.exit(f"compare_arrivals: {path}:{line}: unreadable line")
    if not rows:
        sys.exit(f"compare_arrivals: {path}: no sinks")
    return rows


def read_groups(path):
    centres = set()
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for line, row in enumerate(reader, start=2):
            try:
                centres.add((float(row["group_x_um"]), float(row["group_y_um"])))
            except (KeyError, TypeError, ValueError):
                sys.exit(f"compare_arrivals: {path}:{line}: no group centre")
    if not centres:
        sys.exit(f"compare_arrivals: {path}: no spare groups")
    return sorted(centres)


def spread(rows):
    flops = [value[0] for pin, value in rows.items() if "u_macro/clk" not in pin]
    return min(flops), max(flops)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("--spares", help="spare inventory of the second run")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()
    try:
        ref = read_arrivals(args.reference)
        other = read_arrivals(args.other)
        groups = read_groups(args.spares) if args.spares else None
    except OSError as error:
        sys.exit(f"compare_arrivals: {error}")
    if set(ref) != set(other):
        only_ref = len(set(ref) - set(other))
        only_other = len(set(other) - set(ref))
        sys.exit(f"compare_arrivals: sink sets differ ({only_ref} only in the first, {only_other} only in the second)")

    for name, rows in ((args.reference, ref), (args.other, other)):
        low, high = spread(rows)
        print(f"{name}: flops {low:.3f} to {high:.3f} ns, skew {high - low:.3f} ns")
    moves = sorted(((other[pin][0] - ref[pin][0], pin) for pin in ref), key=lambda item: -abs(item[0]))
    mean = sum(move for move, _ in moves) / len(moves)
    print(f"mean move {mean:+.4f} ns over {len(moves)} sinks")
    print(f"largest moves (second less first):")
    for move, pin in moves[:args.top]:
        arrival, x, y, driver = other[pin]
        print(f"  {move:+.3f} ns  {pin}  at ({x:.0f}, {y:.0f}) driven by {driver} (was {ref[pin][3]})")

    flops = sorted((value[0], pin) for pin, value in other.items() if "u_macro/clk" not in pin)
    for label, chosen in (("latest", flops[::-1][:args.top]), ("earliest", flops[:args.top])):
        print(f"{label} flops of the second run:")
        for arrival, pin in chosen:
            _, x, y, driver = other[pin]
            note = ""
            if groups:
                distance = min(math.hypot(x - gx, y - gy) for gx, gy in groups)
                note = f", nearest spare group {distance:.0f} um"
            print(f"  {arrival:.3f} ns (first run {ref[pin][0]:.3f})  {pin}  driven by {driver}{note}")


if __name__ == "__main__":
    main()
