# rANS reference model

import math
from dataclasses import dataclass, field

import numpy as np

PRECISION_BITS = 16
TOTAL = 1 << PRECISION_BITS
STATE_LOW = 1 << 16
WORD_MASK = 0xFFFF
SLOTS = 10
CLASSES = 32
SYMBOLS = 32
LANES = 8
BEAT_WORDS = 8


# Tables

def quantise(probabilities, support):
    """Return 32 frequencies summing to 2^16, at least 1 on every symbol of the support, 0 elsewhere."""
    weights = np.where(support, np.asarray(probabilities, dtype=np.float64), 0.0)
    weights = weights / weights.sum()
    count = int(support.sum())
    spare = TOTAL - count
    raw = weights * spare
    frequencies = np.floor(raw).astype(np.int64)
    remainder = spare - int(frequencies.sum())
    order = np.argsort(-(raw - frequencies), kind="stable")
    frequencies[order[:remainder]] += 1
    frequencies = frequencies + support.astype(np.int64)
    assert frequencies.sum() == TOTAL
    return [int(f) for f in frequencies]


def symbol_probabilities(scale, offset=0.0, shape="gaussian"):
    """Mass of each integer bin s - 16 of a distribution centred at offset."""
    edges = np.arange(SYMBOLS + 1, dtype=np.float64) - 16.5 - offset
    if shape == "gaussian":
        cdf = np.array([0.5 * (1.0 + math.erf(e / (scale * math.sqrt(2.0)))) for e in edges])
    else:
        cdf = np.where(edges < 0, 0.5 * np.exp(edges / scale), 1.0 - 0.5 * np.exp(-edges / scale))
    mass = np.diff(cdf)
    mass[0] += cdf[0]
    mass[-1] += 1.0 - cdf[-1]
    return mass


def class_scales(low=0.11, high=16.0):
    return [float(v) for v in np.exp(np.linspace(math.log(low), math.log(high), CLASSES))]


@dataclass
class Table:
    bounds: list
    scales: list = field(default_factory=list)
    shape: str = "gaussian"

    def frequency(self, cls, symbol):
        return self.bounds[cls][symbol + 1] - self.bounds[cls][symbol]

    def support(self, cls):
        return [s for s in range(SYMBOLS) if self.frequency(cls, s) > 0]


def make_table(scales=None, shape="gaussian", tail_cut=None):
    """Build 32 classes of 33 bounds (bound[32] = 2^16). tail_cut drops symbols beyond that many scales."""
    scales = scales or class_scales()
    bounds = []
    for scale in scales:
        probabilities = symbol_probabilities(scale, 0.0, shape)
        support = np.ones(SYMBOLS, dtype=bool)
        if tail_cut is not None:
            reach = max(2, math.ceil(tail_cut * scale))
            distance = np.abs(np.arange(SYMBOLS) - 16)
            support = distance <= reach

            # Keep symbol 31: its upper bound is 2^16, so bound[31] <= 0xFFFF gives it frequency 1 anyway.
            support[31] = True
        frequencies = quantise(probabilities, support)
        row = [0]
        for f in frequencies:
            row.append(row[-1] + f)
        bounds.append(row)
    table = Table(bounds=bounds, scales=list(scales), shape=shape)
    check_table(table)
    return table


def check_table(table):
    for row in table.bounds:
        assert len(row) == SYMBOLS + 1 and row[0] == 0 and row[SYMBOLS] == TOTAL
        assert all(row[s] <= row[s + 1] for s in range(SYMBOLS))
        assert all(0 <= row[s] <= WORD_MASK for s in range(SYMBOLS))


def table_words(table):
    """SRAM words, address {class, half}: bits [16j+15:16j] = bound[16*half + j]."""
    words = []
    for row in table.bounds:
        for half in range(2):
            value = 0
            for j in range(16):
                value |= row[16 * half + j] << (16 * j)
            words.append(value)
    return words


def midpoints(table):
    return [row[16] for row in table.bounds]


# Parameters and latents

