#!/usr/bin/env python3
# Testbench case generator

import argparse
import pathlib
import sys

import numpy as np

import rans_model as rm

ROOT = pathlib.Path(__file__).resolve().parent.parent
GENERATOR = "model/make_cases.py"


# Frame builders

def plain_frame(rng, table, steps, classes, spread=1.0, extra_beats=0, lanes=rm.LANES):
    params = rm.random_params(rng, steps, lanes, classes)
    symbols = rm.draw_symbols(rng, table, params, spread)
    extra = [int.from_bytes(rng.bytes(16), "little") for _ in range(extra_beats)]
    return rm.make_frame(table, params, symbols, lanes, extra)


def burst_frame(rng, table, steps, bursts, lanes=rm.LANES):
    """Class 0 at symbol 16 costs almost nothing, so no lane refills. Symbol 31 of class 0 has
    frequency 1 and refills on every step, which places refills exactly where a burst asks for them."""
    params = rm.random_params(rng, steps, lanes, [0], mean_spread=8.0, extremes=0.0)
    symbols = [[16] * lanes for _ in range(steps)]
    for first, count, burst_lanes in bursts:
        for step in range(first, first + count):
            for lane in burst_lanes:
                symbols[step][lane] = 31
    return rm.make_frame(table, params, symbols, lanes)


def worst_frame(rng, table, steps, lanes=rm.LANES):
    params = rm.random_params(rng, steps, lanes, [0], mean_spread=8.0, extremes=0.0)
    symbols = [[31] * lanes for _ in range(steps)]
    return rm.make_frame(table, params, symbols, lanes)


def truncate(frame, drop):
    beats = frame.beats[:-drop]
    beats[-1] = (beats[-1][0], 1)
    frame.beats = beats
    return frame


def corrupt_header(table, frame):
    """Add 1 to one low state half, choosing the first slot whose decode keeps its word count."""
    lanes = frame.lanes
    for index in range(rm.SLOTS * lanes, 2 * rm.SLOTS * lanes):
        words = list(frame.words)
        words[index] = (words[index] + 1) & rm.WORD_MASK
        beats = rm.pack_beats(words)
        result = rm.decode(table, frame.params, beats, lanes)
        if result.final_mismatch and not result.read_past_end and result.words_read == len(words):
            frame.beats = beats
            return frame
    raise RuntimeError("no header corruption gives a plain final state mismatch")


# Case list

def build_cases(lanes=rm.LANES):
    table = rm.make_table(tail_cut=8.0)
    cases = {}

    def case(name, seed, builder):
        rng = np.random.default_rng(seed)
        cases[name] = builder(rng)

    case("low_rate", 101, lambda r: [plain_frame(r, table, 600, range(6, 10), lanes=lanes)])
    case("mid_rate", 102, lambda r: [plain_frame(r, table, 600, range(14, 19), lanes=lanes)])
    case("high_rate", 103, lambda r: [plain_frame(r, table, 600, range(24, 29), lanes=lanes)])
    case("mismatched_rate", 104, lambda r: [plain_frame(r, table, 400, range(16, 22), spread=2.5, lanes=lanes)])
    case("all_classes", 105, lambda r: [plain_frame(r, table, 1000, range(32), lanes=lanes)])
    case("short_frames", 106, lambda r: [plain_frame(r, table, n, range(10, 30), lanes=lanes) for n in (1, 6, 10, 11)])
    case("back_to_back", 107, lambda r: [
        plain_frame(r, table, 150, range(20, 28), lanes=lanes),
        plain_frame(r, table, 400, range(4, 12), lanes=lanes),
        plain_frame(r, table, 250, range(12, 32), extra_beats=5, lanes=lanes),
        plain_frame(r, table, 300, range(0, 32), lanes=lanes)])
    case("tail_discard", 108, lambda r: [
        plain_frame(r, table, 120, range(14, 24), extra_beats=37, lanes=lanes),
        plain_frame(r, table, 80, range(14, 24), lanes=lanes)])
    case("long_stream", 109, lambda r: [plain_frame(r, table, 3000, range(22, 29), lanes=lanes)])
    case("window_burst", 110, lambda r: [burst_frame(r, table, 160, [
        (40, 4, [0, 1, 2]), (60, 4, [5, 6, 7]), (80, 6, range(lanes)), (120, 3, [0, 3, 5, 7])], lanes)])
    case("worst_rate", 111, lambda r: [worst_frame(r, table, 300, lanes)])
    case("truncated", 112, lambda r: [
        truncate(plain_frame(r, table, 300, range(18, 26), lanes=lanes), 6),
        plain_frame(r, table, 100, range(18, 26), lanes=lanes)])
    case("final_mismatch", 113, lambda r: [
        corrupt_header(table, plain_frame(r, table, 200, range(10, 20), lanes=lanes)),
        plain_frame(r, table, 100, range(10, 20), lanes=lanes)])
    case("sustained", 114, lambda r: [plain_frame(r, table, 4000, range(8, 29), lanes=lanes)])
    return table, cases


