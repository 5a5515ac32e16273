"""Bit-exact model of the engine at its two stream ports."""

import sys

import numpy as np

import aligner
import compressor
import numerics as nx

PORTS = nx.PORTS
DATA_BEATS = 66
HEADER_CODE = 0xC5
MAX_SUBBANDS = 19
LAYERS = 4
COUNTER_MASK = 0xFFFFFFFF

UPPER = [(i, j) for i in range(PORTS) for j in range(i, PORTS)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def parse_header(data):
    return {
        "code": data & 0xFF,
        "exponent": signed(data >> 8, 8),
        "index": (data >> 16) & 0x1F,
        "count": (data >> 21) & 0x1F,
        "first": (data >> 26) & 1,
        "last": (data >> 27) & 1,
    }


def buffer_matrix(beats):
    """Covariance buffer words (mantissa << 14, full Hermitian rows) from 66 data beats."""
    bre = np.zeros((PORTS, PORTS), dtype=np.int64)
    bim = np.zeros((PORTS, PORTS), dtype=np.int64)
    for entry, (i, j) in enumerate(UPPER):
        word = (beats[entry // 8] >> (32 * (entry % 8))) & 0xFFFFFFFF
        re = signed(word, 16) << nx.INPUT_SHIFT
        im = signed(word >> 16, 16) << nx.INPUT_SHIFT
        if i == j:
            im = 0
        bre[i, j] = re
        bim[i, j] = im
        bre[j, i] = re
        bim[j, i] = -im
    return bre, bim


class Engine:
    """Seeds, flags and counters persist across reports until reset()."""

    def __init__(self, verbose=False, stream=None):
        self.trace = nx.Trace(verbose, stream or sys.stdout)
        self.reset()

    def reset(self):
        zero = np.zeros(PORTS, dtype=np.int64)
        self.copy = [(zero.copy(), zero.copy()) for _ in range(LAYERS)]
        self.copy_valid = [False] * LAYERS
        self.running_valid = [False] * LAYERS
        self.counters = {"report": 0, "crossing": 0, "malformed": 0, "weak": 0, "cold": 0}
        self.sequence = 0
        self.keep_m1 = 7
        self.layers_m1 = 3
        self.state = "header"
        self.open = None
        self.pending = None
        self.beats = []
        self.reports = []
        self.history = []

    def configure(self, keep_m1, layers_m1):
        self.keep_m1 = keep_m1
        self.layers_m1 = layers_m1

    def bump(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & COUNTER_MASK

    # Ingest

    def push(self, last, data):
        """One beat accepted on the covariance link."""
        if self.state == "drop":
            if last:
                self.state = "header"
            return
        if self.state == "header":
            self.header_beat(last, data)
            return
        self.beats.append(data)
        position = len(self.beats) - 1
        if last != (position == DATA_BEATS - 1):
            self.malformed()
            self.state = "header" if last else "drop"
            return
        if last:
            self.state = "header"
            self.subband(self.pending, self.beats)

    def header_beat(self, last, data):
        header = parse_header(data)
        expected = 0 if self.open is None else self.open["next"]
        count = header["count"]
        good = (header["code"] == HEADER_CODE
                and 1 <= count <= MAX_SUBBANDS
                and header["index"] < count
                and header["first"] == int(header["index"] == 0)
                and header["last"] == int(header["index"] == count - 1)
                and header["index"] == expected
                and (self.open is None or self.open["count"] == count)
                and not last)
        if not good:
            self.malformed()
            self.state = "header" if last else "drop"
            return
        if header["index"] == 0:
            self.open = {"count": count, "next": 0, "keep_m1": self.keep_m1,
                         "layers": self.layers_m1 + 1, "vectors": [],
                         "flags": [0, 0, 0], "strength": [None] * LAYERS}
        self.pending = header
        self.beats = []
        self.state = "data"

    def malformed(self):
        self.bump("malformed")
        self.open = None

    # Core

    def subband(self, header, beats):
        report = self.open
        n = header["index"]
        layers = report["layers"]
        bre, bim = buffer_matrix(beats)
        total = int(np.trace(bre))
        trace_now = total
        stored = []
        record = {"index": n, "matrix": (bre.copy(), bim.copy()), "lambda": [],
                  "positive": [], "cold": [], "empty": []}
        self.trace.show("subband", n)
        for layer in range(layers):
            self.trace.show("layer", layer)
            if layer > 0:
                sre, sim = stored[-1]
                bre, bim, lam_buffer = nx.deflate(bre, bim, lam, sre, sim)
                trace_now -= lam_buffer
            self.trace.show("trace", trace_now)
            if trace_now <= total >> nx.EMPTY_SHIFT:
                zero = np.zeros(PORTS, dtype=np.int64)
                sre, sim = zero, zero.copy()
                lam = 0
                positive = [0, 0]
                valid = True
            else:
                rre, rim = nx.operands(bre, bim)
                if n == 0:
                    valid = self.copy_valid[layer]
                    seed = self.copy[layer]
                else:
                    valid = self.running_valid[layer]
                    seed = report["vectors"][n - 1][layer]
                if valid:
                    vre, vim = seed[0] << 1, seed[1] << 1
                else:
                    vre, vim = nx.column_seed(rre, rim, self.trace)
                    self.bump("cold")
                    report["flags"][2] |= 1 << layer
                vre, vim, lam, positive = nx.rqi(rre, rim, vre, vim, self.trace)
                if sum(positive):
                    self.bump("crossing", sum(positive))
                    report["flags"][0] |= 1 << layer
                factor_re, factor_im, weak = aligner.rotation_factor(int(vre[0]), int(vim[0]))
                if weak:
                    self.bump("weak")
                    report["flags"][1] |= 1 << layer
                sre, sim = nx.rotate_and_store(vre, vim, factor_re, factor_im)
                figure = nx.strength(lam, header["exponent"])
                if figure is not None:
                    best = report["strength"][layer]
                    report["strength"][layer] = figure if best is None else max(best, figure)
                self.trace.show("lambda", lam)
            record["lambda"].append(lam)
            record["positive"].append(positive)
            record["cold"].append(not valid)
            record["empty"].append(trace_now <= total >> nx.EMPTY_SHIFT)
            stored.append((sre, sim))
            valid = nx.squared_norm(sre, sim) >= nx.STORED_NORM_MIN and not positive[1]
            self.running_valid[layer] = valid
            if n == 0:
                self.copy[layer] = (sre.copy(), sim.copy())
                self.copy_valid[layer] = valid
            self.trace.show("stored_re", sre)
            self.trace.show("stored_im", sim)
        report["vectors"].append(stored)
        record["stored"] = stored
        self.history.append(record)
        report["next"] = n + 1
        if n == report["count"] - 1:
            self.finish(report)
            self.open = None

    def finish(self, report):
        n3 = report["count"]
        layers = report["layers"]
        vectors = [[[(int(s[0][p]), int(s[1][p])) for p in range(PORTS)]
                    for s in stored] for stored in report["vectors"]]
        crossing, weak, cold = report["flags"]
        flags = crossing | (weak << 4) | (cold << 8)
        strengths = [max(-128, min(127, s)) if s is not None else -128
                     for s in report["strength"][:layers]]
        words = compressor.compress(vectors, n3, report["keep_m1"] + 1, layers, flags,
                                    strengths, self.sequence)
        self.sequence = (self.sequence + 1) & 0xFF
        self.bump("report")
        self.reports.append(compressor.report_beats(words))

    def run(self, beats):
        """Feed (last, data) beats; returns the report beats produced meanwhile."""
        start = len(self.reports)
        for last, data in beats:
            self.push(last, data)
        out = []
        for report in self.reports[start:]:
            out.extend(report)
        return out


def read_beats(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                value = int(line, 16)
                beats.append(((value >> 256) & 1, value & ((1 << 256) - 1)))
    return beats


def main():
    import argparse
    parser = argparse.ArgumentParser(description="Run an input stream through the model from a cold start.")
    parser.add_argument("input", help="input beats, 65 hex digits a line")
    parser.add_argument("--config", default="0x137", help="CONFIG register value")
    parser.add_argument("--verbose", action="store_true", help="print intermediate values")
    arguments = parser.parse_args()
    config = int(arguments.config, 0)
    model = Engine(verbose=arguments.verbose)
    model.configure(config & 0x7, (config >> 4) & 0x3)
    for last, data in model.run(read_beats(arguments.input)):
        print(f"{(last << 64) | data:017x}")
    print("// counters " + " ".join(f"{name} {value}" for name, value in model.counters.items()))


if __name__ == "__main__":
    main()
