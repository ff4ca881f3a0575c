"""Bit-exact reference model of the Gooding-PEA array, one operation at a time."""

PES = 8
TILES = 4
ROWS = 2
ENTRIES = 8
BANK_WORDS = 256
ACC_BITS = 40

OP_NOP = 0
OP_MAC = 1
OP_CLOAD = 2
OP_CSTREAM = 3

SOURCE_ZERO = 0
SOURCE_ACC = 1
SOURCE_SWITCH = 2
SOURCE_BROADCAST = 3

SEND_SUM = 1
SEND_SAMPLE = 2

RX_NORTH = 0
RX_SOUTH = 1
RX_EAST = 2
RX_WEST = 3
RX_BROADCAST = 4

# serpentine chain, PE number by chain position
CHAIN = [0, 1, 2, 3, 7, 6, 5, 4]
POSITION = {pe: position for position, pe in enumerate(CHAIN)}

RING_BITS = 45
RING_MASK = (1 << RING_BITS) - 1

# A capture loads the shift register on one of these clk_ring edges after the
# capture edge (clk at 153.6 MHz), and the host leaves the ring alone for
# CAPTURE_CYCLES edges.
CAPTURE_LOAD_EDGES = (3, 4)
CAPTURE_CYCLES = 16


class UnknownValue(Exception):
    pass


class ModelError(Exception):
    """A sequence that the array would not run in this order."""


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap40(value):
    return to_signed(value, ACC_BITS)


def split_complex(word):
    if word is None:
        return None
    return to_signed(word >> 16, 16), to_signed(word, 16)


