#!/usr/bin/env python3
# Louvar-CPR tile unit vectors

import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import cpr_model as model  # noqa: E402

LANES = 5
TILES = model.TILES
REACH = model.reach(LANES)
SUM_BITS = 23


def hex_field(value, bits):
    if not -(1 << (bits - 1)) <= value < 1 << bits:
        raise ValueError(f"{value} does not fit {bits} bits")
    return format(value & ((1 << bits) - 1), f"0{(bits + 3) // 4}x")


def random_symbol(rng):
    pick = rng.random()
    if pick < 0.1:
        return rng.choice((-128, -127, -1, 0, 1, 127)), rng.choice((-128, -127, -1, 0, 1, 127))
    if pick < 0.55:
        return rng.randint(-128, 127), rng.randint(-128, 127)
    # constellation points with noise, QPSK or 16QAM
    levels = rng.choice(((-90, 90), (-108, -36, 36, 108)))
    angle = rng.uniform(-math.pi, math.pi)
    i0, q0 = rng.choice(levels), rng.choice(levels)
    i = i0 * math.cos(angle) - q0 * math.sin(angle) + rng.gauss(0, 6)
    q = i0 * math.sin(angle) + q0 * math.cos(angle) + rng.gauss(0, 6)
    return max(-128, min(127, round(i))), max(-128, min(127, round(q)))


def random_config(rng):
    inner = rng.choice((rng.randint(0, 0xFFFF), rng.randint(0, 0x8001), 0x1800))
    outer = rng.choice((rng.randint(0, 0xFFFF), rng.randint(inner, 0x8001) if inner <= 0x8001 else inner, 0x3800))
    return model.Config.from_fields(
        format=rng.randint(0, 1), ring_inner=inner, ring_outer=outer,
        scale_inner=rng.choice((rng.randint(0, 255), 0x80, 255)),
        scale_outer=rng.choice((rng.randint(0, 255), 0x02, 255)),
        weight0=rng.choice((rng.randint(0, 255), 0x40, 255)),
        weight1=rng.choice((rng.randint(0, 255), 0x40, 255)),
        weight2=rng.choice((rng.randint(0, 255), 0x40, 255)))


def config_fields(config):
    w0, w1, w2 = config.weights
    return " ".join((hex_field(config.format, 1), hex_field(config.ring_inner, 16),
                     hex_field(config.ring_outer, 16), hex_field(config.scale_inner, 8),
                     hex_field(config.scale_outer, 8), hex_field(w0, 8), hex_field(w1, 8),
                     hex_field(w2, 8)))


def symbol_bits(i, q):
    return (i & 0xFF) << 8 | (q & 0xFF)


# lane: stages 3 to 8 of one symbol

def lane_vectors(rng, count):
    symbols = [(i, q) for i in range(-128, 128) for q in range(-128, 128)]
    rng.shuffle(symbols)
    symbols += [random_symbol(rng) for _ in range(max(0, count - len(symbols)))]
    lines = []
    for i, q in symbols[:max(count, 1)]:
        valid = 1 if rng.random() < 0.85 else 0
        config = random_config(rng)
        v_re, v_im = model.lane_value(i, q, config)
        lines.append(" ".join((str(valid), hex_field(symbol_bits(i, q), 16), config_fields(config),
                               hex_field(v_re, 19), hex_field(v_im, 19))))
    return lines


# angle: window and CORDIC of one block

def random_sum(rng):
    limit = 1 << (SUM_BITS - 1)
    pick = rng.random()
    if pick < 0.1:
        return rng.choice((-limit, limit - 1, 0, -1, 1))
    if pick < 0.4:
        return rng.randint(-limit, limit - 1)
    if pick < 0.7:
        return rng.randint(-(1 << rng.randint(0, 21)), 1 << rng.randint(0, 21))
    return max(-limit, min(limit - 1, round(rng.gauss(0, 1 << rng.randint(4, 20)))))


