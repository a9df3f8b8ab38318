#!/usr/bin/env python3
"""Symbol-0 overfill blocks with a notch after symbol 0's last coded bit."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import make_cases  # noqa: E402
import tdec_model as model  # noqa: E402

# Symbol 0 of symbol0_overfull passes bit 4,096 on carrier 482 (pair 241). The notch starts at
# pair 320, so the re-estimator's carrier stream pauses there for about two cycles a pair.
NOTCH_FIRST = 640
NOTCH_PAIRS = (0, 6, 7, 8, 32)


def notched(pairs):
    loads = make_cases.symbol0_overfull()
    loads[NOTCH_FIRST:NOTCH_FIRST + 2 * pairs] = 0
    return loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="case folder to write, in the layout of tests/cases")
    args = parser.parse_args()

    # Write the blocks as one case, through the case generator
    blocks = [(f"symbol0_overfull_notch{pairs}", notched(pairs), 0.05, 0) for pairs in NOTCH_PAIRS]
    rng = np.random.default_rng([2024, 12])
    make_cases.decode_case("mutant12", model.Config(), blocks, rng, args.folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
