#!/usr/bin/env python3
# Key capacity of the hash table

import argparse
import collections
import random
import sys

import ebc_model as model
import index_builder as builder
import roadmap

TRIALS = 20
STEP = 10


def uniform_keys(rng, count):
    return rng.sample(range(1 << 18), count)


def random_keys(rng, count):
    grid = roadmap.Box((0, 0, 0), (roadmap.GRID,) * 3)
    keys, _ = roadmap.grow_keys(rng, grid, count, (1.0, 2.0), 0.5)
    return keys


def clustered_keys(rng, count):
    # Swept volume of 48 by 16 by 8 voxels at a random place, so its keys fall in eight groups
    low = (rng.randrange(0, 17), rng.randrange(0, 49), rng.randrange(0, 57))
    keys, _ = roadmap.grow_keys(rng, roadmap.Box(low, (48, 16, 8)), count, (2.0, 4.0), 0.85)
    return keys


SHAPES = {"uniform": uniform_keys, "random": random_keys, "clustered": clustered_keys}


def successes(shape, fixed, count):
    placed = 0
    for trial in range(TRIALS):
        rng = random.Random("%s %d %d" % (shape, count, trial))
        keys = SHAPES[shape](rng, count)
        seeds = builder.place_keys(keys, random.Random(trial), fixed=fixed)
        if seeds is None:
            continue

        # Check the search's answer with the model's own fold
        filled = collections.Counter(model.bucket_of(key, seeds) for key in keys)
        if max(filled.values()) > 2:
            raise RuntimeError("%s keys, %d keys, trial %d: seeds put %d keys in one bucket" % (
                shape, count, trial, max(filled.values())))
        placed += 1
    return placed


def capacity(shape, fixed):
    """Scan up in steps until every trial fails.

    Returns the largest count placed in every trial (0 when the first step
    already fails), the first count that failed with its successes, and the
    first count at which half of the trials or more failed.
    """
    best = 0
    first_miss = None
    count = STEP
    while True:
        placed = successes(shape, fixed, count)
        if placed == TRIALS and first_miss is None:
            best = count
        elif first_miss is None:
            first_miss = (count, placed)
        if placed <= TRIALS // 2:
            return best, first_miss, count
        count += STEP if first_miss is None else 2 * STEP


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shape", choices=sorted(SHAPES), nargs="*",
                        default=["uniform", "random", "clustered"])
    options = parser.parse_args()

    print("capacity: %d trials a count, 512 buckets of two ways" % TRIALS, flush=True)
    for shape in options.shape:
        for fixed, name in ((False, "seeded fold"), (True, "fixed fold")):
            best, (missed, placed), half = capacity(shape, fixed)
            print("capacity: %s keys, %s: %d placed in %d of %d trials, %d in %d, "
                  "half or more fail at %d" % (shape, name, best, TRIALS, TRIALS,
                                               missed, placed, half), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
