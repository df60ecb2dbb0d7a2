#!/usr/bin/env python3
# Refill window cycle model

import argparse
import sys
from dataclasses import dataclass, field

import numpy as np

import rans_model as rm

WINDOW_SLOTS = 16
BUFFER_BEATS = 256
PARAM_ENTRIES = 4
OUTPUT_ENTRIES = 4
LOAD_STEPS = 2 * rm.SLOTS
DRAIN_STEPS = rm.SLOTS
LATENT_STAGE = 3


class RuleError(Exception):
    pass


@dataclass
class Step:
    kind: str = "idle"
    frame: int = -1
    index: int = -1
    params: list = None
    states: list = None
    results: list = None
    requests: list = None
    symbols: list = None
    latents: list = None
    words: list = None
    tags: list = None


@dataclass
class Links:
    """Valid and ready of the three links, per cycle. Each is a probability or a function of the cycle."""
    stream_valid: object = 1.0
    param_valid: object = 1.0
    latent_ready: object = 1.0

    def sample(self, rng, name, cycle):
        value = getattr(self, name)
        if callable(value):
            return bool(value(cycle))
        return value >= 1.0 or rng.random() < value


@dataclass
class Statistics:
    cycles: int = 0
    stall_cycles: dict = field(default_factory=lambda: {"window": 0, "param": 0, "output": 0, "any": 0})
    frame_stalls: list = field(default_factory=list)
    frame_first_latent: list = field(default_factory=list)
    frame_last_latent: list = field(default_factory=list)
    blocked_landings: int = 0
    released_landings: int = 0
    window_stall_rises: int = 0
    max_output_entries: int = 0


