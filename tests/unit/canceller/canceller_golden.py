#!/usr/bin/env python3
"""Stimulus and expected results for the canceller unit testbench."""

import argparse
import math
import os
import random

BINS = 256

# reference levels that draw() takes in place of an amplitude
CORNERS = -1
SPREAD = -2

# power_ram word {e[3:0], m[11:0]} of the value m 2^e
POWER_MANTISSA = 12


def power_floor(width):
    return 1 << (35 - 2 * width)


def power_value(word):
    return (word & ((1 << POWER_MANTISSA) - 1)) << (word >> POWER_MANTISSA)


def power_word(value):
    exponent = max(0, value.bit_length() - POWER_MANTISSA)
    return (exponent << POWER_MANTISSA) | (value >> exponent)


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def br8(position):
    return int(format(position, "08b")[::-1], 2)


def round_away(value):
    if value < 0:
        return -math.floor(-value + 0.5)
    return math.floor(value + 0.5)


def twiddle_table(width):
    scale = 1 << (width - 2)
    table = []
    for exponent in range(BINS):
        angle = 2.0 * math.pi * exponent / BINS
        table.append((round_away(math.cos(angle) * scale), round_away(-math.sin(angle) * scale)))
    return table


def tmul(value, exponent, table, width):
    c, s = table[exponent]
    re = value[0] * c - value[1] * s
    im = value[0] * s + value[1] * c
    return (sat(rnd(re, width - 2), width), sat(rnd(im, width - 2), width))


def bin_class(k, params):
    if params["first0"] <= k <= params["last0"]:
        return 0
    if params["first1"] <= k <= params["last1"]:
        return 1
    return None


def cancel_block(params, x_stream, r_stream, coef, power, width, table, events):
    """One block in stream order. coef and power are indexed by bin and updated in place."""
    y = [(0, 0)] * BINS
    for p in range(BINS):
        k = br8(p)
        x = x_stream[p]
        r = r_stream[p]
        channel = bin_class(k, params)
        if params["bypass"]:
            y[k] = x
            events["bypass"] += 1
            continue
        if channel is None:
            y[k] = (0, 0)
            events["no channel"] += 1
            continue
        mu = params["step%d" % channel]
        gain = params["gain%d" % channel]
        delay = params["delay%d" % channel]
        w = coef[k]
        p_old = power_value(power[k])

        # error
        wr_re = w[0] * r[0] - w[1] * r[1]
        wr_im = w[0] * r[1] + w[1] * r[0]
        e = (sat(x[0] - rnd(wr_re, 14), width), sat(x[1] - rnd(wr_im, 14), width))

        # smoothed power and normaliser
        pw = (r[0] * r[0] + r[1] * r[1]) >> (2 * width - 24)
        p_new = p_old + ((pw - p_old) >> 4)
        d = max(p_new, pw, power_floor(width))
        sb = d.bit_length()

        # coefficient update
        g_re = e[0] * r[0] + e[1] * r[1]
        g_im = e[1] * r[0] - e[0] * r[1]
        shift = sb + 2 * width - 30
        dw = (rnd(mu * g_re, shift), rnd(mu * g_im, shift))
        coef[k] = (sat(w[0] + dw[0], 16), sat(w[1] + dw[1], 16))
        power[k] = power_word(p_new)
        events["coefficient saturated"] += coef[k] != (w[0] + dw[0], w[1] + dw[1])
        events["error saturated"] += e != (x[0] - rnd(wr_re, 14), x[1] - rnd(wr_im, 14))
        events["power floor"] += d == power_floor(width)
        events["normaliser of 24 bits"] += sb == 24
        events["power word scaled"] += power[k] >> POWER_MANTISSA != 0
        events["power rounded"] += power_value(power[k]) != p_new

        # gain and phase ramp
        yg = (sat(rnd(e[0] * gain, 8), width), sat(rnd(e[1] * gain, 8), width))
        y[k] = tmul(yg, (k * delay) % BINS, table, width)
        events["gain saturated"] += yg != (rnd(e[0] * gain, 8), rnd(e[1] * gain, 8))
        events["channel 0"] += channel == 0
        events["channel 1"] += channel == 1
    return y


def random_params(rng):
    return {
        "bypass": 0,
        "bulk": rng.randrange(144),
        "first0": 160, "last0": 255, "step0": rng.randrange(256),
        "gain0": rng.randrange(1024), "delay0": rng.randrange(32),
        "first1": 0, "last1": 95, "step1": rng.randrange(256),
        "gain1": rng.randrange(1024), "delay1": rng.randrange(32),
    }


