#!/usr/bin/env python3
"""Writes the unit-bench vectors of the aligner and compressor from the model.

All files are hex, one value a line. aligner.hex starts with the count, then
{weak, factor, reference} per reference (36-bit complex fields as {im, re}).
twiddle.hex holds {N3, m, twiddle} for every N3 and m. compressor.hex starts
with the report count; each report is a header line (fields in report_lines),
its first-pass coefficients, the expected kept bins, its second-pass
coefficients and the expected words, padded to an even count.
"""

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import aligner  # noqa: E402
import compressor  # noqa: E402

PORTS = compressor.PORTS


def bits(value, width):
    return value & ((1 << width) - 1)


def complex_field(re, im):
    return (bits(im, 18) << 18) | bits(re, 18)


def write_lines(path, values):
    with open(path, "w", newline="\n") as handle:
        for value in values:
            handle.write("%x\n" % value)


# Aligner references
def aligner_references(rng):
    references = [(0, 0), (1, 0), (0, -1), (65536, 0), (-65536, 0), (0, 65536), (0, -65536),
                  (-131072, -131072), (131071, 131071), (-131072, 131071), (131071, -131072),
                  (-131072, 0), (0, -131072), (256, 0), (255, 0), (-256, 0), (0, 255), (181, 181),
                  (-182, 182), (-181, -181), (46341, 46341), (-1, 0), (-1, -1), (-1, 1)]
    for _ in range(600):
        magnitude_bits = rng.randrange(0, 18)
        references.append((rng.randrange(-(1 << magnitude_bits), 1 << magnitude_bits),
                           rng.randrange(-(1 << magnitude_bits), 1 << magnitude_bits)))
    for _ in range(200):
        references.append((rng.randrange(-131072, 131072), rng.randrange(-131072, 131072)))
    return references


def aligner_lines(rng):
    lines = []
    for re, im in aligner_references(rng):
        factor_re, factor_im, weak = aligner.rotation_factor(re, im)
        lines.append((int(weak) << 72) | (complex_field(factor_re, factor_im) << 36)
                     | complex_field(re, im))
    return [len(lines)] + lines


def twiddle_lines():
    lines = []
    for n3 in range(1, 20):
        for m in range(n3):
            re, im = compressor.twiddle(n3, m)
            lines.append((n3 << 41) | (m << 36) | complex_field(re, im))
    return lines


# Compressor spectra
def integer_channel(rng, n3, layers, noise):
    """Stored vectors v[n][l][p] built from the integer twiddle table only."""
    vectors = [[None] * layers for _ in range(n3)]
    for layer in range(layers):
        paths = [(rng.randrange(2000, 9000), rng.randrange(16), rng.randrange(16),
                  rng.randrange(19)) for _ in range(3)]
        for n in range(n3):
            entries = []
            for p in range(PORTS):
                re = 0
                im = 0
                for gain, spatial, start, delay in paths:
                    sr, si = compressor.twiddle(16, (spatial * p + start) % 16)
                    dr, di = compressor.twiddle(19, (delay * n) % 19)
                    pr = (sr * dr - si * di) >> 16
                    pi = (sr * di + si * dr) >> 16
                    re += (gain * pr) >> 16
                    im += (gain * pi) >> 16
                if noise:
                    re = rng.randrange(-32768, 32768)
                    im = rng.randrange(-32768, 32768)
                entries.append((max(-32768, min(32767, re)), max(-32768, min(32767, im))))
            vectors[n][layer] = entries
    return [compressor.layer_spectrum(vectors, layer, n3) for layer in range(layers)]


def random_spectra(rng, n3, layers):
    spectra = []
    for _ in range(layers):
        layer = []
        for _ in range(n3):
            row = []
            for _ in range(PORTS):
                choice = rng.randrange(8)
                if choice == 0:
                    value = (rng.choice([-131072, 131071, 0]), rng.choice([-131072, 131071, 0]))
                else:
                    size = 1 << rng.randrange(1, 18)
                    value = (rng.randrange(-size, size), rng.randrange(-size, size))
                    value = (max(-131072, min(131071, value[0])), max(-131072, min(131071, value[1])))
                row.append(value)
            layer.append(row)
        spectra.append(layer)
    return spectra


def two_squares(target):
    """Some (x, y) with x^2 + y^2 = target, or None."""
    for x in range(math.isqrt(target) + 1):
        y = math.isqrt(target - x * x)
        if x * x + y * y == target:
            return x, y
    return None


def above(target):
    """A coefficient whose energy is the first sum of two squares above target."""
    while True:
        target += 1
        found = two_squares(target)
        if found:
            return found


def boundary_values():
    """Coefficients exactly on and next to the sector and quadrant boundaries."""
    bases = [(16384 * k, 3259 * k) for k in range(1, 9)]
    bases += [(32768 * k, 21895 * k) for k in range(1, 5)]
    bases += [(5000, 5000), (70000, 0), (1, 0), (0, 0)]
    values = []
    for x, y in bases:
        for dy in (-1, 0, 1):
            for swap in (False, True):
                for sx in (1, -1):
                    for sy in (1, -1):
                        a, b = (y + dy, x) if swap else (x, y + dy)
                        a *= sx
                        b *= sy
                        if -131072 <= a <= 131071 and -131072 <= b <= 131071:
                            values.append((a, b))
    return values