class Decoder:
    """Registers of the hub and the lanes, updated once per clock edge."""

    def __init__(self, table, lanes=rm.LANES, rules="decisions", transport=1, output_threshold=1):
        self.table = table
        self.mids = rm.midpoints(table)
        self.lanes = lanes
        self.rules = rules
        self.transport = transport
        self.output_threshold = output_threshold

        # Stream buffers
        self.write_buffer = 0
        self.write_count = 0
        self.handed = [False, False]
        self.buffer_count = [0, 0]
        self.buffer_data = [[None] * BUFFER_BEATS for _ in range(2)]
        self.read_buffer = 0
        self.read_pointer = 0
        self.read_valid = False

        # Beat register and window
        self.beat = None
        self.slots = [None] * WINDOW_SLOTS
        self.head = 0
        self.reserved = 0
        self.available = 0
        self.word_index = [None] * lanes

        # Parameter queue and output FIFO
        self.param_fifo = []
        self.delivery = None
        self.output_fifo = []
        self.in_flight = []

        # Frame control
        self.phase = "idle"
        self.issued = 0
        self.frame = -1
        self.frame_symbols = 0
        self.frame_lengths = []
        self.tlast_taken = False
        self.frame_errors = []
        self.zero_words = []

        # Stall source registers
        self.stall_window = False
        self.stall_param = False
        self.stall_output = False

        # Lanes
        self.p0_states = [0] * lanes
        self.pipe = [Step() for _ in range(10)]
        self.lane_tags = []
        self.lane_words = []

    # Combinational views

    def kind_at_p0(self):
        if self.phase == "load":
            return "load"
        if self.phase == "symbol":
            return "symbol"
        if self.phase == "drain":
            return "drain"
        return "idle"

    def stream_ready(self):
        return not self.handed[self.write_buffer]

    def param_ready(self):
        return len(self.param_fifo) < PARAM_ENTRIES

    def free_slots(self):
        return WINDOW_SLOTS - self.available - self.reserved

    # One clock edge

    def clock(self, stream_beat, param_beat, latent_ready, stats):
        stall = self.stall_window or self.stall_param or self.stall_output
        advance = not stall
        kind = self.kind_at_p0()
        events = {"stream": False, "param": False, "latent": None, "issued": False}

        # Count stall cycles
        if stall:
            stats.stall_cycles["any"] += 1
            for name, value in (("window", self.stall_window), ("param", self.stall_param),
                                ("output", self.stall_output)):
                if value:
                    stats.stall_cycles[name] += 1

        # Accept stream and parameter beats
        stream_accept = stream_beat is not None and self.stream_ready()
        param_accept = param_beat is not None and self.param_ready()

        # Pop the output FIFO
        latent_pop = None
        if self.output_fifo and latent_ready:
            latent_pop = self.output_fifo[0]

        # Reserve window words at P7
        p7 = self.pipe[7]
        requests = p7.requests if advance and p7.kind in ("load", "symbol") else [False] * self.lanes
        count = sum(requests)
        release = self.reserved if advance else 0
        free = self.free_slots()
        discarding = self.phase == "discard"
        land = (self.beat is not None and not discarding and free + release >= 8)
        if self.beat is not None and not discarding and free >= 8 - self.reserved and free < 8:
            if advance:
                stats.released_landings += 1
            else:
                stats.blocked_landings += 1
        if self.rules == "plan":
            usable = self.available
        else:
            usable = self.available + (8 if land else 0)

        tail = (self.head + self.reserved + self.available) % WINDOW_SLOTS
        new_slots = list(self.slots)
        if land:
            for w in range(8):
                slot = (tail + w) % WINDOW_SLOTS
                offset = (slot - self.head) % WINDOW_SLOTS
                if offset < self.reserved and not advance:
                    raise RuleError("landing on a reserved slot")
                if self.reserved <= offset < self.reserved + self.available:
                    raise RuleError("landing on an available slot")
                new_slots[slot] = self.beat["words"][w]

        self.trace = (f"A {self.available:2d} R {self.reserved:2d} F {free:2d} beat {int(self.beat is not None)} "
                      f"requests {count} land {int(land)} stall {int(self.stall_window)}{int(self.stall_param)}"
                      f"{int(self.stall_output)}")

        new_head = (self.head + release) % WINDOW_SLOTS
        new_index = list(self.word_index)
        if advance:
            position = 0
            for lane in range(self.lanes):
                if not requests[lane]:
                    new_index[lane] = None
                    continue
                if position < usable:
                    new_index[lane] = ("slot", (new_head + position) % WINDOW_SLOTS)
                    position += 1
                elif self.tlast_taken:
                    new_index[lane] = ("zero", None)
                    self.zero_words[self.frame] += 1
                else:
                    raise RuleError(f"P7 found {usable} words for {count} requests")
            taken = position
        else:
            taken = 0
        new_reserved = taken if advance else self.reserved
        new_available = self.available + (8 if land else 0) - taken
        if new_available < 0 or new_reserved + new_available > WINDOW_SLOTS:
            raise RuleError("window count out of range")

        # Select words at P8
        p8 = self.pipe[8]
        p8_words = None
        if advance and p8.kind in ("load", "symbol"):
            p8_words = []
            for lane in range(self.lanes):
                if not p8.requests[lane]:
                    p8_words.append(None)
                    continue
                entry = self.word_index[lane]
                if entry is None:
                    raise RuleError("request without a word index")
                if entry[0] == "zero":
                    p8_words.append((0, None))
                else:
                    word = self.slots[entry[1]]
                    if word is None:
                        raise RuleError("word index on an empty slot")
                    p8_words.append(word)

        # Beat register and stream buffer read
        take = self.read_valid and (self.beat is None or land or discarding)
        new_beat = self.beat
        if land or discarding:
            new_beat = None
        new_tlast = self.tlast_taken
        read_buffer, read_pointer = self.read_buffer, self.read_pointer
        handed = list(self.handed)
        if take:
            data, tlast, frame_id, beat_id = self.buffer_data[read_buffer][read_pointer]
            words = [((data >> (16 * w)) & 0xFFFF, (frame_id, 8 * beat_id + w)) for w in range(8)]
            new_beat = {"words": words, "tlast": tlast}
            if discarding:
                new_beat = None
            if tlast:
                new_tlast = True
            if read_pointer == self.buffer_count[read_buffer] - 1:
                handed[read_buffer] = False
                read_buffer ^= 1
                read_pointer = 0
            else:
                read_pointer += 1
        hold_read = new_tlast and self.phase != "idle"
        if take or not self.read_valid:
            new_read_valid = (self.handed[read_buffer] and read_pointer < self.buffer_count[read_buffer]
                              and not hold_read)
        else:
            new_read_valid = True

        # Write the stream buffer
        write_buffer, write_count = self.write_buffer, self.write_count
        if stream_accept:
            data, tlast, frame_id, beat_id = stream_beat
            self.buffer_data[write_buffer][write_count] = stream_beat
            write_count += 1
            if write_count == BUFFER_BEATS or tlast:
                handed[write_buffer] = True
                self.buffer_count[write_buffer] = write_count
                write_buffer ^= 1
                write_count = 0
            events["stream"] = True

        # Parameter queue and delivery register
        consume = advance and kind == "symbol"
        new_delivery = self.delivery
        new_param_fifo = list(self.param_fifo)
        if self.delivery is None or consume:
            new_delivery = new_param_fifo.pop(0) if new_param_fifo else None
        if param_accept:
            new_param_fifo.append(param_beat)
            events["param"] = True
        if consume and self.delivery is None:
            raise RuleError("symbol step without a parameter set")

        # Lane pipeline
        new_pipe = list(self.pipe)
        new_p0 = list(self.p0_states)
        if advance:
            step = self.issue(kind)
            events["issued"] = kind != "idle"
            merged = self.merge(self.pipe[9])
            for i in range(9, 1, -1):
                new_pipe[i] = self.pipe[i - 1]
            new_pipe[1] = step
            if p8_words is not None:
                new_pipe[9].words = p8_words
            new_p0 = merged

        # Output FIFO write after the transport stages
        new_output = list(self.output_fifo)
        if latent_pop is not None:
            new_output.pop(0)
            events["latent"] = latent_pop
        for entry in self.in_flight:
            entry[0] -= 1
        while self.in_flight and self.in_flight[0][0] <= 0:
            new_output.append(self.in_flight.pop(0)[1])

        # Send the latent of the step leaving P3
        if advance and self.pipe[LATENT_STAGE].kind == "symbol":
            self.in_flight.append([self.transport, self.pipe[LATENT_STAGE]])
        if len(new_output) > OUTPUT_ENTRIES:
            raise RuleError("output FIFO overflow")
        stats.max_output_entries = max(stats.max_output_entries, len(new_output))

        # Frame control
        new_phase, new_issued = self.phase, self.issued
        if advance and kind != "idle":
            new_issued += 1
            if self.phase == "load" and new_issued == LOAD_STEPS:
                new_phase, new_issued = ("symbol", 0) if self.frame_symbols else ("drain", 0)
            elif self.phase == "symbol" and new_issued == self.frame_symbols:
                new_phase, new_issued = "drain", 0
            elif self.phase == "drain" and new_issued == DRAIN_STEPS:
                new_phase, new_issued = "discard", 0

        # Empty the window for the discard
        if new_phase == "discard":
            if new_reserved:
                raise RuleError("reserved words at frame end")
            new_slots = [None] * WINDOW_SLOTS
            new_head, new_reserved, new_available = 0, 0, 0
            if self.phase == "discard" and self.tlast_taken:
                new_phase = "idle"
                new_beat = None
                new_tlast = False

        # Start the next frame
        start = (self.phase == "idle" and self.frame + 1 < len(self.frame_lengths)
                 and (self.handed[self.read_buffer] or self.beat is not None or self.available))
        if start:
            self.frame += 1
            self.frame_symbols = self.frame_lengths[self.frame]
            new_phase, new_issued = "load", 0

        # Commit registers
        self.slots, self.head, self.reserved, self.available = new_slots, new_head, new_reserved, new_available
        self.word_index = new_index
        self.beat, self.tlast_taken = new_beat, new_tlast
        self.read_buffer, self.read_pointer, self.read_valid = read_buffer, read_pointer, new_read_valid
        self.handed = handed
        self.write_buffer, self.write_count = write_buffer, write_count
        self.delivery, self.param_fifo = new_delivery, new_param_fifo
        self.output_fifo = new_output
        self.pipe, self.p0_states = new_pipe, new_p0
        self.phase, self.issued = new_phase, new_issued

        # Compute the stall sources for the next cycle
        active = self.phase in ("load", "symbol", "drain")
        if self.rules == "plan":
            words = self.available
        else:
            words = self.available + (8 if self.beat is not None else 0)
        stall_window = active and not self.tlast_taken and words < 8
        if stall_window and not self.stall_window:
            stats.window_stall_rises += 1
        self.stall_window = stall_window
        self.stall_param = self.kind_at_p0() == "symbol" and self.delivery is None
        self.stall_output = OUTPUT_ENTRIES - len(self.output_fifo) <= self.output_threshold
        return events

    def issue(self, kind):
        """Build the step that leaves P0 at this edge."""
        states = list(self.p0_states)
        step = Step(kind=kind, frame=self.frame, index=self.issued, states=states)
        if kind == "symbol":
            step.params = [rm.split_param(w) for w in self.delivery]
            step.symbols, step.results, step.latents = [], [], []
            for lane in range(self.lanes):
                cls, mean = step.params[lane]
                symbol, result = rm.decode_symbol(self.table.bounds[cls], self.mids[cls], states[lane])
                step.symbols.append(symbol)
                step.results.append(result)
                step.latents.append(rm.latent_value(symbol, mean))
            step.requests = [r < rm.STATE_LOW for r in step.results]
        elif kind == "load":
            step.results = states
            step.requests = [True] * self.lanes
        else:
            if kind == "drain" and any(s != rm.STATE_LOW for s in states):
                self.frame_errors[self.frame] = True
            step.results = states
            step.requests = [False] * self.lanes
        return step

    def merge(self, step):
        """State update at P9."""
        if step.kind not in ("load", "symbol"):
            return list(step.states) if step.states is not None else [0] * self.lanes
        out = []
        for lane in range(self.lanes):
            result = step.results[lane]
            if step.requests[lane]:
                value, tag = step.words[lane]
                self.lane_words[step.frame][lane].append(value)
                self.lane_tags[step.frame].append(tag)
                result = ((result << 16) | value) & 0xFFFFFFFF
            out.append(result)
        return out