def make_blocks(rng, width):
    """Parameter sets and reference levels of the test sequence."""
    blocks = []
    full = (1 << (width - 1)) - 1

    # both channels empty from reset: no coefficient or power read, Y = 0 in every bin
    params = random_params(rng)
    params.update(first0=200, last0=100, first1=96, last1=95, gain0=1023, gain1=1023)
    blocks.append((params, full, full))

    # quiet reference against a loud received block: floor power, saturating update
    params = random_params(rng)
    params.update(step0=32, gain0=256, delay0=0, step1=255, gain1=1023, delay1=31)
    blocks.append((params, 6, full))

    # reference spread over every bit length of the normaliser, from the floor up
    blocks.append((random_params(rng), SPREAD, full // 4))

    # reference turns loud
    params = random_params(rng)
    params.update(step0=200, gain0=300, delay0=5, step1=17, gain1=700, delay1=12)
    blocks.append((params, full, full // 2))

    # ordinary learning blocks
    for _ in range(3):
        blocks.append((random_params(rng), full, full // 4))

    # bypass, then learning again from the held coefficients
    params = random_params(rng)
    params["bypass"] = 1
    blocks.append((params, full, full))
    blocks.append((random_params(rng), full // 8, full // 4))

    # empty channel 1, narrow channel 0
    params = random_params(rng)
    params.update(first0=20, last0=200, first1=90, last1=10)
    blocks.append((params, full, full))

    # empty channel 0, wide channel 1
    params = random_params(rng)
    params.update(first0=255, last0=254, first1=30, last1=225)
    blocks.append((params, full, full // 4))

    # overlapping channels, channel 0 wins
    params = random_params(rng)
    params.update(first0=40, last0=120, first1=0, last1=255, step0=255, step1=128)
    blocks.append((params, full, full))

    # both channels empty with learned coefficients, which must stay
    params = random_params(rng)
    params.update(first0=1, last0=0, first1=255, last1=0)
    blocks.append((params, full, full))

    # silent reference lets the power decay
    params = random_params(rng)
    params.update(first0=0, last0=255)
    blocks.append((params, 0, full // 2))

    # full-scale corners
    params = random_params(rng)
    params.update(step0=255, step1=255, gain0=1023, gain1=1023, delay0=31, delay1=17)
    blocks.append((params, CORNERS, CORNERS))
    return blocks


def draw(rng, level, width):
    if level == CORNERS:
        corner = [-(1 << (width - 1)), (1 << (width - 1)) - 1]
        return (rng.choice(corner), rng.choice(corner))
    if level == SPREAD:
        level = min((1 << (width - 1)) - 1, 1 << rng.randrange(width))
    return (rng.randint(-level, level), rng.randint(-level, level))


def pack_params(params):
    fields = [
        (params["bypass"], 1), (params["bulk"], 8),
        (params["first0"], 8), (params["last0"], 8), (params["step0"], 8),
        (params["gain0"], 10), (params["delay0"], 5),
        (params["first1"], 8), (params["last1"], 8), (params["step1"], 8),
        (params["gain1"], 10), (params["delay1"], 5),
    ]
    word = 0
    for value, bits in fields:
        word = (word << bits) | (value & ((1 << bits) - 1))
    return word


def pack_complex(value, width):
    mask = (1 << width) - 1
    return ((value[0] & mask) << width) | (value[1] & mask)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=int, default=14)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="flip bit 0 of this expected output word (negative: none)")
    args = parser.parse_args()
    width = args.width
    rng = random.Random(args.seed)
    table = twiddle_table(width)

    # feedback path that the coefficients can learn
    path = [(rng.randint(-6000, 6000), rng.randint(-6000, 6000)) for _ in range(BINS)]

    coef = [(0, 0)] * BINS
    power = [power_word(power_floor(width))] * BINS
    lines = {"params": [], "x": [], "r": [], "y": [], "coef": [], "power": []}
    events = {name: 0 for name in ["coefficient saturated", "error saturated", "power floor",
                                   "normaliser of 24 bits", "power word scaled", "power rounded",
                                   "gain saturated", "channel 0", "channel 1",
                                   "no channel", "bypass"]}
    for params, ref_level, noise_level in make_blocks(rng, width):
        r_stream = [draw(rng, ref_level, width) for _ in range(BINS)]
        x_stream = []
        for p in range(BINS):
            h = path[br8(p)]
            r = r_stream[p]
            echo = (rnd(h[0] * r[0] - h[1] * r[1], 14), rnd(h[0] * r[1] + h[1] * r[0], 14))
            noise = draw(rng, noise_level, width)
            x_stream.append((sat(echo[0] + noise[0], width), sat(echo[1] + noise[1], width)))
        y = cancel_block(params, x_stream, r_stream, coef, power, width, table, events)

        lines["params"].append("%022x" % pack_params(params))
        lines["x"] += ["%08x" % pack_complex(v, width) for v in x_stream]
        lines["r"] += ["%08x" % pack_complex(v, width) for v in r_stream]
        lines["y"] += ["%08x" % pack_complex(v, width) for v in y]
        lines["coef"] += ["%08x" % pack_complex(v, 16) for v in coef]
        lines["power"] += ["%04x" % v for v in power]

    if args.corrupt >= 0:
        lines["y"][args.corrupt] = "%08x" % (int(lines["y"][args.corrupt], 16) ^ 1)

    os.makedirs(args.out, exist_ok=True)
    for name, content in lines.items():
        with open(os.path.join(args.out, name + ".hex"), "w") as handle:
            handle.write("\n".join(content) + "\n")
    with open(os.path.join(args.out, "blocks.txt"), "w") as handle:
        handle.write("%d\n" % len(lines["params"]))
    print("blocks %d width %d" % (len(lines["params"]), width))
    for name, count in events.items():
        print("%-22s %d bins" % (name, count))


if __name__ == "__main__":
    main()
