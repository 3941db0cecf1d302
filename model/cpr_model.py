# Louvar-CPR reference model

import math
from dataclasses import dataclass, replace

TILES = 8
GAP_ALLOWANCE = 2
CORDIC_STEPS = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)

# symbol classes
INNER = 0
OUTER = 1
UNUSED = 2

# register map
ADDR_INFO = 0x00
ADDR_FORMAT = 0x04
ADDR_RING = 0x08
ADDR_SCALE = 0x0C
ADDR_WEIGHT = 0x10
ADDR_SLIP_PLUS = 0x14
ADDR_SLIP_MINUS = 0x18
ADDR_SLIP_HALF = 0x1C
ADDR_SLIP_CLEAR = 0x20
REGISTER_ADDRESSES = (ADDR_INFO, ADDR_FORMAT, ADDR_RING, ADDR_SCALE, ADDR_WEIGHT,
                      ADDR_SLIP_PLUS, ADDR_SLIP_MINUS, ADDR_SLIP_HALF, ADDR_SLIP_CLEAR)

# AXI responses
OKAY = 0b00
SLVERR = 0b10

# register reset values
RESET_FORMAT = 0
RESET_RING = 0x38001800
RESET_SCALE = 0x00000280
RESET_WEIGHT = 0x00404040

# design revision in INFO[31:24]
REVISION = 0x01

# SLIP_PLUS, SLIP_MINUS and SLIP_HALF by error
COUNTER_OF_ERROR = {1: 0, 3: 1, 2: 2}


class ModelError(Exception):
    pass


# build figures

def check_lanes(lanes):
    if lanes not in (3, 4, 5, 6):
        raise ModelError(f"LANES must be 3 to 6, got {lanes}")


def reach(lanes=5):
    check_lanes(lanes)
    return 63 // (8 * lanes) + 1 + GAP_ALLOWANCE


def latency(lanes=5):
    return 29 + reach(lanes)


def info_value(lanes=5):
    return lanes | latency(lanes) << 8 | reach(lanes) << 16 | REVISION << 24


# A read-only or write-only register answers OKAY, an address without a register SLVERR.
def response(address):
    if not 0 <= address <= 0xFF:
        raise ModelError(f"address 0x{address:x} is not 8-bit")
    return OKAY if address in REGISTER_ADDRESSES else SLVERR


# configuration

@dataclass(frozen=True)
class Config:
    format: int = RESET_FORMAT
    ring: int = RESET_RING
    scale: int = RESET_SCALE
    weight: int = RESET_WEIGHT

    @classmethod
    def from_fields(cls, format=0, ring_inner=0x1800, ring_outer=0x3800,
                    scale_inner=0x80, scale_outer=0x02,
                    weight0=0x40, weight1=0x40, weight2=0x40):
        return cls(format=format & 1,
                   ring=(ring_inner & 0xFFFF) | (ring_outer & 0xFFFF) << 16,
                   scale=(scale_inner & 0xFF) | (scale_outer & 0xFF) << 8,
                   weight=(weight0 & 0xFF) | (weight1 & 0xFF) << 8 | (weight2 & 0xFF) << 16)

    @property
    def ring_inner(self):
        return self.ring & 0xFFFF

    @property
    def ring_outer(self):
        return self.ring >> 16 & 0xFFFF

    @property
    def scale_inner(self):
        return self.scale & 0xFF

    @property
    def scale_outer(self):
        return self.scale >> 8 & 0xFF

    @property
    def weights(self):
        return (self.weight & 0xFF, self.weight >> 8 & 0xFF, self.weight >> 16 & 0xFF)


# symbols and words

def check_symbol(i, q):
    if not (-128 <= i <= 127 and -128 <= q <= 127):
        raise ModelError(f"symbol ({i}, {q}) is not signed 8-bit")


def to_signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def pack_word(symbols):
    word = 0
    for s, (i, q) in enumerate(symbols):
        check_symbol(i, q)
        word |= ((i & 0xFF) << 8 | (q & 0xFF)) << (16 * s)
    return word


def unpack_word(word, lanes=5):
    symbols = []
    for s in range(TILES * lanes):
        field = word >> (16 * s) & 0xFFFF
        symbols.append((to_signed8(field >> 8), to_signed8(field)))
    return symbols