def threshold_spectrum(rng, n3, boundaries):
    """One layer whose coefficients sit on the amplitude thresholds of its peak.

    The peak's parts are multiples of 16, so every threshold P / 2^j is exact
    and is reached by turning the peak through (1 + j)^(8 - j).
    """
    base = (rng.randrange(1000, 4000), rng.randrange(0, 2500))
    peak_value = (16 * base[0], 16 * base[1])
    peak = compressor.energy(peak_value)
    values = []
    for j in range(1, 8):
        re, im = base
        for _ in range(8 - j):
            re, im = re - im, re + im
        assert re * re + im * im == peak >> j
        values.append((re, im))
        values.append(above(peak >> j))
    values += boundaries
    rng.shuffle(values)
    layer = [[(0, 0)] * PORTS for _ in range(n3)]
    layer[0][0] = peak_value
    slots = [(b, p) for b in range(n3) for p in range(PORTS) if (b, p) != (0, 0)]
    assert len(values) <= len(slots)
    for value, (b, p) in zip(values, slots):
        layer[b][p] = value
    return layer


def tie_spectra(rng, n3, layers):
    """Layers whose bins share the same energy, to exercise the tie rule."""
    spectra = []
    for layer in range(layers):
        base = [(rng.randrange(-3000, 3000), rng.randrange(-3000, 3000)) for _ in range(PORTS)]
        rows = []
        for b in range(n3):
            row = list(base)
            rng.shuffle(row)
            if layer % 2 and b % 2:
                row = [(-im, re) for re, im in row]
            rows.append(row)
        spectra.append(rows)
    return spectra


def zero_and_single(n3, layers):
    spectra = []
    for layer in range(layers):
        rows = []
        for b in range(n3):
            row = [(0, 0)] * PORTS
            if layer > 0:
                row[layer] = (4096 * (b + 1), -4096 * layer)
            rows.append(row)
        spectra.append(rows)
    return spectra


def report_lines(spectra, n3, keep_m1, flags, strengths, sequence, gap, free_delay, reset_first):
    layers = len(spectra)
    words, selected = compressor.pack_report(spectra, n3, keep_m1 + 1, flags, strengths, sequence)
    kept = compressor.keep_count(n3, keep_m1 + 1)
    strength_field = 0
    for layer, value in enumerate(strengths):
        strength_field |= bits(value, 8) << (8 * layer)
    header = (n3 | (keep_m1 << 5) | ((layers - 1) << 8) | (flags << 10) | (strength_field << 22)
              | (len(words) << 54) | (kept << 62) | (free_delay << 66) | (gap << 74)
              | (int(reset_first) << 82))
    lines = [header]
    for layer in range(layers):
        for b in range(n3):
            lines += [complex_field(*value) for value in spectra[layer][b]]
    kept_field = 0
    for layer in range(layers):
        for slot, b in enumerate(selected[layer]):
            kept_field |= b << (5 * (8 * layer + slot))
    lines.append(kept_field)
    for layer in range(layers):
        for b in selected[layer]:
            lines += [complex_field(*value) for value in spectra[layer][b]]
    lines += words + [0] * (len(words) % 2)
    return lines


def compressor_lines(rng):
    setups = []
    setups.append((integer_channel(rng, 19, 4, False), 19, 7, 0, 0))
    setups.append((random_spectra(rng, 19, 4), 19, 7, 50, 40))
    boundaries = boundary_values()
    quarter = (len(boundaries) + 3) // 4
    setups.append(([threshold_spectrum(rng, 7, boundaries[quarter * k:quarter * (k + 1)])
                    for k in range(4)], 7, 7, 20, 0))
    setups.append((tie_spectra(rng, 4, 4), 4, 7, 0, 3))
    setups.append((random_spectra(rng, 1, 1), 1, 0, 60, 1))
    setups.append((zero_and_single(2, 3), 2, 7, 10, 0))
    setups.append((integer_channel(rng, 16, 3, False), 16, 4, 30, 7))
    setups.append((integer_channel(rng, 19, 4, True), 19, 7, 30, 0))
    setups.append((random_spectra(rng, 3, 1), 3, 1, 0, 100))
    setups.append((integer_channel(rng, 19, 4, False), 19, 0, 5, 0))
    setups.append((tie_spectra(rng, 11, 2), 11, 5, 0, 0))
    # The last report is cut short by a reset and then sent again, as the first
    # report after that reset.
    setups.append(setups[1])
    lines = [len(setups)]
    for index, (spectra, n3, keep_m1, gap, free_delay) in enumerate(setups):
        layers = len(spectra)
        flags = rng.randrange(1 << 12)
        strengths = [rng.randrange(-128, 128) for _ in range(layers)]
        reset_first = index == len(setups) - 1
        sequence = 0 if reset_first else index
        lines += report_lines(spectra, n3, keep_m1, flags, strengths, sequence, gap, free_delay,
                              reset_first)
    return lines


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(HERE, "..", "cases", "unit_compression")
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(20261222)
    write_lines(os.path.join(folder, "aligner.hex"), aligner_lines(rng))
    write_lines(os.path.join(folder, "twiddle.hex"), twiddle_lines())
    write_lines(os.path.join(folder, "compressor.hex"), compressor_lines(rng))


if __name__ == "__main__":
    main()
