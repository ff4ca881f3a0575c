#!/usr/bin/env python3
"""Writes the testbench vectors of every run into tests/cases."""

import argparse
import copy
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pea_model import (  # noqa: E402
    CAPTURE_CYCLES, CAPTURE_LOAD_EDGES, CHAIN, PES, RING_BITS, RING_MASK, RX_BROADCAST,
    RX_EAST, RX_NORTH, RX_SOUTH, RX_WEST, SEND_SAMPLE, SEND_SUM, SOURCE_ACC,
    SOURCE_BROADCAST, SOURCE_SWITCH, SOURCE_ZERO, Config, PeaModel, RingStage, cload_word,
    cstream_word, join_complex, mac_word, neighbour, nop_word, round_saturate, split_complex)

# record kinds, shared with tb/pea_tb.sv
END = 0x00
HEADER = 0x01
BEAT = 0x10
OP = 0x20
SHIFT = 0x30
SHIFT_PART = 0x31
UPDATE = 0x32
SETTLE = 0x33
CAPTURE = 0x34
READ = 0x35
READ_WORD = 0x36
WAIT_EDGE = 0x37
CHAIN_ON = 0x38
CHAIN_CHECK = 0x39
WAIT_OPS = 0x40
WAIT_BEATS = 0x41
WAIT_MARK = 0x42
MARK = 0x43
DELAY = 0x44
DELAY_CLK = 0x45
PHASE = 0x46
FIGURE = 0x47
OUTPUT_HOLD = 0x48
READ_AFTER = 0x49
BEAT_AFTER = 0x4A
CORE_ASSERT = 0x50
CORE_RELEASE = 0x51
RING_ASSERT = 0x52
RING_RELEASE = 0x53
RESET_AT = 0x54
EXP_BEAT = 0x60
EXP_RESET = 0x61
EXP_CHOICE = 0x62
EXP_MEASURE = 0x63
EXP_SWITCH = 0x64
EXP_OUTCOME = 0x65

MAGIC = 0x50454131
SCRIPTS = ("stream", "ops", "ring", "expect")
STREAM, OPS, RING = 0, 1, 2

# run flags
OP_GAPS = 1
STREAM_GAPS = 2
OUTPUT_STALLS = 4

FIGURE_POWER_FROM = 0
FIGURE_POWER_TO = 1

# what an expected beat shows, named by the bench when it differs
NOTE_LATE_CLOAD = 1
NOTE_RESET_TRANSFER = 2
NOTE_EARLIER_WORD = 3

SETTLE_RING_CYCLES = 20
RING_PERIOD_IN_CLK = 40.0 / 6.51


# one hex line a record: kind in bits 79:72, aux in 71:64, data in 63:0
def record(kind, aux=0, data=0):
    return (kind << 72) | ((aux & 0xFF) << 64) | (data & ((1 << 64) - 1))


class Scenario:
    """Builds the four scripts of one run and keeps the model in step with them."""

    def __init__(self, name, seed, flags=0):
        self.name = name
        self.rng = random.Random(seed)
        self.flags = flags
        self.model = PeaModel()
        self.alternative = None
        self.scripts = {script: [] for script in SCRIPTS}
        self.ops = 0
        self.beats = 0
        self.block_started = 0
        self.ring_marks = 0
        self.ring_word = 0
        self.choice = None
        self.measure_from = None
        self.result_counts = {}
        self.read_outcomes = None
        self.cycles = 2000

    def add(self, script, kind, aux=0, data=0):
        self.scripts[script].append(record(kind, aux, data))

    def models(self):
        return [self.model] + ([self.alternative] if self.alternative else [])

    # expected beats
    def expect(self, beats, alternative_beats=None):
        if self.choice is not None:
            self.choice[0].extend(beats)
            self.choice[1].extend(alternative_beats)
            return
        expect = self.scripts["expect"]
        for data, last, count in beats:
            if self.measure_from == "next":
                self.measure_from = len(expect)
            self.result_counts[len(expect)] = count
            expect.append(record(EXP_BEAT, int(last), data))

    def note(self, code, beats=1):
        """Tags the last expected beats for the bench's failure message."""
        expect = self.scripts["expect"]
        for index in range(len(expect) - beats, len(expect)):
            expect[index] |= code << 67

    def measure_start(self):
        self.measure_from = "next"

    def measure_end(self, cycles_per_output):
        """Marks the window between two beats over which the bench times the results."""
        expect = self.scripts["expect"]
        start = self.measure_from
        end = len(expect) - 1
        if not isinstance(start, int) or end <= start:
            raise ValueError("measurement window holds no beats")
        results = sum(self.result_counts[index] for index in range(start + 1, end + 1))
        expect[start] |= 2 << 64
        expect[end] |= 4 << 64
        expect.insert(start, record(EXP_MEASURE, 0, results | (cycles_per_output << 32)))
        self.measure_from = None

    # operations
    def op(self, word):
        self.add("ops", OP, 0, word)
        self.ops += 1
        self.cycles += 1
        beats = self.model.operation(word)
        alternative = self.alternative.operation(word) if self.alternative else None
        self.expect(beats, alternative)

    def ops_delay(self, cycles):
        self.add("ops", DELAY, 0, cycles)
        self.cycles += cycles

    def figure(self, which):
        self.add("ops", FIGURE, which)

    # stream
    def beat_records(self, beats, user, last, coefficient, noisy_user, beat_delay, pause_at):
        for index, beat in enumerate(beats):
            if pause_at is not None and index == pause_at:
                self.add("stream", WAIT_MARK, RING, self.ring_marks + 1)
            if index == 0:
                tuser = user
            else:
                tuser = self.rng.randrange(2) if noisy_user else user
            aux = int(last and index == len(beats) - 1) | (tuser << 1)
            aux |= (int(coefficient) << 2) | (int(index == 0) << 3)
            self.add("stream", BEAT, aux, beat)
            if beat_delay:
                self.add("stream", DELAY, 0, beat_delay)
        self.block_started = self.beats + 1
        self.beats += len(beats)
        self.cycles += len(beats) * (1 + beat_delay + int(coefficient))

    def sample_block(self, beats, last=True, noisy_user=False, beat_delay=0, pause_at=None):
        limit = 1024 if self.model.config.distribution else 256
        if not (last or len(beats) == limit) or len(beats) > limit:
            raise ValueError("sample block does not end where the array ends it")
        self.add("stream", WAIT_MARK, RING, self.ring_marks)
        self.beat_records(beats, 0, last, False, noisy_user, beat_delay, pause_at)
        for model in self.models():
            model.sample_block(beats)

    def cstream(self, beats, last=True, block_first=False, noisy_user=False, index=None):
        """A coefficient block with its CSTREAM, or matching the CSTREAM at index."""
        limit = 512 if self.model.config.distribution else 128
        if not (last or len(beats) == limit) or len(beats) > limit:
            raise ValueError("coefficient block does not end where the array ends it")
        # the block must not overwrite the bank under loads issued before its CSTREAM
        self.add("stream", WAIT_OPS, 0, self.ops if index is None else index)
        self.add("stream", WAIT_MARK, RING, self.ring_marks)
        self.beat_records(beats, 1, last, True, noisy_user, 0, None)
        if index is None and block_first:
            self.add("ops", WAIT_BEATS, 0, self.beats)
        if index is not None or block_first:
            for model in self.models():
                model.coef_block(beats)
        if index is None:
            self.op(cstream_word())
        if index is None and not block_first:
            for model in self.models():
                model.coef_block(beats)

    def stream_delay(self, cycles):
        self.add("stream", DELAY, 0, cycles)

    # ring
    def ring_shift(self, config, pad=0, bits=None):
        word = config.encode() if isinstance(config, Config) else config
        if bits is None:
            self.add("ring", SHIFT, pad, word)
            self.ring_word = word
        else:
            self.add("ring", SHIFT_PART, bits, word)
            self.ring_word = None
        self.cycles += int((45 + pad) * RING_PERIOD_IN_CLK)

    def ring_apply(self, after_beats=None, check_fall=True, settle=SETTLE_RING_CYCLES,
                   double=False):
        if self.ring_word is None:
            raise ValueError("shift register content unknown")
        self.add("ring", WAIT_OPS, 0, self.ops)
        self.add("ring", WAIT_BEATS, 0, self.block_started if after_beats is None else after_beats)
        self.add("ring", UPDATE)
        if double:
            self.add("ring", UPDATE)
        self.add("ring", SETTLE, int(check_fall), settle)
        self.ring_mark()
        self.join()
        self.model.set_config(self.ring_word)

    def ring_mark(self):
        self.add("ring", MARK)
        self.ring_marks += 1
        self.add("ops", WAIT_MARK, RING, self.ring_marks)
        self.cycles += int(SETTLE_RING_CYCLES * RING_PERIOD_IN_CLK) + 20

    def ring_update(self, config, after_beats=None):
        self.ring_shift(config)
        self.ring_apply(after_beats)

    def ring_reset(self, hold=3):
        self.add("ring", RING_ASSERT)
        self.add("ring", DELAY, 0, hold)
        self.add("ring", RING_RELEASE)
        self.ring_word = None

    # a configuration that may or may not have been taken
    def fork(self, new_word):
        self.alternative = copy.deepcopy(self.model)
        self.alternative.set_config(new_word)
        self.choice = ([], [])

    def join(self):
        if self.alternative is None:
            return
        if self.model.state() != self.alternative.state():
            raise ValueError("the two configurations leave different array state")
        old, new = self.choice
        self.choice = None
        self.alternative = None
        if not old or not new or old[0][0] == new[0][0]:
            raise ValueError("the two outcomes cannot be told apart by their first beat")
        expect = self.scripts["expect"]
        expect.append(record(EXP_CHOICE, 0, len(old) | (len(new) << 32)))
        for data, last, _ in old + new:
            expect.append(record(EXP_BEAT, int(last), data))

    def update_in_traffic(self, config, words, lead=8, after=()):
        """A ring update taken while the operation port keeps accepting the words.

        The bench notes how many operations were accepted when op_ready fell, and the
        outputs must match the model with the new word taking effect right there.
        The words in after follow under the new word in every outcome.
        """
        new = config.encode()
        base = self.ops
        self.ring_shift(new)
        self.add("ring", MARK)
        self.ring_marks += 1
        self.add("ops", WAIT_MARK, RING, self.ring_marks)
        self.add("ring", WAIT_OPS, 0, base + lead)
        self.add("ring", WAIT_BEATS, 0, self.block_started)
        self.add("ring", UPDATE, 2)
        self.add("ring", SETTLE, 1, SETTLE_RING_CYCLES)
        self.add("ring", MARK)
        self.ring_marks += 1
        outcomes = []
        for boundary in range(len(words) + 1):
            model = copy.deepcopy(self.model)
            beats = []
            for index, word in enumerate(words):
                if index == boundary:
                    model.set_config(new)
                beats.extend(model.operation(word))
            model.set_config(new)
            for word in after:
                beats.extend(model.operation(word))
            if model.pending is not None:
                raise ValueError("the outcomes must end on a whole beat")
            outcomes.append((beats, model))
        if any(model.state() != outcomes[0][1].state() for _, model in outcomes):
            raise ValueError("the outcomes leave different array state")
        self.model = outcomes[0][1]
        for word in list(words) + list(after):
            self.add("ops", OP, 0, word)
            self.ops += 1
        expect = self.scripts["expect"]
        expect.append(record(EXP_SWITCH, 0, base | (len(outcomes) << 32)))
        for beats, _ in outcomes:
            expect.append(record(EXP_OUTCOME, 0, len(beats)))
            for data, last, _ in beats:
                expect.append(record(EXP_BEAT, int(last), data))
        self.cycles += len(words) + int(60 * RING_PERIOD_IN_CLK)

    # resets of the clk domain
    def core_reset(self, after_ops, after_beats, delay_clk, hold_clk=12, update_first=False,
                   strict=False, bound_ready=True, keep_windows=False, uncertain_from=None):
        self.add("ring", WAIT_OPS, 0, after_ops)
        self.add("ring", WAIT_BEATS, 0, after_beats)
        if update_first:
            self.add("ring", UPDATE)
        self.add("ring", DELAY_CLK, 0, delay_clk)
        self.add("ring", CORE_ASSERT)
        self.add("ring", DELAY_CLK, 0, hold_clk)
        self.add("ring", CORE_RELEASE)
        self.add("ops", PHASE, int(not bound_ready))
        self.add("stream", PHASE)
        self.scripts["expect"].append(record(EXP_RESET, int(strict)))
        self.model.reset(keep_windows=keep_windows, uncertain_from=uncertain_from)
        if not strict:
            self.model.forget_sample_banks()
        self.ops = 0
        self.beats = 0
        self.block_started = 0
        self.cycles += hold_clk + delay_clk + 20

    # capture of release 1.2
    def capture(self, words=None, bit=0, window=None, timed=False, wait=True):
        """A capture edge, then the host's window program on the edges after it.

        words are the configurations that the capture may load, the model's active one
        by default. The register's possible contents are kept for the next read.
        """
        window = window or {}
        if words is None:
            words = [self.model.capture()]
        # the earlier contents matter only to shifts before the load and to the timing
        if self.ring_word is None and (timed or any(shift for shift, _, _ in window.values())):
            raise ValueError("shift register content unknown before a capture")
        stage = RingStage(register=self.ring_word or 0)
        outcomes = []
        for word in words:
            for outcome in stage.capture(word, window):
                if outcome not in outcomes:
                    outcomes.append(outcome)
        length = max(window, default=0)
        program = 0
        for cycle, (shift, update, bit_in) in window.items():
            program |= (shift | (update << 1) | (bit_in << 2)) << (3 * (cycle - 1))
        loaded = {word >> (RING_BITS - 1) for word in words}
        if timed and (window or len(loaded) != 1 or stage.out() in loaded):
            raise ValueError("a timed capture needs a quiet window and a change of bit 44")
        aux = bit | (int(timed) << 1) | (min(loaded) << 2)
        self.add("ring", CAPTURE, aux, program | (length << 48))
        if wait:
            self.add("ring", WAIT_EDGE, 0, CAPTURE_CYCLES)
        self.ring_word = None
        self.read_outcomes = outcomes
        self.cycles += int((CAPTURE_CYCLES + 2) * RING_PERIOD_IN_CLK)

    def read(self, word, outcomes=None):
        """45 shifts that read the shift register and leave word in it."""
        outcomes = self.read_outcomes if outcomes is None else outcomes
        self.add("ring", READ, len(outcomes), word)
        for outcome in outcomes:
            self.add("ring", READ_WORD, 0, outcome)
        self.ring_word = word
        self.read_outcomes = None
        self.cycles += int((RING_BITS + 2) * RING_PERIOD_IN_CLK)

    def reset_at(self, ring, edges, ring_edges=False):
        """Asserts rst_n or rst_ring_n after this many clk (or clk_ring) edges, 1 ns on."""
        self.add("ring", RESET_AT, int(ring) | (int(ring_edges) << 1), edges)

    def core_reset_phase(self, bound_ready=True, strict=False, keep_windows=False):
        """Moves the other scripts on at a reset of the clk domain with the port idle."""
        self.add("ops", PHASE, int(not bound_ready))
        self.add("stream", PHASE)
        self.scripts["expect"].append(record(EXP_RESET, int(strict)))
        self.model.reset(keep_windows=keep_windows)
        self.model.forget_sample_banks()
        self.ops = 0
        self.beats = 0
        self.block_started = 0

    def write(self, folder):
        transfers = sum(1 for script in ("ops", "stream") for value in self.scripts[script]
                        if value >> 72 in (OP, BEAT))
        watchdog = 3 * self.cycles + 4 * transfers + 20000
        for script in SCRIPTS:
            header = record(HEADER, SCRIPTS.index(script),
                            MAGIC | (self.flags << 32) | (((watchdog >> 10) + 1) << 48))
            path = os.path.join(folder, "%s_%s.hex" % (self.name, script))
            with open(path, "w") as handle:
                handle.write("// generated by model/gen_cases.py\n")
                for value in [header] + self.scripts[script] + [record(END)]:
                    handle.write("%020x\n" % value)


