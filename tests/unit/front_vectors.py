#!/usr/bin/env python3
"""Test vectors of the demapper and re-estimator unit tests, from the reference model."""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import tdec_model as model  # noqa: E402

FIELDS = 4


def tone_map(name, rng):
    """Loadings of the 1,024 carriers, and symbol 1's when they differ."""
    loads = np.full(model.CARRIERS, 2, dtype=np.int64)
    symbol1 = None
    if name == "underfill":
        loads[rng.choice(model.CARRIERS, 100, replace=False)] = 0
    elif name == "mixed":
        loads = rng.choice([0, 1, 2, 3, 4, 5, 6], model.CARRIERS, p=[0.2, 0.2, 0.25, 0.1, 0.1, 0.1, 0.05])
    elif name == "dense":
        loads = rng.integers(0, 16, model.CARRIERS)
    elif name == "worst":
        loads = np.zeros(model.CARRIERS, dtype=np.int64)
        loads[:205] = 10
    elif name == "scattered":
        loads = np.zeros(model.CARRIERS, dtype=np.int64)
        loads[rng.choice(model.CARRIERS, 205, replace=False)] = 10
    elif name == "bpsk":
        loads = np.full(model.CARRIERS, 1, dtype=np.int64)
    elif name == "odd":
        loads = rng.choice([1, 3, 5, 7, 9], model.CARRIERS)
        loads[rng.random(model.CARRIERS) < 0.6] = 0
    elif name == "sparse":
        loads = np.zeros(model.CARRIERS, dtype=np.int64)
        loads[1000:1003] = 3
    elif name == "uneven":
        loads = rng.choice([0, 1, 2, 3, 4], model.CARRIERS)
        symbol1 = loads.copy()
        symbol1[rng.choice(model.CARRIERS, 40, replace=False)] = 5
    return loads, symbol1


CASES = {
    "qpsk": dict(seed=11, impulses=6),
    "underfill": dict(seed=12, impulses=10, thr=8),
    "mixed": dict(seed=13, impulses=20, gain=200),
    "dense": dict(seed=14, impulses=8, gain=255, thr=4),
    "worst": dict(seed=15, impulses=4),
    "scattered": dict(seed=16, impulses=12, thr=20, gain=40),
    "bpsk": dict(seed=17, impulses=30, noise=6.0),
    "odd": dict(seed=18, impulses=15, random_app=True),
    "uneven": dict(seed=19, impulses=5),
    "sparse": dict(seed=20, impulses=0),
}


def pack_carrier(sample, estimate):
    return model.unsigned(sample[0], 9) | model.unsigned(sample[1], 9) << 9, \
        model.unsigned(estimate[0], 9) | model.unsigned(estimate[1], 9) << 9


def transfer_word(transfer):
    """96-bit carrier pair transfer, as the testbench unpacks it."""
    word = transfer["symbol"] & 1
    loads = []
    for lane, (sample, estimate, code, load, erase) in enumerate(transfer["lanes"]):
        y, h = pack_carrier(sample, estimate)
        word |= (erase & 1) << (1 + lane)
        word |= (load & 15) << (3 + 4 * lane)
        word |= (code & 63) << (11 + 6 * lane)
        word |= y << (23 + 18 * lane)
        word |= h << (59 + 18 * lane)
        loads.append(load)
    word |= int(sum(loads) == 0) << 95
    return word


def image_words(memory, written):
    """One word per pair: A, B, P, Q and the fields written in the sweep."""
    words = []
    for k in range(model.PAIRS):
        values = [memory.llr_field(k, f) for f in range(3)]
        values.append(memory.ext_q(int(model.PERM[k])))
        word = 0
        for f, value in enumerate(values):
            word |= model.unsigned(value, 7) << (7 * f)
            word |= int(written[k][f] > 0) << (28 + f)
        words.append(word)
    return words


def count_writes(transfers):
    written = np.zeros((model.PAIRS, FIELDS), dtype=np.int64)
    for transfer in transfers:
        for duo, _values0, _values1, enable0, enable1 in transfer["duos"]:
            for lane, enable in enumerate((enable0, enable1)):
                for f in range(FIELDS):
                    if enable >> f & 1:
                        written[duo + model.HALF * lane][f] += 1
    if written.max() > 1:
        raise SystemExit("model trace writes a field twice")
    return written


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{int(word):0{digits}x}\n")


def make_case(name, options, folder):
    rng = np.random.default_rng(options["seed"])
    loads, symbol1 = tone_map(name, rng)
    config = model.Config(erase_thr=options.get("thr", 0x0C), est_gain=options.get("gain", 0x80))
    block = model.make_block(rng, loads, noise_var=options.get("noise", 2.0),
                             impulses=options.get("impulses", 0), symbol1_loads=symbol1)
    decoder = model.Decoder(config, trace=True)
    estimates, data, _framing = model.ingest(block.beats)
    decoder.data_phase(estimates, data)
    data_transfers = [t for t in decoder.trace["demap"] if not t.get("finish")]
    data_written = count_writes(decoder.trace["demap"])
    data_image = image_words(decoder.memory, data_written)

    first, _second, _clamped = config.iterations()
    decoder.run_pass(1, first)
    if options.get("random_app"):
        for k in range(model.PAIRS):
            low = int(rng.integers(0, 1 << 25))
            decoder.memory.ext[k] = (int(decoder.memory.ext[k]) & ~((1 << 25) - 1)) | low
    store = [int(w) for w in decoder.memory.store]
    ext = [int(w) & 0xFFFFFFFF for w in decoder.memory.ext]

    erased, erased_total = decoder.reestimate()
    reest_transfers = decoder.trace["reestimate"]
    reest_written = count_writes(reest_transfers)
    reest_image = image_words(decoder.memory, reest_written)
    store_new = [int(w) for w in decoder.memory.store]

    inconsistent = symbol1 is not None and not np.array_equal(np.minimum(symbol1, 10), np.minimum(loads, 10))
    settings = [
        config.erase_thr,
        config.est_gain,
        decoder.symbol1_position,
        decoder.capacity,
        int(decoder.capacity < model.CODED_BITS),
        int(decoder.capacity > model.CODED_BITS),
        erased,
        len(data_transfers),
        len(reest_transfers),
        int(inconsistent),
        erased_total,
    ]

    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "settings.hex"), settings, 8)
    write_hex(os.path.join(folder, "data_transfers.hex"), [transfer_word(t) for t in data_transfers], 24)
    write_hex(os.path.join(folder, "data_image.hex"), data_image, 8)
    write_hex(os.path.join(folder, "reest_transfers.hex"), [transfer_word(t) for t in reest_transfers], 24)
    write_hex(os.path.join(folder, "reest_image.hex"), reest_image, 8)
    write_hex(os.path.join(folder, "store.hex"), store, 16)
    write_hex(os.path.join(folder, "store_new.hex"), store_new, 16)
    write_hex(os.path.join(folder, "ext.hex"), ext, 8)
    schedule = model.schedule(loads, config, symbol1_loads=symbol1)
    print(f"{name}: capacity {decoder.capacity}, symbol 1 at {decoder.symbol1_position}, "
          f"erased {erased_total}, data transfers {len(data_transfers)}, "
          f"model schedule data {schedule['phases']['data']} re-estimation {schedule['phases']['reestimate']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the case folders")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args()
    names = args.cases or list(CASES)
    for name in names:
        make_case(name, CASES[name], os.path.join(args.out, name))


if __name__ == "__main__":
    main()
