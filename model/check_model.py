#!/usr/bin/env python3
"""Model check against a floating-point sorted QR"""

import argparse
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sqrd_model as m

ORDER_SHARE = 0.99
ERROR_LIMIT = 5e-3


def float_sqrd(h):
    q = h.astype(complex)
    norms = np.sum(np.abs(q) ** 2, axis=0)
    order = list(range(4))
    r = np.zeros((4, 4), complex)
    for i in range(4):
        k = i + int(np.argmin(norms[i:]))
        q[:, [i, k]] = q[:, [k, i]]
        norms[[i, k]] = norms[[k, i]]
        order[i], order[k] = order[k], order[i]
        r[:i, [i, k]] = r[:i, [k, i]]
        r[i, i] = np.linalg.norm(q[:, i])
        q[:, i] /= r[i, i]
        for col in range(i + 1, 4):
            r[i, col] = q[:, i].conj() @ q[:, col]
            q[:, col] -= r[i, col] * q[:, i]
            norms[col] -= abs(r[i, col]) ** 2
    return order, r, q


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tones", type=int, default=300)
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--gain", type=int, default=m.GAIN_INV,
                        help="gain constant to use; a wrong one must fail")
    args = parser.parse_args()
    m.GAIN_INV = args.gain

    rng = random.Random(args.seed)
    same_order = 0
    worst_r = 0.0
    worst_z = 0.0
    for _ in range(args.tones):
        h = [[(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(4)]
             for _ in range(4)]
        y = [[(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(4)]
             for _ in range(12)]
        result = m.sqrd(h, y)
        channel = np.array([[complex(*h[r][c]) for c in range(4)] for r in range(4)]) / 2 ** 15
        received = np.array([[complex(*y[s][r]) for s in range(12)] for r in range(4)]) / 2 ** 15
        order, r_float, q_float = float_sqrd(channel)
        if order != result["order"]:
            continue
        same_order += 1
        r_model = np.array([[complex(*result["r"][i][j]) for j in range(4)] for i in range(4)]) / 2 ** 16
        z_model = np.array([[complex(*result["z"][s][k]) for s in range(12)] for k in range(4)]) / 2 ** 16
        # compare up to the phase of each row, which the float QR leaves free
        phase = np.diag(r_float) / np.abs(np.diag(r_float))
        z_float = np.diag(phase.conj()) @ (q_float.conj().T @ received)
        r_float = np.diag(phase.conj()) @ r_float
        worst_r = max(worst_r, np.abs(r_model - np.triu(r_float)).max())
        worst_z = max(worst_z, np.abs(z_model - z_float).max())

    print("check_model: order agrees on %d of %d tones" % (same_order, args.tones))
    print("check_model: largest error R %.2e, z %.2e (limit %.1e)" % (worst_r, worst_z, ERROR_LIMIT))
    failed = same_order < ORDER_SHARE * args.tones or max(worst_r, worst_z) > ERROR_LIMIT
    print("check_model: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
