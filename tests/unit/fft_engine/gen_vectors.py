#!/usr/bin/env python3
"""Golden vectors for the transform engine unit testbench."""

import argparse
import cmath
import math
import os
import random

POINTS = 256
TAG_W = 6


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def round_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def twiddle_table(width):
    scale = 1 << (width - 2)
    table = []
    for exponent in range(POINTS):
        angle = 2.0 * math.pi * exponent / POINTS
        table.append((round_away(math.cos(angle) * scale), round_away(-math.sin(angle) * scale)))
    return table


def tmul(sample, exponent, inverse, table, width):
    cos_value, sin_value = table[exponent]
    if inverse:
        sin_value = -sin_value
    re = sample[0] * cos_value - sample[1] * sin_value
    im = sample[0] * sin_value + sample[1] * cos_value
    return (sat(rnd(re, width - 2), width), sat(rnd(im, width - 2), width))


def scale(value, scaled, width):
    if scaled:
        value = rnd(value, 1)
    return sat(value, width)


def transform(samples, inverse, width, table):
    """Radix-2^2 decimation in frequency on one 256-sample block, stream order out."""
    data = list(samples)
    quarter_order = (0, 2, 1, 3)
    for pair in range(4):
        length = POINTS >> (2 * pair)
        quarter = length // 4
        half = length // 2
        scale_first = inverse
        scale_second = not inverse
        for base in range(0, POINTS, length):
            block = data[base:base + length]

            # BF2I
            first = [None] * length
            for n in range(half):
                a = block[n]
                b = block[n + half]
                first[n] = (scale(a[0] + b[0], scale_first, width), scale(a[1] + b[1], scale_first, width))
                first[n + half] = (scale(a[0] - b[0], scale_first, width), scale(a[1] - b[1], scale_first, width))

            # BF2II with the trivial -j or +j on the last quarter
            second = [None] * length
            for h in range(2):
                offset = h * half
                for n in range(quarter):
                    a = first[offset + n]
                    c = first[offset + n + quarter]
                    if h == 1:
                        c = (-c[1], c[0]) if inverse else (c[1], -c[0])
                    second[offset + n] = (scale(a[0] + c[0], scale_second, width), scale(a[1] + c[1], scale_second, width))
                    second[offset + n + quarter] = (scale(a[0] - c[0], scale_second, width), scale(a[1] - c[1], scale_second, width))

            # twiddles between stage pairs
            if pair < 3:
                for position in range(length):
                    exponent = ((position % quarter) * quarter_order[position // quarter] * (POINTS // length)) % POINTS
                    second[position] = tmul(second[position], exponent, inverse, table, width)

            data[base:base + length] = second
    return data


def self_check(width, table, generator):
    """Compare the fixed-point transform against a floating DFT at moderate level."""
    amplitude = 1 << (width - 3)
    worst = 0.0
    power = 0.0
    count = 0
    for inverse in (False, True):
        for _ in range(4):
            samples = [(generator.randint(-amplitude, amplitude), generator.randint(-amplitude, amplitude)) for _ in range(POINTS)]
            result = transform(samples, inverse, width, table)
            sign = 1.0 if inverse else -1.0
            for position in range(POINTS):
                index = bit_reverse(position, 8)
                total = 0j
                for t, sample in enumerate(samples):
                    total += complex(*sample) * cmath.exp(sign * 2j * math.pi * index * t / POINTS)
                error = abs(complex(*result[position]) - total / 16.0)
                worst = max(worst, error)
                power += error * error
                count += 1
    rms = math.sqrt(power / count)

    # Round-half-up leaves a small bias that collects in a few bins, so the peak
    # error runs to about 12 LSB while the rms error stays near 2 LSB.
    if rms > 2.5 or worst > 16.0:
        raise SystemExit(f"model self-check failed at W = {width}: rms error {rms:.2f} LSB, worst {worst:.2f} LSB")
    return rms, worst


def random_block(generator, width, level):
    top = (1 << (width - 1)) - 1
    bottom = -(1 << (width - 1))
    if level == "full":
        return [(generator.randint(bottom, top), generator.randint(bottom, top)) for _ in range(POINTS)]
    if level == "adc":
        shift = width - 12
        return [(generator.randint(-2048, 2047) << shift, generator.randint(-2048, 2047) << shift) for _ in range(POINTS)]
    if level == "extreme":
        return [(generator.choice((bottom, top)), generator.choice((bottom, top))) for _ in range(POINTS)]
    raise ValueError(level)


def tone_block(generator, width):
    amplitude = (1 << (width - 1)) - 1
    bin_index = generator.randrange(POINTS)
    phase = generator.random() * 2.0 * math.pi
    samples = []
    for t in range(POINTS):
        value = amplitude * cmath.exp(1j * (2.0 * math.pi * bin_index * t / POINTS + phase))
        samples.append((sat(round_away(value.real), width), sat(round_away(value.imag), width)))
    return samples


def schedule(generator, width):
    """Transforms with their direction, input block and the idle gap before them."""
    plan = []
    kinds = ["adc", "full", "extreme", "tone", "adc", "tone", "full", "adc"]
    gaps = [0, 0, 0, 1, 37, 0, 0, 300, 2, 127, 0, 0, 128, 5, 0, 0, 600, 0, 255, 0]
    for number, gap in enumerate(gaps):
        kind = kinds[number % len(kinds)]
        inverse = number % 3 == 1 or generator.random() < 0.2
        if kind == "tone":
            samples = tone_block(generator, width)
        else:
            samples = random_block(generator, width, kind)
        plan.append((gap, inverse, samples))
    return plan


def to_hex(value, width):
    return f"{value & ((1 << width) - 1):x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=int, default=14)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit to show that the testbench fails")
    arguments = parser.parse_args()

    width = arguments.width
    generator = random.Random(arguments.seed)
    table = twiddle_table(width)
    rms, worst = self_check(width, table, generator)

    os.makedirs(arguments.output, exist_ok=True)
    stimulus_lines = []
    expected_lines = []
    for number, (gap, inverse, samples) in enumerate(schedule(generator, width)):
        for _ in range(gap):
            junk = (generator.randrange(1 << width), generator.randrange(1 << width))
            stimulus_lines.append(f"0 0 {generator.randrange(2)} 0 {junk[0]:x} {junk[1]:x}")
        tag = (number * 5 + 1) % (1 << TAG_W)
        for position, sample in enumerate(samples):
            first = 1 if position == 0 else 0
            stimulus_lines.append(f"1 {first} {int(inverse)} {tag:x} {to_hex(sample[0], width)} {to_hex(sample[1], width)}")
        for position, sample in enumerate(transform(samples, inverse, width, table)):
            expected_lines.append(f"{int(inverse)} {tag:x} {position:x} {to_hex(sample[0], width)} {to_hex(sample[1], width)}")

    # table and multiplier alone, over every exponent and both directions
    twiddle_lines = []
    top = (1 << (width - 1)) - 1
    bottom = -(1 << (width - 1))
    for exponent in range(POINTS):
        for inverse in (False, True):
            for _ in range(4):
                sample = (generator.choice((bottom, top, generator.randint(bottom, top))), generator.randint(bottom, top))
                result = tmul(sample, exponent, inverse, table, width)
                twiddle_lines.append(
                    f"{exponent:x} {int(inverse)} {to_hex(sample[0], width)} {to_hex(sample[1], width)} "
                    f"{to_hex(result[0], width)} {to_hex(result[1], width)}"
                )

    if arguments.corrupt:
        fields = expected_lines[1000].split()
        fields[3] = to_hex(int(fields[3], 16) ^ 1, width)
        expected_lines[1000] = " ".join(fields)
        fields = twiddle_lines[700].split()
        fields[5] = to_hex(int(fields[5], 16) ^ 1, width)
        twiddle_lines[700] = " ".join(fields)

    with open(os.path.join(arguments.output, "stimulus.txt"), "w", encoding="ascii") as handle:
        handle.write(f"{len(stimulus_lines)}\n")
        handle.write("\n".join(stimulus_lines) + "\n")
    with open(os.path.join(arguments.output, "expected.txt"), "w", encoding="ascii") as handle:
        handle.write(f"{len(expected_lines)}\n")
        handle.write("\n".join(expected_lines) + "\n")
    with open(os.path.join(arguments.output, "twiddle.txt"), "w", encoding="ascii") as handle:
        handle.write(f"{len(twiddle_lines)}\n")
        handle.write("\n".join(twiddle_lines) + "\n")
    print(f"W = {width}: {len(stimulus_lines)} input cycles, {len(expected_lines)} expected samples, model against DFT rms {rms:.2f} LSB, worst {worst:.2f} LSB")


if __name__ == "__main__":
    main()
