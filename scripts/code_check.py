#!/usr/bin/env python3

import argparse
import sys

import numpy as np

BLOCKS = 33
CHIPS = 28
PILOT_PART = 40                      # LSB, each part of a noise-free pilot symbol
GUARD = 2100                         # zero samples on each side of the field
FIRST_SCORE = 1850                   # no alarm before this many samples


# CODES

def maximal_sequence(taps, length):
    bits = [1] * 11
    while len(bits) < length:
        start = len(bits) - 11
        value = 0
        for tap in taps:
            value ^= bits[start + tap]
        bits.append(value)
    return np.array(bits[:length], dtype=np.int64)


def specification_codes():
    high = maximal_sequence([2, 0], BLOCKS * CHIPS)
    low = maximal_sequence([8, 5, 2, 0], BLOCKS * CHIPS)
    return (2 * high + low).reshape(BLOCKS, CHIPS)


def read_codes(path):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            if len(text) != CHIPS or any(digit not in "0123" for digit in text):
                sys.exit(f"code_check: {path}:{number}: expected {CHIPS} digits 0 to 3, found '{text}'")
            rows.append([int(digit) for digit in text])
    if len(rows) != BLOCKS:
        sys.exit(f"code_check: {path} holds {len(rows)} codes, not {BLOCKS}")
    return np.array(rows, dtype=np.int64)


# FIELD