# lane arithmetic

def symbol_class(i, q, config):
    if config.format == 0:
        return INNER
    mag = i * i + q * q
    if mag < config.ring_inner:
        return INNER
    if mag >= config.ring_outer:
        return OUTER
    return UNUSED


def class_scale(symbol_class_value, config):
    if symbol_class_value == INNER:
        return config.scale_inner
    if symbol_class_value == OUTER:
        return config.scale_outer
    return 0


def fourth_power(i, q):
    a = (i * i - q * q) >> 4
    b = (2 * i * q) >> 4
    return a * a - b * b, 2 * a * b


def scaled_value(i, q, scale):
    p_re, p_im = fourth_power(i, q)
    return (p_re * scale) >> 12, (p_im * scale) >> 12


def lane_value(i, q, config):
    return scaled_value(i, q, class_scale(symbol_class(i, q, config), config))


def block_sum(symbols, config):
    total_re = 0
    total_im = 0
    for i, q in symbols:
        v_re, v_im = lane_value(i, q, config)
        total_re += v_re
        total_im += v_im
    return total_re, total_im


# window and angle

def window(sums, weights):
    """sums are B(t-2) .. B(t+2) as (re, im); weights are (W0, W1, W2)."""
    w0, w1, w2 = weights
    (m2_re, m2_im), (m1_re, m1_im), (c_re, c_im), (p1_re, p1_im), (p2_re, p2_im) = sums
    w_re = w0 * c_re + w1 * (m1_re + p1_re) + w2 * (m2_re + p2_re)
    w_im = w0 * c_im + w1 * (m1_im + p1_im) + w2 * (m2_im + p2_im)
    return w_re, w_im


