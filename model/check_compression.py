#!/usr/bin/env python3
"""Checks the aligner and compressor models against floating-point arithmetic.

Exits with 1 on any miss. --fault corrupts one result on purpose, so that the
check can be seen to fail.
"""

import argparse
import cmath
import math
import random
import sys

from mpmath import mp, mpf, cos as mp_cos, sin as mp_sin, pi as mp_pi, floor as mp_floor

import aligner
import compressor

mp.dps = 40


class Checker:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def expect(self, condition, message):
        self.checks += 1
        if not condition:
            self.failures += 1
            if self.failures <= 20:
                print("MISS", message)


def exact_round(value):
    magnitude = int(mp_floor(abs(value) + mpf("0.5")))
    return -magnitude if value < 0 else magnitude


def check_twiddles(check):
    for n3 in range(1, 20):
        for m in range(n3):
            re, im = compressor.twiddle(n3, m)
            angle = 2 * mp_pi * m / n3
            check.expect(re == exact_round(65536 * mp_cos(angle)),
                         "twiddle re n3=%d m=%d" % (n3, m))
            check.expect(im == exact_round(-65536 * mp_sin(angle)),
                         "twiddle im n3=%d m=%d" % (n3, m))


def check_aligner(check, rng, fault):
    samples = [(0, 0), (65536, 0), (-65536, 0), (0, 65536), (0, -65536), (-1, -1),
               (131071, 131071), (-131072, -131072), (-131072, 0), (256, 0), (255, 0),
               (-181, 181), (-182, -182)]
    for _ in range(20000):
        scale = 2.0 ** rng.uniform(-10, 0.4)
        angle = rng.uniform(-math.pi, math.pi)
        samples.append((int(round(65536 * scale * math.cos(angle))),
                        int(round(65536 * scale * math.sin(angle)))))
    worst = 0.0
    for index, (a, b) in enumerate(samples):
        a = max(-131072, min(131071, a))
        b = max(-131072, min(131071, b))
        fr, fi, weak = aligner.rotation_factor(a, b)
        if fault == "aligner" and index == 7:
            fi += 40
        for value in (fr, fi):
            check.expect(-131072 <= value <= 131071, "factor width %r" % ((a, b),))
        magnitude = abs(complex(a, b)) / 65536.0
        # the weak limit is 2^-8 times the CORDIC gain, so allow the rounding band
        if abs(magnitude / 2.0 ** -8 - 1.0) > 2e-3:
            check.expect(weak == (magnitude < 2.0 ** -8),
                         "weak flag %r magnitude %g" % ((a, b), magnitude))
        if weak:
            check.expect((fr, fi) == (65536, 0), "weak factor %r" % ((a, b),))
            continue
        ideal = cmath.exp(-1j * cmath.phase(complex(a, b)))
        error = abs(complex(fr, fi) / 65536.0 - ideal)
        # angle error of the vectoring from the 2^-20 grid, plus the factor's rounding
        bound = 3e-5 + 24 * 2.0 ** -20 / magnitude
        worst = max(worst, error / bound)
        check.expect(error <= bound, "factor %r error %g bound %g" % ((a, b), error, bound))
    print("aligner: %d references, worst error %.2f of bound" % (len(samples), worst))


def channel(rng, n3, layers, kind):
    """Stored vectors v[n][l][p] of a synthetic channel."""
    vectors = [[[(0, 0)] * compressor.PORTS for _ in range(layers)] for _ in range(n3)]
    for layer in range(layers):
        if kind == "zero" and layer == 0:
            continue
        paths = [(rng.uniform(0, 1), rng.uniform(0, 2 * math.pi), rng.uniform(0, 2 * math.pi),
                  rng.uniform(-0.5, 0.5)) for _ in range(3)]
        for n in range(n3):
            entries = []
            for p in range(compressor.PORTS):
                value = 0j
                for gain, start, spatial, delay in paths:
                    value += gain * cmath.exp(1j * (start + spatial * p + 2 * math.pi * delay * n))
                if kind == "noise":
                    value = complex(rng.gauss(0, 1), rng.gauss(0, 1))
                if kind == "single":
                    value = 1.0 if p == layer else 0.0
                entries.append(value)
            norm = math.sqrt(sum(abs(e) ** 2 for e in entries))
            reference = entries[0] / abs(entries[0]) if abs(entries[0]) > 0 else 1
            stored = []
            for e in entries:
                e = e / norm / reference
                stored.append((max(-32768, min(32767, int(round(e.real * 32768)))),
                               max(-32768, min(32767, int(round(e.imag * 32768))))))
            vectors[n][layer] = stored
    return vectors


def decode(words, layers):
    word0 = words[0]
    n3 = (word0 >> 8) & 31
    kept = (word0 >> 13) & 15
    bins = []
    strengths = []
    for layer in range(layers):
        a = words[2 + 2 * layer]
        b = words[3 + 2 * layer]
        fields = [(a >> (5 * s)) & 31 for s in range(6)] + [b & 31, (b >> 5) & 31]
        bins.append(fields[:kept])
        strengths.append((b >> 10) & 255)
    codes = []
    base = 2 + 2 * layers
    for layer in range(layers):
        layer_codes = []
        for slot in range(kept):
            start = base + 7 * (layer * kept + slot)
            field = 0
            for j in range(7):
                field |= words[start + j] << (32 * j)
            layer_codes.append([(field >> (7 * p)) & 127 for p in range(compressor.PORTS)])
        codes.append(layer_codes)
    return n3, kept, bins, strengths, codes


