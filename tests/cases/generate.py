#!/usr/bin/env python3
"""Writes the testbench's stream cases from the bit-exact model."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import numpy as np  # noqa: E402

import channels  # noqa: E402
import engine  # noqa: E402

DEFAULT_CONFIG = 0x137


def config_word(keep, layers):
    return (keep - 1) | ((layers - 1) << 4) | 0x100


class Segment:
    def __init__(self, cold, config):
        self.cold = cold
        self.config = config
        self.beats = []

    def report(self, matrices):
        count = len(matrices)
        for n, r in enumerate(matrices):
            self.subband(r, n, count)

    def subband(self, r, n, count):
        mre, mim, exponent = channels.quantize(r)
        self.beats += channels.subband_beats(mre, mim, exponent, n, count)

    def raw(self, beats):
        self.beats += beats


def slow_report(channel, report, count):
    return [channel.covariance(report, n) for n in range(count)]


def workload():
    channel = channels.Multipath(101)
    segment = Segment(True, DEFAULT_CONFIG)
    segment.report(slow_report(channel, 0, 19))
    segment.report(slow_report(channel, 1, 19))
    return [segment]


def gaps():
    channel = channels.Multipath(102)
    segment = Segment(True, DEFAULT_CONFIG)
    segment.report(slow_report(channel, 0, 2))
    segment.report(slow_report(channel, 1, 2))
    return [segment]


def restart():
    channel = channels.Multipath(103)
    first = Segment(True, DEFAULT_CONFIG)
    first.report(slow_report(channel, 0, 3))
    first.report(slow_report(channel, 1, 3))
    second = Segment(True, config_word(5, 3))
    second.report(slow_report(channel, 2, 2))
    third = Segment(False, config_word(5, 3))
    third.report(slow_report(channel, 3, 2))
    return [first, second, third]


def short():
    channel = channels.Multipath(104)
    first = Segment(True, config_word(2, 1))
    for report in range(4):
        first.report(slow_report(channel, report, 1))
    second = Segment(False, config_word(3, 2))
    for report, count in zip(range(4, 7), (2, 3, 2)):
        second.report(slow_report(channel, report, count))
    third = Segment(False, config_word(2, 1))
    third.report(slow_report(channel, 7, 1))
    fourth = Segment(False, config_word(3, 2))
    fourth.report(slow_report(channel, 8, 1))
    return [first, second, third, fourth]


def malformed():
    """Every kind of malformed subband, with a good one-subband report after some of them."""
    channel = channels.Multipath(105)
    r = channel.covariance(0, 0)
    mre, mim, exponent = channels.quantize(r)
    data = channels.data_beats(mre, mim)
    body = [(int(b == channels.DATA_BEATS - 1), word) for b, word in enumerate(data)]

    def bad_header(**fields):
        index = fields.pop("index", 0)
        count = fields.pop("count", 1)
        return [(0, channels.header(index, count, exponent, **fields))] + body

    good_open = channels.subband_beats(mre, mim, exponent, 0, 2)
    kinds = [
        bad_header(code=0xC4),
        bad_header(count=0, last=0),
        bad_header(count=20, last=0),
        bad_header(index=2, count=2, first=0, last=0),
        bad_header(index=0, count=2, first=0, last=0),
        bad_header(index=0, count=1, first=1, last=0),
        bad_header(index=1, count=2, first=0, last=1),
        good_open + bad_header(index=0, count=2, first=1, last=0),
        good_open + bad_header(index=1, count=3, first=0, last=0),
        [(1, channels.header(0, 1, exponent))],
        [(0, channels.header(0, 1, exponent))] + [(int(b == 10), w) for b, (_, w) in enumerate(body[:11])],
        [(0, channels.header(0, 1, exponent))] + [(0, w) for _, w in body] + [(1, data[0])],
    ]
    # A good report after every third kind and after both kinds that abandon an open report
    good_after = (2, 5, 7, 8, 11)
    segment = Segment(True, config_word(2, 1))
    segment.report([channel.covariance(0, 1)])
    for k, beats in enumerate(kinds):
        segment.raw(beats)
        if k in good_after:
            segment.report([channel.covariance(k + 1, 0)])
    return [segment]


def crossing():
    segment = Segment(True, config_word(4, 4))
    segment.report([channels.crossing(n, 3, center=0.5) for n in range(3)])
    return [segment]


def zero_reference():
    segment = Segment(True, config_word(2, 4))
    segment.report([channels.zero_reference()])
    return [segment]


def review_silent():
    segment = Segment(True, config_word(2, 4))
    segment.report([channels.silent_last_port()])
    return [segment]


def review_rank():
    segment = Segment(True, config_word(2, 4))
    segment.report([channels.full_rank()])
    segment.report([channels.rank_three(), channels.full_rank()])
    segment.report([channels.full_rank()])
    return [segment]


def extremes():
    """Clamps that ordinary channels never reach: both strength limits and a negative shift."""
    ports = channels.PORTS
    tiny = np.zeros((ports, ports))
    tiny[0, 0] = 1
    low = Segment(True, config_word(1, 1))
    mre, mim, _ = channels.quantize(tiny, 0)
    low.raw(channels.subband_beats(mre, mim, -128, 0, 1))

    high = Segment(True, config_word(1, 1))
    mre, mim, _ = channels.quantize(channels.Multipath(106).covariance(0, 0))
    high.raw(channels.subband_beats(mre, mim, 127, 0, 1))

    first = np.zeros((ports, ports))
    first[0, 0], first[1, 1] = 10, 1000
    second = np.zeros((ports, ports))
    second[0, 0], second[1, 1] = 1000, -500
    negative = Segment(True, config_word(1, 1))
    for n, matrix in enumerate((first, second)):
        mre, mim, _ = channels.quantize(matrix, 0)
        negative.raw(channels.subband_beats(mre, mim, 0, n, 2))
    return [low, high, negative]


def dominant_port():
    """The strongest layer sits almost entirely on port 12, a quarter turn from port 0."""
    rng = np.random.default_rng(5)
    others = channels.random_directions(rng, 3)
    vector = np.zeros(channels.PORTS, dtype=complex)
    vector[0] = 0.05
    vector[12] = 1j * np.sqrt(1.0 - 0.05 ** 2)
    strongest = np.outer(vector, vector.conj())
    segment = Segment(True, config_word(1, 1))
    segment.report([strongest + channels.layered(others, np.array([0.3, 0.1, 0.03]) * (1.0 + 0.05 * n),
                                                  1e-3)
                    for n in range(2)])
    return [segment]


def amplitude_edge():
    """Port 1's coefficient energy is exactly a quarter of the peak, on an amplitude threshold."""
    vector = np.zeros(channels.PORTS)
    vector[0], vector[1] = 2.0, 1.0
    vector /= np.linalg.norm(vector)
    segment = Segment(True, config_word(1, 1))
    segment.report([20000.0 * np.outer(vector, vector)])
    return [segment]


