#!/usr/bin/env python3
"""Symbol-0 overfill blocks with a notch after symbol 0's last coded bit."""

import argparse
import os
import shutil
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


def single_estimate(beats):
    """Move data beat 0 behind estimate beat 0, so that the other estimate beats arrive in the
    data phase and are discarded (framing)."""
    data = model.CARRIER_PAIRS
    return [beats[0], beats[data]] + list(beats[1:data]) + list(beats[data + 1:])


def write_notched(folder):
    blocks = [(f"symbol0_overfull_notch{pairs}", notched(pairs), 0.05, 0) for pairs in NOTCH_PAIRS]
    rng = np.random.default_rng([2024, 12])
    make_cases.decode_case("mutant12", model.Config(), blocks, rng, folder)


def write_pair(first, second):
    """The 32-pair block, then a QPSK block with a single estimate beat before its data."""
    make_cases.EDITS["single_estimate"] = single_estimate
    blocks = [("symbol0_overfull_notch32", notched(32), 0.05, 0),
              ("qpsk_all", make_cases.qpsk_all(), 4000.0, 0, {"edit": "single_estimate"})]
    rng = np.random.default_rng([2024, 200])
    make_cases.decode_case("mutant12_pair", model.Config(), blocks, rng, first)

    # Move the second block into a case of its own
    os.makedirs(second, exist_ok=True)
    for name in ("README", "config.hex", "info.txt"):
        shutil.copy(os.path.join(first, name), os.path.join(second, name))
    for kind in ("beats", "words"):
        os.replace(os.path.join(first, f"block1_{kind}.hex"), os.path.join(second, f"block0_{kind}.hex"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=2, metavar=("FIRST", "SECOND"),
                        help="write the notched block and the block that follows it as two cases")
    parser.add_argument("folder", nargs="?", help="case folder for the notched blocks, in the layout of tests/cases")
    args = parser.parse_args()

    if args.pair:
        write_pair(*args.pair)
    if args.folder:
        write_notched(args.folder)
    if not args.pair and not args.folder:
        parser.error("give a folder or --pair")
    return 0


if __name__ == "__main__":
    sys.exit(main())