# Writers

def comment_lines(name, what):
    return [f"// case {name}: {what}", f"// written by {GENERATOR}, do not edit"]


def write_hex(path, name, what, values, digits):
    lines = comment_lines(name, what) + [f"{v:0{digits}x}" for v in values]
    path.write_text("\n".join(lines) + "\n")


def write_case(directory, name, table, frames, lanes):
    directory.mkdir(parents=True, exist_ok=True)
    results = [rm.decode(table, f.params, f.beats, lanes) for f in frames]
    for frame, result in zip(frames, results):
        frame.expect_error = result.frame_error

    param_beats = []
    latent_beats = []
    for f, result in zip(frames, results):
        for row in f.params:
            value = 0
            for lane, (c, m) in enumerate(row):
                value |= rm.param_word(c, m) << (16 * lane)
            param_beats.append(value)
        for row in result.latents:
            value = 0
            for lane, latent in enumerate(row):
                value |= (latent & 0xFF) << (8 * lane)
            latent_beats.append(value)
    stream_beats = [(tlast << 128) | data for f in frames for data, tlast in f.beats]

    header = [lanes, len(frames), len(param_beats), len(stream_beats), len(latent_beats),
              int(any(f.expect_error for f in frames))]
    for f in frames:
        header += [f.frame_symbols, len(f.beats), f.expect_error]

    write_hex(directory / "case.hex", name,
              "lanes, frames, parameter beats, stream beats, latent beats, frame error, "
              "then per frame: frame symbols, stream beats, frame error", header, 8)
    write_hex(directory / "table.hex", name, "CDF word at address {class, half}", rm.table_words(table), 64)
    write_hex(directory / "param.hex", name, "param_data per beat", param_beats, 4 * lanes)
    write_hex(directory / "stream.hex", name, "{tlast, stream_tdata} per beat", stream_beats, 33)
    write_hex(directory / "latent.hex", name, "expected latent_data per beat", latent_beats, 2 * lanes)
    return results


def summary_line(name, frames, results):
    steps = sum(f.frame_symbols for f in frames)
    beats = sum(len(f.beats) for f in frames)
    rates = ", ".join(f"{rm.rate_bits(f):.2f}" for f in frames)
    errors = "".join(str(f.expect_error) for f in frames)
    return f"{name:16s} frames {len(frames)}  steps {steps:5d}  beats {beats:4d}  bits/symbol {rates}  error {errors}"


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases")
    parser.add_argument("--output", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--lanes", type=int, default=rm.LANES)
    args = parser.parse_args()

    output = pathlib.Path(args.output)
    table, cases = build_cases(args.lanes)
    for name, frames in cases.items():
        results = write_case(output / name, name, table, frames, args.lanes)
        print(summary_line(name, frames, results))
        sys.stdout.flush()
    print(f"wrote {len(cases)} cases to {output}")


if __name__ == "__main__":
    main()