def check_report(check, rng, n3, keep_m, layers, kind, fault, counts):
    vectors = channel(rng, n3, layers, kind)
    strengths = [rng.randrange(-128, 128) for _ in range(layers)]
    flags = rng.randrange(4096)
    sequence = rng.randrange(256)
    words = compressor.compress(vectors, n3, keep_m, layers, flags, strengths, sequence)
    if fault == "report":
        words[-1] ^= 1 << 10
    kept = min(keep_m, n3)
    check.expect(len(words) == 2 + 2 * layers + 7 * layers * kept, "word count")
    check.expect(all(0 <= w < 1 << 32 for w in words), "word range")
    check.expect(words[0] == (0x5C | n3 << 8 | kept << 13 | (layers - 1) << 17 | sequence << 19),
                 "word 0")
    check.expect(words[1] == flags, "word 1")
    got_n3, got_kept, bins, got_strengths, codes = decode(words, layers)
    check.expect(got_strengths == [s & 255 for s in strengths], "strengths")

    for layer in range(layers):
        # floating-point DFT of the stored vectors
        spectrum = []
        for b in range(n3):
            row = []
            for p in range(compressor.PORTS):
                value = sum(complex(*vectors[n][layer][p]) / 32768.0
                            * cmath.exp(-2j * math.pi * b * n / n3) for n in range(n3))
                row.append(value)
            spectrum.append(row)
        bin_energy = [sum(abs(c) ** 2 for c in row) for row in spectrum]
        peak = max(abs(c) ** 2 for row in spectrum for c in row)
        order = sorted(range(n3), key=lambda b: (-bin_energy[b], b))

        # kept bins: the float order, unless neighbours are too close to call
        for slot, b in enumerate(bins[layer]):
            if b != order[slot]:
                close = abs(bin_energy[b] - bin_energy[order[slot]]) <= 1e-3 * max(bin_energy) + 1e-9
                check.expect(close, "layer %d slot %d bin %d, float order %d" % (layer, slot, b, order[slot]))
                counts["near bins"] += 1

        for slot, b in enumerate(bins[layer]):
            for p in range(compressor.PORTS):
                value = spectrum[b][p]
                amplitude_code = codes[layer][slot][p] & 7
                phase_code = codes[layer][slot][p] >> 3
                # the coefficient is rounded to 2^-12 and the twiddles to 2^-16
                slack = 2.0 ** -12 + n3 * 2.0 ** -16
                ratio = abs(value) ** 2 / peak if peak > 0 else 0.0
                expected_amplitude = 7 - sum(1 for j in range(1, 8) if ratio <= 2.0 ** -j)
                if amplitude_code != expected_amplitude:
                    near = any(abs(math.sqrt(ratio) - 2.0 ** (-j / 2)) * math.sqrt(peak) <= 4 * slack
                               for j in range(1, 8))
                    check.expect(near, "layer %d bin %d port %d amplitude %d float %d ratio %g"
                                 % (layer, b, p, amplitude_code, expected_amplitude, ratio))
                    counts["near amplitude"] += 1
                if abs(value) <= slack:
                    counts["tiny phase"] += 1
                    continue
                angle = cmath.phase(value)
                expected_phase = int(math.floor(16 * angle / (2 * math.pi) + 0.5)) % 16
                if phase_code != expected_phase:
                    sector = 16 * angle / (2 * math.pi) + 0.5
                    distance = abs(sector - round(sector)) * 2 * math.pi / 16
                    check.expect(distance <= 2 * slack / abs(value),
                                 "layer %d bin %d port %d phase %d float %d"
                                 % (layer, b, p, phase_code, expected_phase))
                    counts["near phase"] += 1
    return len(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", choices=["none", "aligner", "report"], default="none")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    check = Checker()
    counts = {"near bins": 0, "near amplitude": 0, "near phase": 0, "tiny phase": 0}

    check_twiddles(check)
    check_aligner(check, rng, args.fault)
    fault = args.fault
    setups = [(19, 8, 4, "paths"), (19, 8, 4, "noise"), (7, 3, 2, "paths"), (4, 8, 4, "paths"),
              (1, 1, 1, "paths"), (2, 8, 3, "single"), (19, 5, 2, "zero"), (11, 8, 4, "paths"),
              (19, 8, 4, "paths"), (16, 8, 4, "paths")]
    for n3, keep_m, layers, kind in setups:
        size = check_report(check, rng, n3, keep_m, layers, kind,
                            fault if fault == "report" else "none", counts)
        fault = "none"
        print("report n3=%d m=%d l=%d %s: %d words" % (n3, keep_m, layers, kind, size))
    print("near-boundary cases accepted:", counts)
    print("%d checks, %d misses" % (check.checks, check.failures))
    if check.failures:
        print("CHECK FAIL")
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