def param_word(cls, mean):
    assert 0 <= cls < CLASSES and -1024 <= mean <= 1023
    return (cls << 11) | (mean & 0x7FF)


def split_param(word):
    cls = (word >> 11) & 0x1F
    mean = word & 0x7FF
    if mean & 0x400:
        mean -= 0x800
    return cls, mean


def round_mean(mean):
    """Round a signed value with four fraction bits, half away from zero."""
    magnitude = (abs(mean) + 8) >> 4
    return -magnitude if mean < 0 else magnitude


def latent_value(symbol, mean):
    value = symbol - 16 + round_mean(mean)
    return max(-128, min(127, value))


# Symbol decode, as the lane does it

def decode_symbol(row, midpoint, state):
    slot = state & WORD_MASK
    half = 1 if slot >= midpoint else 0
    word = row[16 * half:16 * half + 16]
    j = max(i for i in range(16) if slot >= word[i])
    symbol = 16 * half + j
    lower = row[symbol]
    if symbol == 15:
        upper = midpoint
    elif symbol == 31:
        upper = TOTAL
    else:
        upper = row[symbol + 1]
    frequency = upper - lower
    state = frequency * (state >> 16) + slot - lower
    return symbol, state & 0xFFFFFFFF


# Encoder

@dataclass
class Frame:
    params: list
    symbols: list
    words: list = field(default_factory=list)
    beats: list = field(default_factory=list)
    lanes: int = LANES
    expect_error: int = 0

    @property
    def frame_symbols(self):
        return len(self.params)


