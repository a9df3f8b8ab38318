#!/usr/bin/env python3
"""Blocks whose symbol-1 loadings differ from the tone map, with the model's output words."""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import tdec_model as model  # noqa: E402

# Seed 23 leaves symbol 1's stream short of its data-phase end in re-estimation
SEEDS = (19, 23, 31)


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{int(value):0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the case folders")
    args = parser.parse_args()
    for seed in SEEDS:
        rng = np.random.default_rng(seed)
        loads = rng.choice([0, 1, 2, 3, 4], model.CARRIERS)
        symbol1 = loads.copy()
        symbol1[rng.choice(model.CARRIERS, 40, replace=False)] = 5
        block = model.make_block(rng, loads, impulses=5, symbol1_loads=symbol1)
        config = model.Config()
        result = model.decode_block(block.beats, config)

        # Write the case as tests/cases holds one
        folder = os.path.join(args.out, f"seed{seed}")
        os.makedirs(folder, exist_ok=True)
        write_hex(os.path.join(folder, "config.hex"), [config.iters, config.erase_thr, config.est_gain], 2)
        write_hex(os.path.join(folder, "block0_beats.hex"), block.beats, 16)
        write_hex(os.path.join(folder, "block0_words.hex"), model.mac_words(result), 11)
        print(f"seed{seed}: capacity {result.trace['capacity']}, symbol 1 at {result.trace['symbol1_position']}, "
              f"status {result.status:02x}")


if __name__ == "__main__":
    main()
