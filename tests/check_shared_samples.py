#!/usr/bin/env python3
# Symbols that share their completing sample

import argparse
import sys

import numpy as np

SYMBOLS = 256
SAMPLES = 512


def main():
    parser = argparse.ArgumentParser(description="Find every pair of adjacent symbols that complete on one sample.")
    parser.add_argument("--rate-max", type=int, default=255, help="largest rate to try (the state table's is 255)")
    arguments = parser.parse_args()

    # Completing sample of symbol k, n_k = min(m + 2, 511), for every tau and rate
    tau = np.arange(2048, dtype=np.int64)[:, None]
    rate = np.arange(arguments.rate_max + 1, dtype=np.int64)[None, :]
    step = 2048 - rate
    print(f"check_shared_samples: tau 0 to 2047, rate 0 to {arguments.rate_max}, symbols 0 to {SYMBOLS - 1}")
    found = {}
    previous = np.minimum((tau >> 10) + 2, SAMPLES - 1)
    for k in range(1, SYMBOLS):
        base = (tau + k * step) >> 10
        completing = np.minimum(base + 2, SAMPLES - 1)
        for t, r in np.argwhere(completing == previous):
            key = (k - 1, k, int(base[t, r]))
            found[key] = found.get(key, 0) + 1
        previous = completing

    # Only symbols 254 and 255 may share, with symbol 255's base on 510 or 511
    allowed = {(254, 255, 510), (254, 255, 511)}
    for key, count in sorted(found.items()):
        print(f"check_shared_samples: symbols {key[0]} and {key[1]}, base of the later {key[2]}: {count} pairs")
    unexpected = sorted(set(found) - allowed)
    if unexpected:
        print(f"check_shared_samples: FAIL, symbols {unexpected[0][0]} and {unexpected[0][1]} share a sample")
        sys.exit(1)
    if found.get((254, 255, 510)) != 10:
        print("check_shared_samples: FAIL, not exactly ten pairs put symbol 255 on base 510")
        sys.exit(1)
    print("check_shared_samples: PASS, only symbols 254 and 255 share sample 511")


if __name__ == "__main__":
    main()
