"""Reference model tests"""

import itertools
import os
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tdec_model as model  # noqa: E402
from make_cases import qam16_all, qpsk_all, qpsk_notched  # noqa: E402
from worst_map import paced_cycles, read_map  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")


# Interleaver

def test_permutation_and_bank_property():
    table = model.permutation()
    assert sorted(table.tolist()) == list(range(model.PAIRS))
    for j in range(model.HALF):
        assert table[j + model.HALF] == (table[j] + model.HALF) % model.PAIRS
        assert table[j] // model.HALF != table[j + model.HALF] // model.HALF
    assert model.check_permutation() == []


@pytest.mark.parametrize("parameters", [
    {"p0": 44},
    {"p1": 9},
    {"p2": 29},
])
def test_wrong_permutation_parameter_is_rejected(parameters):
    faults = model.check_permutation(**parameters)
    assert faults, f"{parameters} passed the permutation check"


# Encoder and mapping

def test_trellis_has_four_branches_into_every_state():
    counts = np.bincount(model.NEXT.reshape(-1), minlength=8)
    assert counts.tolist() == [4] * 8


def test_encoder_of_zero_block_is_zero():
    a, b, p, q = model.encode_block(np.zeros(2 * model.PAIRS, dtype=np.int64))
    assert not a.any() and not b.any() and not p.any() and not q.any()


def test_encoder_second_constituent_reads_swapped_pairs():
    bits = np.zeros(2 * model.PAIRS, dtype=np.int64)
    k = int(model.PERM[1])
    bits[2 * k] = 1
    _, _, _, q = model.encode_block(bits)
    # step 1 is odd, so A of pair pi(1) enters as b: u = 1, p = u
    _, parity = model.encoder_step(0, 0, 1)
    assert q[1] == parity
    assert not q[0]


def test_stream_order_alternates_banks():
    assert model.POSITION_PAIR[:4].tolist() == [0, 512, 1, 513]
    assert model.POSITION_PAIR[-1] == 1023
    assert model.bit_location(7) == (512, 3)


@pytest.mark.parametrize("load", range(1, 11))
def test_demapper_inverts_the_mapping(load):
    for bits in itertools.islice(itertools.product([0, 1], repeat=load), 256):
        x_i, x_q = model.carrier_point(list(bits), load)
        scale = 1 << model.estimate_fraction(load)
        for h in ((5, 2), (-3, 4)):
            y = (h[0] * x_i - h[1] * x_q, h[0] * x_q + h[1] * x_i)
            llrs = model.demap(y, (h[0] * scale, h[1] * scale), 0, load)
            assert [int(v > 0) for v in llrs] == list(bits)
            assert all(v != 0 for v in llrs)


def test_gray_levels_of_two_bits():
    assert [model.pam_bits(x, 2) for x in (-3, -1, 1, 3)] == [[1, 1], [1, 0], [0, 0], [0, 1]]


def test_log_code_values():
    expected = {0: 0, 1: 0, 2: 4, 3: 6, 4: 8, 5: 9, 6: 10, 7: 11, 8: 12, 12: 14, 1 << 20: 63}
    assert {v: model.log_code(v) for v in expected} == expected


def test_demapper_scaling_example():
    # zI = 100 * 10 = 1000, m = 181, s = 6 + 2: floor(1000 * 181 / 256) = 707
    assert model.demap((100, 0), (10, 0), 10, 1) == [-63]
    assert model.demap((-3, 0), (1, 0), 10, 1) == [3]
    # loading 3: F = 1, so a gain of 1 is sent as 2; two bits on I (l_1 = 2 * 1 - 1), one on Q
    assert model.demap((1, 0), (2, 0), 8, 3) == [-1, -1, 0]


# Estimate resolution

def test_estimate_fraction_bits_per_loading():
    assert [model.estimate_fraction(b) for b in range(16)] == [0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 4, 4, 4, 4, 4]


def reference_demap(y, g, code, load):
    """Demapper of a gain in whole sample units, as it was before the 2^-F estimate."""
    z_i = y[0] * g[0] + y[1] * g[1]
    z_q = y[1] * g[0] - y[0] * g[1]
    energy = g[0] * g[0] + g[1] * g[1]
    multiplier = model.NOISE_MULTIPLIER[code % 4]
    shift = 6 + code // 4
    z_i, z_q, energy = ((v * multiplier) >> shift for v in (z_i, z_q, energy))
    llrs = []
    for z, n in zip((z_i, z_q), model.axis_bits(load)):
        metric = z
        for i in range(n):
            if i:
                metric = (1 << (n - i)) * energy - abs(metric)
            llrs.append(-max(-63, min(63, metric)))
    return llrs


