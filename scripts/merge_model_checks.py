"""Put the setup and hold checks of a derated timing model into the nominal one."""
import argparse
import os
import re
import sys

NUMBER = re.compile(r"-?(?:\d+\.\d*|\.\d+|\d+)(?:[eE][-+]?\d+)?")
CHECK = re.compile(r"timing_type\s*:\s*\"?(setup|hold|recovery|removal)_(rising|falling)\"?\s*;")


def timing_groups(lines):
    """Yield (first, last) line numbers of every timing () group."""
    depth = 0
    start = None
    start_depth = 0
    for number, line in enumerate(lines):
        if start is None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            start = number
            start_depth = depth
        depth += line.count("{") - line.count("}")
        if start is not None and depth <= start_depth:
            yield start, number
            start = None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("nominal", help="rewritten in place")
    parser.add_argument("derated")
    args = parser.parse_args()

    with open(args.nominal) as stream:
        nominal = stream.readlines()
    with open(args.derated) as stream:
        derated = stream.readlines()

    # Both models come from the same netlist and constraints, so their arcs
    # must stand in the same order with the same pins and types.
    nominal_groups = list(timing_groups(nominal))
    derated_groups = list(timing_groups(derated))
    if len(nominal_groups) != len(derated_groups) or not nominal_groups:
        sys.exit(f"merge_model_checks: {len(nominal_groups)} timing groups in {args.nominal}, "
                 f"{len(derated_groups)} in {args.derated}")

    def skeleton(lines):
        return [NUMBER.sub("#", line.strip()) for line in lines]

    merged = []
    position = 0
    checks = 0
    for (first, last), (derated_first, derated_last) in zip(nominal_groups, derated_groups):
        group = nominal[first:last + 1]
        derated_group = derated[derated_first:derated_last + 1]
        if skeleton(group) != skeleton(derated_group):
            sys.exit(f"merge_model_checks: the timing group at line {first + 1} of {args.nominal} "
                     f"differs from line {derated_first + 1} of {args.derated} beyond its values")
        merged.extend(nominal[position:first])
        if any(CHECK.search(line) for line in group):
            merged.extend(derated_group)
            checks += 1
        else:
            merged.extend(group)
        position = last + 1
    merged.extend(nominal[position:])
    if checks == 0:
        sys.exit(f"merge_model_checks: {args.nominal} holds no setup or hold check")

    with open(args.nominal + ".new", "w") as stream:
        stream.writelines(merged)
    os.replace(args.nominal + ".new", args.nominal)
    print(f"merge_model_checks: {args.nominal}: {checks} of {len(nominal_groups)} timing groups from {args.derated}")


if __name__ == "__main__":
    main()
