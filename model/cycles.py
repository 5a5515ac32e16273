#!/usr/bin/env python3
"""Cycle model of the core schedule: one subband's layers and one report."""

import argparse
import math

PORTS = 32

# Pipeline latencies in cycles, as the RTL has them
RECIPROCAL = 6          # scalar unit: floor, normalize, seed table, one Newton step, pack
REDUCE_WAIT = 9         # last command to the hub's sum or maximum, less the start register
SHORT_OPERATION = 2     # single-cycle scalar operation, start to done
ROOT_OPERATION = 17     # inverse square root with two Newton steps, and the square root
UPDATE_OPERATION = 4    # quotient update after the normalization
ALIGN = 24              # aligner request to the rotation factor in the lanes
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
    """Diagonal register to the product of the last scaled column entry, two entries a cycle."""
    return 1 + 1 + RECIPROCAL + 1 + 1 + 2 + (math.ceil(slots / 2) - 1)


def factorization(own, slots):
    """Right-looking LDL^H with look-ahead, simulated a command at a time as the sequencer issues it.

    Step k issues its elements j = k+1..31 on the slots that hold rows >= j. The first command of
    step k (look-ahead, the row k+1 diagonal) starts pivot k+1: its gather follows 6 commands later,
    the scaling pairs 7 after that, and the step command of k+1 may go 4 after the last pair. Pivot
    commands take precedence over element commands.
    """
    lanes = len(own)
    pairs = math.ceil(slots / 2)
    first_slot = lambda j: j // lanes

    def element_commands(k):
        return [(j, s) for j in range(k + 1, PORTS) for s in range(first_slot(j), slots)]

    cycle = 0
    # Prologue: sigma capture and column 0, whose slot-0 command starts pivot 0. Slot 0 goes first,
    # or last where a lane has more than six slots (as the sequencer orders them).
    cycle += 1
    slot_0_cycle = cycle + 1 if slots <= 6 else cycle + slots
    pivot_events = {max(slot_0_cycle + 5, cycle + slots + 1): "gather"}
    cycle += slots
    stream = []
    step = -1
    ready_at = None
    pivot_row = 0
    while True:
        cycle += 1
        event = pivot_events.pop(cycle, None)
        if event == "gather":
            pivot_events[cycle + 7] = "scale"
            continue
        if event == "scale":
            if pivot_row == PORTS - 1:
                return cycle + 2 + 8, pivot_loop(slots)
            for pair in range(1, pairs):
                pivot_events[cycle + pair] = "pair"
            ready_at = cycle + pairs - 1 + 4
            continue
        if event == "pair":
            continue
        if stream:
            j, s = stream.pop(0)
            if j == step + 1 and s == first_slot(j):
                pivot_row = j
                pivot_events[cycle + 6] = "gather"
            continue
        if ready_at is not None and cycle >= ready_at:
            step += 1
            stream = element_commands(step)
            ready_at = None


def forward_solve(own):
    """z_j travels owner -> hub -> lanes; the next element waits six cycles for the row sum."""
    lanes = len(own)
    slots = math.ceil(PORTS / lanes)
    cycles = 0
    for j in range(PORTS - 1):
        commands = slots - (j + 1) // lanes
        cycles += max(6, commands)
    return cycles


def back_solve(own):
    """Dot-product form: one critical command, three row captures and the next element's terms."""
    slots = math.ceil(PORTS / len(own))
    period = max(7, slots + 3)
    return (PORTS + 1) * period


def reduction(slots, operation):
    """Commands over the slots, the hub's sum or maximum, and a scalar-unit operation."""
    return slots + REDUCE_WAIT + 1 + operation


def layer_phases(lanes, first_layer):
    own = zigzag(lanes)
    slots = math.ceil(PORTS / lanes)
    fact, loop = factorization(own, slots)
    phases = {
        "deflation": 0 if first_layer else slots + 3 + slots + 3 + PORTS * slots + 9 + 1,
        "seed and matrix-vector pass": slots + 6 + PORTS * slots + 1,
        "quotient and shift": (reduction(slots, SHORT_OPERATION) + 2 * slots + 1
                               + reduction(slots, SHORT_OPERATION) + reduction(slots, ROOT_OPERATION)
                               + SHORT_OPERATION),
    }
    iteration = {
        "factorization": 1 + slots + fact,
        "forward solve": slots + 3 + forward_solve(own) + 1,
        "renormalizations": 3 * reduction(slots, SHORT_OPERATION),
        "diagonal scaling": slots + 1,
        "back solve": slots + 1 + back_solve(own) + 1,
        "normalization and quotient": (reduction(slots, ROOT_OPERATION) + slots + 6
                                       + reduction(slots, UPDATE_OPERATION) + slots + 5 + 1
                                       + SHORT_OPERATION),
    }
    for name, cycles in iteration.items():
        phases[name] = 2 * cycles
    phases["alignment and store"] = 1 + ALIGN + slots + 3 + reduction(slots, SHORT_OPERATION)
    return phases, loop


def report_tail(lanes, subbands, keep, layers):
    """Two DFT passes in rounds of one (layer, bin), the coefficients of a round gathered in the
    next one, then the report's packing and its beats on the link."""
    slots = math.ceil(PORTS / lanes)
    round_cycles = max(subbands * slots, 40)
    kept = min(keep, subbands)
    words = 2 + layers * (2 + 7 * kept)
    return {
        "DFT energy pass": layers * subbands * round_cycles + 40,
        "bin selection": 100,
        "DFT coefficient pass": layers * kept * round_cycles + 40,
        "report packing and drain": 40 + words // 2 + 10,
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