# data
def random_word(rng, scale=1.0):
    limit = int(32767 * scale)
    return join_complex(rng.randint(-limit - 1, limit), rng.randint(-limit - 1, limit))


def corner_word(rng):
    values = [-32768, -32767, -1, 0, 1, 32767, 16384, -16384]
    return join_complex(rng.choice(values), rng.choice(values))


def beats_of(samples):
    if len(samples) % 2:
        samples = samples + [0]
    return [samples[2 * i] | (samples[2 * i + 1] << 32) for i in range(len(samples) // 2)]


def random_beats(rng, count, corners=0.0):
    beats = []
    for _ in range(count):
        halves = [corner_word(rng) if rng.random() < corners else random_word(rng) for _ in range(2)]
        beats.append(halves[0] | (halves[1] << 32))
    return beats


def negate(word):
    real, imag = split_complex(word)
    return join_complex(max(-32768, min(32767, -real)), max(-32768, min(32767, -imag)))


# configurations
def chain_sources(ring=False):
    sources = [0] * PES
    sources[0] = RX_SOUTH if ring else RX_NORTH
    for pe in (1, 2, 3):
        sources[pe] = RX_WEST
    sources[7] = RX_NORTH
    for pe in (6, 5, 4):
        sources[pe] = RX_EAST
    return sources


def rows_sources(row0, row1):
    return [row0] * 4 + [row1] * 4


def load_files(scenario, files, last=True):
    """Loads per-PE coefficient files through one coefficient block."""
    if scenario.model.config.distribution != 1:
        raise ValueError("per-PE coefficients need distribution 1")
    words = [[0] * 16 for _ in range(4)]
    for pe, entries in files.items():
        row, column = divmod(pe, 4)
        for entry, word in enumerate(entries):
            words[column][8 * row + entry] = word
    beats = []
    for pair in range(8):
        for column in range(4):
            beats.append(words[column][2 * pair] | (words[column][2 * pair + 1] << 32))
    scenario.cstream(beats, last=last)
    depth = max(len(entries) for entries in files.values())
    rows = {pe // 4 for pe in files}
    for entry in range(depth):
        for row in sorted(rows):
            scenario.op(cload_word(8 * row + entry, entry, 1 << row))


def fir_files(rng, taps, chain_length, scale):
    files = {}
    for position in range(chain_length):
        files[CHAIN[position]] = [random_word(rng, scale) for _ in range(taps)]
    return files


def run_fir(scenario, taps, samples, block_samples, emit_from, packets, chain_length, files,
            first_block_limit=False, beat_delay=0, noisy_user=False, measure=None,
            power_window=None, check=True):
    """Systolic FIR over the samples, with the blocks written as banks come free."""
    blocks = []
    for start in range(0, len(samples), block_samples):
        chunk = beats_of(samples[start:start + block_samples])
        limited = first_block_limit and not blocks and len(chunk) == 256
        blocks.append((chunk, not limited))
    model = scenario.model

    def feed_blocks():
        while blocks and not model.bank_full[model.write_bank]:
            chunk, last = blocks.pop(0)
            scenario.sample_block(chunk, last=last, noisy_user=noisy_user, beat_delay=beat_delay)

    feed_blocks()
    emitted_before = len(model.emitted)
    ends = set()
    total = 0
    for length in packets:
        total += length
        ends.add(total)
    count = len(samples)
    scenario.op(nop_word(read=True, release=(block_samples == 1)))
    emitted = 0
    emit_periods = count - emit_from
    for period in range(count):
        for step in range(taps):
            first = step == 0
            final = step == taps - 1
            read = first and period + 1 < count
            release = read and ((period + 1) % block_samples == block_samples - 1
                                or period + 1 == count - 1)
            emit = final and period >= emit_from
            last = emit and (emitted + 1 in ends or emitted + 1 == emit_periods)
            word = mac_word(entry=step, source=SOURCE_SWITCH if first else SOURCE_ACC,
                            send=SEND_SUM if final else 0, emit=emit, last=last,
                            read=read, release=release, shift=first, step=step)
            if measure and emit and emitted == measure[0]:
                scenario.measure_start()
            scenario.op(word)
            if emit:
                emitted += 1
                if measure and emitted == emit_periods - measure[1]:
                    scenario.measure_end(taps)
            if power_window and emit and emitted == power_window[0]:
                scenario.figure(FIGURE_POWER_FROM)
            if power_window and emit and emitted == emit_periods - power_window[1]:
                scenario.figure(FIGURE_POWER_TO)
            if release:
                feed_blocks()
    if blocks:
        raise ValueError("sample blocks left over")
    if check:
        coefficients = []
        for position in range(chain_length):
            coefficients.extend(files[CHAIN[position]][:taps])
        got = model.emitted[emitted_before:]
        for index, period in enumerate(range(emit_from, count)):
            real = imag = 0
            for k, coefficient in enumerate(coefficients):
                x = split_complex(samples[period - (chain_length - 1) - k])
                h = split_complex(coefficient)
                real += x[0] * h[0] - x[1] * h[1]
                imag += x[0] * h[1] + x[1] * h[0]
            want = join_complex(round_saturate(real), round_saturate(imag))
            if got[index] != want:
                raise ValueError("model FIR differs from the direct sum at period %d" % period)


def fir_config(taps, enable, emit, distribution, ring=False):
    return Config(mode=1, distribution=distribution, taps=taps, enable=enable, emit=emit,
                  sources=chain_sources(ring))


def fir_setup(scenario, taps, enable, emit, chain_length, scale, ring=False):
    scenario.ring_update(fir_config(taps, enable, emit, 1, ring))
    files = fir_files(scenario.rng, taps, chain_length, scale)
    load_files(scenario, files)
    scenario.ring_update(fir_config(taps, enable, emit, 0, ring))
    return files


# runs
def workload():
    scenario = Scenario("workload", 101)
    files = fir_setup(scenario, 5, 0xFF, 1 << 4, 8, 0.1)
    samples = [random_word(scenario.rng) for _ in range(3 * 512)]
    run_fir(scenario, 5, samples, 512, 46, [127] + [128] * 20, 8, files,
            first_block_limit=True, measure=(40, 8), power_window=(40, 8))
    return scenario


def half():
    scenario = Scenario("half", 102)
    files = fir_setup(scenario, 5, 0x0F, 1 << 3, 4, 0.15)
    samples = [random_word(scenario.rng) for _ in range(2 * 512)]
    run_fir(scenario, 5, samples, 512, 22, [128] * 20, 4, files,
            measure=(40, 8), power_window=(40, 8))
    return scenario


def simd_setup(scenario, config, files=None):
    scenario.ring_update(config)
    rng = scenario.rng
    if files is None:
        files = {pe: [random_word(rng) for _ in range(8)] for pe in range(PES)}
    load_files(scenario, files)
    return files


def idle():
    scenario = Scenario("idle", 103)
    config = Config(mode=0, distribution=1, taps=1, enable=0xFF, emit=0xFF,
                    sources=rows_sources(RX_EAST, RX_WEST))
    simd_setup(scenario, config)
    scenario.sample_block(random_beats(scenario.rng, 16))
    for index in range(2):
        scenario.op(mac_word(entry=index, source=SOURCE_ZERO, send=SEND_SAMPLE, read=True))
        scenario.op(mac_word(entry=index + 2, source=SOURCE_SWITCH, emit=True, last=True))
    scenario.ops_delay(200)
    scenario.figure(FIGURE_POWER_FROM)
    scenario.ops_delay(3000)
    scenario.figure(FIGURE_POWER_TO)
    scenario.op(mac_word(entry=5, source=SOURCE_ACC, emit=True, read=True))
    scenario.op(mac_word(entry=6, source=SOURCE_SWITCH, emit=True, last=True, read=True,
                         release=True))
    return scenario


def twiddle_half(column):
    angle = -2 * math.pi * column / 8
    return join_complex(round(16384 * math.cos(angle)), round(16384 * math.sin(angle)))


def exchange_pattern(scenario, reads):
    for _ in range(reads // 2):
        scenario.op(mac_word(entry=0, source=SOURCE_ZERO, send=SEND_SAMPLE, read=True))
        scenario.op(mac_word(entry=1, source=SOURCE_SWITCH, emit=True))
        scenario.op(mac_word(entry=7, source=SOURCE_ACC, send=SEND_SUM, emit=True, read=True))
        scenario.op(mac_word(entry=5, source=SOURCE_SWITCH, emit=True, last=True))


def simd():
    scenario = Scenario("simd", 104, OUTPUT_STALLS)
    rng = scenario.rng
    half = 0x4000 << 16
    files = {}
    for pe in range(PES):
        row, column = divmod(pe, 4)
        twiddle = twiddle_half(column)
        files[pe] = [random_word(rng), random_word(rng), random_word(rng),
                     half if row == 0 else twiddle,
                     half if row == 0 else negate(twiddle),
                     random_word(rng, 0.05), join_complex(-32768, 32767), corner_word(rng)]
    base = dict(mode=0, distribution=1, taps=1, enable=0xFF)
    simd_setup(scenario, Config(emit=0xFF, sources=rows_sources(RX_EAST, RX_WEST), **base), files)
    scenario.sample_block(random_beats(rng, 64, corners=0.2))
    scenario.sample_block([0x80008000_80008000] * 4)

    # neighbour exchange over every tile edge, both directions and both rows
    exchange_pattern(scenario, 4)
    scenario.ring_update(Config(emit=0xFF, sources=rows_sources(RX_WEST, RX_EAST), **base))
    exchange_pattern(scenario, 2)

    # reserved opcodes ignore their feed bits, a NOP reads, send 3 holds the switch output
    for opcode in range(4, 8):
        scenario.op((opcode << 29) | 0xFFFF)
    scenario.op(nop_word(read=True))
    scenario.op(mac_word(entry=2, source=SOURCE_ZERO, send=3, emit=True))
    scenario.op(mac_word(entry=1, source=SOURCE_SWITCH, emit=True, last=True))

    # radix-2 butterflies between the rows of each tile, seven PEs emitting
    scenario.ring_update(Config(emit=0x7F, sources=rows_sources(RX_SOUTH, RX_NORTH), **base))
    for index in range(4):
        scenario.op(mac_word(entry=3, source=SOURCE_ZERO, send=SEND_SUM, read=True))
        scenario.op(mac_word(entry=4, source=SOURCE_SWITCH, emit=True, last=index == 3))

    # broadcast and the zero codes of the receive mux
    sources = [RX_BROADCAST, 5, 6, 7, RX_BROADCAST, RX_SOUTH, RX_EAST, RX_WEST]
    scenario.ring_update(Config(emit=0xFF, sources=sources, **base))
    scenario.op(mac_word(entry=0, source=SOURCE_BROADCAST, emit=True, read=True))
    scenario.op(mac_word(entry=1, source=SOURCE_ZERO, send=SEND_SAMPLE, read=True))
    scenario.op(mac_word(entry=2, source=SOURCE_SWITCH, emit=True))
    scenario.op(mac_word(entry=2, source=SOURCE_ZERO, send=SEND_SUM, read=True))
    scenario.op(mac_word(entry=0, source=SOURCE_SWITCH, emit=True, last=True))
    scenario.op(mac_word(entry=7, source=SOURCE_ACC, emit=True, last=True, read=True,
                         release=True))

    # 40-bit wrap of the accumulators
    scenario.op(mac_word(entry=6, source=SOURCE_ZERO, read=True, release=True))
    for index in range(1, 261):
        emit = index in (200, 256, 257, 260)
        scenario.op(mac_word(entry=6, source=SOURCE_ACC, emit=emit, last=index == 260))

    # every PE emitting in consecutive operations
    for index in range(24):
        scenario.op(mac_word(entry=index % 8, source=SOURCE_ZERO, emit=True, last=index == 23))

    # a block ended by its length limit, and a short one read past its end
    scenario.sample_block(random_beats(rng, 1024), last=False)
    scenario.sample_block(random_beats(rng, 3))
    for index in range(256):
        emit = index % 16 == 15
        scenario.op(mac_word(entry=index % 8, source=SOURCE_ZERO if index % 2 else SOURCE_ACC,
                             emit=emit, last=emit and index % 32 == 31, read=True,
                             release=index == 255))
    scenario.op(mac_word(entry=3, source=SOURCE_ZERO, emit=True, last=True, read=True))

    rounding_band(scenario)
    switch_bits(scenario)
    return scenario


# accumulator values where each component starts its walk, and its step
BAND = 1 << 39
HALF = 1 << 14
FULL_SCALE = 1 << 15
WALKS = [
    ((BAND - HALF - 2, 1), (BAND - 2, 1)),
    ((-BAND + 2, -1), (32767 * FULL_SCALE - HALF - 2, 1)),
    ((32767 * FULL_SCALE + HALF - 2, 1), (-32767 * FULL_SCALE - HALF + 2, -1)),
    ((-HALF - 2, 1), (HALF - 2, 1)),
    ((-32768 * FULL_SCALE - HALF + 2, -1), (-BAND + HALF + 1, -1)),
    ((BAND - 3 * HALF + 7, HALF), (-BAND + 3 * HALF - 7, -HALF)),
    ((BAND // 2 + 12345, 32767), (-BAND // 2 - 54321, -32768)),
    ((-5 * FULL_SCALE + 3, -HALF), (BAND - 2 * FULL_SCALE - 9, FULL_SCALE - 1)),
]
BAND_OPS = 512
WALK_OPS = 5


def band_operands(start):
    """Splits a start value into 512 large products, one medium and one small."""
    large = max(-32768, min(32767, round(-start / (BAND_OPS * FULL_SCALE))))
    rest = start + BAND_OPS * FULL_SCALE * large
    small = (rest + HALF) % FULL_SCALE - HALF
    medium = -(rest - small) // FULL_SCALE
    if not -32768 <= medium <= 32767:
        raise ValueError("start value out of reach")
    return large, medium, small


def rounding_band(scenario):
    """Accumulates into the top rounding band, past the 40-bit wrap and to both limits.

    Every PE multiplies by -1.0 (entry 0) or by the least coefficient (entry 1),
    so that each component lands on its start value and then walks by its step.
    """
    model = scenario.model
    load_files(scenario, {pe: [join_complex(-32768, 0), join_complex(1, 0)] for pe in range(PES)})
    operands = [[], [], [], []]
    for walks in WALKS:
        parts = [band_operands(start) for start, _ in walks]
        for index in range(3):
            operands[index].append(join_complex(parts[0][index], parts[1][index]))
        operands[3].append(join_complex(walks[0][1], walks[1][1]))
    beats = []
    for words in operands:
        for column in range(4):
            beats.append(words[column] | (words[column + 4] << 32))
    scenario.sample_block(beats)
    scenario.op(nop_word(release=True))

    # large products, emitting on the way
    for index in range(BAND_OPS):
        emit = index in (0, 255, 510, 511)
        scenario.op(mac_word(entry=0, source=SOURCE_ACC if index else SOURCE_ZERO,
                             emit=emit, read=index == 0))
    scenario.op(mac_word(entry=0, source=SOURCE_ACC, read=True))
    scenario.op(mac_word(entry=1, source=SOURCE_ACC, emit=True, read=True))
    for pe, walks in enumerate(WALKS):
        if model.acc[pe] != tuple(start for start, _ in walks):
            raise ValueError("PE %d missed its start value" % pe)

    # the walk
    for index in range(WALK_OPS):
        scenario.op(mac_word(entry=1, source=SOURCE_ACC, emit=True, last=index == WALK_OPS - 1,
                             read=index == 0, release=index == 0))


def switch_bits(scenario):
    """Sends sums whose low 14 bits are all ones, then all zeros, over every switch link.

    The receiver adds an amount that puts its sum exactly on the rounding threshold or
    one below it, so that a single wrong bit under 2^15 moves the result by one. The
    sums reach 2^29, and their sign bits show as saturation. Entries 0 and 1 still hold
    -1.0 and the least coefficient from rounding_band.
    """
    rng = scenario.rng
    base = dict(mode=0, distribution=1, taps=1, enable=0xFF, emit=0xFF)
    for row0, row1 in ((RX_SOUTH, RX_NORTH), (RX_EAST, RX_WEST), (RX_WEST, RX_EAST)):
        config = Config(sources=rows_sources(row0, row1), **base)
        scenario.ring_update(config)
        for low in (HALF - 1, 0):
            high = [[rng.randint(-16000, 16000) for _ in range(2)] for _ in range(PES)]
            sums = [[-FULL_SCALE * value + low for value in pair] for pair in high]
            added = []
            for pe in range(PES):
                other = neighbour(pe, config.sources[pe])
                received = [0, 0] if other is None else sums[other]
                target = HALF if low else HALF - 1
                added.append([(target - value) % FULL_SCALE - FULL_SCALE * rng.randrange(2)
                              for value in received])
            beats = []
            for values in (high, [[low, low]] * PES, added):
                words = [join_complex(*pair) for pair in values]
                beats.extend(words[column] | (words[column + 4] << 32) for column in range(4))
            scenario.sample_block(beats)
            scenario.op(mac_word(entry=0, source=SOURCE_ZERO, read=True))
            scenario.op(mac_word(entry=1, source=SOURCE_ACC, send=SEND_SUM, read=True))
            scenario.op(mac_word(entry=1, source=SOURCE_SWITCH, emit=True, last=True, read=True,
                                 release=True))


def ring():
    scenario = Scenario("ring", 105)
    rng = scenario.rng
    base = dict(mode=0, distribution=1, taps=5, enable=0xFF)
    files = {pe: [random_word(rng, 0.004) for _ in range(5)] + [random_word(rng) for _ in range(3)]
             for pe in range(PES)}
    simd_setup(scenario, Config(emit=0xFF, sources=[RX_WEST] * 8, **base), files)
    scenario.sample_block(random_beats(rng, 32))
    for index in range(8):
        scenario.op(mac_word(entry=5, source=SOURCE_ZERO, send=SEND_SAMPLE, read=True,
                             release=index == 7))
        scenario.op(mac_word(entry=6, source=SOURCE_SWITCH, emit=True, last=index % 2 == 1))

    # an update while operations keep coming: every one accepted before op_ready fell
    # must finish under the old word
    words = [mac_word(entry=index % 5, source=SOURCE_SWITCH, send=SEND_SUM) for index in range(40)]
    words.append(mac_word(entry=0, source=SOURCE_ACC, emit=True, last=True))
    words.append(mac_word(entry=1, source=SOURCE_ZERO, send=SEND_SUM))
    scenario.update_in_traffic(Config(emit=0xFF, sources=[RX_EAST] * 8, **base), words)

    # emit and enable masks changed in traffic, two results an operation so that the
    # FIFO never holds op_ready low; PE 7 joins and every PE then restarts its sum
    scenario.ring_update(Config(emit=0x81, sources=[RX_EAST] * 8, **dict(base, enable=0x7F)))
    words = [mac_word(entry=index % 5, source=SOURCE_ZERO, emit=index >= 12, last=True)
             for index in range(40)]
    scenario.update_in_traffic(Config(emit=0x18, sources=[RX_EAST] * 8, **base), words,
                               after=[mac_word(entry=0, source=SOURCE_ZERO, send=SEND_SUM)])

    # mode change to the systolic ring through PE(1,0) -> PE(0,0)
    scenario.ring_update(fir_config(5, 0xFF, 0x11, 0, ring=True))
    samples = [random_word(rng) for _ in range(120)]
    scenario.sample_block(beats_of(samples))
    scenario.op(nop_word(read=True))
    for index in range(48):
        scenario.op(nop_word(read=True, shift=True))
    periods = 30
    for period in range(periods):
        for step in range(5):
            final = step == 4
            scenario.op(mac_word(entry=step, source=SOURCE_SWITCH if step == 0 else SOURCE_ACC,
                                 send=SEND_SUM if final else 0, emit=final,
                                 last=final and period % 5 == 4, read=step == 0,
                                 shift=step == 0, step=step))

    # open the ring again and drain through the chain's end; a second update pulse
    # during the transfer must be ignored
    scenario.ring_shift(fir_config(5, 0xFF, 0x10, 0, ring=False))
    scenario.ring_apply(double=True)
    for period in range(12):
        for step in range(5):
            final = step == 4
            read = step == 0 and period < 11
            scenario.op(mac_word(entry=step, source=SOURCE_SWITCH if step == 0 else SOURCE_ACC,
                                 send=SEND_SUM if final else 0, emit=final, last=final,
                                 read=read, shift=step == 0, step=step))

    # one tap a PE, so every operation starts, sends and emits
    scenario.ring_update(fir_config(1, 0xFF, 0x90, 0, ring=False))
    for period in range(20):
        read = period < 19
        scenario.op(mac_word(entry=0, source=SOURCE_SWITCH, send=SEND_SUM, emit=True,
                             last=period % 4 == 3, read=read, release=read and period == 18,
                             shift=True, step=0))

    # SIMD to systolic in traffic: the sample operand moves from the read word to the
    # windows, whose entries 0 and 1 the last filter left known. The shift in SIMD mode
    # must leave them alone, and both banks are full while the port drains.
    scenario.ring_update(Config(mode=0, distribution=0, taps=5, enable=0xFF, emit=0x81,
                                sources=[RX_EAST] * 8))
    scenario.sample_block(random_beats(rng, 4))
    scenario.sample_block(random_beats(rng, 4))
    scenario.op(nop_word(read=True, shift=True))
    words = [mac_word(entry=index % 5, source=SOURCE_ZERO, emit=index >= 12, last=True,
                      step=index % 2) for index in range(40)]
    scenario.update_in_traffic(fir_config(5, 0xFF, 0x81, 0), words,
                               after=[mac_word(entry=0, source=SOURCE_ZERO, send=SEND_SUM)])
    return scenario


def backpressure():
    scenario = Scenario("backpressure", 106, OP_GAPS | STREAM_GAPS | OUTPUT_STALLS)
    rng = scenario.rng
    files = fir_setup(scenario, 3, 0xFF, 1 << 4, 8, 0.12)
    samples = [random_word(rng) for _ in range(4 * 128)]
    run_fir(scenario, 3, samples, 128, 30, [50] * 20, 8, files, noisy_user=True)

    config = Config(mode=0, distribution=0, taps=3, enable=0xFF, emit=0xFF,
                    sources=[RX_EAST, RX_WEST, RX_SOUTH, RX_BROADCAST,
                             RX_NORTH, RX_EAST, RX_WEST, RX_EAST])
    scenario.ring_update(config)
    scenario.sample_block(random_beats(rng, 40), noisy_user=True)
    for index in range(40):
        scenario.op(mac_word(entry=index % 3, source=index % 4, send=1 + index % 2,
                             emit=index % 3 != 1, last=index % 5 == 4 or index == 39,
                             read=True, release=index == 39))

    # Coefficient blocks offered at every point of a burst of loads, with gaps on both
    # ports. The loads in the burst read the upper half, which the blocks leave alone,
    # and the load after each CSTREAM waits for its block.
    scenario.cstream(random_beats(rng, 128))
    for round_index in range(6):
        first = scenario.ops
        for index in range(6):
            scenario.op(cload_word(128 + rng.randrange(128), rng.randrange(8), 1 + index % 3))
        beats = random_beats(rng, 4 + 4 * round_index)
        scenario.add("stream", WAIT_OPS, 0, first + round_index)
        scenario.beat_records(beats, 1, True, True, True, 0, None)
        scenario.model.coef_block(beats)
        scenario.op(cstream_word())
        scenario.op(cload_word(rng.randrange(2 * len(beats)), round_index, 3))
    scenario.sample_block(random_beats(rng, 8), noisy_user=True)
    for index in range(8):
        scenario.op(mac_word(entry=index, source=SOURCE_ZERO if index % 2 else SOURCE_ACC,
                             emit=True, last=index % 2 == 1, read=True, release=index == 7))
    return scenario


def coef():
    scenario = Scenario("coef", 107)
    rng = scenario.rng

    # CSTREAM as the first operation after reset, both banks empty, distribution 0
    scenario.cstream(random_beats(rng, 8))
    base = dict(mode=0, taps=1, enable=0xFF, emit=0xFF)
    scenario.ring_update(Config(distribution=0, sources=rows_sources(RX_EAST, RX_WEST), **base))
    for entry in range(8):
        scenario.op(cload_word(entry * 2 + (entry & 1), entry, 3))

    # coefficient load and distribution change armed in the middle of a sample block
    scenario.sample_block(random_beats(rng, 24), pause_at=8)
    middle = scenario.block_started + 7
    scenario.add("ops", WAIT_BEATS, 0, middle)
    index = scenario.ops
    scenario.op(cstream_word())
    scenario.ring_update(Config(distribution=1, sources=rows_sources(RX_EAST, RX_WEST), **base),
                         after_beats=middle)
    scenario.cstream(random_beats(rng, 32), noisy_user=True, index=index)
    for entry in range(4):
        scenario.op(cload_word(entry, entry, 1))
        scenario.op(cload_word(entry + 8, entry, 2))
    for index in range(24):
        scenario.op(mac_word(entry=index % 4, source=SOURCE_ZERO if index % 2 else SOURCE_ACC,
                             send=SEND_SUM, emit=True, last=index % 4 == 3, read=True,
                             release=index == 23))

    # a coefficient block that completes before its CSTREAM
    scenario.cstream(random_beats(rng, 24), block_first=True)
    for entry in range(4, 8):
        scenario.op(cload_word(entry - 2, entry, 3))

    # four CSTREAMs ahead of their blocks, at distribution 0
    scenario.ring_update(Config(distribution=0, sources=rows_sources(RX_WEST, RX_EAST), **base))
    indices = []
    for _ in range(4):
        indices.append(scenario.ops)
        scenario.op(cstream_word())
    for length, index in zip((4, 3, 2, 1), indices):
        scenario.cstream(random_beats(rng, length), index=index)
    for entry in range(8):
        scenario.op(cload_word(entry, entry, 3))

    # coefficient blocks ended by their length limits, the second followed at once by samples
    scenario.ring_update(Config(distribution=1, sources=rows_sources(RX_WEST, RX_EAST), **base))
    scenario.cstream(random_beats(rng, 512), last=False)
    scenario.op(cload_word(255, 6, 1))
    scenario.op(cload_word(254, 6, 2))
    scenario.ring_update(Config(distribution=0, sources=rows_sources(RX_WEST, RX_EAST), **base))
    scenario.cstream(random_beats(rng, 128), last=False)
    scenario.op(cload_word(255, 0, 1))
    scenario.op(cload_word(254, 0, 2))
    scenario.op(cload_word(129, 1, 3))

    # loads into one row only, the other row keeping its entry
    scenario.op(cload_word(100, 5, 1))
    scenario.op(cload_word(101, 4, 2))

    # the burst drains with operations that read no bank
    scenario.sample_block(random_beats(rng, 6))
    scenario.sample_block(random_beats(rng, 5))
    for index in range(11):
        release = index in (5, 10)
        scenario.op(mac_word(entry=index % 8, source=SOURCE_SWITCH if index % 2 else SOURCE_ZERO,
                             send=SEND_SAMPLE, emit=True, read=True, release=release))
    for index in range(5):
        scenario.op(mac_word(entry=index + 2, source=SOURCE_ACC, emit=True, last=index == 4))

    # A coefficient block offered while loads are in flight. The first four loads were
    # accepted before the block was offered and read words that it overwrites, so they
    # must see the old words. The later ones and the block's CSTREAM race with the
    # block, and those loads read other words.
    first = scenario.ops
    for entry in range(4):
        scenario.op(cload_word(3 * entry + 2, entry, 3))
    beats = random_beats(rng, 8)
    scenario.add("stream", WAIT_OPS, 0, first + 4)
    scenario.add("stream", WAIT_MARK, RING, scenario.ring_marks)
    scenario.beat_records(beats, 1, True, True, False, 0, None)
    scenario.model.coef_block(beats)
    for index in range(12):
        scenario.op(cload_word(40 + 7 * index, 4 + index % 4, 3))
        if index == 1:
            scenario.op(cstream_word())
    scenario.sample_block(random_beats(rng, 4))
    for index in range(2):
        scenario.op(mac_word(entry=index, source=SOURCE_ZERO, emit=True, read=True))
        scenario.op(mac_word(entry=index + 2, source=SOURCE_ACC, emit=True))
        scenario.op(mac_word(entry=index + 4, source=SOURCE_ACC, emit=True))
        scenario.op(mac_word(entry=index + 6, source=SOURCE_ACC, emit=True, last=True))

    # loads from the new block wait for it
    for entry in range(4):
        scenario.op(cload_word(15 - 2 * entry, entry, 3))
    for index in range(4):
        scenario.op(mac_word(entry=index, source=SOURCE_ZERO, emit=True, last=index == 3,
                             read=index == 0, release=index == 3))

    # a coefficient block that arrives while a transfer of the same word drains the port
    scenario.ring_shift(scenario.model.config.encode())
    scenario.add("ring", WAIT_OPS, 0, scenario.ops + 8)
    scenario.add("ring", UPDATE)
    scenario.add("ring", MARK)
    scenario.ring_marks += 1
    scenario.add("ring", SETTLE, 1, SETTLE_RING_CYCLES)
    beats = random_beats(rng, 6)
    scenario.add("stream", WAIT_MARK, RING, scenario.ring_marks)
    scenario.beat_records(beats, 1, True, True, False, 0, None)
    scenario.model.coef_block(beats)
    for index in range(60):
        scenario.op(mac_word(entry=index % 8, source=SOURCE_ACC, send=SEND_SUM))
    scenario.op(cstream_word())
    scenario.op(cload_word(7, 2, 3))
    scenario.sample_block(random_beats(rng, 2))
    scenario.op(mac_word(entry=2, source=SOURCE_ACC, emit=True, last=True, read=True,
                         release=True))

    # CSTREAM and its block at every offset from each other, each followed by a load
    # from the block
    for offset in range(-12, 13):
        beats = random_beats(rng, 1 + offset % 3)
        scenario.add("stream", WAIT_OPS, 0, scenario.ops)
        scenario.stream_delay(max(0, offset))
        scenario.beat_records(beats, 1, True, True, False, 0, None)
        for _ in range(-offset):
            scenario.op(nop_word())
        if offset < 0:
            scenario.model.coef_block(beats)
        scenario.op(cstream_word())
        if offset >= 0:
            scenario.model.coef_block(beats)
        scenario.op(cload_word(offset % 2, (offset + 12) % 8, 3))
    scenario.sample_block(random_beats(rng, 1))
    for entry in range(8):
        scenario.op(mac_word(entry=entry, source=SOURCE_ACC, emit=True, last=entry == 7,
                             read=entry == 0, release=entry == 7))

    # loads pass over disabled PEs, whose entries hold
    config = scenario.model.config.copy()
    for address, enable in ((200, 0x96), (210, 0x69)):
        config.enable = enable
        scenario.ring_update(config)
        scenario.op(cload_word(address, 0, 3))
        scenario.op(cload_word(address + 1, 1, 1))
        scenario.op(cload_word(address + 2, 2, 2))
        scenario.op(cload_word(address + 3, 3, 0))
    config.enable = 0xFF
    scenario.ring_update(config)
    scenario.sample_block(random_beats(rng, 1))
    for entry in range(4):
        scenario.op(mac_word(entry=entry, source=SOURCE_ZERO, emit=True, last=entry == 3,
                             read=entry == 0, release=entry == 3))

    release_early(scenario)
    cload_ahead(scenario)
    cload_behind_samples(scenario)
    return scenario


def fir_periods(scenario, taps, periods, emit_from, packet, first_read=True, release_at=None,
                reads=None):
    """Operations of a systolic FIR that reads one sample a period."""
    if first_read:
        scenario.op(nop_word(read=True))
    for period in range(periods):
        for step in range(taps):
            final = step == taps - 1
            read = step == 0 and (reads is None or period < reads)
            emit = final and period >= emit_from
            scenario.op(mac_word(entry=step, source=SOURCE_SWITCH if step == 0 else SOURCE_ACC,
                                 send=SEND_SUM if final else 0, emit=emit,
                                 last=emit and (period % packet == packet - 1
                                                or period == periods - 1),
                                 read=read, release=read and period == release_at,
                                 shift=step == 0, step=step))


def reset_core():
    scenario = Scenario("reset_core", 108)
    rng = scenario.rng
    taps = 5
    fir_setup(scenario, taps, 0xFF, 1 << 4, 8, 0.1)
    after_reset = fir_config(taps, 0xFF, (1 << 4) | (1 << 3), 0)
    later = fir_config(taps, 0xFF, 1 << 7, 0)
    scenario.ring_shift(after_reset)

    # traffic that the reset interrupts, with the second block still arriving
    samples = [random_word(rng) for _ in range(1024)]
    scenario.sample_block(beats_of(samples[:512]))
    scenario.sample_block(beats_of(samples[512:]), beat_delay=6)
    trigger = scenario.ops + 1200
    offset = scenario.model.operation_index - scenario.ops
    fir_periods(scenario, taps, 1023, 46, 16, release_at=510)
    scenario.core_reset(trigger, 256 + 40, 3, update_first=True, bound_ready=False,
                        uncertain_from=offset + trigger - 8)
    scenario.model.set_config(after_reset.encode())

    # accesses in the first cycle after the reset: a CSTREAM, its block and a ring shift
    scenario.ring_shift(later)
    scenario.add("ring", SETTLE, 0, SETTLE_RING_CYCLES)
    scenario.cstream(random_beats(rng, 4))
    scenario.ring_mark()
    scenario.op(cload_word(3, 5, 3))

    # the filter again, on coefficient files that the reset kept
    samples = [random_word(rng) for _ in range(128)]
    scenario.sample_block(beats_of(samples))
    fir_periods(scenario, taps, 128, 56, 8, release_at=126, reads=127)
    scenario.op(mac_word(entry=5, source=SOURCE_ZERO, emit=True, last=True, step=2))

    # a quiet reset, then an update without shifting restores the ring's word
    scenario.core_reset(scenario.ops, scenario.block_started, 80, hold_clk=10, strict=True,
                        keep_windows=True)
    scenario.add("ring", DELAY, 0, 2)
    scenario.ring_apply()
    samples = [random_word(rng) for _ in range(64)]
    scenario.sample_block(beats_of(samples))
    fir_periods(scenario, taps, 64, 0, 8, release_at=62, reads=63)

    # a reset while every operation reads, then a word that needs nothing in the first
    # cycle after it, and reads that must start again at word 0 of bank 0
    scenario.ring_update(Config(mode=0, distribution=0, taps=taps, enable=0xFF, emit=0xFF,
                                sources=[RX_WEST] * 8))
    scenario.sample_block(random_beats(rng, 256))
    start = scenario.ops
    for index in range(200):
        scenario.op(mac_word(entry=index % 5, source=SOURCE_ACC if index % 4 else SOURCE_ZERO,
                             emit=index % 8 == 7, last=index % 16 == 15, read=True,
                             release=index == 199))
    scenario.core_reset(start + 100, scenario.beats, 2)
    scenario.op(mac_word(entry=0, source=SOURCE_ZERO))
    scenario.ring_apply()
    scenario.sample_block(random_beats(rng, 8))
    for index in range(8):
        scenario.op(mac_word(entry=index % 5, source=SOURCE_ZERO if index % 2 else SOURCE_ACC,
                             emit=True, last=index == 7, read=True, release=index == 7))

    reset_transfer(scenario)
    return scenario


def reset_ring():
    scenario = Scenario("reset_ring", 109, OUTPUT_STALLS)
    rng = scenario.rng
    base = dict(mode=0, distribution=0, taps=1, enable=0xFF,
                sources=[RX_WEST, RX_SOUTH, RX_EAST, RX_BROADCAST,
                         RX_EAST, RX_NORTH, RX_WEST, RX_EAST])
    scenario.ring_update(Config(emit=0xFF, **dict(base, distribution=1)))
    load_files(scenario, {pe: [random_word(rng) for _ in range(8)] for pe in range(PES)})
    scenario.ring_update(Config(emit=0xFF, **base))
    scenario.sample_block(random_beats(rng, 128, corners=0.1))
    scenario.sample_block(random_beats(rng, 128), beat_delay=3)
    reads = [0]

    def traffic(count, last_index=None):
        for index in range(count):
            emit = index % 3 == 0 or index == last_index
            reads[0] += 1
            scenario.op(mac_word(entry=rng.randrange(8), source=rng.randrange(4),
                                 send=rng.randrange(3), emit=emit,
                                 last=emit and (index % 12 == 0 or index == last_index),
                                 read=True, release=reads[0] == 128))

    # ring reset in the middle of a shift, with operations running under the old word
    traffic(60)
    scenario.ring_shift(Config(emit=0x3C, **base), bits=20)
    scenario.ring_reset()
    scenario.ring_shift(Config(emit=0x3C, **base), pad=8)
    traffic(60)
    scenario.ring_apply()
    traffic(24, last_index=23)

    # ring reset while a configuration crosses to the clk domain
    for delay, new_emit, next_emit in ((None, 0x0F, 0xF0), (1, 0x3C, 0x81), (4, 0x18, 0x42)):
        scenario.ring_shift(Config(emit=new_emit, **base))
        scenario.add("ring", WAIT_OPS, 0, scenario.ops)
        scenario.add("ring", WAIT_BEATS, 0, scenario.block_started)
        if delay is None:
            scenario.add("ring", UPDATE, 1)
            scenario.add("ring", DELAY, 0, 3)
            scenario.add("ring", RING_RELEASE)
            scenario.ring_word = None
        else:
            scenario.add("ring", UPDATE)
            scenario.add("ring", DELAY, 0, delay)
            scenario.ring_reset()
        scenario.ring_shift(Config(emit=next_emit, **base), pad=8)
        scenario.add("ring", SETTLE, 0, SETTLE_RING_CYCLES)
        scenario.ring_mark()
        scenario.fork(Config(emit=new_emit, **base).encode())
        traffic(12, last_index=11)
        scenario.ring_apply()
        traffic(12, last_index=11)
    traffic(3, last_index=2)
    return scenario


def capture():
    scenario = Scenario("capture", 110)
    rng = scenario.rng
    taps = 5
    files = fir_setup(scenario, taps, 0xFF, 1 << 4, 8, 0.1)

    # PE(0,0) reads zero with code 0 (north) or 5, so these words run the same filter
    first = fir_config(taps, 0xFF, 1 << 4, 0)
    second = first.copy()
    second.sources[0] = 5
    word = second.encode()
    marked = word ^ (1 << (RING_BITS - 1))
    start = scenario.ops
    samples = [random_word(rng) for _ in range(2 * 512)]
    run_fir(scenario, taps, samples, 512, 46, [128] * 20, 8, files, measure=(80, 8))
    scenario.model.set_config(word)

    # an update in traffic, and a capture on the second edge after it, while the
    # transfer waits for the drain: the capture is a shift and the transfer goes on
    scenario.ring_shift(word)
    scenario.add("ring", WAIT_OPS, 0, start + 40)
    scenario.add("ring", UPDATE)
    stage = RingStage(register=word)
    stage.update()
    stage.edge(1, 1, 1, busy=True)
    scenario.add("ring", CAPTURE, 1, 0)
    scenario.add("ring", WAIT_EDGE, 0, CAPTURE_CYCLES)
    scenario.add("ring", SETTLE, 1, 0)
    scenario.ring_word = None
    scenario.read(marked, [stage.register])

    # read-back of the word that the update brought, in traffic
    scenario.capture(timed=True)
    scenario.read(marked)

    # captures inside the measured window, each read back while the filter runs
    window_start = start + 5 * (46 + 100)
    scenario.add("ring", WAIT_OPS, 0, window_start)
    scenario.capture(timed=True)
    scenario.read(marked)

    # Updates inside a capture are ignored, and a second capture is a shift: before
    # the load on edge 2, after it on edge 5, and either on edge 4.
    scenario.capture(window={1: (0, 1, 0), 2: (1, 1, 1)})
    scenario.read(marked)
    scenario.capture(window={4: (1, 1, 1), 5: (0, 1, 0)})
    scenario.read(marked)
    scenario.capture(window={4: (0, 1, 0), 5: (1, 1, 1)})
    scenario.read(marked)

    # a host that shifts inside the 16 cycles
    shifts = {cycle: (1, 0, rng.randrange(2)) for cycle in range(1, 7)}
    scenario.capture(window=shifts, bit=1)
    if len(scenario.read_outcomes) != len(CAPTURE_LOAD_EDGES):
        raise ValueError("the host's shifts must give one outcome for each load edge")
    scenario.read(marked)

    # the update that the in-window update would have made must not have happened
    scenario.capture(timed=True)
    scenario.read(word)
    scenario.add("ring", WAIT_OPS, 0, window_start + 2400)
    scenario.capture()
    scenario.read(word)

    # A ring with a block of release 1.1 ahead of this one: host, that block, this
    # block, host. The capture edge shifts the other block, so the host reads this
    # block's word, then the other block's word moved by one bit, and writes both back.
    scenario.add("ring", WAIT_OPS, 0, scenario.ops)
    other = rng.getrandbits(RING_BITS)
    plain = RingStage(has_capture=False)
    design = RingStage(register=scenario.ring_word)
    scenario.add("ring", CHAIN_ON, 1)

    def chain_write(value):
        scenario.add("ring", SHIFT, 0, value)
        for index in reversed(range(RING_BITS)):
            design.shift(plain.out())
            plain.shift((value >> index) & 1)
        scenario.cycles += int(RING_BITS * RING_PERIOD_IN_CLK)

    def chain_read(value, outcome):
        for index in reversed(range(RING_BITS)):
            design.shift(plain.out())
            plain.shift((value >> index) & 1)
        scenario.read(value, [outcome])

    def chain_update():
        scenario.ring_word = design.register
        scenario.ring_apply()
        plain.update()
        scenario.add("ring", CHAIN_CHECK, 0, plain.shadow)
        scenario.add("ring", CHAIN_CHECK, 1, plain.register)

    chain_write(word)
    chain_write(other)
    chain_update()
    for _ in range(2):
        captured = scenario.model.capture()
        plain.edge(1, 1, 1)
        scenario.ring_word = design.register
        scenario.capture(bit=1)
        design.register = captured
        chain_read(word, captured)
        moved = design.register
        if moved != ((other << 1) | 1) & RING_MASK:
            raise ValueError("the other block did not shift on the capture edge")
        chain_read(other, moved)
        chain_update()
    scenario.add("ring", CHAIN_ON, 0)

    apply_edge(scenario)
    return scenario


def capture_reset():
    scenario = Scenario("capture_reset", 111)
    rng = scenario.rng
    # many ones, and bit 44 clear so that a load of either word shows on ring_out
    low = Config(mode=0, distribution=1, taps=6, enable=0xDB, emit=0xB6,
                 sources=[RX_BROADCAST, 7, RX_WEST, 5, RX_EAST, 6, 7, RX_WEST])
    word = low.encode()
    marked = word | (1 << (RING_BITS - 1))
    scenario.ring_update(low)
    load_files(scenario, {pe: [random_word(rng) for _ in range(2)] for pe in range(PES)})

    # a little traffic that shows the configuration at the output
    def traffic():
        scenario.sample_block(random_beats(rng, 8))
        scenario.op(mac_word(entry=0, source=SOURCE_ZERO, emit=True, read=True))
        scenario.op(mac_word(entry=1, source=SOURCE_ACC, emit=True, last=True, read=True,
                             release=True))

    def restore():
        scenario.ring_apply()
        traffic()
        scenario.capture()
        scenario.read(marked)

    # rst_n during the clk side of a capture, held through the read-back, or released
    # within it. The capture returns the reset word or the word before it, loaded on
    # its usual edge. The clk side has answered the request by its third clk edge, so
    # a reset after that edge leaves the word before it.
    scenario.read(marked, [word])
    for clocks, hold, idle in ((0, None, False), (0, None, True), (1, None, False),
                               (1, None, True), (2, None, False), (2, None, True),
                               (3, None, False), (3, None, True), (4, None, False),
                               (6, None, True), (9, None, False), (9, None, True),
                               (13, None, False), (19, None, True), (0, 2, False),
                               (2, 3, False), (3, 2, True), (7, 7, False)):
        before = scenario.model.capture()
        scenario.capture(words=[0, before] if clocks < 3 else [before], timed=True, wait=False)
        scenario.reset_at(False, clocks)
        scenario.core_reset_phase()
        if hold is not None:
            scenario.add("ring", DELAY_CLK, 0, hold)
            scenario.add("ring", CORE_RELEASE)
        scenario.add("ring", WAIT_EDGE, 0, CAPTURE_CYCLES)
        if idle:
            # the ring is idle again, so a capture on the next edge loads the reset word
            scenario.capture(bit=1)
        scenario.read(word)
        if hold is None:
            scenario.add("ring", CORE_RELEASE)
        scenario.cycles += 100
        restore()

    # a capture while rst_n is already asserted returns the reset word
    scenario.add("ring", CORE_ASSERT)
    scenario.core_reset_phase()
    scenario.add("ring", DELAY, 0, 2)
    scenario.capture(timed=True)
    scenario.read(word)
    scenario.add("ring", CORE_RELEASE)
    restore()

    # rst_ring_n at each edge of a capture, then a capture on the first edge at which
    # the ring takes ring_update again (the third after the ring's own reset ends),
    # which must run in full, or one on either edge before it, which must be ignored
    high = low.copy()
    high.sources[7] = RX_BROADCAST
    scenario.ring_update(high)
    word = high.encode()
    for edges in range(8):
        for delay in (4, 3, 2):
            scenario.ring_mark()
            traffic()
            scenario.ring_word = word
            scenario.capture(wait=False)
            scenario.reset_at(True, edges, ring_edges=True)
            scenario.add("ring", DELAY, 0, edges % 3)
            scenario.add("ring", RING_RELEASE)
            scenario.ring_word = 0
            scenario.add("ring", DELAY, 0, delay)
            if delay == 4:
                scenario.capture(timed=True)
                scenario.read(word)
            else:
                scenario.add("ring", CAPTURE)
                scenario.add("ring", WAIT_EDGE, 0, CAPTURE_CYCLES)
                scenario.read(word, [0])
            scenario.cycles += 200
    return scenario


def apply_edge(scenario):
    rng = scenario.rng
    base = dict(mode=0, taps=1, enable=0xFF, sources=rows_sources(RX_EAST, RX_WEST))
    simd_setup(scenario, Config(distribution=1, emit=0xFF, **base))
    quiet = Config(distribution=0, emit=0x00, **base)
    loud = Config(distribution=0, emit=0x01, **base)
    scenario.ring_update(quiet)
    scenario.sample_block(random_beats(rng, 4))
    scenario.sample_block(random_beats(rng, 4))
    scenario.op(nop_word(read=True))

    # An emitting MAC offered 0 to 9 cycles after the first clk edge that follows the
    # update, on an idle port with both banks full. It runs under the quiet word and
    # emits nothing, or under the loud one and emits PE 0's result.
    for offset in range(10):
        scenario.ring_shift(loud)
        scenario.add("ring", WAIT_OPS, 0, scenario.ops)
        scenario.add("ring", DELAY, 0, 4)
        scenario.add("ring", UPDATE, 3)
        scenario.ring_marks += 1
        scenario.add("ops", WAIT_MARK, RING, scenario.ring_marks)
        scenario.ops_delay(offset)
        scenario.fork(loud.encode())
        scenario.op(mac_word(entry=offset % 4, source=SOURCE_ZERO, emit=True, last=True))
        scenario.add("ring", SETTLE, 1, SETTLE_RING_CYCLES)
        scenario.ring_mark()
        scenario.model.set_config(loud.encode())
        scenario.op(mac_word(entry=4 + offset % 4, source=SOURCE_ZERO, emit=True, last=True))
        scenario.join()
        scenario.ring_update(quiet)
        scenario.cycles += 100

    # the output FIFO's credits, with the output stalled
    scenario.ring_update(loud)
    scenario.add("ops", OUTPUT_HOLD, 0, 150)
    for index in range(14):
        scenario.op(mac_word(entry=index % 8, source=SOURCE_ACC if index % 3 else SOURCE_ZERO,
                             emit=True, last=True))
    scenario.cycles += 150


def release_early(scenario):
    # each release must return the bank that the block before it filled
    if any(scenario.model.bank_full):
        raise ValueError("the early releases need both banks empty")
    rng = scenario.rng
    base = dict(mode=0, taps=1, enable=0xFF, sources=rows_sources(RX_EAST, RX_WEST))
    simd_setup(scenario, Config(distribution=1, emit=0xFF, **base))
    scenario.ring_update(Config(distribution=0, emit=0x11, **base))

    for delay in range(13):
        # a release without a read, offered 0 to 12 cycles after the block's last beat
        scenario.add("stream", WAIT_OPS, 0, scenario.ops)
        scenario.sample_block(random_beats(rng, 36))
        scenario.add("ops", WAIT_BEATS, 0, scenario.beats)
        scenario.ops_delay(delay)
        scenario.op(nop_word(release=True))

        # the other bank, read and released
        scenario.sample_block(random_beats(rng, 6))
        for index in range(4):
            scenario.op(mac_word(entry=index, source=SOURCE_ZERO, emit=index % 2 == 1,
                                 last=index == 3, read=True, release=index == 3))

        # reads of the released bank, offered while its next block arrives at one
        # beat every five cycles; the first must wait for the whole block
        scenario.add("stream", WAIT_OPS, 0, scenario.ops)
        first = scenario.beats
        scenario.sample_block(random_beats(rng, 8), beat_delay=4)
        scenario.add("ops", READ_AFTER, 0, scenario.beats | (first << 32))
        for index in range(8):
            scenario.op(mac_word(entry=index, source=SOURCE_ACC if index % 2 else SOURCE_ZERO,
                                 emit=index % 2 == 1, last=index == 7, read=True,
                                 release=index == 7))


def cload_ahead(scenario):
    rng = scenario.rng
    scenario.ring_update(Config(mode=0, distribution=0, taps=1, enable=0xFF, emit=0x11,
                                sources=rows_sources(RX_EAST, RX_WEST)))
    scenario.sample_block(random_beats(rng, 1))
    scenario.op(nop_word(read=True))
    scenario.cstream(random_beats(rng, 1))

    # Each block is matched by a CSTREAM only after its load, so the load is held by
    # the block alone. A load of address 1 taken two or more edges after the last
    # block's first beat must see that block's word.
    def load_after(delay, entry, blocks):
        scenario.add("ops", WAIT_BEATS, 0, scenario.beats)
        scenario.ops_delay(delay)
        scenario.op(cload_word(1, entry, 3))
        scenario.op(mac_word(entry=entry, source=SOURCE_ZERO, emit=True, last=True))
        scenario.note(NOTE_LATE_CLOAD)
        for _ in range(blocks):
            scenario.op(cstream_word())

    # a one-beat block on an idle stream
    for delay in range(1, 9):
        scenario.add("stream", WAIT_OPS, 0, scenario.ops)
        beats = random_beats(rng, 1)
        scenario.beat_records(beats, 1, True, True, False, 0, None)
        scenario.model.coef_block(beats)
        load_after(delay, delay % 8, 1)

    # a one-beat block close behind a 29-beat one, which writes address 1 as well
    for index, (gap, delay) in enumerate(((0, 1), (0, 3), (0, 6), (0, 9), (2, 2), (4, 1),
                                          (8, 4))):
        scenario.add("stream", WAIT_OPS, 0, scenario.ops)
        beats = random_beats(rng, 29)
        scenario.beat_records(beats, 1, True, True, False, 0, None)
        scenario.model.coef_block(beats)
        scenario.stream_delay(gap)
        beats = random_beats(rng, 1)
        scenario.beat_records(beats, 1, True, True, False, 0, None)
        scenario.model.coef_block(beats)
        load_after(delay, index % 8, 2)

    # A CSTREAM and a load on back-to-back edges while a second block that writes the
    # same addresses is open. The CSTREAM is matched at once by the first block, which
    # completed without one, so only the open block can hold the load back. The load
    # reads one of the second block's last words and must see it.
    for delay in range(8):
        scenario.add("stream", WAIT_OPS, 0, scenario.ops)
        beats = random_beats(rng, 16)
        scenario.beat_records(beats, 1, True, True, False, 0, None)
        scenario.model.coef_block(beats)
        scenario.stream_delay(20)
        first = scenario.beats + 1
        beats = random_beats(rng, 16)
        scenario.beat_records(beats, 1, True, True, False, 0, None)
        scenario.model.coef_block(beats)
        scenario.add("ops", WAIT_BEATS, 0, first)
        scenario.ops_delay(delay)
        scenario.op(cstream_word())
        scenario.op(cload_word(31 - delay % 4, delay, 3))
        scenario.op(mac_word(entry=delay, source=SOURCE_ZERO, emit=True, last=True))
        scenario.note(NOTE_LATE_CLOAD)
        scenario.op(cstream_word())


def cload_behind_samples(scenario):
    rng = scenario.rng
    model = scenario.model
    while any(model.bank_full):
        scenario.op(nop_word(release=True))
    scenario.ring_update(Config(mode=0, distribution=0, taps=1, enable=0xFF, emit=0xFF,
                                sources=rows_sources(RX_EAST, RX_WEST)))

    # Both banks full and every CSTREAM matched. A one-beat sample block taken on
    # cycle 0 waits for the bank in use, a coefficient block is offered behind it from
    # cycle 1, and a CLOAD on the given cycle, then three reads that release the bank,
    # three of the other bank, three of the one-beat block and the CSTREAM. The CLOAD
    # has no block of its own, so it must be taken and load the bank's earlier word,
    # and no coefficient beat may be taken before the release. Banks alternate by case.
    for length, offer, gap in ((2, 2, 12), (4, 25, 12), (7, 3, 0), (1, 4, 4), (5, 6, 12),
                               (3, 9, 0), (6, 14, 4), (1, 26, 12), (7, 19, 12), (2, 25, 0)):
        if any(model.bank_full) or model.cstream_open or model.blocks_ahead:
            raise ValueError("each case starts with both banks empty and every CSTREAM matched")
        release = scenario.ops + 4
        scenario.add("stream", WAIT_OPS, 0, scenario.ops)
        scenario.sample_block(random_beats(rng, 7))
        scenario.sample_block(random_beats(rng, 36))
        scenario.stream_delay(gap)
        waiting = random_beats(rng, 1)
        scenario.beat_records(waiting, 0, True, False, False, 0, None)
        coefficients = random_beats(rng, length)
        scenario.add("stream", BEAT_AFTER, 0, release)
        scenario.beat_records(coefficients, 1, True, True, False, 0, None)

        address = rng.randrange(2 * length)
        entry = rng.randrange(8)
        earlier = model.coef_bank[0][address]
        later = (coefficients[address // 2] >> (32 * (address % 2))) & 0xFFFFFFFF
        if earlier is None or earlier == later:
            raise ValueError("the load must tell the bank's earlier word from the block's")

        # load and reads
        scenario.add("ops", WAIT_BEATS, 0, scenario.beats - length)
        scenario.ops_delay(offer - 1)
        scenario.op(cload_word(address, entry, 3))
        for index in range(9):
            if index == 3:
                model.sample_block(waiting)
                model.coef_block(coefficients)
            before = len(scenario.scripts["expect"])
            scenario.op(mac_word(entry=entry if index % 3 == 0 else (entry + index) % 8,
                                 source=SOURCE_ZERO if index % 3 == 0 else SOURCE_ACC,
                                 emit=True, last=index % 3 == 2, read=True,
                                 release=index in (2, 5)))
            if index == 0:
                scenario.note(NOTE_EARLIER_WORD, len(scenario.scripts["expect"]) - before)
        scenario.op(cstream_word())

        # the coefficient block's words, then the one-beat block's bank released
        addresses = sorted({0, address, 2 * length - 1})
        for position, word_address in enumerate(addresses):
            scenario.op(cload_word(word_address, position, 3))
        for position in range(len(addresses)):
            final = position == len(addresses) - 1
            scenario.op(mac_word(entry=position, source=SOURCE_ZERO, emit=True, last=final,
                                 release=final))


def reset_transfer(scenario):
    rng = scenario.rng
    old = Config(mode=0, distribution=0, taps=1, enable=0x5A, emit=0x18,
                 sources=rows_sources(RX_EAST, RX_WEST))
    new = fir_config(5, 0xFF, 0x99, 0)

    # coefficient files, spare words in the coefficient bank for the loads after each
    # reset, and every window filled, so that words without read give known results
    simd_setup(scenario, Config(mode=0, distribution=1, taps=1, enable=0xFF, emit=0,
                                sources=rows_sources(RX_EAST, RX_WEST)))
    scenario.cstream(random_beats(rng, 4 * 64))
    scenario.ring_update(new)
    scenario.sample_block(random_beats(rng, 32))
    scenario.op(nop_word(read=True))
    for index in range(8 * 6):
        scenario.op(nop_word(read=True, release=index == 47, shift=True))

    # rst_n from 21 ns to about 600 ns after the edge that takes the update, held 3 to
    # 7 cycles, on an idle array with both banks full. The transfer must complete
    # after the reset, so the capture reads the new word, and the words offered from
    # the reset on must all wait for it.
    for index, edges in enumerate((0, 1, 2, 3, 4, 5, 6, 8, 11, 15, 20, 30, 45, 60, 75, 88)):
        scenario.ring_update(old)
        scenario.sample_block(random_beats(rng, 2))
        scenario.sample_block(random_beats(rng, 2))
        scenario.ring_shift(new)
        scenario.add("ring", WAIT_BEATS, 0, scenario.beats)
        scenario.add("ring", DELAY, 0, 2)
        scenario.add("ring", UPDATE)
        scenario.reset_at(False, edges)
        scenario.core_reset_phase(bound_ready=False, strict=True, keep_windows=True)
        scenario.add("ring", DELAY_CLK, 0, 2 + index % 5)
        scenario.add("ring", CORE_RELEASE)

        # words that need no bank, block or FIFO entry under the cleared word
        words = [mac_word(entry=index % 8, source=SOURCE_ZERO, emit=True, last=True,
                          step=index % 6),
                 cload_word(4 * index, (index + 3) % 8, 1 + index % 3),
                 cload_word(4 * index + 1, (index + 5) % 8, 3),
                 mac_word(entry=(index + 3) % 8, source=SOURCE_ACC, emit=True,
                          step=(index + 2) % 6),
                 mac_word(entry=(index + 5) % 8, source=SOURCE_ACC, send=SEND_SUM, emit=True,
                          last=True, step=(index + 4) % 6)]
        final = mac_word(entry=(index + 7) % 8, source=SOURCE_ACC, emit=True, last=True, step=5)

        # Any number of these words taken under the cleared word must change the first beat.
        outcomes = []
        for taken in range(len(words) + 1):
            model = copy.deepcopy(scenario.model)
            beats = []
            for position, word in enumerate(words + [final]):
                if position == taken:
                    model.set_config(new.encode())
                beats.extend(model.operation(word))
            outcomes.append(beats[0])
        if outcomes[0] in outcomes[1:]:
            raise ValueError("words taken under the cleared word would go unseen")

        scenario.model.set_config(new.encode())
        for word in words:
            before = len(scenario.scripts["expect"])
            scenario.op(word)
            scenario.note(NOTE_RESET_TRANSFER, len(scenario.scripts["expect"]) - before)
        scenario.add("ring", DELAY, 0, 30)
        scenario.capture()
        scenario.read(new.encode())

        # a word that runs under the new word in any case, so that outputs follow
        scenario.ring_mark()
        scenario.op(final)
        scenario.cycles += 600


RUNS = [workload, half, idle, simd, ring, backpressure, coef, reset_core, reset_ring, capture,
        capture_reset]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", default=os.path.join(
        os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases"))
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    for build in RUNS:
        scenario = build()
        scenario.write(arguments.folder)
        print("%-13s %6d ops %5d beats %5d expected" % (
            scenario.name, sum(1 for r in scenario.scripts["ops"] if r >> 72 == OP),
            sum(1 for r in scenario.scripts["stream"] if r >> 72 == BEAT),
            sum(1 for r in scenario.scripts["expect"] if r >> 72 == EXP_BEAT)))


if __name__ == "__main__":
    main()