# Runs

@dataclass
class RunResult:
    name: str
    cycles: int
    latents_ok: bool
    words_ok: bool
    errors_ok: bool
    frames: int
    stall_cycles: dict
    frame_stall_cycles: list
    latents_per_cycle: list
    bits_per_symbol: list
    blocked_landings: int
    released_landings: int
    max_output_entries: int
    failure: str = ""


def run(name, table, frames, links=None, seed=0, rules="decisions", transport=1, output_threshold=1,
        watchdog=400, max_cycles=None, lanes=rm.LANES, quiet=False, trace=None):
    links = links or Links()
    rng = np.random.default_rng(seed)
    decoder = Decoder(table, lanes, rules, transport, output_threshold)
    decoder.frame_lengths = [f.frame_symbols for f in frames]
    decoder.frame_errors = [False] * len(frames)
    decoder.zero_words = [0] * len(frames)
    decoder.lane_words = [[[] for _ in range(lanes)] for _ in frames]
    decoder.lane_tags = [[] for _ in frames]
    references = [rm.decode(table, f.params, f.beats, lanes) for f in frames]

    # Build the three sources
    stream = [(data, tlast, fi, bi) for fi, f in enumerate(frames) for bi, (data, tlast) in enumerate(f.beats)]
    params = [[rm.param_word(c, m) for c, m in row] for f in frames for row in f.params]
    expected = [(fi, row) for fi, r in enumerate(references) for row in r.latents]
    stats = Statistics()
    stats.frame_first_latent = [None] * len(frames)
    stats.frame_last_latent = [None] * len(frames)
    stats.frame_stalls = [0] * len(frames)
    stream_next = param_next = latent_next = 0
    idle_cycles = 0
    failure = ""
    latents_ok = True
    max_cycles = max_cycles or 50 * (len(stream) + len(params)) + 10000
    cycle = 0

    while latent_next < len(expected) or decoder.frame < len(frames) - 1 or decoder.phase != "idle":
        stream_beat = stream[stream_next] if (stream_next < len(stream)
                                              and links.sample(rng, "stream_valid", cycle)) else None
        param_beat = params[param_next] if (param_next < len(params)
                                            and links.sample(rng, "param_valid", cycle)) else None
        ready = links.sample(rng, "latent_ready", cycle)
        stalled = decoder.stall_window or decoder.stall_param or decoder.stall_output
        try:
            events = decoder.clock(stream_beat, param_beat, ready, stats)
        except RuleError as error:
            failure = f"cycle {cycle}: {error}"
            break
        if trace and trace[0] <= cycle <= trace[1]:
            print(f"   cycle {cycle:4d} {decoder.trace}")
        stream_next += events["stream"]
        param_next += events["param"]

        # Check each latent beat
        if events["latent"] is not None:
            step = events["latent"]
            frame_id, row = expected[latent_next]
            if step.frame != frame_id or step.latents != row:
                latents_ok = False
                failure = failure or f"cycle {cycle}: latent beat {latent_next} differs"
            if stats.frame_first_latent[frame_id] is None:
                stats.frame_first_latent[frame_id] = cycle
            stats.frame_last_latent[frame_id] = cycle
            latent_next += 1

        # Count stalls between a frame's first and last latent
        current = expected[latent_next][0] if latent_next < len(expected) else None
        if (stalled and current is not None and stats.frame_first_latent[current] is not None):
            stats.frame_stalls[current] += 1

        # Watchdog on progress
        if events["latent"] is not None or events["issued"] or events["stream"] or events["param"]:
            idle_cycles = 0
        else:
            idle_cycles += 1
        if idle_cycles > watchdog:
            failure = f"cycle {cycle}: no progress for {watchdog} cycles (deadlock)"
            break
        cycle += 1
        if cycle > max_cycles:
            failure = f"cycle {cycle}: cycle limit"
            break
    stats.cycles = cycle

    # Compare words, order and frame errors with the reference
    words_ok = True
    errors_ok = True
    for fi, (frame, reference) in enumerate(zip(frames, references)):
        if decoder.lane_words[fi] != reference.lane_words:
            words_ok = False
        tags = decoder.lane_tags[fi]
        if [t for t in tags if t is not None] != [(fi, i) for i in range(min(len(rm.beat_words(frame.beats)),
                                                                          reference.words_read))]:
            words_ok = False
        if fi <= decoder.frame:
            seen = decoder.frame_errors[fi] or decoder.zero_words[fi] > 0
            if bool(seen) != bool(reference.frame_error):
                errors_ok = False
    if failure:
        words_ok = words_ok and not failure

    rates = []
    for fi in range(len(frames)):
        first, last = stats.frame_first_latent[fi], stats.frame_last_latent[fi]
        if first is None:
            rates.append(0.0)
        else:
            rates.append(frames[fi].frame_symbols * lanes / (last - first + 1))
    result = RunResult(name, cycle, latents_ok and not failure, words_ok, errors_ok, len(frames),
                       dict(stats.stall_cycles), list(stats.frame_stalls), rates,
                       [rm.rate_bits(f) for f in frames], stats.blocked_landings, stats.released_landings,
                       stats.max_output_entries, failure)
    if not quiet:
        report(result)
    return result


