#!/usr/bin/env python3

import argparse
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from code_check import BLOCKS, CHIPS, FIRST_SCORE, read_codes, scores, searches, specification_codes  # noqa: E402

PREAMBLE = 1500                      # QPSK symbols before the field
POSTAMBLE = 700                      # and after it
ARM_LEAD = 2046                      # arm on sample E - 2,046, 200 samples before the field
SEARCH_SAMPLES = 500                 # a search lasts about 2,500 cycles, one sample every fifth cycle
WINDOW = 9                           # the mark is the largest score of m to m + 8


# FRAMES

def frame(codes, random, level, snr_db, delay=0.0):
    amplitude = level / np.sqrt(1.0 + 10.0 ** (-snr_db / 10.0))
    variance = amplitude ** 2 / 10.0 ** (snr_db / 10.0)
    field = int(random.integers(8))
    offset = random.uniform(-0.003, 0.003)
    phase = random.uniform(-np.pi, np.pi)

    eighths = [2 * random.integers(4, size=PREAMBLE) + 1]
    chips = np.array(1 + 2 * codes, dtype=np.int64)
    for block in range(1, BLOCKS, 2):
        if bin(((block - 1) // 2) & (2 * field + 1)).count("1") % 2 == 1:
            chips[block] += 4
    eighths.append(chips.reshape(-1))
    eighths.append(2 * random.integers(4, size=POSTAMBLE) + 1)
    symbols = amplitude * np.exp(1j * np.pi * np.concatenate(eighths) / 4.0)

    count = 2 * len(symbols) + 2
    position = (np.arange(count) - 1.0) / 2.0 - delay
    low = np.floor(position).astype(int)
    fraction = position - low
    samples = np.zeros(count, complex)
    inside = (low >= 0) & (low < len(symbols))
    samples[inside] += (1.0 - fraction[inside]) * symbols[low[inside]]
    inside = (low + 1 >= 0) & (low + 1 < len(symbols))
    samples[inside] += fraction[inside] * symbols[low[inside] + 1]
    samples *= np.exp(1j * (phase + np.pi * offset * np.arange(count)))
    samples += np.sqrt(variance / 2.0) * (random.standard_normal(count) + 1j * random.standard_normal(count))
    part_i = np.clip(np.floor(samples.real + 0.5), -128, 127).astype(np.int64)
    part_q = np.clip(np.floor(samples.imag + 0.5), -128, 127).astype(np.int64)
    last = 2 * (PREAMBLE + BLOCKS * CHIPS - 1) + 1
    return part_i, part_q, last, field


# ALARM, MARK AND SEARCH

def acquire(codes, part_i, part_q, last, thresholds):
    alarm_threshold, transform, field_sum = thresholds
    score = scores(part_i, part_q, codes)
    sample = last - ARM_LEAD
    alarm = mark = None
    early_alarms = 0
    while sample < last + 2 * SEARCH_SAMPLES:
        if mark is not None and sample > alarm + 11 + SEARCH_SAMPLES:
            result = searches(part_i, part_q, codes, np.array([mark]))
            if result["peak"][0] > transform and result["field_sum"][0] > field_sum:
                return int(result["end"][0]), int(result["field"][0]), early_alarms
            if mark < last - 3:
                early_alarms += 1
            alarm = mark = None
        free = mark is None or (sample > alarm + WINDOW - 1 and score[sample] > score[mark])
        if free and sample >= FIRST_SCORE and score[sample] > alarm_threshold:
            if mark is not None and mark < last - 3:
                early_alarms += 1
            alarm = sample
            mark = sample + int(np.argmax(score[sample:sample + WINDOW]))
        sample += 1
    return None, None, early_alarms


def study_frame(job):
    codes, seed, snr_db, index, level, delay, thresholds = job
    random = np.random.default_rng([seed, int(round(10 * snr_db)) + 1000, index])
    part_i, part_q, last, field = frame(codes, random, level, snr_db, delay)
    end, found, early_alarms = acquire(codes, part_i, part_q, last, thresholds)
    if end is None:
        return "missed", early_alarms
    if end != last:
        return ("early" if end < last else "late"), early_alarms
    return ("own" if found == field else "wrong_field"), early_alarms


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", type=float, default=30.0, help="total input level, LSB rms, complex")
    parser.add_argument("--thresholds", type=int, nargs=3, default=[70, 600_000, 5_000], metavar=("ALARM", "DFT", "WHT"))
    parser.add_argument("--snr", type=float, nargs="+", default=[-10.0, 0.0, 5.0, 10.0, 20.0])
    parser.add_argument("--frames", type=int, default=600)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--jobs", type=int, default=4, help="worker processes")
    parser.add_argument("--delay", type=float, default=0.0, help="field delay against the sample grid, in symbols")
    parser.add_argument("--noise-samples", type=int, default=200_000, help="samples of noise alone and of data alone")
    parser.add_argument("--codes", help="table of 33 codes, one row of 28 digits v per block (default: the specification's)")
    args = parser.parse_args()
    codes = read_codes(args.codes) if args.codes else specification_codes()

    print(f"level {args.level} LSB rms, thresholds {args.thresholds[0]} / {args.thresholds[1]} / {args.thresholds[2]}, "
          f"{args.frames} frames at each SNR, seed {args.seed}")
    print("snr_db,frames,own,early,late,wrong_field,missed,early_alarms")
    for snr_db in args.snr:
        jobs = [(codes, args.seed, snr_db, index, args.level, args.delay, tuple(args.thresholds)) for index in range(args.frames)]
        with multiprocessing.Pool(args.jobs) as pool:
            outcomes = pool.map(study_frame, jobs, chunksize=16)
        counts = dict(own=0, early=0, late=0, wrong_field=0, missed=0, early_alarms=0)
        for outcome, early_alarms in outcomes:
            counts[outcome] += 1
            counts["early_alarms"] += early_alarms
        print(f"{snr_db:+.0f},{args.frames}," + ",".join(str(counts[name]) for name in counts), flush=True)

    # Highest score away from any field, on noise alone and on QPSK data alone,
    # both at the full level.
    if args.noise_samples == 0:
        return 0
    random = np.random.default_rng([args.seed, 1])
    count = args.noise_samples
    deviation = args.level / np.sqrt(2.0)
    noise = deviation * (random.standard_normal(count) + 1j * random.standard_normal(count))
    data = args.level * np.exp(1j * np.pi * (2 * random.integers(4, size=count) + 1) / 4.0)
    for name, samples in (("noise", noise), ("data", data)):
        part_i = np.clip(np.floor(samples.real + 0.5), -128, 127).astype(np.int64)
        part_q = np.clip(np.floor(samples.imag + 0.5), -128, 127).astype(np.int64)
        score = scores(part_i, part_q, codes)[FIRST_SCORE:]
        print(f"{name} alone: highest score {score.max()} in {len(score)} samples, "
              f"{np.count_nonzero(score > args.thresholds[0])} above {args.thresholds[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
