#!/usr/bin/env python3
"""Accuracy of the fixed-point eigenvectors against double precision."""

import argparse
import math
import sys

import numpy as np

import channels
import engine
import numerics

# Bars: (seed, smallest relative gap, largest 1 - |v^H x|)
BARS = (("warm", 1e-2, 1e-4), ("warm", 1e-3, 1e-3), ("cold", 1e-2, 1e-2))


class Scenario:
    def __init__(self, name, reports, any_order=False):
        self.name = name
        self.reports = reports
        self.any_order = any_order


def slow_channel(seed):
    channel = channels.Multipath(seed)
    reports = [[channel.covariance(report, n) for n in range(19)] for report in range(3)]
    return Scenario(f"slow {seed}", reports)


def scenarios():
    found = [slow_channel(seed) for seed in range(1, 7)]
    found.append(Scenario("crossing", [[channels.crossing(n, 19) for n in range(19)]] * 2,
                          any_order=True))
    converged = channels.Multipath(21).covariance(0, 0)
    found.append(Scenario("converged", [[converged] * 6]))
    found.append(Scenario("zero reference", [[channels.zero_reference()] * 3]))
    found.append(Scenario("silent port 31", [[channels.silent_last_port()] * 3]))
    found.append(Scenario("all ones", [[channels.all_ones_silent_last_port()] * 3]))
    found.append(Scenario("rank 3", [[channels.rank_three(), channels.full_rank()],
                                     [channels.full_rank(), channels.full_rank()]]))
    return found


def play(scenario, model):
    """Runs every report of a scenario; returns (matrix, record) per subband."""
    results = []
    for report in scenario.reports:
        beats = []
        matrices = []
        count = len(report)
        for n, r in enumerate(report):
            mre, mim, exponent = channels.quantize(r)
            matrices.append(channels.dequantize(mre, mim))
            beats += channels.subband_beats(mre, mim, exponent, n, count)
        model.run(beats)
        results += list(zip(matrices, model.history[-count:]))
    return results


def errors(matrix, record, any_order):
    values, vectors = np.linalg.eigh(matrix)
    values = values[::-1]
    vectors = vectors[:, ::-1]
    rows = []
    for layer, (sre, sim) in enumerate(record["stored"]):
        v = (sre + 1j * sim).astype(complex)
        norm = np.linalg.norm(v)
        if record["empty"][layer] or norm == 0:
            continue
        overlaps = np.abs(vectors.conj().T @ v) / norm
        match = int(np.argmax(overlaps[:6])) if any_order else layer
        above = values[match - 1] - values[match] if match > 0 else np.inf
        below = values[match] - values[match + 1]
        gap = min(above, below) / values[0]
        kind = "cold" if record["cold"][layer] else "warm"
        if record["positive"][layer][1]:
            kind = "crossing"
        rows.append((layer, match, 1.0 - overlaps[match], gap, kind))
    return rows


def seed_quotients(results):
    """Relative distance of each warm seed's Rayleigh quotient from its eigenvalue."""
    worst = 0.0
    for (matrix, record), (_, previous) in zip(results[1:], results[:-1]):
        values = np.linalg.eigvalsh(matrix)[::-1]
        for layer, (sre, sim) in enumerate(previous["stored"]):
            v = (sre + 1j * sim).astype(complex)
            if np.linalg.norm(v) == 0 or layer > 0:
                continue
            quotient = np.real(np.vdot(v, matrix @ v)) / np.real(np.vdot(v, v))
            worst = max(worst, abs(quotient - values[0]) / values[0])
    return worst


class Recorder(numerics.Trace):
    def __init__(self):
        super().__init__()
        self.values = {}

    def show(self, label, value):
        self.values[label] = value


def plain_shift_pivot(failures):
    """Pivot 30 of the all-ones matrix with port 31 silent, at sigma = mu and with our shift."""
    mre, mim, _ = channels.quantize(channels.all_ones_silent_last_port())
    bre, bim = engine.buffer_matrix([data for _, data in
                                     channels.subband_beats(mre, mim, 0, 0, 1)[1:]])
    rre, rim = numerics.operands(bre, bim)
    vre, vim = numerics.column_seed(rre, rim, numerics.Trace())
    mu, rho = numerics.quotient(rre, rim, vre, vim, numerics.Trace())
    pivots = []
    for sigma in (mu, mu + rho + (numerics.SHIFT_MARGIN << numerics.SCALAR_FRACTION)):
        recorder = Recorder()
        numerics.factorize(rre, rim, numerics.shift_operand(sigma), recorder)
        pivots.append(recorder.values["pivot 30"].split(" ", 1)[1])
    print(f"{'':16} all ones, port 31 silent: pivot 30 (d rm n) at sigma = mu: {pivots[0]},"
          f" with the margin: {pivots[1]}")
    if int(pivots[1].split()[0]) >= 0:
        failures.append("all ones: pivot 30 not negative with the shift margin")


