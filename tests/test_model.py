# Louvar-CPR reference model checks

import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import cpr_model as cpr  # noqa: E402
from gen_cases import Channel  # noqa: E402

FIRST_TRAFFIC = 18
PERIOD = 64


def power_up():
    return [cpr.CycleInput(rst_n=0, s_axi_aresetn=0)] * 8 + [cpr.CycleInput(s_axi_aresetn=0)] * 9


def turn(symbol, quarters):
    i, q = symbol
    for _ in range(quarters % 4):
        i, q = -q, i
    return i, q


def quadrant_of(symbol):
    return cpr.pilot_quadrant(*symbol)


class Stream:
    """QPSK at zero phase, pilots every 64 symbols, slips as exact quarter turns."""

    def __init__(self, lanes=5, words=40, seed=1, pilot_offset=0, slips=None, gaps=None):
        rng = random.Random(seed)
        self.lanes = lanes
        self.width = cpr.TILES * lanes
        self.cycles = power_up()
        self.sent = {}
        self.received = {}
        self.stream_start = {}
        self.pilots = []
        slips = slips or {}
        gaps = gaps or {}
        turns = 0
        symbol = 0
        for w in range(words):
            self.cycles += [cpr.CycleInput()] * gaps.get(w, 0)
            cycle = len(self.cycles) + 1
            sent = []
            received = []
            pilot = {}
            self.stream_start[cycle] = symbol
            for s in range(self.width):
                turns += slips.get(symbol, 0)
                point = (rng.choice((-64, 64)), rng.choice((-64, 64)))
                if (symbol - pilot_offset) % PERIOD == 0:
                    pilot = dict(pilot_valid=1, pilot_pos=s, pilot_ref=quadrant_of(point))
                    self.pilots.append((symbol, cycle))
                sent.append(point)
                received.append(turn(point, turns))
                symbol += 1
            self.sent[cycle] = sent
            self.received[cycle] = received
            self.cycles.append(cpr.CycleInput(valid=1, data=cpr.pack_word(received), **pilot))

    def run(self, writes=()):
        return cpr.run(self.cycles, writes, self.lanes, keep_words=True)

    def outputs(self, model):
        for cycle in self.sent:
            out = model.outputs[cycle + model.latency - 1]
            assert out.care and out.valid, f"word of cycle {cycle} did not leave at latency {model.latency}"
            yield cycle, cpr.unpack_word(out.data, self.lanes)

    def pilot_after(self, symbol):
        return min(p for p, _ in self.pilots if p >= symbol)

    def cycle_of_pilot(self, symbol):
        return dict(self.pilots)[symbol]

    def misses(self, model):
        wrong = []
        for cycle, out in self.outputs(model):
            start = self.stream_start[cycle]
            wrong += [start + s for s, (a, b) in enumerate(zip(self.sent[cycle], out)) if a != b]
        return wrong


def slip_windows(stream, slips):
    return {s for slip in slips for s in range(slip, stream.pilot_after(slip))}


# zero phase

def test_qpsk_zero_phase_angle_and_output():
    config = cpr.Config()
    for point in ((64, 64), (-64, 64), (-64, -64), (64, -64)):
        total = cpr.block_sum([point] * 5, config)
        angle = cpr.cordic_angle(*cpr.window([total] * 5, config.weights))
        assert abs(angle - 2048) <= 4, f"A = {angle} for {point}"

    stream = Stream(words=60, seed=2)
    model = stream.run()
    for word in model.finished.values():
        assert all(abs(a - 2048) <= 4 for a in word.angles), f"A = {word.angles} in cycle {word.cycle}"
    for cycle, out in stream.outputs(model):
        assert out == stream.received[cycle], f"output of cycle {cycle} differs from its input"
    assert model.slips == []


# saturation

def reference_turn(p_re, p_im, quadrant):
    # round half away from zero by integer arithmetic, then clamp
    def rounded(value):
        magnitude = (2 * abs(value) + 1024) // 2048
        return -magnitude if value < 0 else magnitude

    i, q = rounded(p_re), rounded(p_im)
    for _ in range(quadrant):
        i, q = q, -i
    return max(-128, min(127, i)), max(-128, min(127, q))


FULL_SCALE = [(-128, 0), (127, 127), (-128, -128), (0, -128), (127, -128), (-128, 127), (127, 0), (0, 127)]


