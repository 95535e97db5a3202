#!/usr/bin/env python3
"""Random CORDIC vectors from the reference model for the tile unit bench"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import sqrd_model as m

MASK = (1 << 20) - 1


def sample(rng):
    # mix full-scale words, datapath-sized words and values near zero
    kind = rng.randrange(4)
    if kind == 0:
        return rng.randint(-(1 << 19), (1 << 19) - 1)
    if kind == 1:
        return rng.randint(-(1 << 17), (1 << 17))
    if kind == 2:
        return rng.randint(-64, 64)
    return rng.choice([-(1 << 19), (1 << 19) - 1, -(1 << 16), 1 << 16, 0, -1, 1])


def bits(rng):
    return tuple(rng.randrange(2) for _ in range(m.STAGES))


def pack_directions(directions):
    return sum(bit << stage for stage, bit in enumerate(directions))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # Write phase vectoring cases
    with open(os.path.join(args.out, "cordic_phase.hex"), "w") as out:
        for _ in range(args.count):
            x, y = sample(rng), sample(rng)
            magnitude, quadrant, directions = m.vector(x, y, True)
            word = (x & MASK) | (y & MASK) << 20 | (magnitude & MASK) << 40
            word |= quadrant << 60 | pack_directions(directions) << 61
            out.write("%032x\n" % word)

    # Write real vectoring cases
    with open(os.path.join(args.out, "cordic_real.hex"), "w") as out:
        for _ in range(args.count):
            x, y = abs(sample(rng)) % (1 << 19), abs(sample(rng)) % (1 << 19)
            magnitude, quadrant, directions = m.vector(x, y, False)
            word = (x & MASK) | (y & MASK) << 20 | (magnitude & MASK) << 40
            word |= quadrant << 60 | pack_directions(directions) << 61
            out.write("%032x\n" % word)

    # Write rotation cases
    with open(os.path.join(args.out, "cordic_rotate.hex"), "w") as out:
        for _ in range(args.count):
            x, y = sample(rng), sample(rng)
            quadrant, directions = rng.randrange(2), bits(rng)
            x_out, y_out = m.rotate(x, y, quadrant, directions)
            word = (x & MASK) | (y & MASK) << 20 | quadrant << 40 | pack_directions(directions) << 41
            word |= (x_out & MASK) << 57 | (y_out & MASK) << 77
            out.write("%032x\n" % word)

    # Write signed vectoring cases without the quadrant stage
    with open(os.path.join(args.out, "cordic_direct.hex"), "w") as out:
        for _ in range(args.count):
            x, y = sample(rng), sample(rng)
            magnitude, quadrant, directions = m.vector(x, y, False)
            word = (x & MASK) | (y & MASK) << 20 | (magnitude & MASK) << 40
            word |= quadrant << 60 | pack_directions(directions) << 61
            out.write("%032x\n" % word)

    print("tile_unit_vectors: %d cases per pipeline written to %s" % (args.count, args.out))


if __name__ == "__main__":
    main()
