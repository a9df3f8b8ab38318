"""Recursion width figures"""

import argparse
import os
import sys

import numpy as np

import tdec_model as model
from make_cases import mixed_qam1024_notched, qam16_all, qpsk_all, random_exact
from worst_map import read_map

SPREAD_BOUND = 630
CANDIDATE_BOUND = 945


def stress(rng, halves):
    """Half-iterations on random inputs at the ends of the 7-bit range."""
    stats = model.MetricStats()
    boundary = {"alpha": np.zeros(8, dtype=np.int64), "beta": np.zeros((32, 8), dtype=np.int64)}
    for h in range(halves):
        extreme = rng.choice([-63, 63], size=(model.PAIRS, 6))
        uniform = rng.integers(-63, 64, size=(model.PAIRS, 6))
        inputs = np.where(rng.random((model.PAIRS, 6)) < 0.5, extreme, uniform)
        first = h % 3 == 0
        _, _, boundary, _ = model.half_iteration(inputs[:, 0], inputs[:, 1], inputs[:, 2], inputs[:, 3:],
                                                 first, False, bool(h % 2), boundary, 2, stats)
    return stats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--stress", type=int, default=200)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    worst = read_map(os.path.join(os.path.dirname(os.path.abspath(__file__)), "worst_tone_map.txt"))

    total = model.MetricStats()
    cases = [("qpsk_all", qpsk_all(), 500.0, 0), ("qpsk_all", qpsk_all(), 9000.0, 0),
             ("qpsk_all", qpsk_all(), 4000.0, 160), ("qpsk_all", qpsk_all(), 30000.0, 0),
             ("qam16_all", qam16_all(), 300.0, 0), ("worst_map", worst, 0.05, 0),
             ("qam1024_notched_mixed", mixed_qam1024_notched(), 0.05, 0),
             ("random_notched_exact", None, 1.0, 40)]
    print(f"{'case':24s} {'spread':>6s} {'cand':>5s} {'beta':>5s} {'totals':>12s}")
    for name, loads, noise_var, impulses in cases:
        if loads is None:
            loads = random_exact(rng)
        for cores in (2, 1):
            block = model.make_block(rng, loads, noise_var=noise_var, impulses=impulses, impulse_sigma=600.0)
            result = model.decode_block(block.beats, model.Config(iters=0x77), cores=cores)
            s = result.stats
            total.merge(s)
            print(f"{name:24s} {s.spread:6d} {s.candidate:5d} {s.beta_difference:5d} "
                  f"{s.total_low:5d}..{s.total_high:<5d} cores={cores}", flush=True)
    s = stress(rng, args.stress)
    total.merge(s)
    print(f"{'random extreme inputs':24s} {s.spread:6d} {s.candidate:5d} {s.beta_difference:5d} "
          f"{s.total_low:5d}..{s.total_high:<5d} ({args.stress} half-iterations)")
    print(f"largest spread {total.spread} (bound {SPREAD_BOUND}), largest candidate difference "
          f"{total.candidate} (bound {CANDIDATE_BOUND}), largest |b| {total.beta_difference}, "
          f"totals {total.total_low} to {total.total_high} (12 bits: -2048 to 2047)")
    fine = (total.spread <= SPREAD_BOUND and total.candidate <= CANDIDATE_BOUND
            and -2048 <= total.total_low and total.total_high <= 2047)
    print("PASS" if fine else "FAIL")
    return 0 if fine else 1


if __name__ == "__main__":
    sys.exit(main())
