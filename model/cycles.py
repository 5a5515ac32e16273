#!/usr/bin/env python3
"""Cycle model of the core schedule: one subband's layers and one report."""

import argparse
import math

PORTS = 32

# Pipeline latencies in cycles
GATHER = 3        # lane register to the operand register of every lane (lane, hub, lane stages)
MAC = 3           # operand register to accumulator (two multiply stages, add and saturate)
REDUCE = 4        # lane accumulator through the hub adder tree to the scalar unit
READ = 2          # SRAM read, registered at the macro
RECIPROCAL = 6    # scalar unit: normalize, table, one Newton step, pack
INVSQRT = 8
SCALAR_OP = 2
PIVOT_LOOP_LIMIT = 15


def zigzag(lanes):
    """Rows owned by each lane, by slot."""
    own = {lane: [] for lane in range(lanes)}
    for row in range(PORTS):
        block, position = divmod(row, lanes)
        lane = position if block % 2 == 0 else lanes - 1 - position
        own[lane].append(row)
    return own


def slot_cycles(own, first_row):
    """Cycles a broadcast element takes when every lane updates its rows >= first_row."""
    return max(sum(1 for row in rows if row >= first_row) for rows in own.values())


def pivot_loop(slots):
    """Diagonal read to the product of the last scaled column entry, two entries a cycle."""
    return 2 + RECIPROCAL + 2 + 2 + (math.ceil(slots / 2) - 1)


def factorization(own, slots):
    """Right-looking LDL^H with look-ahead, elements issued in SIMD over the lanes.

    Step k broadcasts the column entries j = k+1..31; element j costs slot_cycles(j).
    The first element of step k updates the next diagonal, which starts pivot k+1 at once.
    Step k+1 may issue once step k has issued and the scaled column of pivot k+1 is back.
    """
    loop = pivot_loop(slots)
    ready_after_first = MAC + loop + 1
    issue = loop + 1
    start = issue
    for k in range(PORTS - 1):
        start = issue
        issue = start + sum(slot_cycles(own, j) for j in range(k + 1, PORTS))
        issue = max(issue, start + slot_cycles(own, k + 1) + ready_after_first)
    # the last pivot's reciprocal is stored for the diagonal scaling
    return issue + 2 + RECIPROCAL + 2, loop


def forward_solve(own):
    """z_j travels owner -> hub -> lanes; the owner of row j+1 updates that row first."""
    chain = 1 + 1 + 1 + MAC
    cycles = 0
    for j in range(PORTS - 1):
        work = max(sum(1 for row in rows if row > j) for rows in own.values())
        cycles += max(chain, work)
    return cycles + GATHER + MAC


def back_solve(own):
    """Dot-product form: lane partials over rows j > i, summed in the hub, finished by the owner."""
    chain = 1 + MAC + 1 + 2 + 1 + 1 + 1
    cycles = 0
    for i in range(PORTS - 1, -1, -1):
        work = max(sum(1 for row in rows if row > i) for rows in own.values())
        cycles += max(chain, work + 1)
    return cycles


def renormalize(slots):
    return slots + REDUCE + 1 + 2


def layer_phases(lanes, first_layer):
    own = zigzag(lanes)
    slots = math.ceil(PORTS / lanes)
    fact, loop = factorization(own, slots)
    per_element = slots
    phases = {
        "deflation": 0 if first_layer else 2 + GATHER + PORTS * per_element + MAC + 1,
        "matrix-vector pass": READ + GATHER + PORTS * per_element + MAC,
        "quotient and shift": (slots + MAC + REDUCE + SCALAR_OP + 2
                               + 2 * (slots + MAC) + REDUCE + INVSQRT + SCALAR_OP + 1),
    }
    iteration = {
        "factorization": fact,
        "forward solve": forward_solve(own),
        "renormalizations": 2 * renormalize(slots),
        "diagonal scaling": math.ceil(slots / 2) + READ + MAC,
        "back solve": back_solve(own),
        "normalization and quotient": slots + MAC + REDUCE + INVSQRT + 2 + math.ceil(slots / 2) + MAC
                                      + slots + MAC + REDUCE + RECIPROCAL + SCALAR_OP,
    }
    for name, cycles in iteration.items():
        phases[name] = 2 * cycles
    phases["alignment and store"] = 2 + 24 + 2 + slots + MAC + math.ceil(slots / 2) + 1
    return phases, loop


def report_tail(lanes, subbands, keep, layers):
    slots = math.ceil(PORTS / lanes)
    energy_pass = layers * subbands * (subbands * slots + slots) + REDUCE + MAC
    selection = 64
    coefficient_pass = layers * keep * subbands * slots + MAC
    hand_off = layers * keep * PORTS
    words = 2 + layers * (2 + 7 * keep)
    drain = words + 8
    return {
        "DFT energy pass": energy_pass,
        "bin selection": selection,
        "DFT coefficient pass": coefficient_pass,
        "coefficient hand-off": hand_off,
        "report drain": drain,
    }


def first_ingest(lanes):
    """Header and 66 data beats; a lane takes one write a cycle, up to nine from one beat."""
    own = zigzag(lanes)
    lane_of = {row: lane for lane, rows in own.items() for row in rows}
    entries = [(i, j) for i in range(PORTS) for j in range(i, PORTS)]
    cycles = 1
    for beat in range(66):
        writes = {}
        for i, j in entries[8 * beat:8 * beat + 8]:
            writes[lane_of[i]] = writes.get(lane_of[i], 0) + 1
            if i != j:
                writes[lane_of[j]] = writes.get(lane_of[j], 0) + 1
        cycles += max(writes.values())
    return cycles + 3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--subbands", type=int, default=19)
    parser.add_argument("--keep", type=int, default=8)
    parser.add_argument("--layers", type=int, default=4)
    args = parser.parse_args()

    subband = 0
    totals = {}
    loop = 0
    for layer in range(args.layers):
        phases, loop = layer_phases(args.lanes, layer == 0)
        for name, cycles in phases.items():
            totals[name] = totals.get(name, 0) + cycles
        subband += sum(phases.values())

    print(f"LANES = {args.lanes}, {args.layers} layers, N3 = {args.subbands}, M = {args.keep}")
    print(f"pivot loop: {loop} cycles (limit {PIVOT_LOOP_LIMIT})")
    print()
    print(f"{'phase, one subband':32s} {'cycles':>8s}")
    for name, cycles in totals.items():
        print(f"{name:32s} {cycles:8d}")
    print(f"{'subband total':32s} {subband:8d}")
    print()

    ingest = first_ingest(args.lanes)
    tail = report_tail(args.lanes, args.subbands, args.keep, args.layers)
    print(f"{'phase, one report':32s} {'cycles':>8s}")
    print(f"{'first subband ingest':32s} {ingest:8d}")
    print(f"{'subbands':32s} {args.subbands * subband:8d}")
    for name, cycles in tail.items():
        print(f"{name:32s} {cycles:8d}")
    report = ingest + args.subbands * subband + sum(tail.values())
    print(f"{'report total':32s} {report:8d}")
    print()
    print(f"subband {subband} against the 15,700 design ceiling: {'met' if subband <= 15700 else 'MISSED'}")
    print(f"report {report} against 309,657: {'met' if report < 309657 else 'MISSED'}")


if __name__ == "__main__":
    main()