def report(result):
    status = "ok" if (result.latents_ok and result.words_ok and result.errors_ok and not result.failure) else "FAIL"
    rate = ", ".join(f"{r:.2f}" for r in result.bits_per_symbol)
    lpc = "-" if result.failure else ", ".join(f"{r:.3f}" for r in result.latents_per_cycle)
    print(f"{result.name:28s} {status:4s} cycles {result.cycles:6d}  bits/symbol {rate}  "
          f"stalls {result.stall_cycles['any']} (window {result.stall_cycles['window']}, "
          f"param {result.stall_cycles['param']}, output {result.stall_cycles['output']})  "
          f"in frame {sum(result.frame_stall_cycles)}  latents/cycle {lpc}"
          + (f"  [{result.failure}]" if result.failure else ""))
    sys.stdout.flush()


# Experiments

RATE_POINTS = [
    ("1 bit", range(7, 10), 1.0),
    ("2 bits", range(12, 15), 1.0),
    ("3 bits", range(17, 20), 1.0),
    ("4 bits", range(22, 24), 1.0),
    ("5 bits", range(26, 29), 1.0),
    ("6 bits", range(16, 23), 2.5),
]

THROTTLES = [
    ("all links 0.5", Links(0.5, 0.5, 0.5)),
    ("stream 0.2", Links(0.2, 1.0, 1.0)),
    ("param 0.3", Links(1.0, 0.3, 1.0)),
    ("latent 0.3", Links(1.0, 1.0, 0.3)),
    ("all links 0.98", Links(0.98, 0.98, 0.98)),
]