def hub_carry():
    """A back-solve sum that a small error in the hub's adder tree would round the other way.

    In layer 1's second back solve, the imaginary sum of row 28 ends 5 below half a step of 2^16,
    so its broadcast value moves by one if the sum gains 16. Lanes 0 to 3 give it the bit pattern
    in which a carry out of bit 3 of the first adder stage would add exactly that. The seed was
    found by searching Multipath channels for a report that such an error changes.
    """
    segment = Segment(True, config_word(1, 4))
    segment.report([channels.Multipath(2341).covariance(0, 0)])
    return [segment]


def empty_layer():
    """Empty layers in the last subband of a report, at the reset CONFIG.

    The report ends in an all-zero subband 9 of 10, so every layer of that subband is empty. Ten
    subbands are the fewest at 8 lanes whose DFT pass reads the vector store from its first cycle.
    """
    channel = channels.Multipath(107)
    zero = Segment(True, DEFAULT_CONFIG)
    for n in range(9):
        mre, mim, exponent = channels.quantize(channel.covariance(0, n))
        zero.raw(channels.subband_beats(mre, mim, exponent, n, 10))

    # The silent subband repeats the exponent before it, so that the report does not depend on
    # which subband's exponent the strength figure of subband 8 takes.
    silent = np.zeros((channels.PORTS, channels.PORTS), dtype=np.int64)
    zero.raw(channels.subband_beats(silent, silent, exponent, 9, 10))
    return [zero]