def angle_vectors(rng, count):
    lines = []
    for n in range(count):
        valid = 1 if rng.random() < 0.85 else 0
        weights = tuple(rng.choice((rng.randint(0, 255), 0x40, 255, 1)) for _ in range(3))
        sums = [(random_sum(rng), random_sum(rng)) for _ in range(5)]
        if n % 50 == 0:
            # a W_re that shifts to a negative X with a zero Y
            sums = [(0, 0)] * 5
            sums[2] = (-rng.randint(1 << 11, 1 << 20), rng.randint(0, 15))
            weights = (64, 0, 0)
        elif n % 50 == 25:
            # Y = 0 from a full window, so that the low bits carry into bit 10
            weights = (1,) + tuple(rng.randint(0, 255) for _ in range(2))
            sums = [(rng.randint(-(1 << 11), 1 << 11), rng.randint(-(1 << 11), 1 << 11)) for _ in range(5)]
            rest_re, rest_im = model.window(sums[:2] + [(0, 0)] + sums[3:], weights)
            x_sign = rng.choice((-1, 1))
            sums[2] = (x_sign * rng.randint(1 << 11, 1 << 20) - rest_re, rng.randint(0, 1023) - rest_im)
        w_re, w_im = model.window(sums, weights)
        angle = model.cordic_angle(w_re, w_im)
        fields = [str(valid)] + [hex_field(value, SUM_BITS) for pair in sums for value in pair]
        fields += [hex_field(w, 8) for w in weights] + [hex_field(angle, 12)]
        lines.append(" ".join(fields))
    return lines


# derotator: sine table, products, quadrant turn and rounding

def derotator_vectors(rng, count):
    lines = []
    for n in range(count):
        valid = 1 if rng.random() < 0.85 else 0
        i, q = random_symbol(rng)
        f = n % 1024 if n < 2048 else rng.choice((rng.randint(0, 1023), 0, 511, 512, 1023))
        quadrant = rng.randint(0, 3)
        r_re, r_im = model.derotate(i, q, f, quadrant)
        lines.append(" ".join((str(valid), hex_field(symbol_bits(i, q), 16), hex_field(f, 10),
                               hex_field(quadrant, 2), hex_field(symbol_bits(r_re, r_im), 16))))
    return lines


def sine_table_lines():
    lines = []
    for f in range(1024):
        theta = f - 512
        m = abs(theta)
        c = model.sine(1024 - m)
        sn = model.sine(m) if theta >= 0 else -model.sine(m)
        lines.append(f"{hex_field(c, 12)} {hex_field(sn, 12)}")
    return lines


# row: eight tiles over time, with gaps, configuration changes and resets

