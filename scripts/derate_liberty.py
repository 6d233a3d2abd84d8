"""Scale the delay tables of a Liberty file by an on-chip variation factor."""
import argparse
import os
import re
import sys

NUMBER = re.compile(r"-?(?:\d+\.\d*|\.\d+|\d+)(?:[eE][-+]?\d+)?")
DELAY_GROUP = re.compile(r"(cell_rise|cell_fall)\s*\(")
LIBRARY = re.compile(r'(\s*library\s*\(\s*"?)([^")\s]+)')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--suffix", required=True, help="appended to the library name")
    args = parser.parse_args()

    with open(args.source) as stream:
        lines = stream.readlines()

    # Only the values of cell_rise and cell_fall are scaled: transitions and
    # the flops' own setup and hold tables stay as they are, as with
    # set_timing_derate -cell_delay.
    out = []
    depth = 0
    delay_depth = None
    in_values = False
    renamed = False
    scaled = 0
    for line in lines:
        stripped = line.strip()
        if not renamed and LIBRARY.match(line):
            line = LIBRARY.sub(lambda match: match.group(1) + match.group(2) + args.suffix, line, count=1)
            renamed = True
        if delay_depth is None and DELAY_GROUP.match(stripped):
            delay_depth = depth
        if delay_depth is not None and (in_values or stripped.startswith("values")):
            start = line.index("values") + len("values") if stripped.startswith("values") else 0
            line = line[:start] + NUMBER.sub(lambda match: f"{float(match.group()) * args.factor:.10g}", line[start:])
            in_values = not stripped.endswith(";")
            scaled += 1
        depth += line.count("{") - line.count("}")
        if delay_depth is not None and depth <= delay_depth:
            delay_depth = None
        out.append(line)
    if not renamed or scaled == 0:
        sys.exit(f"derate_liberty: {args.source}: library renamed {renamed}, {scaled} value lines scaled")
    with open(args.target + ".new", "w") as stream:
        stream.writelines(out)
    os.replace(args.target + ".new", args.target)
    print(f"derate_liberty: {args.target}: {scaled} value lines scaled by {args.factor}")


if __name__ == "__main__":
    main()