@pytest.mark.parametrize("load", range(1, 11))
def test_demapper_of_integer_gain_sent_as_h_times_2f_matches_whole_units(load):
    rng = np.random.default_rng(40 + load)
    scale = 1 << model.estimate_fraction(load)
    largest = 2 ** model.axis_bits(load)[0] - 1
    limit = max(1, 255 // (scale * largest))
    for _ in range(300):
        g = rng.integers(-limit, limit + 1, 2)
        y = rng.integers(-256, 256, 2)
        code = int(rng.integers(0, 64))
        expected = reference_demap(y, g, code, load)
        assert model.demap(y, (g[0] * scale, g[1] * scale), code, load) == expected


def test_demapper_shifts_of_a_fractional_gain():
    # loading 10, F = 4: h = 72 is a gain of 4.5, zI' = floor(100 * 72 * 256 / 2^10) = 1800,
    # E' = floor(72^2 * 256 / 2^14) = 81 = 4 * 4.5^2; l_1 = 16 * 81 - 1800 = -504
    assert model.demap((100, 0), (72, 0), 0, 10)[:2] == [-63, 63]
    # loading 6, F = 2: h = 6 (1.5), y = 3: zI' = floor(18 * 256 / 2^8) = 18, E' = floor(36 * 256 / 2^10) = 9;
    # I axis 18, 4 * 9 - 18, 2 * 9 - 18; Q axis 0, 4 * 9 - 0, 2 * 9 - 36
    assert model.demap((3, 0), (6, 0), 0, 6) == [-18, -18, 0, 0, -36, 18]


def test_log_code_with_fraction_bits():
    for fraction_bits in range(5):
        unit = 1 << (2 * fraction_bits)
        assert model.log_code(unit - 1, fraction_bits) == 0
        for value in (1, 2, 3, 5, 7, 12, 100, 1 << 15, 1 << 20):
            assert model.log_code(value * unit, fraction_bits) == model.log_code(value)
    # 1.5 and 3.5 squared sample units at F = 4
    assert model.log_code(384, 4) == 2
    assert model.log_code(896, 4) == 7
    assert model.log_code(1 << 40, 4) == 63


def test_reestimation_residual_scale(monkeypatch):
    """An integer gain sent as h*2^F: same channel LLRs, erasures and nearly the same noise
    codes as the same gain in whole units, where the codes may only rise by one from the
    finer mean of two powers below 8 squared sample units."""
    loads = np.zeros(model.CARRIERS, dtype=np.int64)
    loads[:320] = np.tile(np.arange(3, 11), 40)
    rng = np.random.default_rng(44)
    block = model.make_block(rng, loads, noise_var=1.5, impulses=30, impulse_sigma=60.0, estimate_var=1e-6)
    fractions = np.array([model.estimate_fraction(b) for b in loads])
    whole = block.estimates >> fractions[:, None]
    assert np.array_equal(whole << fractions[:, None], block.estimates)

    def run(beats):
        decoder = model.Decoder(model.Config(), trace=True)
        estimates, data, _ = model.ingest(beats)
        decoder.data_phase(estimates, data)
        llrs = decoder.memory.llr.copy(), decoder.memory.ext.copy() >> 25
        decoder.run_pass(1, 3)
        decoder.reestimate()
        lanes = [lane for t in decoder.trace["reestimate"] if t["symbol"] == 0 for lane in t["lanes"]]
        erased = [lane[4] for t in decoder.trace["reestimate"] for lane in t["lanes"]]
        return llrs, [lane[2] for lane in lanes], erased

    llrs, codes, erased = run(block.beats)
    monkeypatch.setattr(model, "estimate_fraction", lambda load: 0)
    reference = model.block_beats(whole, block.codes, block.samples, loads)
    llrs_whole, codes_whole, erased_whole = run(reference)

    assert all(np.array_equal(a, b) for a, b in zip(llrs, llrs_whole))
    assert sum(erased) > 0 and erased == erased_whole
    rises = [new - old for new, old in zip(codes, codes_whole)]
    print(f"noise codes: {rises.count(0)} equal, {rises.count(1)} one higher")
    assert set(rises) <= {0, 1} and rises.count(0) > 0.8 * len(rises)


@pytest.mark.parametrize("load,count,low,high,code,erase_thr", [
    (8, 257, 6.2, 10.4, 1, 0x0C),
    (10, 410, 3.0, 5.0, 0, 0xFF),
])
def test_fractional_gains_decode_without_error(load, count, low, high, code, erase_thr):
    loads = np.zeros(model.CARRIERS, dtype=np.int64)
    loads[:count] = load
    rng = np.random.default_rng(45 + load)
    block = model.make_fractional_block(rng, loads, low, high, 40.0, code)
    fraction_bits = model.estimate_fraction(load)
    assert np.abs(block.estimates[:count] - block.gain[:count] * (1 << fraction_bits)).max() <= 0.5
    result = model.decode_block(block.beats, model.Config(erase_thr=erase_thr), trace=True)
    pass1 = int((result.trace["pass1_bits"] != block.info_bits).sum())
    errors = int((result.trace["bits"] != block.info_bits).sum())
    print(f"loading {load}: {pass1} bit errors after pass 1, {errors} after pass 2, "
          f"{result.trace['erased_total']} erased")
    assert pass1 == 0 and errors == 0


# Beats

def test_beat_round_trip():
    rng = np.random.default_rng(3)
    for _ in range(200):
        m = int(rng.integers(512))
        h = rng.integers(-256, 256, size=(2, 2))
        codes = rng.integers(0, 64, 2)
        word = model.estimate_beat(m, h[0], int(codes[0]), h[1], int(codes[1]))
        parsed = model.parse_beat(word)
        assert parsed["kind"] == "estimate" and parsed["index"] == m
        assert parsed["estimate"] == (tuple(h[0]), tuple(h[1]))
        assert parsed["code"] == tuple(codes) and parsed["first"] == int(m == 0)
        assert word >> 58 & 0x3f == 0

        symbol = int(rng.integers(2))
        loads = rng.integers(0, 16, 2)
        word = model.data_beat(m, symbol, h[0], h[1], int(loads[0]), int(loads[1]))
        parsed = model.parse_beat(word)
        assert parsed["kind"] == "data" and parsed["index"] == m and parsed["symbol"] == symbol
        assert parsed["sample"] == (tuple(h[0]), tuple(h[1])) and parsed["load"] == tuple(loads)
        assert parsed["start"] == int(symbol == 0 and m == 0)
        assert parsed["end"] == int(symbol == 1 and m == 511)
        assert word >> 56 & 0x7f == 0


# Decoding

@pytest.mark.parametrize("name,loads,noise_var", [
    ("qpsk_all", qpsk_all(), 500.0),
    ("qam16_all", qam16_all(), 30.0),
    ("worst_map", None, 0.05),
])
def test_round_trip_at_high_snr(name, loads, noise_var):
    if loads is None:
        loads = read_map(os.path.join(ROOT, "model", "worst_tone_map.txt"))
    rng = np.random.default_rng(21)
    block = model.make_block(rng, loads, noise_var=noise_var)
    result = model.decode_block(block.beats)
    errors = int((result.trace["bits"] != block.info_bits).sum())
    print(f"{name}: {errors} bit errors, status 0x{result.status:02x}")
    assert errors == 0
    words = model.mac_words(result)
    assert words[63] >> 40 == 1 and all(w >> 32 == 0 for w in words[:63])
    assert all((w & 0xffffffff) == sum(int(block.info_bits[32 * i + n]) << n for n in range(32))
               for i, w in enumerate(words))


def test_one_core_decodes_too():
    rng = np.random.default_rng(4)
    block = model.make_block(rng, qpsk_all(), noise_var=500.0)
    result = model.decode_block(block.beats, cores=1)
    assert int((result.trace["bits"] != block.info_bits).sum()) == 0


def test_underfill_zeroes_the_missing_fields_and_sets_status():
    rng = np.random.default_rng(5)
    block = model.make_block(rng, qpsk_notched(), noise_var=500.0)
    result = model.decode_block(block.beats, trace=True)
    assert result.status & 0x0f == 0x01
    data = next(p for p in result.trace["phases"] if p["name"] == "data")
    memory = model.Memories(llr=data["llr"], ext=data["ext"])
    capacity = result.trace["capacity"]
    assert capacity == 3696
    for n in range(capacity, model.CODED_BITS):
        pair, index = model.bit_location(n)
        value = memory.ext_q(int(model.PERM[pair])) if index == 3 else memory.llr_field(pair, index)
        assert value == 0


def test_overfill_and_clamp_status():
    rng = np.random.default_rng(6)
    block = model.make_block(rng, qam16_all(), noise_var=30.0)
    assert model.decode_block(block.beats).status & 0x0f == 0x02
    assert model.decode_block(block.beats, model.Config(iters=0x30)).status & 0x0f == 0x06


def test_framing_status_on_swapped_beats():
    rng = np.random.default_rng(7)
    block = model.make_block(rng, qpsk_all(), noise_var=500.0)
    beats = list(block.beats)
    beats[600], beats[601] = beats[601], beats[600]
    assert model.decode_block(beats).status & 0x08
    assert not model.decode_block(block.beats).status & 0x08


def test_first_half_reads_zero_apriori_and_later_halves_do_not():
    rng = np.random.default_rng(8)
    block = model.make_block(rng, qpsk_all(), noise_var=5000.0)
    result = model.decode_block(block.beats, trace=True)
    halves = result.trace["halves"]
    assert len(halves) == 12
    for half in halves:
        apriori = np.concatenate([core["in"][:, 3:] for core in half["cores"]])
        if half["iteration"] == 0 and not half["interleaved"]:
            assert not apriori.any()
        else:
            assert apriori.any()


def test_metric_widths_within_the_bounds():
    rng = np.random.default_rng(9)
    block = model.make_block(rng, qpsk_all(), noise_var=9000.0, impulses=100, impulse_sigma=600.0)
    stats = model.decode_block(block.beats).stats
    print(stats)
    assert stats.spread <= 630 and stats.candidate <= 945
    assert -2048 <= stats.total_low and stats.total_high <= 2047


def test_impulses_are_erased():
    rng = np.random.default_rng(10)
    block = model.make_block(rng, qpsk_all(), noise_var=4000.0, impulses=10, impulse_sigma=600.0)
    result = model.decode_block(block.beats)
    assert 8 <= result.status >> 4 <= 15


# Schedule

def test_fast_cost_matches_the_schedule():
    rng = np.random.default_rng(11)
    for _ in range(5):
        loads = rng.integers(0, 11, model.CARRIERS) * (rng.random(model.CARRIERS) < rng.random())
        schedule = model.schedule(loads)
        assert paced_cycles(loads) == (schedule["data_beats"], schedule["reestimate_paced"])


def test_schedule_of_qpsk_and_worst_map():
    qpsk = model.schedule(qpsk_all())
    assert qpsk["data_beats"] == 1024
    worst = model.schedule(read_map(os.path.join(ROOT, "model", "worst_tone_map.txt")))
    print(f"qpsk {qpsk['total']}, worst map {worst['total']}")
    assert worst["total"] > qpsk["total"]
    assert worst["total"] <= 11000


# Vectors

def case_folders():
    if not os.path.isdir(CASES):
        return []
    return sorted(name for name in os.listdir(CASES)
                  if os.path.isfile(os.path.join(CASES, name, "config.hex")))


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


@pytest.mark.parametrize("case", case_folders())
def test_committed_vectors_match_the_model(case):
    folder = os.path.join(CASES, case)
    iters, erase_thr, est_gain = read_hex(os.path.join(folder, "config.hex"))
    config = model.Config(iters, erase_thr, est_gain)
    blocks = sorted(name for name in os.listdir(folder) if name.endswith("_beats.hex"))
    assert blocks
    for name in blocks:
        beats = read_hex(os.path.join(folder, name))
        assert len(beats) == 1536
        expected = read_hex(os.path.join(folder, name.replace("_beats", "_words")))
        assert len(expected) == 64
        assert model.mac_words(model.decode_block(beats, config)) == expected, f"{case}/{name}"


def test_all_cases_are_present():
    expected = {"workload", "mixed", "qam1024", "impulse", "underfill", "overfill", "iters_zero",
                "iters_odd", "config_a", "config_b", "reset", "reestimate", "symbol0_overfill",
                "strong_channel", "framing", "reestimate_dense", "symbol0_notch", "fractional_256qam",
                "fractional_1024qam"}
    assert expected <= set(case_folders())


def test_marked_estimate_beat_in_data_phase_restarts_the_block():
    rng = np.random.default_rng(12)
    cut = model.make_block(rng, qpsk_all(), noise_var=500.0)
    block = model.make_block(rng, qpsk_all(), noise_var=500.0)
    result = model.decode_block(cut.beats[:700] + block.beats)
    assert result.status & 0x08 == 0
    assert result.words == model.decode_block(block.beats).words