def check_scalar_unit(failures):
    """Seed tables against their formulas, and both functions over every 18-bit mantissa."""
    for t, y in enumerate(numerics.RECIPROCAL_TABLE):
        if abs(y - 2.0 ** 11 / (1.0 + (t + 0.5) / 128.0)) >= 0.5:
            failures.append(f"reciprocal seed {t} is not the nearest integer")
    for t, y in numerics.INVSQRT_TABLE.items():
        if abs(y - 2.0 ** 12.5 / math.sqrt(t + 0.5)) >= 0.5:
            failures.append(f"inverse square root seed {t} is not the nearest integer")
    worst_reciprocal = max(abs(ym * a / 2.0 ** (16 + n) - 1.0)
                           for a in range(1 << 17, 1 << 18)
                           for ym, n in [numerics.reciprocal(a)])
    worst_invsqrt = max(abs(ym * math.sqrt(x) / 2.0 ** p - 1.0)
                        for x in range(1 << 16, 1 << 18)
                        for ym, p, _, _ in [numerics.invsqrt(x)])
    print(f"scalar unit: reciprocal within {worst_reciprocal:.1e},"
          f" inverse square root within {worst_invsqrt:.1e}")
    if worst_reciprocal > 2.5e-5 or worst_invsqrt > 2.5e-5:
        failures.append("scalar unit outside 2.5e-5")


def check_rank_case(results, failures):
    (_, a0), (_, a1), (_, b0), _ = results
    expected = [(a0["empty"][3], True, "report 0 subband 0 layer 3 empty"),
                (a1["cold"][3], True, "report 0 subband 1 layer 3 starts cold"),
                (b0["cold"][3], True, "report 1 subband 0 layer 3 starts cold"),
                (any(b0["cold"][:3]), False, "report 1 subband 0 layers 0-2 warm")]
    for value, wanted, label in expected:
        if value != wanted:
            failures.append(f"rank 3: {label} is {value}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--floor", type=int, help="pivot floor in matrix units")
    parser.add_argument("--margin", type=int, help="shift margin in matrix units")
    parser.add_argument("--verbose", action="store_true", help="one line per layer")
    arguments = parser.parse_args()
    if arguments.floor is not None:
        numerics.PIVOT_FLOOR = arguments.floor
    if arguments.margin is not None:
        numerics.SHIFT_MARGIN = arguments.margin

    failures = []
    check_scalar_unit(failures)
    print(f"{'scenario':16} {'layers':>6} {'warm, gap>=1e-2':>16} {'warm, gap>=1e-3':>16}"
          f" {'cold, gap>=1e-2':>16} {'crossings':>9} {'weak':>5} {'cold':>5} {'range':>5}")
    for scenario in scenarios():
        model = engine.Engine()
        results = play(scenario, model)
        worst = [0.0 for _ in BARS]
        evaluated = 0
        for position, (matrix, record) in enumerate(results):
            for layer, match, error, gap, kind in errors(matrix, record, scenario.any_order):
                if arguments.verbose:
                    print(f"  {scenario.name} subband {position} layer {layer} eigenvector {match}"
                          f" error {error:.2e} gap {gap:.2e} seed {kind}")
                counted = False
                for b, (seed, gap_min, bar) in enumerate(BARS):
                    if kind != seed or gap < gap_min:
                        continue
                    counted = True
                    worst[b] = max(worst[b], error)
                    if error > bar:
                        failures.append(f"{scenario.name}: subband {position} layer {layer}"
                                        f" error {error:.2e} over {bar:.0e} (gap {gap:.2e})")
                evaluated += counted
        counters = model.counters
        print(f"{scenario.name:16} {evaluated:6d} {worst[0]:16.2e} {worst[1]:16.2e} {worst[2]:16.2e}"
              f" {counters['crossing']:9d} {counters['weak']:5d} {counters['cold']:5d}"
              f" {model.trace.range_events:5d}")
        if model.trace.range_events:
            failures.append(f"{scenario.name}: {model.trace.range_events} sums could leave the"
                            " accumulator range")
        if scenario.name == "converged":
            distance = seed_quotients(results)
            print(f"{'':16} warm seeds' quotients within {distance:.1e} of the eigenvalue")
            if counters["crossing"]:
                failures.append("converged: positive pivots with seeds at convergence")
        if scenario.name == "crossing" and counters["crossing"] == 0:
            failures.append("crossing: no positive pivot counted")
        if scenario.name == "zero reference" and counters["weak"] == 0:
            failures.append("zero reference: no weak reference counted")
        if scenario.name == "rank 3":
            check_rank_case(results, failures)
        if scenario.name == "all ones":
            plain_shift_pivot(failures)
        if scenario.name.startswith("slow") and counters["crossing"] > 8:
            failures.append(f"{scenario.name}: positive pivots counted without a crossing")

    for failure in failures:
        print("FAIL", failure)
    print("ACCURACY PASS" if not failures else f"ACCURACY FAIL ({len(failures)} misses)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
