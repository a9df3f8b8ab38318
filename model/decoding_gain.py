"""Decoding gain of the second pass"""

import argparse
import os
import sys
import time

import numpy as np

import tdec_model as model
from make_cases import mean_snr_db, mixed_qam1024_notched, qam16_all, qpsk_all
from worst_map import read_map


def run_point(rng, loads, noise_var, impulses, impulse_sigma, blocks):
    counts = {"ber1": 0, "ber2": 0, "bler1": 0, "bler2": 0, "erased": 0, "snr": 0.0}
    for _ in range(blocks):
        block = model.make_block(rng, loads, noise_var=noise_var, impulses=impulses,
                                 impulse_sigma=impulse_sigma)
        result = model.decode_block(block.beats, model.Config(), trace=True)
        first = int((result.trace["pass1_bits"] != block.info_bits).sum())
        second = int((result.trace["bits"] != block.info_bits).sum())
        counts["ber1"] += first
        counts["ber2"] += second
        counts["bler1"] += int(first > 0)
        counts["bler2"] += int(second > 0)
        counts["erased"] += result.trace["erased_total"]
        counts["snr"] += mean_snr_db(block) / blocks
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--blocks", type=int, default=30)
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    bits = 2 * model.PAIRS * args.blocks
    started = time.time()

    # impulse-noise channel, QPSK on every carrier
    impulses = 160
    print(f"QPSK on all carriers, {impulses} of 2048 carrier-symbols hit (sigma 600), {args.blocks} blocks a point")
    print(f"{'N0':>6s} {'Es/N0 dB':>8s} {'BER pass 1':>11s} {'BER pass 2':>11s} "
          f"{'BLER 1':>7s} {'BLER 2':>7s} {'erased':>7s}")
    for noise_var in (3000.0, 4500.0, 6000.0):
        c = run_point(rng, qpsk_all(), noise_var, impulses, 600.0, args.blocks)
        print(f"{noise_var:6.0f} {c['snr']:8.1f} {c['ber1'] / bits:11.2e} {c['ber2'] / bits:11.2e} "
              f"{c['bler1'] / args.blocks:7.2f} {c['bler2'] / args.blocks:7.2f} "
              f"{c['erased'] / args.blocks:7.1f}", flush=True)

    # 1024-QAM, where the estimate update moves small gains
    print("205 carriers at 1024-QAM, no impulse noise, 4 blocks a point")
    for noise_var in (0.05, 0.3, 1.0):
        c = run_point(rng, np.array([10] * 205 + [0] * 819), noise_var, 0, 0.0, 4)
        print(f"  N0 {noise_var:4.2f}: bit errors pass 1 {c['ber1']}, pass 2 {c['ber2']}, "
              f"blocks in error {c['bler1']} and {c['bler2']}", flush=True)

    # clean channel at high SNR
    failures = 0
    print("high SNR without impulse noise")
    for name, loads, noise_var in (("qpsk_all", qpsk_all(), 500.0), ("qam16_all", qam16_all(), 30.0),
                                   ("qam1024_notched_mixed", mixed_qam1024_notched(), 0.05),
                                   ("worst_map", read_map(os.path.join(os.path.dirname(os.path.abspath(__file__)), "worst_tone_map.txt")), 0.05)):
        c = run_point(rng, loads, noise_var, 0, 0.0, 5)
        failures += c["ber2"] + c["ber1"]
        print(f"  {name:24s} 5 blocks, bit errors pass 1 {c['ber1']}, pass 2 {c['ber2']}", flush=True)
    print(f"done in {time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
