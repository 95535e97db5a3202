#!/usr/bin/env python3
"""Test case generator for the Roselite-SQRD benches"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sqrd_model as m

FULL = 32767
HALF = 16384


def zero_y():
    return [[(0, 0)] * m.ROWS for _ in range(m.SYMBOLS)]


def random_matrix(rng, amp):
    return [[(rng.randint(-amp, amp), rng.randint(-amp, amp)) for _ in range(m.COLS)]
            for _ in range(m.ROWS)]


def random_y(rng, amp):
    return [[(rng.randint(-amp, amp), rng.randint(-amp, amp)) for _ in range(m.ROWS)]
            for _ in range(m.SYMBOLS)]


def with_column(h, col, values):
    h = [list(row) for row in h]
    for row in range(m.ROWS):
        h[row][col] = values[row]
    return h


def directed(rng):
    cases = []

    # pivot elements in all four quadrants, on the axes and at -1-1j
    points = [(HALF, 0), (-HALF, 0), (0, HALF), (0, -HALF),
              (-32768, -32768), (HALF, HALF), (-HALF, HALF), (-HALF, -HALF),
              (HALF, -HALF), (-20000, 3000), (-3000, -20000), (-32768, 0)]
    for start in range(0, len(points), 4):
        h = random_matrix(rng, 6000)
        for row in range(m.ROWS):
            h[row][0] = points[start + row]
        cases.append(("quadrants_%d" % (start // 4), h, random_y(rng, 12000)))
    h = [[(-32768, -32768)] * m.COLS for _ in range(m.ROWS)]
    cases.append(("all_minus_one_minus_j", h, random_y(rng, 12000)))

    # norm clamp: collinear and opposite columns, zero and full-scale columns
    h = random_matrix(rng, 12000)
    cases.append(("h1_equals_h0", with_column(h, 1, [h[r][0] for r in range(4)]), random_y(rng, 8000)))
    h = random_matrix(rng, 12000)
    neg = [(-h[r][0][0], -h[r][0][1]) for r in range(4)]
    cases.append(("h1_minus_h0", with_column(h, 1, neg), random_y(rng, 8000)))
    h = random_matrix(rng, 12000)
    cases.append(("zero_column", with_column(h, 2, [(0, 0)] * 4), random_y(rng, 8000)))
    h = random_matrix(rng, 8000)
    cases.append(("full_scale_column", with_column(h, 1, [(FULL, -32768)] * 4), random_y(rng, 8000)))
    cases.append(("all_zero", [[(0, 0)] * 4 for _ in range(4)], zero_y()))

    # pivot order: column 3 least, and four equal norms
    h = random_matrix(rng, 16000)
    cases.append(("column3_least", with_column(h, 3, [(300, -200), (-100, 50), (0, 80), (20, 20)]),
                  random_y(rng, 8000)))
    signs = [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]]
    quarter = 8192
    hadamard = [[(signs[c][r] * quarter, 0) for c in range(4)] for r in range(4)]
    cases.append(("equal_norms", hadamard, random_y(rng, 8000)))

    # saturation of R, and of the last z word alone
    h = [[(29000, 29000)] * 4 for _ in range(4)]
    h = [[(29000 - 900 * c * r, 29000 - 700 * c) for c in range(4)] for r in range(4)]
    cases.append(("saturated_r", h, random_y(rng, 8000)))
    y = random_y(rng, 2000)
    y[m.SYMBOLS - 1] = [(FULL, FULL)] * 4
    cases.append(("saturated_last_z", hadamard, y))

    # negative saturation: rows in phase with a 45 degree pivot column
    rotated = [[(signs[c][r] * quarter, signs[c][r] * quarter) for c in range(4)] for r in range(4)]
    y = random_y(rng, 2000)
    y[m.SYMBOLS - 1] = [(-32768, -32768)] * 4
    cases.append(("saturated_negative", rotated, y))

    # Negative saturation on each row in turn, a z sample just inside the
    # negative limit, and intermediate values that saturate while the final
    # ones don't. These draw from their own generator, so that the cases
    # above and the random tones stay as they were.
    extra = random.Random(rng_seed_extra)
    order = m.sqrd(rotated, zero_y())["order"]
    y = random_y(extra, 2000)
    for k in range(4):
        y[8 + k] = [(-signs[order[k]][r] * FULL, -signs[order[k]][r] * FULL) for r in range(4)]
    cases.append(("saturated_negative_rows", rotated, y))

    edge = [23167, 23167, 23167, 23174]
    y = random_y(extra, 2000)
    y[m.SYMBOLS - 1] = [(signs[order[3]][r] * edge[r], -signs[order[3]][r] * edge[r]) for r in range(4)]
    cases.append(("edge_negative_z", rotated, y))

    h = [[(signs[c][r] * 12000, 0) for c in range(4)] for r in range(4)]
    for r in range(4):
        h[r][0] = (4000, 4000) if r < 3 else (-4000, -4000)
    y = random_y(extra, 2000)
    y[m.SYMBOLS - 1] = [(FULL, FULL)] * 4
    cases.append(("saturated_partial_row", h, y))
    return cases


rng_seed_extra = 20261225


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--random", type=int, default=236)
    parser.add_argument("--seed", type=int, default=20261224)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = directed(rng)
    amplitudes = [2000, 6000, 12000, 20000, 26000, 32767]
    for index in range(args.random):
        amp = amplitudes[index % len(amplitudes)]
        cases.append(("random_%d" % index, random_matrix(rng, amp), random_y(rng, amp)))

    os.makedirs(args.out, exist_ok=True)
    banner = "// generated by model/gen_cases.py, do not edit\n"
    saturated = 0
    with open(os.path.join(args.out, "tones.hex"), "w") as tones, \
            open(os.path.join(args.out, "results.hex"), "w") as results, \
            open(os.path.join(args.out, "index.txt"), "w") as index:
        tones.write(banner)
        results.write(banner)
        index.write("# generated by model/gen_cases.py, do not edit\n")
        index.write("# tone name order flags\n")
        for number, (name, h, y) in enumerate(cases):
            # Refuse samples outside Q1.15, which the packing would wrap
            samples = [v for row in h for pair in row for v in pair] + [v for s in y for pair in s for v in pair]
            if any(v < -32768 or v > 32767 for v in samples):
                sys.exit("gen_cases: case %s has a sample outside Q1.15" % name)
            result = m.sqrd(h, y)
            words, flags = m.result_words(result)
            header = m.result_header(0, 0, 0, result["order"], flags)
            saturated += any(flags)
            for word in m.tone_words(h, y):
                tones.write("%032x\n" % word)
            for word in [header] + words:
                results.write("%032x\n" % word)
            order = "".join(str(c) for c in result["order"])
            flag_text = "".join("1" if f else "0" for f in flags)
            index.write("%d %s %s %s\n" % (number, name, order, flag_text))
    with open(os.path.join(args.out, "count.hex"), "w") as count:
        count.write(banner)
        count.write("%08x\n" % len(cases))
    print("gen_cases: %d tones, %d with saturation, written to %s" % (len(cases), saturated, args.out))


if __name__ == "__main__":
    main()
