"""Jellyfish-TDEC reference model"""

from dataclasses import dataclass, field

import numpy as np

PAIRS = 1024
HALF = 512
CARRIERS = 1024
CARRIER_PAIRS = 512
CODED_BITS = 4096
DUOS = 512
WINDOW = 32
MAX_LOADING = 10
LLR_LIMIT = 63
P0, P1, P2, P3 = 43, 8, 28, 16

NOISE_MULTIPLIER = (256, 215, 181, 152)
RECIPROCAL = (256, 205, 171, 146)

A_FIELD, B_FIELD, P_FIELD, Q_FIELD = 0, 1, 2, 3


# Interleaver

def pi(j, p0=P0, p1=P1, p2=P2, p3=P3, n=PAIRS):
    offset = (0, n // 2 + p1, p2, n // 2 + p3)[j % 4]
    return (p0 * j + offset + 1) % n


def swapped(j):
    return j % 2 == 1


def permutation(p0=P0, p1=P1, p2=P2, p3=P3, n=PAIRS):
    return np.array([pi(j, p0, p1, p2, p3, n) for j in range(n)], dtype=np.int64)


def check_permutation(p0=P0, p1=P1, p2=P2, p3=P3, n=PAIRS):
    """Return a list of faults: not a permutation, or the two cores meeting on a bank."""
    table = permutation(p0, p1, p2, p3, n)
    faults = []
    if len(set(table.tolist())) != n:
        faults.append("not a permutation")
    half = n // 2
    for j in range(half):
        if table[j + half] != (table[j] + half) % n:
            faults.append(f"pi({j + half}) != pi({j}) + {half}")
            break
    for j in range(half):
        if table[j] // half == table[j + half] // half:
            faults.append(f"interleaved step {j} and {j + half} read one bank")
            break
    for k in range(half):
        if k // half == (k + half) // half:
            faults.append(f"natural step {k} and {k + half} read one bank")
            break
    return faults


PERM = permutation()
SWAP = np.arange(PAIRS) % 2 == 1


# Trellis

def encoder_step(state, a, b):
    s1 = state >> 2 & 1
    s2 = state >> 1 & 1
    s3 = state & 1
    u = a ^ b ^ s1 ^ s3
    parity = u ^ s2 ^ s3
    return (u << 2) | ((s1 ^ b) << 1) | (s2 ^ b), parity


NEXT = np.zeros((8, 4), dtype=np.int64)
PARITY = np.zeros((8, 4), dtype=np.int64)
for _s in range(8):
    for _z in range(4):
        NEXT[_s, _z], PARITY[_s, _z] = encoder_step(_s, _z >> 1, _z & 1)

# predecessors of each state: four (state, input) each
PREV_STATE = np.zeros((8, 4), dtype=np.int64)
PREV_INPUT = np.zeros((8, 4), dtype=np.int64)
for _t in range(8):
    _pairs = [(s, z) for s in range(8) for z in range(4) if NEXT[s, z] == _t]
    assert len(_pairs) == 4
    PREV_STATE[_t] = [s for s, _ in _pairs]
    PREV_INPUT[_t] = [z for _, z in _pairs]

Z_A = np.array([0, 0, 1, 1])
Z_B = np.array([0, 1, 0, 1])


# Encoder

def encode_block(info_bits):
    """Return A, B, P, Q (1,024 each) of 2,048 information bits; Q[j] is step j's parity."""
    bits = np.asarray(info_bits, dtype=np.int64).reshape(PAIRS, 2)
    a_bits = bits[:, 0].copy()
    b_bits = bits[:, 1].copy()
    p_bits = np.zeros(PAIRS, dtype=np.int64)
    q_bits = np.zeros(PAIRS, dtype=np.int64)

    state = 0
    for k in range(PAIRS):
        state, p_bits[k] = encoder_step(state, int(a_bits[k]), int(b_bits[k]))

    state = 0
    for j in range(PAIRS):
        k = PERM[j]
        a, b = int(a_bits[k]), int(b_bits[k])
        if SWAP[j]:
            a, b = b, a
        state, q_bits[j] = encoder_step(state, a, b)
    return a_bits, b_bits, p_bits, q_bits


# Coded stream

def position_pair(q):
    return q // 2 if q % 2 == 0 else HALF + (q - 1) // 2


POSITION_PAIR = np.array([position_pair(q) for q in range(PAIRS)], dtype=np.int64)
PAIR_POSITION = np.argsort(POSITION_PAIR)


def coded_stream(a_bits, b_bits, p_bits, q_bits):
    fields = np.stack([a_bits, b_bits, p_bits, q_bits], axis=1)
    return fields[POSITION_PAIR].reshape(CODED_BITS)


def bit_location(n):
    """Pair and field of coded bit n."""
    return int(POSITION_PAIR[n // 4]), n % 4


# Gray PAM

def axis_bits(load):
    return (load + 1) // 2, load // 2


def pam_bits(level, n):
    bits = []
    x = level
    for i in range(n):
        if i == 0:
            bits.append(1 if x < 0 else 0)
        else:
            bits.append(1 if abs(x) > 2 ** (n - i) else 0)
            x = 2 ** (n - i) - abs(x)
    return bits


def _level_tables():
    tables = {0: np.zeros(1, dtype=np.int64)}
    for n in range(1, 6):
        table = np.zeros(2 ** n, dtype=np.int64)
        seen = set()
        for level in range(-(2 ** n - 1), 2 ** n, 2):
            bits = pam_bits(level, n)
            index = sum(bit << i for i, bit in enumerate(bits))
            assert index not in seen
            seen.add(index)
            table[index] = level
        tables[n] = table
    return tables


LEVEL = _level_tables()


def pam_level(bits):
    """Level of an axis carrying bits (first bit first); 0 for an axis without bits."""
    n = len(bits)
    index = sum(int(bit) << i for i, bit in enumerate(bits))
    return int(LEVEL[n][index])


def carrier_point(bits, load):
    n_i, n_q = axis_bits(load)
    return pam_level(bits[:n_i]), pam_level(bits[n_i:n_i + n_q])


def stream_positions(loads, symbol1_loads=None):
    """First stream bit of every carrier in symbol 0 and 1, and the start of symbol 1."""
    loads = np.minimum(np.asarray(loads, dtype=np.int64), MAX_LOADING)
    loads1 = loads if symbol1_loads is None else np.minimum(np.asarray(symbol1_loads), MAX_LOADING)
    start0 = np.concatenate([[0], np.cumsum(loads)[:-1]])
    symbol1_start = int(loads.sum())
    start1 = symbol1_start + np.concatenate([[0], np.cumsum(loads1)[:-1]])
    return start0, start1, symbol1_start


def map_carriers(stream, loads):
    """Levels (I, Q) of every carrier-symbol, shape (2, 1024, 2); bits past 4,096 send 0."""
    loads = np.minimum(np.asarray(loads, dtype=np.int64), MAX_LOADING)
    start0, start1, _ = stream_positions(loads)
    padded = np.concatenate([np.asarray(stream, dtype=np.int64),
                             np.zeros(2 * MAX_LOADING * CARRIERS, dtype=np.int64)])
    levels = np.zeros((2, CARRIERS, 2), dtype=np.int64)
    for symbol, start in enumerate((start0, start1)):
        for c in range(CARRIERS):
            load = int(loads[c])
            if load:
                bits = padded[start[c]:start[c] + load]
                levels[symbol, c] = carrier_point(bits, load)
    return levels


# Bit fields

def signed(value, width):
    value = int(value) & ((1 << width) - 1)
    return value - (1 << width) if value >> (width - 1) else value


def unsigned(value, width):
    return int(value) & ((1 << width) - 1)


def get_field(word, low, width, is_signed=False):
    value = (int(word) >> low) & ((1 << width) - 1)
    return signed(value, width) if is_signed else value


def put_field(word, low, width, value):
    mask = ((1 << width) - 1) << low
    return (int(word) & ~mask) | ((unsigned(value, width) << low) & mask)


# Beat formats

def estimate_beat(m, estimate0, code0, estimate1, code1):
    word = unsigned(estimate0[0], 9) | unsigned(estimate0[1], 9) << 9 | (code0 & 63) << 18
    word |= unsigned(estimate1[0], 9) << 24 | unsigned(estimate1[1], 9) << 33 | (code1 & 63) << 42
    word |= (m & 511) << 48
    word |= (1 if m == 0 else 0) << 57
    return word


def data_beat(m, symbol, sample0, sample1, load0, load1):
    word = unsigned(sample0[0], 9) | unsigned(sample0[1], 9) << 9
    word |= unsigned(sample1[0], 9) << 18 | unsigned(sample1[1], 9) << 27
    word |= (m & 511) << 36 | (load0 & 15) << 45 | (load1 & 15) << 49
    word |= (symbol & 1) << 53
    word |= (1 if (symbol == 0 and m == 0) else 0) << 54
    word |= (1 if (symbol == 1 and m == CARRIER_PAIRS - 1) else 0) << 55
    word |= 1 << 63
    return word


def parse_beat(word):
    word = int(word)
    if word >> 63 == 0:
        return {
            "kind": "estimate",
            "estimate": ((get_field(word, 0, 9, True), get_field(word, 9, 9, True)),
                         (get_field(word, 24, 9, True), get_field(word, 33, 9, True))),
            "code": (get_field(word, 18, 6), get_field(word, 42, 6)),
            "index": get_field(word, 48, 9),
            "first": get_field(word, 57, 1),
        }
    return {
        "kind": "data",
        "sample": ((get_field(word, 0, 9, True), get_field(word, 9, 9, True)),
                   (get_field(word, 18, 9, True), get_field(word, 27, 9, True))),
        "index": get_field(word, 36, 9),
        "load": (get_field(word, 45, 4), get_field(word, 49, 4)),
        "symbol": get_field(word, 53, 1),
        "start": get_field(word, 54, 1),
        "end": get_field(word, 55, 1),
    }


def block_beats(estimates, codes, samples, loads, symbol1_loads=None):
    """1,536 beats of a block: estimates (1024, 2), codes (1024,), samples (2, 1024, 2)."""
    loads1 = loads if symbol1_loads is None else symbol1_loads
    beats = []
    for m in range(CARRIER_PAIRS):
        beats.append(estimate_beat(m, estimates[2 * m], int(codes[2 * m]),
                                   estimates[2 * m + 1], int(codes[2 * m + 1])))
    for symbol, symbol_loads in ((0, loads), (1, loads1)):
        for m in range(CARRIER_PAIRS):
            beats.append(data_beat(m, symbol, samples[symbol][2 * m], samples[symbol][2 * m + 1],
                                   int(symbol_loads[2 * m]), int(symbol_loads[2 * m + 1])))
    return beats


# Quarter-octave logarithm

def log_code(value, fraction_bits=0):
    """Quarter-octave code of a power held in units of 2^-2F (F = fraction_bits)."""
    value = int(value)
    if value < 1 << (2 * fraction_bits):
        return 0
    exponent = value.bit_length() - 1
    fraction = ((value << 2) >> exponent) & 3
    return min(63, 4 * exponent + fraction - 8 * fraction_bits)


# Estimate resolution

def estimate_fraction(load):
    """Fraction bits F of a carrier's channel estimate: ceil(b/2) - 1, and 0 below loading 3."""
    return max(0, (min(int(load), MAX_LOADING) + 1) // 2 - 1)


# Demapper

def demap(y, h, code, load):
    """LLRs of one carrier-symbol, I axis first, as a list of load values."""
    y_i, y_q = int(y[0]), int(y[1])
    h_i, h_q = int(h[0]), int(h[1])
    z_i = y_i * h_i + y_q * h_q
    z_q = y_q * h_i - y_i * h_q
    energy = h_i * h_i + h_q * h_q
    multiplier = NOISE_MULTIPLIER[code % 4]
    shift = 6 + code // 4
    fraction_bits = estimate_fraction(load)
    z_i = (z_i * multiplier) >> (shift + fraction_bits)
    z_q = (z_q * multiplier) >> (shift + fraction_bits)
    energy = (energy * multiplier) >> (shift + 2 * fraction_bits)
    llrs = []
    for z, n in zip((z_i, z_q), axis_bits(load)):
        metric = z
        for i in range(n):
            if i:
                metric = (1 << (n - i)) * energy - abs(metric)
            llrs.append(-max(-LLR_LIMIT, min(LLR_LIMIT, metric)))
    return llrs


# Stored metrics

def metric_distance(metrics):
    top = metrics.max(axis=-1, keepdims=True)
    return np.minimum(255, top - metrics)


def metric_word(distance):
    word = 0
    for s in range(8):
        word |= int(distance[s]) << (8 * s)
    return word


def clip(values, limit):
    return np.clip(values, -limit, limit)


# Memories

@dataclass
class Memories:
    store: np.ndarray = field(default_factory=lambda: np.zeros(CARRIERS, dtype=np.uint64))
    llr: np.ndarray = field(default_factory=lambda: np.zeros(PAIRS, dtype=np.int64))
    ext: np.ndarray = field(default_factory=lambda: np.zeros(PAIRS, dtype=np.int64))

    def snapshot(self):
        return {"store": self.store.copy(), "llr": self.llr.copy(), "ext": self.ext.copy()}

    # carrier store
    def store_get(self, c):
        word = int(self.store[c])
        return {
            "sample": ((get_field(word, 0, 9, True), get_field(word, 9, 9, True)),
                       (get_field(word, 18, 9, True), get_field(word, 27, 9, True))),
            "estimate": (get_field(word, 36, 9, True), get_field(word, 45, 9, True)),
            "code": get_field(word, 54, 6),
            "load": get_field(word, 60, 4),
        }

    def store_put(self, c, low, width, value):
        self.store[c] = np.uint64(put_field(int(self.store[c]), low, width, value))

    # channel LLR word of pair k
    def llr_field(self, k, index):
        return get_field(self.llr[k], 7 * index, 7, True)

    def llr_write(self, k, index, value):
        self.llr[k] = put_field(self.llr[k], 7 * index, 7, value)

    # extrinsic word k
    def ext_field(self, k, index):
        return get_field(self.ext[k], 7 * index, 7, True)

    def ext_write(self, k, index, value):
        self.ext[k] = put_field(self.ext[k], 7 * index, 7, value)

    def ext_q(self, k):
        return get_field(self.ext[k], 25, 7, True)

    def ext_q_write(self, k, value):
        self.ext[k] = put_field(self.ext[k], 25, 7, value)

    def papp(self, k):
        return get_field(self.ext[k], 21, 4, True)

    def papp_write(self, k, value):
        self.ext[k] = put_field(self.ext[k], 21, 4, value)

    # estimate copy of carrier c: word c/2 of bank c mod 2
    def copy_address(self, c):
        return (c % 2) * HALF + c // 2

    def copy_write(self, c, estimate, code):
        k = self.copy_address(c)
        value = unsigned(estimate[0], 9) | unsigned(estimate[1], 9) << 9 | (code & 63) << 18
        self.ext[k] = put_field(self.ext[k], 0, 24, value)

    def copy_read(self, c):
        word = int(self.ext[self.copy_address(c)])
        return (get_field(word, 0, 9, True), get_field(word, 9, 9, True)), get_field(word, 18, 6)


# Configuration

@dataclass
class Config:
    iters: int = 0x33
    erase_thr: int = 0x0C
    est_gain: int = 0x80

    def iterations(self):
        first = self.iters & 7
        second = (self.iters >> 4) & 7
        clamped = first == 0 or second == 0
        return max(1, first), max(1, second), clamped


# Metric statistics

@dataclass
class MetricStats:
    spread: int = 0
    candidate: int = 0
    beta_difference: int = 0
    total_low: int = 0
    total_high: int = 0

    def merge(self, other):
        self.spread = max(self.spread, other.spread)
        self.candidate = max(self.candidate, other.candidate)
        self.beta_difference = max(self.beta_difference, other.beta_difference)
        self.total_low = min(self.total_low, other.total_low)
        self.total_high = max(self.total_high, other.total_high)


class WidthError(RuntimeError):
    pass


# SISO half-iteration

def branch_metrics(la, lb, lp, apriori):
    """G[t, s, z] for every step, state and input."""
    prior = np.concatenate([np.zeros((la.shape[0], 1), dtype=np.int64), apriori], axis=1)
    systematic = Z_A[None, :] * la[:, None] + Z_B[None, :] * lb[:, None]
    base = prior + systematic
    return base[:, None, :] + PARITY[None, :, :] * lp[:, None, None]


def half_iteration(la, lb, lp, apriori, first, last, interleaved, boundary, cores, stats):
    """Decode one half-iteration over 1,024 steps in core orientation.

    boundary holds this half type's stored metrics of the previous iteration:
    'alpha' (core 0's alpha at step 512) and 'beta' (distance vectors at every window start).
    """
    steps = PAIRS // cores
    windows = PAIRS // WINDOW
    gamma = branch_metrics(la, lb, lp, apriori)

    # forward recursion, cores side by side
    alpha = np.zeros((cores, 8), dtype=np.int64)
    alpha[0, 1:] = -255
    if cores == 2 and not first:
        alpha[1] = -boundary["alpha"]
    stored_alpha = np.zeros((cores, steps, 8), dtype=np.int64)
    gamma_core = gamma.reshape(cores, steps, 8, 4)
    spread = int((alpha.max(1) - alpha.min(1)).max())
    candidate_spread = 0
    for t in range(steps):
        stored_alpha[:, t] = metric_distance(alpha)
        candidates = alpha[:, PREV_STATE] + gamma_core[:, t, PREV_STATE, PREV_INPUT]
        alpha = candidates.max(axis=2)
        candidate_spread = max(candidate_spread, int((candidates.max(2) - candidates.min(2)).max()))
        spread = max(spread, int((alpha.max(1) - alpha.min(1)).max()))
    alpha_out = metric_distance(alpha)
    stored_alpha = stored_alpha.reshape(PAIRS, 8)

    # backward recursion, windows side by side
    beta = np.zeros((windows, 8), dtype=np.int64)
    if not first:
        for w in range(windows - 1):
            beta[w] = -boundary["beta"][w + 1]
    beta_next = np.zeros((windows, WINDOW, 8), dtype=np.int64)
    gamma_window = gamma.reshape(windows, WINDOW, 8, 4)
    spread = max(spread, int((beta.max(1) - beta.min(1)).max()))
    for t in range(WINDOW - 1, -1, -1):
        beta_next[:, t] = beta
        candidates = beta[:, NEXT] + gamma_window[:, t]
        beta = candidates.max(axis=2)
        candidate_spread = max(candidate_spread, int((candidates.max(2) - candidates.min(2)).max()))
        spread = max(spread, int((beta.max(1) - beta.min(1)).max()))
    beta_start = metric_distance(beta)
    beta_next = beta_next.reshape(PAIRS, 8)

    # soft outputs
    a_metric = -stored_alpha
    b_metric = beta_next - beta_next[:, :1]
    totals = a_metric[:, :, None] + gamma + b_metric[:, NEXT]
    best = totals.max(axis=1)
    ratio = best - best[:, :1]
    systematic = np.stack([lb, la, la + lb], axis=1)
    extrinsic = clip((3 * (ratio[:, 1:] - apriori - systematic)) >> 2, LLR_LIMIT)
    parity_one = np.where(PARITY[None] == 1, totals, -(1 << 20)).max(axis=(1, 2))
    parity_zero = np.where(PARITY[None] == 0, totals, -(1 << 20)).max(axis=(1, 2))
    parity_ratio = parity_one - parity_zero
    papp = np.clip(parity_ratio >> 4, -7, 7)

    app_a = np.maximum(ratio[:, 2], ratio[:, 3]) - np.maximum(0, ratio[:, 1])
    app_b = np.maximum(ratio[:, 1], ratio[:, 3]) - np.maximum(0, ratio[:, 2])
    app = clip(np.stack([app_a, app_b, parity_ratio], axis=1) >> 2, LLR_LIMIT)
    outputs = app if (interleaved and last) else extrinsic

    # width checks of the 11-bit recursions and 12-bit totals
    local = MetricStats(spread, candidate_spread, int(np.abs(b_metric).max()),
                        int(totals.min()), int(totals.max()))
    stats.merge(local)
    if spread > 1023 or candidate_spread > 1023 or local.beta_difference > 1023:
        raise WidthError(f"metric spread {spread}, candidates {candidate_spread}")
    if local.total_low < -2048 or local.total_high > 2047:
        raise WidthError(f"totals {local.total_low} to {local.total_high}")

    new_boundary = {"alpha": alpha_out[0], "beta": beta_start}
    core_trace = []
    for c in range(cores):
        span = slice(c * steps, (c + 1) * steps)
        order = []
        for w in range(steps // WINDOW):
            order.extend(range(c * steps + w * WINDOW + WINDOW - 1, c * steps + w * WINDOW - 1, -1))
        order = np.array(order)
        core_trace.append({
            "in": np.stack([la[span], lb[span], lp[span], apriori[span, 0], apriori[span, 1],
                            apriori[span, 2]], axis=1),
            "out": np.stack([order - c * steps, outputs[order, 0], outputs[order, 1],
                             outputs[order, 2], papp[order]], axis=1),
            "alpha_in": metric_word(boundary["alpha"]) if (c == 1 and not first) else None,
            "beta_in": (metric_word(boundary["beta"][(c + 1) * steps // WINDOW])
                        if (cores == 2 and c == 0 and not first) else None),
            "alpha_out": metric_word(alpha_out[c]),
            "beta_out": metric_word(beta_start[c * steps // WINDOW]),
        })
    return outputs, papp, new_boundary, core_trace


# Decoder

@dataclass
class Result:
    words: list
    status: int
    trace: dict
    stats: MetricStats


def ingest(beats):
    """Split a block's beats, return (estimate beats, data beats, framing flag)."""
    parsed = [parse_beat(b) for b in beats]
    framing = False
    start = next((i for i, p in enumerate(parsed) if p["kind"] == "estimate" and p["first"]), None)
    if start is None:
        raise ValueError("no estimate beat with the first-beat marker")
    estimates, data = [], []
    expected = 0
    phase = "estimate"
    for p in parsed[start:]:
        if phase == "estimate":
            if p["kind"] == "estimate":
                if estimates and p["first"]:
                    estimates, data, expected, framing = [], [], 0, False
                if p["index"] != expected:
                    framing = True
                estimates.append(p)
                expected = p["index"] + 1
                continue
            phase = "data"
            if expected != CARRIER_PAIRS:
                framing = True
            expected = 0
        if p["kind"] == "estimate":
            # a marked estimate beat drops the block and starts a new one
            if p["first"]:
                estimates, data, framing, phase = [p], [], False, "estimate"
                expected = p["index"] + 1
            else:
                framing = True
            continue
        if p["index"] != expected % CARRIER_PAIRS or p["symbol"] != expected // CARRIER_PAIRS:
            framing = True
        data.append(p)
        expected = p["symbol"] * CARRIER_PAIRS + p["index"] + 1
        if p["end"]:
            break
    return estimates, data, framing


class Decoder:
    def __init__(self, config, cores=2, trace=False):
        self.config = config
        self.cores = cores
        self.tracing = trace
        self.memory = Memories()
        self.trace = {"phases": [], "halves": [], "demap": [], "reestimate": []}
        self.stats = MetricStats()

    def record(self, name, **extra):
        if self.tracing:
            self.trace["phases"].append({"name": name, **self.memory.snapshot(), **extra})

    # write the fields of one carrier-symbol's LLRs, as duo writes
    def write_llrs(self, start, llrs, transfer):
        duos = {}
        for t, value in enumerate(llrs):
            n = start + t
            if n >= CODED_BITS:
                break
            pair, index = bit_location(n)
            if index == Q_FIELD:
                self.memory.ext_q_write(int(PERM[pair]), value)
            else:
                self.memory.llr_write(pair, index, value)
            if self.tracing:
                duo = pair % HALF
                entry = duos.setdefault(duo, [[0] * 4, [0] * 4, [0] * 4])
                lane = pair // HALF
                entry[lane][index] = value
                entry[2][lane] |= 1 << index
        if self.tracing:
            for duo, entry in duos.items():
                transfer["duos"].append((duo, entry[0], entry[1], entry[2][0], entry[2][1]))

    def data_phase(self, estimates, data):
        memory = self.memory
        for p in estimates:
            for lane in range(2):
                c = 2 * p["index"] + lane
                memory.store_put(c, 36, 18, unsigned(p["estimate"][lane][0], 9)
                                 | unsigned(p["estimate"][lane][1], 9) << 9)
                memory.store_put(c, 54, 6, p["code"][lane])
                memory.copy_write(c, p["estimate"][lane], p["code"][lane])
        self.record("estimate")

        position = 0
        self.symbol1_position = None
        for p in data:
            if p["symbol"] == 1 and self.symbol1_position is None:
                self.symbol1_position = position
            transfer = {"reestimate": 0, "symbol": p["symbol"], "lanes": [], "duos": []}
            for lane in range(2):
                c = 2 * p["index"] + lane
                load = min(MAX_LOADING, p["load"][lane])
                sample = p["sample"][lane]
                low = 18 * p["symbol"]
                memory.store_put(c, low, 18, unsigned(sample[0], 9) | unsigned(sample[1], 9) << 9)
                if p["symbol"] == 0:
                    memory.store_put(c, 60, 4, load)
                estimate, code = memory.copy_read(c)
                llrs = demap(sample, estimate, code, load)
                transfer["lanes"].append((sample, estimate, code, load, 0))
                self.write_llrs(position, llrs, transfer)
                position += load
            if self.tracing:
                self.trace["demap"].append(transfer)
        if self.symbol1_position is None:
            self.symbol1_position = position
        self.capacity = position

        # zero the fields past the capacity
        transfer = {"reestimate": 0, "symbol": 1, "lanes": [], "duos": [], "finish": True}
        if position < CODED_BITS:
            self.write_llrs(position, [0] * (CODED_BITS - position), transfer)
        if self.tracing:
            self.trace["demap"].append(transfer)
        self.record("data")

    def run_pass(self, number, iterations):
        memory = self.memory
        boundary = {False: None, True: None}
        for iteration in range(iterations):
            first = iteration == 0
            last = iteration == iterations - 1
            for interleaved in (False, True):
                if interleaved:
                    pairs = PERM
                    swap = SWAP
                    lp = np.array([memory.ext_q(int(k)) for k in pairs], dtype=np.int64)
                else:
                    pairs = np.arange(PAIRS)
                    swap = np.zeros(PAIRS, dtype=bool)
                    lp = np.array([memory.llr_field(k, P_FIELD) for k in pairs], dtype=np.int64)
                la = np.array([memory.llr_field(int(k), A_FIELD) for k in pairs], dtype=np.int64)
                lb = np.array([memory.llr_field(int(k), B_FIELD) for k in pairs], dtype=np.int64)
                la, lb = np.where(swap, lb, la), np.where(swap, la, lb)
                apriori = np.zeros((PAIRS, 3), dtype=np.int64)
                if not (first and not interleaved):
                    for index in range(3):
                        apriori[:, index] = [memory.ext_field(int(k), index) for k in pairs]
                    apriori[:, 0], apriori[:, 1] = (np.where(swap, apriori[:, 1], apriori[:, 0]),
                                                    np.where(swap, apriori[:, 0], apriori[:, 1]))
                outputs, papp, new_boundary, core_trace = half_iteration(
                    la, lb, lp, apriori, first, last, interleaved,
                    boundary[interleaved], self.cores, self.stats)
                boundary[interleaved] = new_boundary

                # write back, undoing the swap of odd interleaved steps
                values = outputs.copy()
                values[:, 0], values[:, 1] = (np.where(swap, outputs[:, 1], outputs[:, 0]),
                                              np.where(swap, outputs[:, 0], outputs[:, 1]))
                for j in range(PAIRS):
                    k = int(pairs[j])
                    for index in range(3):
                        memory.ext_write(k, index, int(values[j, index]))
                    if last and not interleaved:
                        memory.papp_write(k, int(papp[j]))
                if self.tracing:
                    self.trace["halves"].append({
                        "pass": number, "iteration": iteration, "interleaved": interleaved,
                        "first": first, "last": last, "cores": core_trace})
                self.record(f"pass{number} iteration{iteration} {'interleaved' if interleaved else 'natural'}")

    def reestimate(self):
        memory = self.memory
        config = self.config
        loads = np.array([memory.store_get(c)["load"] for c in range(CARRIERS)])
        start0, _, _ = stream_positions(loads)
        starts = (start0, start0 + self.symbol1_position)
        erased_total = 0
        carriers = []
        for c in range(CARRIERS):
            entry = memory.store_get(c)
            load = min(MAX_LOADING, entry["load"])
            h = entry["estimate"]
            code = entry["code"]
            if load == 0:
                carriers.append((h, code, (0, 0)))
                continue
            n_i, _ = axis_bits(load)
            fraction_bits = estimate_fraction(load)
            sums = [0, 0, 0, 0, 0]
            erase = [0, 0]
            for symbol in range(2):
                values = []
                complete = True
                for t in range(load):
                    n = int(starts[symbol][c]) + t
                    if n >= CODED_BITS:
                        complete = False
                        values.append(None)
                        continue
                    pair, index = bit_location(n)
                    if index == A_FIELD or index == B_FIELD:
                        values.append(memory.ext_field(pair, index))
                    elif index == P_FIELD:
                        values.append(4 * memory.papp(pair))
                    else:
                        values.append(memory.ext_field(int(PERM[pair]), 2))
                bits = [1 if (v is not None and v > 0) else 0 for v in values]
                known = [abs(v) for v in values if v is not None]
                reliability = min(known) if known else 0
                x_i = pam_level(bits[:n_i])
                x_q = pam_level(bits[n_i:load])
                y = entry["sample"][symbol]
                e_i = (y[0] << fraction_bits) - (h[0] * x_i - h[1] * x_q)
                e_q = (y[1] << fraction_bits) - (h[0] * x_q + h[1] * x_i)
                power = e_i * e_i + e_q * e_q
                erased = log_code(power, fraction_bits) >= code + config.erase_thr
                erase[symbol] = int(erased)
                erased_total += int(erased)
                if not erased and complete and reliability >= 8:
                    sums[0] += e_i * x_i + e_q * x_q
                    sums[1] += e_q * x_i - e_i * x_q
                    sums[2] += x_i * x_i + x_q * x_q
                    sums[3] += power
                    sums[4] += 1
            d_i, d_q, energy, power_sum, used = sums
            new_h = list(h)
            if energy > 0:
                exponent = energy.bit_length() - 1
                fraction = ((energy << 2) >> exponent) & 3
                scale = config.est_gain * RECIPROCAL[fraction]
                shift = 16 + exponent
                half = 1 << (shift - 1)
                new_h[0] = max(-256, min(255, h[0] + ((d_i * scale + half) >> shift)))
                new_h[1] = max(-256, min(255, h[1] + ((d_q * scale + half) >> shift)))
            new_code = code
            if used > 0:
                new_code = (code + log_code(power_sum // used, fraction_bits)) // 2
            carriers.append((tuple(new_h), new_code, tuple(erase)))

        # write the estimates back, then demap again
        for c, (h, code, erase) in enumerate(carriers):
            memory.store_put(c, 36, 18, unsigned(h[0], 9) | unsigned(h[1], 9) << 9)
            memory.store_put(c, 54, 6, code)
        self.record("reestimate store")
        for m in range(CARRIER_PAIRS):
            for symbol in range(2):
                transfer = {"reestimate": 1, "symbol": symbol, "lanes": [], "duos": []}
                for lane in range(2):
                    c = 2 * m + lane
                    entry = memory.store_get(c)
                    load = min(MAX_LOADING, entry["load"])
                    h, code, erase = carriers[c]
                    sample = entry["sample"][symbol]
                    transfer["lanes"].append((sample, h, code, load, erase[symbol]))
                    if load == 0:
                        continue
                    llrs = demap(sample, h, code, load)
                    if erase[symbol]:
                        llrs = [0] * load
                    self.write_llrs(int(starts[symbol][c]), llrs, transfer)
                if self.tracing:
                    self.trace["reestimate"].append(transfer)
        self.record("reestimate")
        return min(15, erased_total), erased_total

    def output(self):
        memory = self.memory
        bits = np.zeros(2 * PAIRS, dtype=np.int64)
        for k in range(PAIRS):
            bits[2 * k] = int(memory.ext_field(k, A_FIELD) > 0)
            bits[2 * k + 1] = int(memory.ext_field(k, B_FIELD) > 0)
        words = []
        for w in range(64):
            value = 0
            for i in range(32):
                value |= int(bits[32 * w + i]) << i
            words.append(value)
        return words, bits


def decode_block(beats, config=None, cores=2, trace=False):
    """Decode one block's beats; return the 64 words (mac_data), status and trace."""
    config = config or Config()
    decoder = Decoder(config, cores, trace)
    estimates, data, framing = ingest(beats)
    first_iterations, second_iterations, clamped = config.iterations()

    decoder.data_phase(estimates, data)
    underfill = decoder.capacity < CODED_BITS
    overfill = decoder.capacity > CODED_BITS

    decoder.run_pass(1, first_iterations)
    if trace:
        decoder.trace["pass1_bits"] = decoder.output()[1]
    erased, erased_total = decoder.reestimate()
    decoder.run_pass(2, second_iterations)
    words, bits = decoder.output()

    status = int(underfill) | int(overfill) << 1 | int(clamped) << 2 | int(framing) << 3 | erased << 4
    decoder.trace.update({"bits": bits, "erased_total": erased_total,
                          "capacity": decoder.capacity, "symbol1_position": decoder.symbol1_position})
    return Result(words, status, decoder.trace, decoder.stats)


def mac_words(result):
    """The 64 MAC words as 41-bit values {last, status, data}."""
    words = []
    for w, data in enumerate(result.words):
        last = w == 63
        status = result.status if last else 0
        words.append(int(last) << 40 | status << 32 | data)
    return words


# Channel

@dataclass
class Block:
    beats: list
    info_bits: np.ndarray
    loads: np.ndarray
    levels: np.ndarray
    gain: np.ndarray
    estimates: np.ndarray
    codes: np.ndarray
    samples: np.ndarray
    hits: np.ndarray
    noise_var: float


def multipath_gain(rng, taps=4, delay_spread=48, floor=0.55):
    """Complex gain per carrier of a few taps, magnitude squeezed into [floor, 1]."""
    delays = np.sort(rng.integers(0, delay_spread, taps))
    delays[0] = 0
    weights = (rng.normal(size=taps) + 1j * rng.normal(size=taps)) * np.exp(-delays / delay_spread)
    frequencies = np.arange(CARRIERS)
    response = (weights[None, :] * np.exp(-2j * np.pi * frequencies[:, None] * delays[None, :]
                                          / (2 * CARRIERS))).sum(axis=1)
    magnitude = np.abs(response) / np.abs(response).max()
    return (floor + (1 - floor) * magnitude) * np.exp(1j * np.angle(response))


def noise_code(variance):
    """Noise code of a variance in squared sample units, rounded to the nearest quarter octave."""
    return int(np.clip(np.round(4 * np.log2(max(variance, 1.0))), 0, 63))


def quantize(values, low=-256, high=255):
    return np.clip(np.floor(values + 0.5), low, high).astype(np.int64)


def estimate_fields(gain, loads):
    """Estimate fields of complex gains (1024, 2), rounded to the 2^-F grid of each loading."""
    scale = np.array([1 << estimate_fraction(b) for b in loads], dtype=np.float64)
    return quantize(np.asarray(gain, dtype=np.float64) * scale[:, None])


def make_block(rng, loads, noise_var=2.0, impulses=0, impulse_sigma=60.0, estimate_var=None,
               info_bits=None, scale=165.0, taps=4, symbol1_loads=None):
    """One block over a multipath channel with AWGN and impulse-hit carrier-symbols.

    The true gain of a carrier is a complex integer sized so that its outermost point
    stays inside the 9-bit sample range; the preamble estimate adds estimate_var of noise
    before rounding to whole sample units, and is sent as h*2^F.
    """
    loads = np.minimum(np.asarray(loads, dtype=np.int64), MAX_LOADING)
    if info_bits is None:
        info_bits = rng.integers(0, 2, 2 * PAIRS)
    info_bits = np.asarray(info_bits, dtype=np.int64)
    stream = coded_stream(*encode_block(info_bits))
    levels = map_carriers(stream, loads)

    # gains and estimates
    largest = np.array([max(1, 2 ** axis_bits(int(b))[0] - 1) for b in loads])
    response = multipath_gain(rng, taps)
    gain = np.stack([quantize(scale * response.real / largest),
                     quantize(scale * response.imag / largest)], axis=1)
    if estimate_var is None:
        estimate_var = noise_var / 64
    estimate_noise = rng.normal(scale=np.sqrt(estimate_var / 2), size=(CARRIERS, 2))
    estimates = estimate_fields(quantize(gain + estimate_noise), loads)
    codes = np.full(CARRIERS, noise_code(noise_var + 1 / 6), dtype=np.int64)

    # received samples
    x_i = levels[..., 0]
    x_q = levels[..., 1]
    clean_i = gain[None, :, 0] * x_i - gain[None, :, 1] * x_q
    clean_q = gain[None, :, 0] * x_q + gain[None, :, 1] * x_i
    noise = rng.normal(scale=np.sqrt(noise_var / 2), size=(2, CARRIERS, 2))
    hits = np.zeros((2, CARRIERS), dtype=bool)
    if impulses:
        chosen = rng.choice(2 * CARRIERS, size=impulses, replace=False)
        hits.reshape(-1)[chosen] = True
        burst = rng.normal(scale=impulse_sigma / np.sqrt(2), size=(2, CARRIERS, 2))
        noise = noise + burst * hits[..., None]
    samples = quantize(np.stack([clean_i, clean_q], axis=-1) + noise)

    beats = block_beats(estimates, codes, samples, loads, symbol1_loads)
    return Block(beats, info_bits, loads, levels, gain, estimates, codes, samples, hits, noise_var)


def constellation_energy(load):
    n_i, n_q = axis_bits(int(load))
    return ((4 ** n_i - 1) + (4 ** n_q - 1)) / 3


def make_fractional_block(rng, loads, low, high, snr_db, code, info_bits=None):
    """One block over flat gains A e^(j phi) per carrier, A uniform in [low, high], phi uniform.

    The noise variance gives snr_db as Es/N0 at the mean amplitude of the loaded carriers'
    loading; the preamble estimate is the exact gain rounded to the estimate fields' grid.
    """
    loads = np.minimum(np.asarray(loads, dtype=np.int64), MAX_LOADING)
    if info_bits is None:
        info_bits = rng.integers(0, 2, 2 * PAIRS)
    info_bits = np.asarray(info_bits, dtype=np.int64)
    levels = map_carriers(coded_stream(*encode_block(info_bits)), loads)

    # gains and estimates
    amplitude = rng.uniform(low, high, CARRIERS)
    phase = rng.uniform(0, 2 * np.pi, CARRIERS)
    response = amplitude * np.exp(1j * phase)
    gain = np.stack([response.real, response.imag], axis=1)
    estimates = estimate_fields(gain, loads)
    codes = np.full(CARRIERS, code, dtype=np.int64)
    loaded = loads[loads > 0]
    energy = np.mean([constellation_energy(b) for b in loaded])
    noise_var = ((low + high) / 2) ** 2 * energy / 10 ** (snr_db / 10)

    # received samples
    x = levels[..., 0] + 1j * levels[..., 1]
    clean = response[None, :] * x
    noise = rng.normal(scale=np.sqrt(noise_var / 2), size=(2, CARRIERS, 2))
    samples = quantize(np.stack([clean.real, clean.imag], axis=-1) + noise)
    hits = np.zeros((2, CARRIERS), dtype=bool)

    beats = block_beats(estimates, codes, samples, loads)
    return Block(beats, info_bits, loads, levels, gain, estimates, codes, samples, hits, noise_var)


# Cycle schedule

SCHEDULE_FIXED = {"estimate": CARRIER_PAIRS, "half": 512 + 32 + 16, "output": 520}


def _duo_events(start, length):
    """Duo writes of a transfer carrying stream bits [start, start+length) below 4,096.

    Each event is (llr banks written, Q writes as (bank, offset)).
    """
    end = min(start + length, CODED_BITS)
    events = []
    if start >= end:
        return events
    for duo in range(start // 8, (end - 1) // 8 + 1):
        low = max(start, 8 * duo)
        high = min(end, 8 * duo + 8)
        banks = set()
        writes = []
        for n in range(low, high):
            lane = (n // 4) % 2
            pair = duo + HALF * lane
            if n % 4 == Q_FIELD:
                word = int(PERM[pair])
                writes.append((word // HALF, word % HALF))
            else:
                banks.add(lane)
        events.append((sorted(banks), writes))
    return events


class _Crossbar:
    """Write queues of the two LLR banks and of extrinsic port B."""

    def __init__(self):
        self.llr = [[], []]
        self.port_b = [[], []]
        self.depth = {"llr": 0, "port_b": 0}
        self.collisions = 0
        self.last_write = -1

    def offer(self, event):
        banks, writes = event
        for bank in banks:
            self.llr[bank].append(True)
        for bank, offset in writes:
            self.port_b[bank].append(offset)

    def serve(self, cycle, port_a_offset=None, port_b_busy=False):
        for bank in range(2):
            if self.llr[bank]:
                self.llr[bank].pop(0)
                self.last_write = cycle
            if self.port_b[bank] and not port_b_busy:
                if port_a_offset is not None and self.port_b[bank][0] == port_a_offset:
                    self.collisions += 1
                else:
                    self.port_b[bank].pop(0)
                    self.last_write = cycle
        self.depth["llr"] = max(self.depth["llr"], *(len(q) for q in self.llr))
        self.depth["port_b"] = max(self.depth["port_b"], *(len(q) for q in self.port_b))

    def busy(self):
        return any(self.llr) or any(self.port_b)


def schedule(loads, config=None, latency=6, reestimate_latency=8, symbol1_loads=None):
    """Cycles per phase of one block with the FFT always offering and the MAC always ready.

    A data beat costs max(1, ceil(coded bits / 8)) cycles. Its estimate-copy read is in its
    first cycle and its duo writes enter the crossbar latency cycles later, one per cycle.
    A carrier pair in re-estimation costs max(1, 2 * new duos) cycles, where a duo is new to
    the first carrier pair that has bits in it: port A and port B read it in the pair's first
    cycles and port B takes the Q writes in the cycles it does not read.
    """
    config = config or Config()
    loads = np.minimum(np.asarray(loads, dtype=np.int64), MAX_LOADING)
    loads1 = loads if symbol1_loads is None else np.minimum(np.asarray(symbol1_loads), MAX_LOADING)
    first, second, _ = config.iterations()

    # data beats
    crossbar = _Crossbar()
    arrivals = {}
    reads = {}
    cycle = 0
    position = 0
    beats = 0
    for symbol_loads in (loads, loads1):
        for m in range(CARRIER_PAIRS):
            bits = int(symbol_loads[2 * m] + symbol_loads[2 * m + 1])
            coded = max(0, min(position + bits, CODED_BITS) - position) if position < CODED_BITS else 0
            cost = max(1, -(-coded // 8))
            reads[cycle] = m
            for j, event in enumerate(_duo_events(position, bits)):
                arrivals.setdefault(cycle + latency + j, []).append(event)
            cycle += cost
            position += bits
    beats = cycle
    capacity = position
    fill_start = max(cycle + latency, max(arrivals, default=0) + 1)
    fill = 0
    if capacity < CODED_BITS:
        for j, event in enumerate(_duo_events(capacity, CODED_BITS - capacity)):
            arrivals.setdefault(fill_start + j, []).append(event)
            fill += 1
    t = 0
    while t <= max(arrivals, default=0) or crossbar.busy():
        for event in arrivals.get(t, []):
            crossbar.offer(event)
        crossbar.serve(t, port_a_offset=reads.get(t))
        t += 1
    data = max(beats, crossbar.last_write + 1)
    data_collisions = crossbar.collisions
    data_depth = dict(crossbar.depth)

    # re-estimation
    start0, _, symbol1_start = stream_positions(loads)
    crossbar = _Crossbar()
    arrivals = {}
    reading = set()
    seen = set()
    cycle = 0
    for m in range(CARRIER_PAIRS):
        transfers = []
        for symbol_start in (0, symbol1_start):
            p = int(start0[2 * m]) + symbol_start
            bits = int(loads[2 * m] + loads[2 * m + 1])
            transfers.append((p, bits))
        touched = []
        for p, bits in transfers:
            end = min(p + bits, CODED_BITS)
            if p < end:
                touched.extend(range(p // 8, (end - 1) // 8 + 1))
        new = [d for d in dict.fromkeys(touched) if d not in seen]
        seen.update(new)
        cost = max(1, 2 * len(new))
        for j in range(len(new)):
            reading.add(cycle + j)
        events = []
        for p, bits in transfers:
            events.extend(_duo_events(p, bits))
        for j, event in enumerate(events):
            arrivals.setdefault(cycle + len(new) + reestimate_latency + j, []).append(event)
        cycle += cost
    paced = cycle
    t = 0
    while t <= max(arrivals, default=0) or crossbar.busy():
        for event in arrivals.get(t, []):
            crossbar.offer(event)
        crossbar.serve(t, port_b_busy=t in reading)
        t += 1
    reestimate = max(paced, crossbar.last_write + 1)

    phases = {
        "estimate": SCHEDULE_FIXED["estimate"],
        "data": data,
        "pass1": 2 * first * SCHEDULE_FIXED["half"],
        "reestimate": reestimate,
        "pass2": 2 * second * SCHEDULE_FIXED["half"],
        "output": SCHEDULE_FIXED["output"],
    }
    return {
        "phases": phases,
        "total": sum(phases.values()),
        "data_beats": beats,
        "data_fill": fill,
        "reestimate_paced": paced,
        "capacity": capacity,
        "data_collisions": data_collisions,
        "data_queue_depth": data_depth,
        "reestimate_collisions": crossbar.collisions,
        "reestimate_queue_depth": dict(crossbar.depth),
    }

