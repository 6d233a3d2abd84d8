#!/usr/bin/env python3

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from code_check import specification_codes  # noqa: E402
from threshold_study import frame  # noqa: E402

BEFORE = 2100                        # samples kept before the last field sample E
AFTER = 700                          # and after it


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--snr", type=float, default=-10.0)
    parser.add_argument("--level", type=float, default=30.0, help="total input level, LSB rms, complex")
    parser.add_argument("--frames", type=int, nargs="+", required=True, help="frame numbers of the threshold study")
    parser.add_argument("--samples", required=True, help="output, one sample IIQQ per line")
    parser.add_argument("--fields", required=True, help="output, one field value per line")
    args = parser.parse_args()
    codes = specification_codes()

    command = "scripts/low_snr_frames.py --frames " + " ".join(str(number) for number in args.frames)
    samples = [f"// written by {command}", f"// {len(args.frames)} frames of {BEFORE + AFTER + 1} samples, E at offset {BEFORE}"]
    fields = [f"// written by {command}"]
    for number in args.frames:
        random = np.random.default_rng([args.seed, int(round(10 * args.snr)) + 1000, number])
        part_i, part_q, last, field = frame(codes, random, args.level, args.snr)
        for index in range(last - BEFORE, last + AFTER + 1):
            samples.append(f"{part_i[index] & 0xFF:02x}{part_q[index] & 0xFF:02x}")
        fields.append(f"{field:x}")
    with open(args.samples, "w") as out:
        out.write("\n".join(samples) + "\n")
    with open(args.fields, "w") as out:
        out.write("\n".join(fields) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