def test_full_scale_saturates_symmetrically():
    for point in FULL_SCALE:
        for f in (512, 500, 523, 640, 384, 0, 1023):
            p_re, p_im = cpr.fine_product(*point, f)
            for quadrant in range(4):
                got = cpr.quadrant_rotate(p_re, p_im, quadrant)
                assert got == reference_turn(p_re, p_im, quadrant), f"{point} f={f} q={quadrant}: {got}"

    words = 240
    channel = Channel(5, frequency=1.25 / (words * 40), full_scale=0.2)
    cycles = power_up()
    for _ in range(words):
        received, _, _ = channel.next_word()
        cycles.append(cpr.CycleInput(valid=1, data=cpr.pack_word(received)))
    model = cpr.run(cycles, keep_words=True)
    seen = set()
    for cycle in range(FIRST_TRAFFIC, FIRST_TRAFFIC + words):
        word = model.finished[cycle]
        out = cpr.unpack_word(model.outputs[cycle + model.latency - 1].data)
        for s, (symbol, got) in enumerate(zip(word.symbols, out)):
            quadrant = word.quadrants[s]
            p_re, p_im = cpr.fine_product(*symbol, word.fine[s // 5])
            assert got == reference_turn(p_re, p_im, quadrant), f"cycle {cycle} symbol {s}"
            seen.update((quadrant, part) for part in got if part in (127, -128))
    assert seen == {(q, part) for q in range(4) for part in (127, -128)}, "saturation is not seen in every quadrant"


# pilots and slips

def check_corrected(stream, model, slips):
    allowed = slip_windows(stream, slips)
    wrong = set(stream.misses(model))
    assert wrong == allowed, f"wrong symbols {sorted(wrong - allowed)[:5]}, right {sorted(allowed - wrong)[:5]}"


def test_pilots_in_consecutive_cycles_count_one_slip():
    stream = Stream(words=24, seed=3, slips={100: 1})
    assert [p for p, _ in stream.pilots[:4]] == [0, 64, 128, 192]
    model = stream.run()
    assert [(s.edge, s.error) for s in model.slips] == [(stream.cycle_of_pilot(192) + 24, 1)]
    assert model.counter_history[model.edge] == (1, 0, 0)
    check_corrected(stream, model, [100])


def test_second_pilot_error_cleared():
    # the second slip sits between pilots 192 and 256, right after the pair 128 and 192 fired
    stream = Stream(words=30, seed=11, slips={100: 1, 200: 1})
    model = stream.run()
    assert [(s.error, s.first_cycle) for s in model.slips] == [(1, stream.cycle_of_pilot(128)),
                                                               (1, stream.cycle_of_pilot(256))]
    assert model.counter_history[model.edge] == (2, 0, 0)
    check_corrected(stream, model, [100, 200])


@pytest.mark.parametrize("lanes", [3, 4, 5, 6])
def test_unbroken_stream_fully_corrected(lanes):
    slips = {150: 1, 1000: 3, 1900: 2, 2800: 1, 3650: 3}
    stream = Stream(lanes=lanes, words=4400 // (8 * lanes), seed=4 + lanes, pilot_offset=lanes, slips=slips)
    model = stream.run()
    assert model.latency == (34 if lanes == 3 else 33)
    assert [s.error for s in model.slips] == [1, 3, 2, 1, 3]
    check_corrected(stream, model, list(slips))


def test_frequency_offset_unwrapped():
    words = 200
    channel = Channel(6, phase=0.1, frequency=1 / (4 * 5 * 7.3))
    cycles = power_up()
    sent = {}
    for _ in range(words):
        received, pilot, points = channel.next_word()
        fields = {}
        if pilot:
            fields = dict(pilot_valid=1, pilot_pos=pilot[0], pilot_ref=pilot[1])
        sent[len(cycles) + 1] = points
        cycles.append(cpr.CycleInput(valid=1, data=cpr.pack_word(received), **fields))
    model = cpr.run(cycles, keep_words=True)
    wrapped = set()
    for word in model.finished.values():
        wrapped.update(t for t, inc in enumerate(word.increments) if inc)
    assert wrapped == set(range(8)), f"A wraps only at tiles {sorted(wrapped)}"
    for cycle, points in sent.items():
        out = cpr.unpack_word(model.outputs[cycle + model.latency - 1].data)
        assert [quadrant_of(p) for p in points] == [quadrant_of(o) for o in out], f"cycle {cycle}"
    assert model.slips == []


def test_slip_reaches_quadrant_state_across_gap():
    # pilots 192 and 256 sit in words 4 and 6; the word after the second pilot's word is missing
    stream = Stream(words=30, seed=7, slips={170: 1}, gaps={8: 1})
    model = stream.run()
    second = stream.cycle_of_pilot(256)
    decision = second + 24
    assert [(s.edge, s.error) for s in model.slips] == [(decision, 1)]
    assert not stream.cycles[decision - 22 - 1].valid, "the quadrant stage sees a valid word at the decision"
    check_corrected(stream, model, [170])


@pytest.mark.parametrize("lanes", [3, 4, 5, 6])
@pytest.mark.parametrize("gap", [1, 2])
def test_pair_split_by_gap_fully_corrected(lanes, gap):
    width = 8 * lanes
    first = 4 * PERIOD
    second_word = (first + PERIOD) // width
    stream = Stream(lanes=lanes, words=40, seed=8, slips={first - 10: 3}, gaps={second_word: gap})
    first_cycle = stream.cycle_of_pilot(first)
    second_cycle = stream.cycle_of_pilot(first + PERIOD)
    model = stream.run()
    assert second_cycle - first_cycle > gap
    assert [(s.error, s.first_cycle, s.second_cycle) for s in model.slips] == [(3, first_cycle, second_cycle)]
    check_corrected(stream, model, [first - 10])


# clocks, registers and resets

def test_axi_clock_edges_follow_core_reset():
    cycles = power_up() + [cpr.CycleInput()] * 13 + [cpr.CycleInput(rst_n=0)] * 8 + [cpr.CycleInput()] * 10
    model = cpr.run(cycles, output_cycles=50)
    # released at 9, stopped by the edge at 31, released again at 39
    assert model.axi_edges == [11, 13, 15, 17, 19, 21, 23, 25, 27, 29, 31, 41, 43, 45, 47, 49]
    cycles = power_up() + [cpr.CycleInput()] * 14 + [cpr.CycleInput(rst_n=0)] * 8 + [cpr.CycleInput()] * 10
    model = cpr.run(cycles, output_cycles=50)
    assert model.axi_edges == [11, 13, 15, 17, 19, 21, 23, 25, 27, 29, 31, 33, 42, 44, 46, 48]


def test_configuration_reaches_words_at_stated_cycles():
    rng = random.Random(9)
    cycles = power_up()
    for _ in range(60):
        symbols = [(rng.choice((-96, -32, 32, 96)), rng.choice((-96, -32, 32, 96))) for _ in range(40)]
        cycles.append(cpr.CycleInput(valid=1, data=cpr.pack_word(symbols)))
    writes = [cpr.Write(31, cpr.ADDR_FORMAT, 1), cpr.Write(41, cpr.ADDR_SCALE, 0x0377),
              cpr.Write(51, cpr.ADDR_WEIGHT, 0x00102030), cpr.Write(61, cpr.ADDR_RING, 0x20001000)]
    model = cpr.run(cycles, writes, keep_words=True)
    words = model.finished
    has_outer = [any(c == cpr.OUTER for c in words[k].classes) for k in range(FIRST_TRAFFIC, 78)]
    assert has_outer.index(True) + FIRST_TRAFFIC == 32
    assert all(has_outer[32 - FIRST_TRAFFIC:])
    inner = [{s for c, s in zip(words[k].classes, words[k].scales) if c == cpr.INNER} for k in range(30, 50)]
    assert [0x77 in scales for scales in inner].index(True) + 30 == 40
    weights = [words[k].weights for k in range(30, 60)]
    assert weights.index((0x30, 0x20, 0x10)) + 30 == 44
    # the middle ring (96, 32) is unused with the reset thresholds and outer with the new ones
    middle = [(k, any(c == cpr.UNUSED for c in words[k].classes)) for k in range(58, 66)]
    assert middle == [(k, k < 62) for k in range(58, 66)]


def test_slip_clear_keeps_slip_counted_at_same_edge():
    stream = Stream(words=24, seed=3, slips={100: 1})
    edge = stream.cycle_of_pilot(192) + 24
    assert (edge - 1) % 2 == 1, "the handshake edge must be an axi_clk edge"
    model = stream.run([cpr.Write(edge - 1, cpr.ADDR_SLIP_CLEAR, 1)])
    assert model.counter_history[edge - 1] == (0, 0, 0)
    assert model.counter_history[edge] == (1, 0, 0)

    model = stream.run([cpr.Write(edge - 3, cpr.ADDR_SLIP_CLEAR, 1)])
    assert model.counter_history[edge] == (1, 0, 0)
    model = stream.run([cpr.Write(edge + 1, cpr.ADDR_SLIP_CLEAR, 1)])
    assert model.counter_history[edge + 1] == (1, 0, 0)
    assert model.counter_history[edge + 2] == (0, 0, 0)


def test_core_reset_output_rules():
    stream = Stream(words=80, seed=10)
    reset = 70
    cycles = stream.cycles[:reset - 1] + [cpr.CycleInput(rst_n=0, valid=1)] * 8 + stream.cycles[reset - 1:]
    model = cpr.run(cycles, keep_words=True)
    latency = model.latency
    release = reset + 8
    for cycle in range(1, len(model.outputs) + 1):
        out = model.outputs[cycle - 1]
        if cycle <= 3:
            assert not out.care, f"power-up output of cycle {cycle} is checked"
        elif cycle in (reset + 1, reset + 2):
            assert out.valid and not out.care, f"output of cycle {cycle} in the reset must be left open"
        elif reset + 2 < cycle < release + latency:
            assert out.care and not out.valid, f"output of cycle {cycle} must be suppressed"
        else:
            assert out.care
    first = model.finished[release]
    assert first.increments[0] == 0 and first.raw_quadrants[0] == 0
    assert model.outputs[release + latency - 1].valid


def test_axi_reset_returns_registers():
    cycles = power_up() + [cpr.CycleInput()] * 20
    cycles += [cpr.CycleInput(s_axi_aresetn=0)] * 8 + [cpr.CycleInput()] * 20
    writes = [cpr.Write(21, cpr.ADDR_WEIGHT, 0x00112233), cpr.Write(29, cpr.ADDR_FORMAT, 1),
              cpr.Write(49, cpr.ADDR_SCALE, 0x1234), cpr.Write(57, cpr.ADDR_RING, 0xFFFF0000)]
    model = cpr.run(cycles, writes)
    assert model.axi_resets == [11, 39]
    assert model.register_before(39, cpr.ADDR_WEIGHT) == 0x00112233
    assert model.register_before(41, cpr.ADDR_WEIGHT) == cpr.RESET_WEIGHT
    assert model.register_before(41, cpr.ADDR_FORMAT) == cpr.RESET_FORMAT
    assert model.register_before(51, cpr.ADDR_SCALE) == 0x1234
    assert model.register_before(59, cpr.ADDR_RING) == 0xFFFF0000
    assert model.register_before(59, cpr.ADDR_INFO) == 0x01042105
    # edge 47 is the first one out of reset, so a write can complete at 49 at the earliest
    for edge in (45, 47):
        with pytest.raises(cpr.ModelError):
            cpr.run(cycles, [cpr.Write(edge, cpr.ADDR_FORMAT, 1)])


# revision and responses

REGISTER_NAMES = {0x00: "INFO", 0x04: "FORMAT", 0x08: "RING", 0x0C: "SCALE", 0x10: "WEIGHT",
                  0x14: "SLIP_PLUS", 0x18: "SLIP_MINUS", 0x1C: "SLIP_HALF", 0x20: "SLIP_CLEAR"}


def test_info_holds_revision():
    assert cpr.info_value() == 0x01042105
    for lanes in (3, 4, 5, 6):
        info = cpr.info_value(lanes)
        assert info >> 24 == 0x01, f"revision byte 0x{info >> 24:02x} with {lanes} lanes"
        assert info & 0xFFFFFF == lanes | cpr.latency(lanes) << 8 | cpr.reach(lanes) << 16
    model = cpr.run(power_up() + [cpr.CycleInput()] * 10)
    assert model.read(21, cpr.ADDR_INFO) == (0x01042105, cpr.OKAY)


def test_every_address_answers_reads():
    writes = [cpr.Write(21, cpr.ADDR_FORMAT, 1), cpr.Write(29, cpr.ADDR_RING, 0x12345678),
              cpr.Write(37, cpr.ADDR_SCALE, 0x0000ABCD), cpr.Write(45, cpr.ADDR_WEIGHT, 0x00102030)]
    model = cpr.run(power_up() + [cpr.CycleInput()] * 40, writes)
    values = {0x00: 0x01042105, 0x04: 1, 0x08: 0x12345678, 0x0C: 0xABCD, 0x10: 0x102030,
              0x14: 0, 0x18: 0, 0x1C: 0, 0x20: 0}
    assert sorted(values) == sorted(REGISTER_NAMES)
    for address in range(256):
        expected = (values[address], cpr.OKAY) if address in values else (0, cpr.SLVERR)
        assert model.read(53, address) == expected, f"read of 0x{address:02x}"
    for address in (-1, 0x100, 0x104):
        with pytest.raises(cpr.ModelError):
            cpr.response(address)


def write_once(address, data):
    # power-up, then the write at edge 21, the first handshake edge out of reset
    model = cpr.CprModel()
    for n, inputs in enumerate(power_up() + [cpr.CycleInput()] * 4, 1):
        model.step(inputs, [cpr.Write(n, address, data)] if n == 21 else ())
    return model


def test_every_address_answers_writes():
    changed = {0x04: cpr.Config(format=1), 0x08: cpr.Config(ring=0xFFFFFFFF),
               0x0C: cpr.Config(scale=0xFFFF), 0x10: cpr.Config(weight=0xFFFFFF)}
    for address in range(256):
        model = write_once(address, 0xFFFFFFFF)
        name = REGISTER_NAMES.get(address, f"0x{address:02x}")
        expected = cpr.OKAY if address in REGISTER_NAMES else cpr.SLVERR
        assert model.write_responses == {21: expected}, f"write of {name}"
        assert model.register_history[20] == cpr.Config()
        assert model.register_history[21] == changed.get(address, cpr.Config()), f"write of {name}"
        assert model.clear_edge == (22 if address == cpr.ADDR_SLIP_CLEAR else None), f"write of {name}"
