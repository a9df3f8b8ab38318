"""Estimate resolution on gains with fractional parts"""

import argparse
import sys

import numpy as np

import tdec_model as model

# Tone maps, gain ranges, noise codes and ERASE_THR of the two blocks that fail with a whole-unit estimate
BLOCKS = {
    "qam256_257": dict(load=8, count=257, low=6.2, high=10.4, code=1, erase_thr=0x0C),
    "qam1024_410": dict(load=10, count=410, low=3.0, high=5.0, code=0, erase_thr=0xFF),
}


def whole_units(load):
    return 0


def decode(block, config):
    """Bit errors after pass 1 and 2, and carrier-symbols erased."""
    decoder = model.Decoder(config)
    estimates, data, _ = model.ingest(block.beats)
    decoder.data_phase(estimates, data)
    first, second, _ = config.iterations()
    decoder.run_pass(1, first)
    pass1 = int((decoder.output()[1] != block.info_bits).sum())
    _, erased = decoder.reestimate()
    decoder.run_pass(2, second)
    pass2 = int((decoder.output()[1] != block.info_bits).sum())
    return pass1, pass2, erased


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--draws", type=int, default=40)
    parser.add_argument("--snr", type=float, nargs="*", default=[40.0, 35.0])
    parser.add_argument("--seed", type=int, default=100)
    args = parser.parse_args()
    fraction = model.estimate_fraction
    failed = False

    for name, spec in BLOCKS.items():
        loads = np.zeros(model.CARRIERS, dtype=np.int64)
        loads[:spec["count"]] = spec["load"]
        config = model.Config(erase_thr=spec["erase_thr"])
        for snr_db in args.snr:
            rows = {"whole": [], "fraction": []}
            for draw in range(args.draws):
                # draw the block with the 2^-F estimate, then the same block in whole units
                model.estimate_fraction = fraction
                rng = np.random.default_rng([args.seed, draw])
                block = model.make_fractional_block(rng, loads, spec["low"], spec["high"], snr_db, spec["code"])
                rows["fraction"].append(decode(block, config))
                model.estimate_fraction = whole_units
                estimates = model.estimate_fields(block.gain, loads)
                block.beats = model.block_beats(estimates, block.codes, block.samples, loads)
                rows["whole"].append(decode(block, config))
            model.estimate_fraction = fraction
            for unit, values in rows.items():
                values = np.array(values)
                blocks1 = int((values[:, 0] > 0).sum())
                blocks2 = int((values[:, 1] > 0).sum())
                print(f"{name} {snr_db:.0f} dB {unit:8s}: blocks with errors pass 1 {blocks1}/{args.draws}, "
                      f"pass 2 {blocks2}/{args.draws}; bit errors pass 2 {int(values[:, 1].min())} to "
                      f"{int(values[:, 1].max())}, mean {values[:, 1].mean():.1f}; erased mean "
                      f"{values[:, 2].mean():.1f}", flush=True)
                if unit == "fraction" and snr_db >= 40.0 and blocks2:
                    failed = True
    if failed:
        print("FAIL: a block at 40 dB has bit errors with the 2^-F estimate")
        return 1
    print("PASS: every block at 40 dB decodes without a bit error with the 2^-F estimate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