def encode(table, params, symbols, lanes=LANES):
    """Encode symbols[s][l] with params[s][l] = (class, mean); return the stream words."""
    states = [[STATE_LOW] * lanes for _ in range(SLOTS)]
    stack = []

    # Encode in exact reverse decode order
    for step in reversed(range(len(symbols))):
        k = step % SLOTS
        for lane in reversed(range(lanes)):
            cls = params[step][lane][0]
            symbol = symbols[step][lane]
            frequency = table.frequency(cls, symbol)
            lower = table.bounds[cls][symbol]
            assert frequency > 0, "symbol of zero frequency"
            x = states[k][lane]
            if x >= frequency << 16:
                stack.append(x & WORD_MASK)
                x >>= 16
            x = ((x // frequency) << 16) + (x % frequency) + lower
            assert STATE_LOW <= x < 1 << 32
            states[k][lane] = x

    # Write header then renormalisation words
    header_high = [states[k][lane] >> 16 for k in range(SLOTS) for lane in range(lanes)]
    header_low = [states[k][lane] & WORD_MASK for k in range(SLOTS) for lane in range(lanes)]
    return header_high + header_low + stack[::-1]


def pack_beats(words, extra_beats=None):
    """Zero pad to whole beats; word 0 of a beat is bits [15:0]. Returns (tdata, tlast) pairs."""
    padded = list(words) + [0] * (-len(words) % BEAT_WORDS)
    beats = []
    for b in range(0, len(padded), BEAT_WORDS):
        value = 0
        for w in range(BEAT_WORDS):
            value |= padded[b + w] << (16 * w)
        beats.append(value)
    beats += list(extra_beats or [])
    return [(value, 1 if i == len(beats) - 1 else 0) for i, value in enumerate(beats)]


def beat_words(beats):
    words = []
    for value, _ in beats:
        words += [(value >> (16 * w)) & WORD_MASK for w in range(BEAT_WORDS)]
    return words


# Decoder

@dataclass
class DecodeResult:
    latents: list
    symbols: list
    final_states: list
    words_read: int
    read_past_end: bool
    final_mismatch: bool
    lane_words: list

    @property
    def frame_error(self):
        return int(self.read_past_end or self.final_mismatch)


def decode(table, params, beats, lanes=LANES):
    """Decode one frame as the block does: state load, symbol steps, final state check."""
    stream = beat_words(beats)
    mids = midpoints(table)
    position = 0
    past_end = False
    lane_words = [[] for _ in range(lanes)]

    def next_word(lane):
        nonlocal position, past_end
        if position < len(stream):
            word = stream[position]
        else:
            word = 0
            past_end = True
        position += 1
        lane_words[lane].append(word)
        return word

    # Load states in two passes
    states = [[0] * lanes for _ in range(SLOTS)]
    for _ in range(2):
        for k in range(SLOTS):
            for lane in range(lanes):
                states[k][lane] = ((states[k][lane] << 16) | next_word(lane)) & 0xFFFFFFFF

    # Decode symbol steps
    latents = []
    symbols = []
    for step, row_params in enumerate(params):
        k = step % SLOTS
        beat_latents = []
        beat_symbols = []
        for lane in range(lanes):
            cls, mean = row_params[lane]
            symbol, x = decode_symbol(table.bounds[cls], mids[cls], states[k][lane])
            if x < STATE_LOW:
                x = (x << 16) | next_word(lane)
            states[k][lane] = x
            beat_symbols.append(symbol)
            beat_latents.append(latent_value(symbol, mean))
        latents.append(beat_latents)
        symbols.append(beat_symbols)

    mismatch = any(x != STATE_LOW for row in states for x in row)
    return DecodeResult(latents, symbols, states, position, past_end, mismatch, lane_words)


# Synthetic latents

def random_params(rng, steps, lanes, classes, mean_spread=40.0, extremes=0.02):
    """Class per lane drawn from classes; mean in 1/16 units, mostly small, a few at the limits."""
    params = []
    for _ in range(steps):
        row = []
        for _ in range(lanes):
            cls = int(rng.choice(classes))
            if rng.random() < extremes:
                mean = int(rng.choice([-1024, -1023, -1016, -8, 8, 1016, 1023, -24, 24]))
            else:
                mean = int(np.clip(round(rng.normal(0.0, mean_spread)), -1024, 1023))
            row.append((cls, mean))
        params.append(row)
    return params


def draw_symbols(rng, table, params, spread=1.0):
    """Draw each symbol from the class's distribution shifted by the mean's rounding residue.
    spread > 1 widens the draw beyond the table (a mismatched source with a higher rate)."""
    cache = {}
    symbols = []
    for row in params:
        out = []
        for cls, mean in row:
            residue = mean / 16.0 - round_mean(mean)
            key = (cls, round(residue * 16))
            if key not in cache:
                support = np.array([table.frequency(cls, s) > 0 for s in range(SYMBOLS)])
                mass = symbol_probabilities(table.scales[cls] * spread, residue, table.shape)
                mass = np.where(support, mass, 0.0)
                cache[key] = mass / mass.sum()
            out.append(int(rng.choice(SYMBOLS, p=cache[key])))
        symbols.append(out)
    return symbols


def make_frame(table, params, symbols, lanes=LANES, extra_beats=None):
    words = encode(table, params, symbols, lanes)
    frame = Frame(params=params, symbols=symbols, words=words, lanes=lanes)
    frame.beats = pack_beats(words, extra_beats)
    return frame


def rate_bits(frame):
    """Coded bits per symbol, renormalisation words only."""
    count = len(frame.symbols) * frame.lanes
    return 16.0 * (len(frame.words) - 2 * SLOTS * frame.lanes) / max(1, count)


# Self test

def self_test(seed=1):
    rng = np.random.default_rng(seed)
    table = make_table(tail_cut=8.0)
    for classes, steps in (([0, 1, 2], 50), (list(range(32)), 200), ([31], 37), ([12], 3)):
        params = random_params(rng, steps, LANES, classes)
        symbols = draw_symbols(rng, table, params)
        frame = make_frame(table, params, symbols)
        result = decode(table, params, frame.beats)
        assert result.symbols == symbols
        assert result.frame_error == 0
        assert result.words_read == len(frame.words)
        expect = [[latent_value(s, m) for s, (_, m) in zip(srow, prow)] for srow, prow in zip(symbols, params)]
        assert result.latents == expect
        print(f"self test: {steps} steps, classes {classes[0]}..{classes[-1]}, {rate_bits(frame):.2f} bits/symbol, ok")


if __name__ == "__main__":
    self_test()