def cordic_angle(w_re, w_im):
    x = w_re >> 10
    y = w_im >> 10
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, step in enumerate(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
    return ((z + 8) >> 4) % 4096


def fine_phase(angle):
    return angle >> 2


def unwrap_increment(f_previous, f):
    """f_previous is None for tile 0 without a previous block."""
    if f_previous is None:
        return 0
    difference = f - f_previous
    wrapped = ((difference + 512) % 1024) - 512
    return ((wrapped - difference) // 1024) % 4


# derotation

SINE_TABLE = tuple(math.floor(1024 * math.sin(2 * math.pi * k / 4096) + 0.5) for k in range(1025))


def sine(k):
    return SINE_TABLE[k]


def fine_product(i, q, f):
    theta = f - 512
    m = abs(theta)
    c = SINE_TABLE[1024 - m]
    sn = SINE_TABLE[m] if theta >= 0 else -SINE_TABLE[m]
    return i * c + q * sn, q * c - i * sn


def round_saturate(value):
    magnitude = (abs(value) + 512) >> 10
    rounded = -magnitude if value < 0 else magnitude
    return max(-128, min(127, rounded))


def quadrant_turn(p_re, p_im, quadrant):
    quadrant %= 4
    if quadrant == 0:
        return p_re, p_im
    if quadrant == 1:
        return p_im, -p_re
    if quadrant == 2:
        return -p_re, -p_im
    return -p_im, p_re


def quadrant_rotate(p_re, p_im, quadrant):
    r_re, r_im = quadrant_turn(p_re, p_im, quadrant)
    return round_saturate(r_re), round_saturate(r_im)


def derotate(i, q, f, quadrant):
    p_re, p_im = fine_product(i, q, f)
    return quadrant_rotate(p_re, p_im, quadrant)


def pilot_quadrant(p_re, p_im):
    if p_re > 0 and p_im >= 0:
        return 0
    if p_re <= 0 and p_im > 0:
        return 1
    if p_re < 0 and p_im <= 0:
        return 2
    if p_re >= 0 and p_im < 0:
        return 3
    return 0


# cycle model

@dataclass(frozen=True)
class CycleInput:
    rst_n: int = 1
    s_axi_aresetn: int = 1
    valid: int = 0
    pilot_valid: int = 0
    pilot_pos: int = 0
    pilot_ref: int = 0
    data: int = 0


@dataclass(frozen=True)
class Write:
    edge: int
    address: int
    data: int
    strobe: int = 0xF


@dataclass(frozen=True)
class Output:
    care: int
    valid: int
    data: int


@dataclass(frozen=True)
class Slip:
    edge: int
    error: int
    first_cycle: int = 0
    first_position: int = 0
    second_cycle: int = 0
    second_position: int = 0


class Word:
    def __init__(self, cycle, symbols, pilot):
        self.cycle = cycle
        self.symbols = symbols
        self.pilot = pilot
        self.classes = None
        self.scales = None
        self.weights = None
        self.sums = None
        self.angles = None
        self.fine = None
        self.increments = None
        self.raw_quadrants = None
        self.quadrants = None
        self.pilot_error = None
        self.uncertain = False
        self.data = None


class CprModel:
    def __init__(self, lanes=5, keep_words=False):
        self.lanes = lanes
        self.symbols = TILES * lanes
        self.reach = reach(lanes)
        self.latency = latency(lanes)
        self.keep_words = keep_words
        self.edge = 0

        # core reset and clock divider
        self.core_in_reset = False
        self.release_edge = None
        self.stop_edge = None
        self.reset_length = 0
        self.core_resets = []
        self.dont_care_until = None

        # AXI slave
        self.registers = None
        self.register_history = {0: None}
        self.axi_in_reset = False
        self.axi_reset_length = 0
        self.previous_axi_ready = False
        self.axi_edges = []
        self.axi_resets = []
        self.clear_edge = None
        self.write_responses = {}

        # datapath
        self.words = {}
        self.finished = {}
        self.quadrant_state = 0
        self.previous_fine = None
        self.pilot_key = None
        self.pilot_stored = 0
        self.counters = [0, 0, 0]
        self.counter_history = {0: (0, 0, 0)}
        self.slips = []
        self.hazards = []
        self.outputs = [Output(0, 0, 0)]

    # clock divider

    def _track_core_reset(self, n, rst_n):
        if rst_n:
            if self.core_in_reset:
                if self.reset_length < 8:
                    self.hazards.append(f"core reset ending at edge {n} lasted {self.reset_length} cycles")
                self.core_in_reset = False
                self.release_edge = n
                self.stop_edge = None
            return False
        if not self.core_in_reset:
            self.core_in_reset = True
            self.stop_edge = n
            self.reset_length = 1
            return True
        self.reset_length += 1
        return False

    def _is_axi_edge(self, n):
        if self.release_edge is None:
            return False
        if n < self.release_edge + 2 or (n - self.release_edge) % 2:
            return False
        return self.stop_edge is None or n <= self.stop_edge + 1

    # AXI slave

    def _axi(self, n, aresetn, writes):
        if not self._is_axi_edge(n):
            if writes:
                raise ModelError(f"write at core edge {n}, which is not an axi_clk edge")
            return
        self.axi_edges.append(n)
        if not aresetn:
            if writes:
                raise ModelError(f"write at edge {n} while s_axi_aresetn is low")
            if not self.axi_in_reset:
                self.registers = Config()
                self.axi_resets.append(n)
                self.axi_in_reset = True
                self.axi_reset_length = 0
            self.axi_reset_length += 1
        else:
            if self.axi_in_reset:
                if self.axi_reset_length < 4:
                    self.hazards.append(f"AXI reset ending at edge {n} lasted {self.axi_reset_length} axi_clk edges")
                self.axi_in_reset = False
            if len(writes) > 1:
                raise ModelError(f"{len(writes)} writes share handshake edge {n}")
            for write in writes:
                if not self.previous_axi_ready:
                    raise ModelError(f"write at edge {n} has no axi_clk edge out of reset before it")
                self._write(n, write)
        self.previous_axi_ready = bool(aresetn)

    def _write(self, n, write):
        self.write_responses[n] = response(write.address)
        mask = 0
        for byte in range(4):
            if write.strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        registers = self.registers
        if registers is None:
            raise ModelError(f"write at edge {n} before the first AXI reset")

        def merge(old, used):
            return ((old & ~mask) | (write.data & mask)) & used

        if write.address == ADDR_FORMAT:
            registers = replace(registers, format=merge(registers.format, 0x1))
        elif write.address == ADDR_RING:
            registers = replace(registers, ring=merge(registers.ring, 0xFFFFFFFF))
        elif write.address == ADDR_SCALE:
            registers = replace(registers, scale=merge(registers.scale, 0xFFFF))
        elif write.address == ADDR_WEIGHT:
            registers = replace(registers, weight=merge(registers.weight, 0xFFFFFF))
        elif write.address == ADDR_SLIP_CLEAR:
            if write.strobe & 1 and write.data & 1:
                self.clear_edge = n + 1
        self.registers = registers

    # core reset

    def _core_reset(self, n):
        if self.dont_care_until is None:
            self.dont_care_until = n + 2
        self.core_resets.append(n)
        kept = {}
        for k, word in self.words.items():
            if word.pilot is not None and n <= k + 24 <= n + 2:
                self.hazards.append(f"pilot of cycle {k} is decided at edge {k + 24}, inside the reset at {n}")
            if n + 1 <= k + self.latency <= n + 2:
                word.uncertain = True
                kept[k] = word
            else:
                self._retire(word)
        self.words = kept
        self.quadrant_state = 0
        self.previous_fine = None
        self.pilot_key = None
        self.pilot_stored = 0
        self.counters = [0, 0, 0]
        self.clear_edge = None

    def _retire(self, word):
        if self.keep_words:
            self.finished[word.cycle] = word

    # datapath stages

    def _accept(self, n, inputs, config):
        if config is None:
            raise ModelError(f"word of cycle {n} uses the configuration before the first AXI reset")
        symbols = unpack_word(inputs.data, self.lanes)
        pilot = None
        if inputs.pilot_valid and inputs.pilot_pos < self.symbols:
            pilot = (inputs.pilot_pos, inputs.pilot_ref & 3)
        word = Word(n, symbols, pilot)
        word.classes = [symbol_class(i, q, config) for i, q in symbols]
        self.words[n] = word

    def _block_sums(self, word, config):
        if config is None:
            raise ModelError(f"word of cycle {word.cycle} uses SCALE before the first AXI reset")
        word.scales = [class_scale(c, config) for c in word.classes]
        sums = []
        for t in range(TILES):
            total_re = 0
            total_im = 0
            for s in range(t * self.lanes, (t + 1) * self.lanes):
                i, q = word.symbols[s]
                v_re, v_im = scaled_value(i, q, word.scales[s])
                total_re += v_re
                total_im += v_im
            sums.append((total_re, total_im))
        word.sums = sums

    def _angles(self, word, config):
        previous = self.words.get(word.cycle - 1)
        following = self.words.get(word.cycle + 1)
        zero = [(0, 0)] * TILES
        row = (previous.sums if previous else zero) + word.sums + (following.sums if following else zero)
        weights = config.weights
        word.weights = weights
        word.angles = [cordic_angle(*window(row[TILES + t - 2:TILES + t + 3], weights)) for t in range(TILES)]
        word.fine = [fine_phase(a) for a in word.angles]

    def _unwrap(self, word):
        increments = []
        previous = self.previous_fine
        for f in word.fine:
            increments.append(unwrap_increment(previous, f))
            previous = f
        word.increments = increments
        self.previous_fine = word.fine[-1]

    def _quadrant(self, word):
        quadrant = self.quadrant_state
        raw = []
        for inc in word.increments:
            quadrant = (quadrant + inc) % 4
            raw.append(quadrant)
        self.quadrant_state = quadrant
        word.raw_quadrants = raw
        word.quadrants = [raw[s // self.lanes] for s in range(self.symbols)]

    def _pilot(self, n, word):
        position, ref = word.pilot
        i, q = word.symbols[position]
        dec = pilot_quadrant(*fine_product(i, q, word.fine[position // self.lanes]))
        error = (dec - word.quadrants[position] - ref) % 4
        word.pilot_error = error
        key = word.cycle * self.symbols + position
        if self.pilot_key is not None and error != 0 and error == self.pilot_stored:
            self._correct(n, self.pilot_key, word.cycle, error)
            first_cycle, first_position = divmod(self.pilot_key, self.symbols)
            self.slips.append(Slip(n, error, first_cycle, first_position, word.cycle, position))
            counter = COUNTER_OF_ERROR[error]
            self.counters[counter] = (self.counters[counter] + 1) & 0xFFFF
            error = 0
        self.pilot_key = key
        self.pilot_stored = error

    def _correct(self, n, first_key, second_cycle, error):
        self.quadrant_state = (self.quadrant_state + error) % 4
        for k, word in self.words.items():
            if word.quadrants is None or k < second_cycle - self.reach or word.uncertain:
                continue
            for s in range(self.symbols):
                if k * self.symbols + s >= first_key:
                    word.quadrants[s] = (word.quadrants[s] + error) % 4

    def _derotated(self, word):
        symbols = []
        for s, (i, q) in enumerate(word.symbols):
            symbols.append(derotate(i, q, word.fine[s // self.lanes], word.quadrants[s]))
        return pack_word(symbols)

    # one core edge

    def step(self, inputs, writes=()):
        n = self.edge + 1
        self.edge = n
        reset_starts = self._track_core_reset(n, inputs.rst_n)
        self._axi(n, inputs.s_axi_aresetn, list(writes))
        self.register_history[n] = self.registers

        if not inputs.rst_n:
            if reset_starts:
                self._core_reset(n)
            self.counters = [0, 0, 0]
        elif self.dont_care_until is None:
            if inputs.valid:
                self.hazards.append(f"word of cycle {n} comes before the first core reset")
        else:
            self._core_edge(n, inputs)
        self.counter_history[n] = tuple(self.counters)
        self._output(n)

    def _core_edge(self, n, inputs):
        if inputs.valid:
            self._accept(n, inputs, self.register_history[n - 1])

        word = self.words.get(n - 1)
        if word is not None and not word.uncertain:
            self._block_sums(word, self.registers)

        word = self.words.get(n - 7)
        if word is not None and not word.uncertain:
            self._angles(word, self.registers)

        word = self.words.get(n - 21)
        if word is not None and not word.uncertain:
            self._unwrap(word)

        word = self.words.get(n - 22)
        if word is not None and not word.uncertain:
            self._quadrant(word)

        if self.clear_edge == n:
            self.counters = [0, 0, 0]
            self.clear_edge = None

        word = self.words.get(n - 24)
        if word is not None and not word.uncertain and word.pilot is not None:
            self._pilot(n, word)

    def _output(self, n):
        cycle = n + 1
        known = self.dont_care_until is not None and cycle > self.dont_care_until
        word = self.words.pop(cycle - self.latency, None)
        if word is None:
            self.outputs.append(Output(int(known), 0, 0))
            return
        word.data = self._derotated(word)
        care = known and not word.uncertain
        self.outputs.append(Output(int(care), 1, word.data))
        self._retire(word)

    # results

    def counters_before(self, edge):
        return self.counter_history[edge - 1]

    def read(self, edge, address):
        """Data and response of a read whose handshake edge is edge."""
        answer = response(address)
        value = self.register_before(edge, address)
        return (value if answer == OKAY else 0), answer

    def register_before(self, edge, address):
        if address in (ADDR_SLIP_PLUS, ADDR_SLIP_MINUS, ADDR_SLIP_HALF):
            return self.counter_history[edge - 1][(address - ADDR_SLIP_PLUS) // 4]
        if address == ADDR_INFO:
            return info_value(self.lanes)
        registers = self.register_history[edge - 1]
        if registers is None:
            raise ModelError(f"register read at edge {edge} before the first AXI reset")
        return {ADDR_FORMAT: registers.format, ADDR_RING: registers.ring,
                ADDR_SCALE: registers.scale, ADDR_WEIGHT: registers.weight}.get(address, 0)


def run(cycles, writes=(), lanes=5, output_cycles=None, keep_words=False):
    """cycles[k - 1] holds the inputs of cycle k; returns the model after M - 1 edges."""
    model = CprModel(lanes, keep_words)
    if output_cycles is None:
        output_cycles = len(cycles) + model.latency + 8
    by_edge = {}
    for write in writes:
        by_edge.setdefault(write.edge, []).append(write)
    if by_edge and max(by_edge) > output_cycles - 1:
        raise ModelError(f"write at edge {max(by_edge)} is past the last edge {output_cycles - 1}")
    idle = CycleInput()
    for n in range(1, output_cycles):
        inputs = cycles[n - 1] if n <= len(cycles) else idle
        model.step(inputs, by_edge.get(n, ()))
    return model