def rate_frames(table, seed, steps, classes, spread, count=1):
    import make_cases
    rng = np.random.default_rng(seed)
    return [make_cases.plain_frame(rng, table, steps, classes, spread) for _ in range(count)]


def burst_run_frame(table):
    import make_cases
    rng = np.random.default_rng(7)
    return make_cases.burst_frame(rng, table, 160, [(40, 4, [0, 1, 2]), (80, 4, [0, 1, 2]),
                                                    (120, 4, [0, 1, 2, 3, 4, 5, 6, 7])])


def ready_drop(first, length):
    return lambda cycle: not (first <= cycle < first + length)


def valid_drop(first, length):
    return lambda cycle: not (first <= cycle < first + length)


def main():
    parser = argparse.ArgumentParser(description="Run the refill window cycle model")
    parser.add_argument("--steps", type=int, default=3000)
    parser.add_argument("--seeds", type=int, default=3)
    args = parser.parse_args()
    table = rm.make_table(tail_cut=8.0)
    failures = 0

    def check(result):
        nonlocal failures
        if result.failure or not (result.latents_ok and result.words_ok and result.errors_ok):
            failures += 1
        return result

    # Rate sweep without throttling
    print("== unthrottled, one frame per run")
    for label, classes, spread in RATE_POINTS:
        for seed in range(args.seeds):
            frames = rate_frames(table, 1000 + seed, args.steps, classes, spread)
            check(run(f"{label} seed {seed}", table, frames))
    worst = [make_worst(table, args.steps)]
    check(run("16 bits (every lane refills)", table, worst))

    print("== unthrottled, four frames back to back")
    for label, classes, spread in RATE_POINTS:
        frames = rate_frames(table, 2000, args.steps // 4, classes, spread, count=4)
        check(run(f"{label} x4", table, frames))

    # Rate sweep with throttling
    for name, links in THROTTLES:
        print(f"== throttled, {name}")
        for label, classes, spread in RATE_POINTS:
            for seed in range(args.seeds):
                frames = rate_frames(table, 3000 + seed, args.steps, classes, spread)
                check(run(f"{label} seed {seed}", table, frames, links, seed=seed))
        check(run("16 bits", table, worst, links, seed=0))

    # Testbench cases
    import make_cases
    print("== testbench cases, unthrottled and with all links at 0.5")
    _, cases = make_cases.build_cases()
    for name, frames in cases.items():
        check(run(name, table, frames))
        check(run(f"{name} throttled", table, frames, Links(0.5, 0.5, 0.5), seed=11))

    # Window burst, decisions against the plan's rules
    print("== window burst: full window, then refills of 3 lanes for 4 steps")
    burst = [burst_run_frame(table)]
    check(run("burst, window rules", table, burst))
    plan = run("burst, plan rules", table, burst, rules="plan", watchdog=100)
    print(f"   plan rules: {plan.failure or 'no failure'}")

    # Output and parameter stalls placed on every cycle of the burst frame
    print("== burst with an output stall or a parameter stall at every cycle")
    swept = blocked = released = bad = 0
    for first in range(0, 240):
        for length in (1, 2, 3, 4, 6, 8, 12):
            for links in (Links(1.0, 1.0, ready_drop(first, length)), Links(1.0, valid_drop(first, length), 1.0)):
                result = run("sweep", table, burst, links, quiet=True)
                swept += 1
                blocked += result.blocked_landings
                released += result.released_landings
                if result.failure or not (result.latents_ok and result.words_ok):
                    bad += 1
                    print(f"   fail at cycle {first} length {length}: {result.failure}")
    failures += bad
    print(f"   {swept} runs, {bad} failed, landings blocked by a stall {blocked}, landings on released slots {released}")

    # Show one stall on the landing edge of the burst
    print("== burst with the output stall on the landing edge")
    for first in range(80, 100):
        links = Links(1.0, 1.0, ready_drop(first, 3))
        result = run("probe", table, burst, links, quiet=True)
        if result.blocked_landings:
            check(run(f"latent_ready low at {first} for 3", table, burst, links, trace=(94, 104)))
            break

    # Latent transport depth against the output stall threshold
    print("== output FIFO: transport stages against the stall threshold")
    frames = rate_frames(table, 4000, 600, range(17, 20), 1.0)
    for transport, threshold in ((1, 1), (2, 1), (2, 2), (3, 2), (3, 3)):
        result = run(f"transport {transport}, stall at free <= {threshold}", table, frames,
                     Links(1.0, 1.0, 0.3), seed=5, transport=transport, output_threshold=threshold)
        if transport <= threshold:
            check(result)

    print(f"== {failures} failing runs")
    return 1 if failures else 0


def make_worst(table, steps):
    import make_cases
    return make_cases.worst_frame(np.random.default_rng(9), table, steps)


if __name__ == "__main__":
    sys.exit(main())