def field_samples(codes, field):
    amplitude = PILOT_PART * np.sqrt(2.0)
    symbols = []
    for block in range(BLOCKS):
        for chip in range(CHIPS):
            eighths = 1 + 2 * codes[block, chip]
            if block % 2 == 1 and bin(((block - 1) // 2) & (2 * field + 1)).count("1") % 2 == 1:
                eighths += 4
            symbols.append(amplitude * np.exp(1j * np.pi * eighths / 4.0))
    symbols = np.array(symbols)
    count = 2 * len(symbols) + 2
    position = (np.arange(count) - 1.0) / 2.0
    low = np.floor(position).astype(int)
    fraction = position - low
    samples = np.zeros(count, complex)
    inside = (low >= 0) & (low < len(symbols))
    samples[inside] += (1.0 - fraction[inside]) * symbols[low[inside]]
    inside = (low + 1 >= 0) & (low + 1 < len(symbols))
    samples[inside] += fraction[inside] * symbols[low[inside] + 1]
    samples = np.concatenate([np.zeros(GUARD), samples, np.zeros(GUARD)])
    last = GUARD + 2 * (len(symbols) - 1) + 1
    part_i = np.clip(np.floor(samples.real + 0.5), -128, 127).astype(np.int64)
    part_q = np.clip(np.floor(samples.imag + 0.5), -128, 127).astype(np.int64)
    return part_i, part_q, last


# ARITHMETIC OF THE SPECIFICATION

def delayed(values, delay):
    out = np.zeros_like(values)
    out[delay:] = values[:len(values) - delay]
    return out


def correlation(part_i, part_q, code):
    total_i = np.zeros(len(part_i), np.int64)
    total_q = np.zeros(len(part_i), np.int64)
    for chip in range(CHIPS):
        sample_i = delayed(part_i, 54 - 2 * chip)
        sample_q = delayed(part_q, 54 - 2 * chip)
        chip_i, chip_q = {0: (sample_i, sample_q), 1: (sample_q, -sample_i),
                          2: (-sample_i, -sample_q), 3: (-sample_q, sample_i)}[int(code[chip])]
        total_i += chip_i
        total_q += chip_q
    return total_i, total_q


def round8(value):
    return np.clip((value + 32) >> 6, -127, 127)


def round12(value):
    return np.clip((value + 4) >> 3, -2047, 2047)


def magnitude(part_i, part_q):
    larger = np.maximum(abs(part_i), abs(part_q))
    smaller = np.minimum(abs(part_i), abs(part_q))
    return ((15 * larger) >> 4) + ((15 * smaller) >> 5)


def smoothed(part):
    return delayed(part, 2) + 2 * delayed(part, 1) + part


def scores(part_i, part_q, codes):
    filtered_i, filtered_q = smoothed(part_i), smoothed(part_q)
    pilots = [correlation(filtered_i, filtered_q, codes[2 * k]) for k in range(17)]
    sum_i = np.zeros(len(part_i), np.int64)
    sum_q = np.zeros(len(part_i), np.int64)
    for k in range(16):
        a_i, a_q = round8(delayed(pilots[k][0], 112)), round8(delayed(pilots[k][1], 112))
        b_i, b_q = round8(pilots[k + 1][0]), round8(pilots[k + 1][1])
        sum_i += delayed(round12(a_i * b_i + a_q * b_q), 112 * (15 - k))
        sum_q += delayed(round12(a_q * b_i - a_i * b_q), 112 * (15 - k))
    return magnitude(sum_i, sum_q)


# SEARCH AT EVERY MARK

COSINE = np.array([int(np.floor(511 * np.cos(2 * np.pi * i / 256) + 0.5)) for i in range(256)], np.int64)
SINE = np.array([int(np.floor(511 * np.sin(2 * np.pi * i / 256) + 0.5)) for i in range(256)], np.int64)


def rotate(part_i, part_q, angle):
    return (part_i * COSINE[angle] + part_q * SINE[angle],
            part_q * COSINE[angle] - part_i * SINE[angle])


def searches(part_i, part_q, codes, marks):
    blocks_i = np.zeros((BLOCKS, len(part_i)), np.int64)
    blocks_q = np.zeros((BLOCKS, len(part_i)), np.int64)
    for block in range(BLOCKS):
        total_i, total_q = correlation(part_i, part_q, codes[block])
        blocks_i[block] = delayed(total_i, 56 * (32 - block))
        blocks_q[block] = delayed(total_q, 56 * (32 - block))
    columns = np.arange(len(marks))
    centre = marks - 1

    # energy choice and transform
    energy = magnitude(blocks_i[0::2], blocks_q[0::2]).sum(axis=0)
    hypothesis = np.zeros(len(marks), np.int64)
    hypothesis[energy[centre - 1] > energy[centre]] = -1
    hypothesis[energy[centre + 1] > energy[centre + hypothesis]] = 1
    pilot_i = blocks_i[0::2][:, centre + hypothesis]
    pilot_q = blocks_q[0::2][:, centre + hypothesis]
    angle = (2 * np.outer(np.arange(128), np.arange(17))) % 256
    transform_i = np.einsum("bk,km->bm", COSINE[angle], pilot_i) + np.einsum("bk,km->bm", SINE[angle], pilot_q)
    transform_q = np.einsum("bk,km->bm", COSINE[angle], pilot_q) - np.einsum("bk,km->bm", SINE[angle], pilot_i)
    peaks = magnitude(transform_i, transform_q)
    bins = np.argmax(peaks, axis=0)
    peak = peaks[bins, columns]

    # field sums at the bin, for each hypothesis and field value
    signed_bin = np.where(bins >= 64, bins - 128, bins)
    pilot_angle = (2 * np.outer(np.arange(17), bins)) % 256
    word_angle = (np.outer(2 * np.arange(16) + 1, signed_bin)) % 256
    signs = np.array([[(-1) ** bin(i & j).count("1") for i in range(16)] for j in range(1, 16, 2)], np.int64)
    field_score = np.zeros((3, 8, len(marks)), np.int64)
    for index, offset in enumerate((-1, 0, 1)):
        ends = centre + offset
        sum_i, sum_q = rotate(blocks_i[0::2][:, ends], blocks_q[0::2][:, ends], pilot_angle)
        word_i, word_q = rotate(blocks_i[1::2][:, ends], blocks_q[1::2][:, ends], word_angle)
        total_i = (sum_i.sum(axis=0) + signs @ word_i) >> 9
        total_q = (sum_q.sum(axis=0) + signs @ word_q) >> 9
        field_score[index] = magnitude(total_i, total_q)
    best = np.argmax(field_score.reshape(24, -1), axis=0)
    chosen = best // 8 - 1
    return dict(end=centre + chosen, peak=peak, field_sum=field_score.reshape(24, -1)[best, columns], field=best % 8)


# CHECK

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--codes", help="table of 33 codes, one row of 28 digits v per block (default: the specification's)")
    parser.add_argument("--score-limit", type=float, default=0.03, help="largest off-peak score over the peak")
    parser.add_argument("--peak-limit", type=float, default=0.20, help="largest off-peak transform peak over the field's own")
    parser.add_argument("--sum-limit", type=float, default=0.15, help="largest off-peak field sum over the field's own")
    args = parser.parse_args()
    codes = read_codes(args.codes) if args.codes else specification_codes()

    failures = 0
    worst = dict(score=0.0, peak=0.0, field_sum=0.0)
    for field in range(8):
        part_i, part_q, last = field_samples(codes, field)
        top = last + 1                 # the smoothing delays the score by one sample
        score = scores(part_i, part_q, codes)
        marks = np.arange(FIRST_SCORE, len(part_i) - 2)
        result = searches(part_i, part_q, codes, marks)
        own = np.nonzero(marks == top)[0][0]
        away = np.abs(marks - top) > 3

        peak_score = int(score[top])
        off_score = np.where(np.abs(np.arange(len(score)) - top) > 3, score, 0)
        off_score[:FIRST_SCORE] = 0
        worst_score = int(off_score.argmax())
        peak = int(result["peak"][own])
        field_sum = int(result["field_sum"][own])
        worst_peak = int(np.argmax(np.where(away, result["peak"], 0)))
        worst_sum = int(np.argmax(np.where(away, result["field_sum"], np.iinfo(np.int64).min)))
        figures = dict(score=off_score[worst_score] / peak_score, peak=result["peak"][worst_peak] / peak,
                       field_sum=result["field_sum"][worst_sum] / field_sum)
        for name in worst:
            worst[name] = max(worst[name], figures[name])
        print(f"field {field}: score {peak_score} at E + 1, off-peak {off_score[worst_score]} "
              f"({100 * figures['score']:.2f}%) at E{worst_score - last:+d}; search at E + 1: end E{result['end'][own] - last:+d}, "
              f"field {result['field'][own]}, transform {peak}, field sum {field_sum}; off-peak transform "
              f"{result['peak'][worst_peak]} ({100 * figures['peak']:.1f}%) at mark E{marks[worst_peak] - last:+d}, "
              f"field sum {result['field_sum'][worst_sum]} ({100 * figures['field_sum']:.1f}%) at mark E{marks[worst_sum] - last:+d}")

        if int(score.argmax()) != top:
            failures += 1
            print(f"FAIL: field {field}: the largest score is at E{int(score.argmax()) - last:+d}, not at E + 1")
        if result["end"][own] != last or result["field"][own] != field:
            failures += 1
            print(f"FAIL: field {field}: the search at E + 1 gives end E{result['end'][own] - last:+d} and field {result['field'][own]}")
        for name, limit in (("score", args.score_limit), ("peak", args.peak_limit), ("field_sum", args.sum_limit)):
            if figures[name] > limit:
                failures += 1
                print(f"FAIL: field {field}: off-peak {name.replace('_', ' ')} is {100 * figures[name]:.2f}% of the field's own, above {100 * limit:.1f}%")

    print(f"worst over the field values: score {100 * worst['score']:.2f}%, transform {100 * worst['peak']:.1f}%, "
          f"field sum {100 * worst['field_sum']:.1f}% of the field's own")
    if failures:
        print(f"code_check: FAIL, {failures} failures")
        return 1
    print("code_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