def row_vectors(rng, cycles):
    configs = []
    config = random_config(rng)
    resets = []
    valids = []
    words = []
    quadrants = []
    in_reset = 8
    gap_until = -1
    for t in range(cycles):
        if rng.random() < 0.02:
            config = random_config(rng)
        configs.append(config)
        if t > 200 and rng.random() < 0.004 and gap_until < t:
            gap_until = t + 60
        if gap_until == t + 20:
            in_reset = 8
        reset = in_reset > 0
        in_reset -= 1
        busy = not reset and gap_until < t
        valid = 1 if busy and rng.random() < (0.9 if t % 400 < 300 else 0.4) else 0
        resets.append(0 if reset else 1)
        valids.append(valid)
        drift = rng.uniform(-math.pi, math.pi)
        word = []
        for _ in range(TILES * LANES):
            i, q = random_symbol(rng)
            if rng.random() < 0.5:
                # a common phase so that neighbor blocks agree
                i0, q0 = rng.choice((-90, 90)), rng.choice((-90, 90))
                i = round(i0 * math.cos(drift) - q0 * math.sin(drift))
                q = round(i0 * math.sin(drift) + q0 * math.cos(drift))
            word.append((max(-128, min(127, i)), max(-128, min(127, q))))
        words.append(word)
        quadrants.append([rng.randint(0, 3) for _ in range(TILES * LANES)])

    def config_at(t):
        return configs[min(t, cycles - 1)]

    # block sums with the configuration that reaches each stage
    sums = []
    for j in range(cycles):
        if not valids[j]:
            sums.append([(0, 0)] * TILES)
            continue
        lane_config = config_at(j + 2)
        scale_config = config_at(j + 4)
        row = []
        for t in range(TILES):
            total_re = total_im = 0
            for i, q in words[j][t * LANES:(t + 1) * LANES]:
                symbol_class = model.symbol_class(i, q, lane_config)
                scale = model.class_scale(symbol_class, scale_config)
                v_re, v_im = model.scaled_value(i, q, scale)
                total_re += v_re
                total_im += v_im
            row.append((total_re, total_im))
        sums.append(row)

    def block(j, t):
        if t < 0:
            j, t = j - 1, t + TILES
        elif t >= TILES:
            j, t = j + 1, t - TILES
        if j < 0 or j >= cycles:
            return (0, 0)
        return sums[j][t]

    expected = []
    previous_f7 = None
    for j in range(cycles):
        if not resets[j]:
            previous_f7 = None
        if not valids[j]:
            continue
        weights = config_at(j + 10).weights
        angles = []
        for t in range(TILES):
            w_re, w_im = model.window([block(j, t + d) for d in (-2, -1, 0, 1, 2)], weights)
            angles.append(model.cordic_angle(w_re, w_im))
        fine = [model.fine_phase(a) for a in angles]
        increments = [model.unwrap_increment(previous_f7, fine[0])]
        increments += [model.unwrap_increment(fine[t - 1], fine[t]) for t in range(1, TILES)]
        previous_f7 = fine[7]
        out = 0
        for s, (i, q) in enumerate(words[j]):
            r_re, r_im = model.derotate(i, q, fine[s // LANES], quadrants[j][s])
            out |= symbol_bits(r_re, r_im) << (16 * s)
        fields = [str(j)] + [hex_field(a, 12) for a in angles] + [hex_field(n, 2) for n in increments]
        fields.append(hex_field(out, 16 * TILES * LANES))
        expected.append(" ".join(fields))

    stimulus = []
    for t in range(cycles):
        word = 0
        for s, (i, q) in enumerate(words[t]):
            word |= symbol_bits(i, q) << (16 * s)
        quadrant_bits = 0
        for s, quadrant in enumerate(quadrants[t]):
            quadrant_bits |= quadrant << (2 * s)
        stimulus.append(" ".join((str(resets[t]), str(valids[t]), config_fields(configs[t]),
                                  hex_field(word, 16 * TILES * LANES),
                                  hex_field(quadrant_bits, 2 * TILES * LANES))))
    return stimulus, expected


def write(path, lines):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    print(f"wrote {len(lines)} lines to {path}")


def main():
    parser = argparse.ArgumentParser(description="Write stimulus and expected results for the tile unit benches.")
    parser.add_argument("bench", choices=("lane", "angle", "derotator", "row"))
    parser.add_argument("--out", type=Path, required=True, help="folder for the vector files")
    parser.add_argument("--count", type=int, default=20000, help="vectors, or cycles for the row")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if LANES != 5:
        raise SystemExit("the vector files are laid out for LANES = 5")
    rng = random.Random(args.seed)
    if args.bench == "lane":
        write(args.out / "vectors.txt", lane_vectors(rng, args.count))
    elif args.bench == "angle":
        write(args.out / "vectors.txt", angle_vectors(rng, args.count))
    elif args.bench == "derotator":
        write(args.out / "vectors.txt", derotator_vectors(rng, args.count))
        write(args.out / "sine.txt", sine_table_lines())
    else:
        stimulus, expected = row_vectors(rng, args.count)
        write(args.out / "stimulus.txt", stimulus)
        write(args.out / "expected.txt", expected)


if __name__ == "__main__":
    main()
