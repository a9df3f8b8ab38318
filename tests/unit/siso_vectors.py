#!/usr/bin/env python3
"""SISO core test vectors from the reference model"""

import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import tdec_model as model  # noqa: E402


def pack(values, width):
    word = 0
    for i, value in enumerate(values):
        word |= model.unsigned(int(value), width) << (width * i)
    return word


def write_case(directory, halves, cores):
    """Write the flags, inputs, expected results and exchanged metrics of every half-iteration."""
    os.makedirs(directory, exist_ok=True)
    steps = model.PAIRS // cores
    with open(os.path.join(directory, "halves.hex"), "w") as flags:
        for half in halves:
            flags.write(f"{int(half['first']) << 2 | int(half['last']) << 1 | int(half['interleaved']):x}\n")
    for c in range(cores):
        inputs, outputs, alphas, betas = [], [], [], []
        for half in halves:
            trace = half["cores"][c]
            assert trace["in"].shape[0] == steps
            for row in trace["in"]:
                inputs.append(f"{pack(row, 7):011x}")
            for step, x0, x1, x2, papp in trace["out"]:
                word = pack((x0, x1, x2), 7) | model.unsigned(papp, 4) << 21 | int(step) << 25
                outputs.append(f"{word:09x}")
            alphas.append(f"{trace['alpha_out']:016x}")
            betas.append(f"{trace['beta_out']:016x}")
        for name, lines in (("in", inputs), ("out", outputs), ("alpha", alphas), ("beta", betas)):
            with open(os.path.join(directory, f"core{c}_{name}.hex"), "w") as handle:
                handle.write("\n".join(lines) + "\n")
    print(f"  {directory}: {len(halves)} half-iterations, {cores} core(s) of {steps} steps")


def decoded_block(rng, cores, loads, noise_var, iters):
    """Half-iterations of a full decode through the model's channel, demapper and re-estimator."""
    block = model.make_block(rng, loads, noise_var=noise_var, impulses=20)
    result = model.decode_block(block.beats, model.Config(iters=iters), cores=cores, trace=True)
    errors = int(np.sum(result.trace["bits"] != block.info_bits))
    print(f"  decode with {cores} core(s), ITERS 0x{iters:02x}, noise {noise_var}: {errors} bit errors, "
          f"largest spread {result.stats.spread}, totals {result.stats.total_low} to {result.stats.total_high}")
    return result.trace["halves"]


def random_halves(rng, cores, iterations, passes, extreme):
    """Half-iterations on random channel and a-priori values, chaining the stored metrics."""
    stats = model.MetricStats()
    halves = []
    for number in range(passes):
        boundary = {False: None, True: None}
        for iteration in range(iterations):
            first = iteration == 0
            last = iteration == iterations - 1
            for interleaved in (False, True):
                if extreme:
                    values = rng.choice([-63, -62, 0, 62, 63], size=(model.PAIRS, 6))
                else:
                    values = rng.integers(-63, 64, size=(model.PAIRS, 6))
                la, lb, lp = values[:, 0], values[:, 1], values[:, 2]
                apriori = values[:, 3:6].copy()
                _, _, new_boundary, trace = model.half_iteration(
                    la, lb, lp, apriori, first, last, interleaved, boundary[interleaved], cores, stats)
                boundary[interleaved] = new_boundary
                halves.append({"pass": number, "iteration": iteration, "interleaved": interleaved,
                               "first": first, "last": last, "cores": trace})
    print(f"  random ({'extreme' if extreme else 'uniform'}) with {cores} core(s): largest spread "
          f"{stats.spread}, candidates {stats.candidate}, totals {stats.total_low} to {stats.total_high}")
    return halves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)
    began = time.time()

    # Realistic decodes, then random and extreme inputs, for two cores and for one.
    # ITERS 0x41 gives a pass whose only iteration is both first and last, then two middle ones.
    qpsk = np.full(model.CARRIERS, 2, dtype=np.int64)
    mixed = rng.choice([0, 2, 4, 6], size=model.CARRIERS, p=[0.05, 0.35, 0.4, 0.2])
    for cores in (2, 1):
        halves = decoded_block(rng, cores, qpsk, noise_var=60.0, iters=0x33)
        halves += decoded_block(rng, cores, mixed, noise_var=900.0, iters=0x41)
        halves += random_halves(rng, cores, iterations=3, passes=1, extreme=False)
        halves += random_halves(rng, cores, iterations=2, passes=1, extreme=True)
        write_case(os.path.join(arguments.directory, f"cores{cores}"), halves, cores)
    print(f"vectors written in {time.time() - began:.0f} s")


if __name__ == "__main__":
    main()