def join_complex(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def round_saturate(value):
    # the rounding add does not wrap
    shifted = (value + (1 << 14)) >> 15
    return max(-32768, min(32767, shifted))


def pe_number(row, column):
    return 4 * row + column


def neighbour(pe, code):
    row, column = divmod(pe, 4)
    if code == RX_NORTH:
        row -= 1
    elif code == RX_SOUTH:
        row += 1
    elif code == RX_EAST:
        column += 1
    elif code == RX_WEST:
        column -= 1
    else:
        return None
    if 0 <= row < ROWS and 0 <= column < TILES:
        return pe_number(row, column)
    return None


class Config:
    def __init__(self, mode=0, distribution=0, taps=1, enable=0, emit=0, sources=None):
        self.mode = mode
        self.distribution = distribution
        self.taps = taps
        self.enable = enable
        self.emit = emit
        self.sources = list(sources) if sources else [0] * PES

    @classmethod
    def decode(cls, word):
        sources = [(word >> (21 + 3 * pe)) & 7 for pe in range(PES)]
        return cls(word & 1, (word >> 1) & 1, ((word >> 2) & 7) + 1,
                   (word >> 5) & 0xFF, (word >> 13) & 0xFF, sources)

    def encode(self):
        if not 1 <= self.taps <= ENTRIES:
            raise ModelError("taps out of range")
        word = self.mode | (self.distribution << 1) | ((self.taps - 1) << 2)
        word |= (self.enable << 5) | (self.emit << 13)
        for pe, source in enumerate(self.sources):
            word |= (source & 7) << (21 + 3 * pe)
        return word

    def copy(self):
        return Config.decode(self.encode())


def mac_word(entry=0, source=0, send=0, emit=False, last=False, read=False,
             release=False, shift=False, step=0):
    return ((OP_MAC << 29) | entry | (source << 3) | (send << 5) | (int(emit) << 7)
            | (int(last) << 8) | feed_bits(read, release, shift, step))


def nop_word(read=False, release=False, shift=False, step=0):
    return (OP_NOP << 29) | feed_bits(read, release, shift, step)


def feed_bits(read, release, shift, step):
    return (int(read) << 15) | (int(release) << 14) | (int(shift) << 13) | (step << 9)


def cload_word(address, entry, rows):
    return (OP_CLOAD << 29) | address | (entry << 8) | (rows << 11)


def cstream_word():
    return OP_CSTREAM << 29


def add(a, b):
    if a is None or b is None:
        return None
    return wrap40(a[0] + b[0]), wrap40(a[1] + b[1])


def product(sample, coefficient):
    if sample is None or coefficient is None:
        return None
    ar, ai = sample
    br, bi = coefficient
    return ar * br - ai * bi, ar * bi + ai * br


def scaled(sample):
    if sample is None:
        return None
    return sample[0] << 15, sample[1] << 15


class RingStage:
    """One block's shift register on the configuration ring, as its ring ports show it.

    A block with the capture of release 1.2 loads a captured word when ring_shift and
    ring_update are both 1 on an idle ring. A block without it, such as release 1.1,
    shifts on that edge.
    """

    def __init__(self, has_capture=True, register=0):
        self.has_capture = has_capture
        self.register = register
        self.shadow = None

    def out(self):
        return self.register >> (RING_BITS - 1)

    def shift(self, bit):
        self.register = ((self.register << 1) | bit) & RING_MASK

    def update(self):
        self.shadow = self.register

    def reset(self):
        self.register = 0

    def edge(self, shift, update, bit, busy=False):
        """One clk_ring edge that is not a capture of this block."""
        if shift and update and self.has_capture and not busy:
            raise ModelError("a capture edge needs the captured word")
        if shift:
            self.shift(bit)
        elif update and not busy:
            self.update()

    def capture(self, word, window=None, load_edges=CAPTURE_LOAD_EDGES):
        """Possible contents CAPTURE_CYCLES edges after a capture of word, one a load edge.

        window maps an edge after the capture edge to the host's (shift, update, ring_in)
        on it. Shifts before the load move the earlier contents out, the load wins over
        a shift on its own edge, and shifts after it move the captured word. Updates in
        the window are ignored and a second capture is a shift.
        """
        if not self.has_capture:
            raise ModelError("this block has no capture")
        window = window or {}
        outcomes = []
        for load in load_edges:
            stage = RingStage(register=self.register)
            for cycle in range(1, CAPTURE_CYCLES + 1):
                shift, _, bit = window.get(cycle, (0, 0, 0))
                if cycle == load:
                    stage.register = word & RING_MASK
                elif shift:
                    stage.shift(bit)
            if stage.register not in outcomes:
                outcomes.append(stage.register)
        return outcomes


class PeaModel:
    """Applies stream blocks, operations and ring updates in the order the array sees them.

    Values that the hardware leaves undefined (windows and coefficient files after
    power-up, SRAM words never written) are None, and an emitted result that depends
    on one raises UnknownValue, so no test can rest on them.
    """

    def __init__(self):
        self.coef_file = [[None] * ENTRIES for _ in range(PES)]
        self.windows = [[None] * (ENTRIES + 1) for _ in range(PES)]
        self.sample_bank = [[[None] * BANK_WORDS for _ in range(TILES)] for _ in range(2)]
        self.coef_bank = [[None] * BANK_WORDS for _ in range(TILES)]
        self.operation_index = 0
        self.cload_journal = []
        self.emitted = []
        self.reset(keep_windows=False)

    # reset of the clk domain
    def reset(self, keep_windows=False, uncertain_from=None):
        self.config = Config()
        self.acc = [(0, 0)] * PES
        self.switch = [(0, 0)] * PES
        self.bank_full = [False, False]
        self.write_bank = 0
        self.read_bank = 0
        self.read_pointer = 0
        self.read_word = [None] * TILES
        self.read_sample = None
        self.pending = None
        self.cstream_open = 0
        self.blocks_ahead = 0
        if not keep_windows:
            self.windows = [[None] * (ENTRIES + 1) for _ in range(PES)]
        if uncertain_from is not None:
            for index, pe, entry in self.cload_journal:
                if index >= uncertain_from:
                    self.coef_file[pe][entry] = None
        self.cload_journal = []

    def forget_sample_banks(self):
        self.sample_bank = [[[None] * BANK_WORDS for _ in range(TILES)] for _ in range(2)]

    def set_config(self, word):
        self.config = Config.decode(word)

    # release 1.2: the word that a capture loads into the ring's shift register
    def capture(self):
        return self.config.encode()

    # stream side
    def sample_block(self, beats):
        limit = BANK_WORDS * (4 if self.config.distribution else 1)
        if len(beats) > limit:
            raise ModelError("sample block longer than its limit")
        bank = self.write_bank
        if self.bank_full[bank]:
            raise ModelError("sample block for a bank not yet released")
        for index, beat in enumerate(beats):
            if self.config.distribution:
                self.sample_bank[bank][index % 4][index // 4] = beat
            else:
                for slice_index in range(TILES):
                    self.sample_bank[bank][slice_index][index] = beat
        self.bank_full[bank] = True
        self.write_bank ^= 1
        return bank

    def coef_block(self, beats):
        limit = BANK_WORDS // 2 * (4 if self.config.distribution else 1)
        if len(beats) > limit:
            raise ModelError("coefficient block longer than its limit")
        for index, beat in enumerate(beats):
            words = (beat & 0xFFFFFFFF, beat >> 32)
            if self.config.distribution:
                slices = [index % 4]
                address = 2 * (index // 4)
            else:
                slices = range(TILES)
                address = 2 * index
            for slice_index in slices:
                self.coef_bank[slice_index][address] = words[0]
                self.coef_bank[slice_index][address + 1] = words[1]
        if self.cstream_open:
            self.cstream_open -= 1
        else:
            self.blocks_ahead += 1

    # operation side
    def operation(self, word):
        """Execute one operation word and return the beats it completes.

        A beat is (data, tlast, number of results in it).
        """
        self.operation_index += 1
        opcode = word >> 29
        if opcode == OP_MAC:
            return self.mac(word)
        if opcode == OP_NOP:
            self.feed(word)
        elif opcode == OP_CLOAD:
            self.cload(word)
        elif opcode == OP_CSTREAM:
            if self.blocks_ahead:
                self.blocks_ahead -= 1
            else:
                self.cstream_open += 1
        return []

    def feed(self, word):
        read = (word >> 15) & 1
        release = (word >> 14) & 1
        shift = (word >> 13) & 1
        systolic = self.config.mode == 1
        if (read or release) and not self.bank_full[self.read_bank]:
            raise ModelError("read or release of a bank that is not full")
        if shift and systolic:
            self.shift_windows()
        if read:
            bank = self.sample_bank[self.read_bank]
            if systolic:
                word_index, half = divmod(self.read_pointer, 2)
                if word_index >= BANK_WORDS:
                    raise ModelError("systolic read past the bank")
                value = bank[0][word_index]
                self.read_sample = None if value is None else (value >> (32 * half)) & 0xFFFFFFFF
                # the interface leaves a SIMD operand after systolic reads open
                self.read_word = [None] * TILES
            else:
                if self.read_pointer >= BANK_WORDS:
                    raise ModelError("read past the bank")
                self.read_word = [bank[s][self.read_pointer] for s in range(TILES)]
                self.read_sample = None
            self.read_pointer += 1
        if release:
            self.bank_full[self.read_bank] = False
            self.read_bank ^= 1
            self.read_pointer = 0

    def shift_windows(self):
        taps = self.config.taps
        for position in reversed(range(PES)):
            window = self.windows[position]
            carry = self.read_sample if position == 0 else self.windows[position - 1][taps]
            window[1:taps + 1] = window[0:taps]
            window[0] = carry
            # entries past T are not part of the window, so a later, longer T finds them open
            window[taps + 1:] = [None] * (ENTRIES - taps)

    def sample_operand(self, pe, step):
        if self.config.mode == 1:
            value = self.windows[POSITION[pe]][step]
        else:
            row, column = divmod(pe, 4)
            word = self.read_word[column]
            value = None if word is None else (word >> (32 * row)) & 0xFFFFFFFF
        return split_complex(value)

    def mac(self, word):
        self.feed(word)
        entry = word & 7
        source = (word >> 3) & 3
        send = (word >> 5) & 3
        emit = (word >> 7) & 1
        last = (word >> 8) & 1
        step = (word >> 9) & 7
        config = self.config
        if config.mode == 1 and step > config.taps:
            raise ModelError("step beyond the window")

        operands = [self.sample_operand(pe, step) for pe in range(PES)]
        broadcast = scaled(operands[0])
        new_acc = list(self.acc)
        new_switch = list(self.switch)
        results = []
        for pe in range(PES):
            if not (config.enable >> pe) & 1:
                continue
            code = config.sources[pe]
            if code == RX_BROADCAST:
                switch_in = broadcast
            else:
                other = neighbour(pe, code)
                switch_in = (0, 0) if other is None else self.switch[other]
            base = {SOURCE_ZERO: (0, 0), SOURCE_ACC: self.acc[pe],
                    SOURCE_SWITCH: switch_in, SOURCE_BROADCAST: broadcast}[source]
            total = add(base, product(operands[pe], split_complex(self.coef_file[pe][entry])))
            new_acc[pe] = total
            if send == SEND_SUM:
                new_switch[pe] = total
            elif send == SEND_SAMPLE:
                new_switch[pe] = scaled(operands[pe])
            if emit and (config.emit >> pe) & 1:
                if total is None:
                    raise UnknownValue("emitted result of PE %d at operation %d is undefined"
                                       % (pe, self.operation_index))
                results.append(join_complex(round_saturate(total[0]), round_saturate(total[1])))
        self.emitted.extend(results)
        self.acc = new_acc
        self.switch = new_switch
        return self.pack(results, last)

    def cload(self, word):
        if self.cstream_open:
            raise ModelError("CLOAD before its coefficient block")
        address = word & 0xFF
        entry = (word >> 8) & 7
        rows = (word >> 11) & 3
        for pe in range(PES):
            row, column = divmod(pe, 4)
            if (rows >> row) & 1 and (self.config.enable >> pe) & 1:
                self.coef_file[pe][entry] = self.coef_bank[column][address]
                self.cload_journal.append((self.operation_index, pe, entry))

    # output packing
    def pack(self, results, last):
        beats = []
        for index, result in enumerate(results):
            final = bool(last) and index == len(results) - 1
            if self.pending is None:
                if final:
                    beats.append((result, True, 1))
                else:
                    self.pending = result
            else:
                beats.append(((result << 32) | self.pending, final, 2))
                self.pending = None
        return beats

    # state for comparing two runs of the same operations
    def state(self):
        return (self.acc, self.switch, self.coef_file, self.windows, self.bank_full,
                self.write_bank, self.read_bank, self.read_pointer, self.read_word,
                self.read_sample, self.pending, self.cstream_open, self.blocks_ahead)