def layer_strength():
    """The same matrix in every subband under different block exponents, one layer.

    Only the exponent changes the strength figure, so the report shows which subband's exponent
    each figure used. In the second report the clamp to 127 needs subband 0's own exponent.
    """
    mre, mim, _ = channels.quantize(channels.full_rank())
    segment = Segment(True, config_word(1, 1))
    for exponents in ((6, 0, 0), (127, -128)):
        for n, exponent in enumerate(exponents):
            segment.raw(channels.subband_beats(mre, mim, exponent, n, len(exponents)))
    return [segment]


CASES = {
    "workload": workload,
    "gaps": gaps,
    "restart": restart,
    "short": short,
    "malformed": malformed,
    "crossing": crossing,
    "zero_ref": zero_reference,
    "review_silent": review_silent,
    "review_rank": review_rank,
    "extremes": extremes,
    "dominant_port": dominant_port,
    "amplitude_edge": amplitude_edge,
    "hub_carry": hub_carry,
    "empty_layer": empty_layer,
    "layer_strength": layer_strength,
}

META_FIELDS = ("start (0 cold, 1 warm)", "CONFIG", "first input line", "input lines",
               "first report line", "report lines", "reports", "REPORT_COUNT",
               "CROSSING_COUNT", "MALFORMED_COUNT", "WEAK_REF_COUNT", "COLD_SEED_COUNT")


def build(name, segments, verbose):
    model = engine.Engine(verbose=verbose)
    inputs = []
    reports = []
    meta = [f"{len(segments):08x} // segments"]
    for number, segment in enumerate(segments):
        if segment.cold:
            model.reset()
        model.configure(segment.config & 0x7, (segment.config >> 4) & 0x3)
        before = len(model.reports)
        out = model.run(segment.beats)
        if model.trace.range_events:
            raise SystemExit(f"{name}: a sum could leave the accumulator range")
        counters = model.counters
        words = [0 if segment.cold else 1, segment.config, len(inputs), len(segment.beats),
                 len(reports), len(out), len(model.reports) - before, counters["report"],
                 counters["crossing"], counters["malformed"], counters["weak"], counters["cold"]]
        meta += [f"{w:08x} // segment {number} {label}" for w, label in zip(words, META_FIELDS)]
        inputs += [f"{(last << 256) | data:065x}" for last, data in segment.beats]
        reports += [f"{(last << 64) | data:017x}" for last, data in out]
    return inputs, reports, meta


def write(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=HERE, help="folder that receives one folder per case")
    parser.add_argument("--case", action="append", help="only this case (repeatable)")
    parser.add_argument("--verbose", action="store_true",
                        help="print the model's intermediate values")
    arguments = parser.parse_args()
    for name, make in CASES.items():
        if arguments.case and name not in arguments.case:
            continue
        inputs, reports, meta = build(name, make(), arguments.verbose)
        folder = os.path.join(arguments.out, name)
        os.makedirs(folder, exist_ok=True)
        write(os.path.join(folder, "input.hex"), inputs)
        write(os.path.join(folder, "report.hex"), reports)
        write(os.path.join(folder, "meta.hex"), meta)
        print(f"{name}: {len(inputs)} input beats, {len(reports)} report beats")


if __name__ == "__main__":
    main()
