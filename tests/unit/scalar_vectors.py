#!/usr/bin/env python3
"""Writes the unit-bench vectors of the scalar unit from the model's arithmetic.

Usage: scalar_vectors.py FOLDER [--all]

pivot.hex holds pivots and their reciprocals, operation.hex a stream of operations with every
result register as it must stand after each one. --all writes every 22-bit pivot and an inverse
square root of every 18-bit mantissa instead of the edge and random sets (about 60 MB, for a
one-off run outside the repository).
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import numerics as nx  # noqa: E402

# Operation codes of the sequencer
OP_TRACE = 0
OP_MU = 1
OP_SHIFT_Z = 2
OP_SHIFT_U = 3
OP_SHIFT_W = 4
OP_RHO = 5
OP_SIGMA = 6
OP_NORM = 7
OP_UPDATE = 8
OP_LAMBDA = 9
OP_EMPTY_LAMBDA = 10
OP_SHIFT = 11
RESET = 16

SCALAR_BITS = 48
PIVOT_BITS = nx.OPERAND_BITS

# Exponent of the back-solve sums before their renormalizing shifts, as in the model's solve()
SOLVE_EXPONENT = (-nx.VECTOR_FRACTION + nx.FORWARD_HEADROOM - 16 - 22 + nx.BACK_HEADROOM - 16)


def bits(value, width):
    return value & ((1 << width) - 1)


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def pivot_result(d):
    """(positive, n, rm) of a raw pivot, as in the model's factorization."""
    positive = d > 0
    if abs(d) < nx.PIVOT_FLOOR:
        d = nx.PIVOT_FLOOR if d > 0 else -nx.PIVOT_FLOOR
    ym, n = nx.reciprocal(abs(d))
    return positive, n, (ym if d > 0 else -ym)


def pivot_line(d):
    positive, n, rm = pivot_result(d)
    return (int(positive) << 46) | (n << 40) | (bits(rm, 18) << 22) | bits(d, PIVOT_BITS)


class Scalar:
    """The scalar unit's registers and operations, in the model's arithmetic.

    An operation whose exact result does not fit the unit's 48-bit registers returns False and
    leaves the state as it was; the generator then draws another input.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.first_trace = 0
        self.trace = 0
        self.exponent = 0
        self.mu = 0
        self.rho = 0
        self.applied = 0
        self.shift_z = 0
        self.shift_u = 0
        self.shift_w = 0
        self.root = None
        self.power = None
        self.layer_empty = 0
        self.mu_operand = 0
        self.sigma_operand = 0
        self.lambda_operand = 0
        self.renormalize_shift = 0
        self.norm_zero = 0
        self.norm_mantissa = 0
        self.norm_shift = 0
        self.strength_valid = 0
        self.strength = 0
        self.strength_known = True

    def run(self, op, total, maximum, exponent):
        if op == OP_TRACE:
            self.first_trace = total
            self.trace = total
            self.exponent = exponent
            self.layer_empty = int(total <= total >> nx.EMPTY_SHIFT)
        elif op == OP_MU:
            self.mu = nx.shift_round(total, 1)
            self.mu_operand = nx.saturate(nx.shift_round(self.mu, 15), nx.OPERAND_BITS)
        elif op in (OP_SHIFT_Z, OP_SHIFT_U, OP_SHIFT_W, OP_SHIFT):
            shift = max(0, nx.bit_length(maximum) - nx.MANTISSA_TOP)
            self.renormalize_shift = shift
            if op == OP_SHIFT_Z:
                self.shift_z = shift
            elif op == OP_SHIFT_U:
                self.shift_u = shift
            elif op == OP_SHIFT_W:
                self.shift_w = shift
        elif op in (OP_RHO, OP_NORM):
            if total < 0:
                return False
            if total == 0:
                self.norm_zero = 1
                self.norm_mantissa = 0
                if op == OP_RHO:
                    self.rho = 0
                return True
            ym, p, _, _ = nx.invsqrt(total)
            if op == OP_RHO:
                product, root_exponent = nx.square_root(total)
                rho = nx.shift_round(product, -(root_exponent + self.shift_w - 17
                                                + nx.SCALAR_FRACTION))
                if not fits(rho, SCALAR_BITS):
                    return False
                self.rho = rho
            else:
                self.norm_mantissa = ym
                self.norm_shift = p - nx.VECTOR_FRACTION
            self.norm_zero = 0
            self.root = ym
            self.power = p
        elif op == OP_SIGMA:
            operand = nx.shift_operand(self.mu + self.rho + (nx.SHIFT_MARGIN << nx.SCALAR_FRACTION))
            self.sigma_operand = operand
            self.applied = operand << nx.SCALAR_FRACTION
        elif op == OP_UPDATE:
            if self.norm_zero:
                self.mu = self.applied
                self.rho = 0
                return True
            if self.root is None:
                return False
            scale = self.power + SOLVE_EXPONENT + self.shift_z + self.shift_u + self.shift_w
            rho = nx.shift_round(self.root, scale - nx.SCALAR_FRACTION)
            agreement = nx.saturate(nx.shift_round(total, 15), nx.BROADCAST_BITS)
            mu = self.applied + nx.shift_round(agreement * self.root, scale + 1)
            if not (fits(rho, SCALAR_BITS) and fits(mu, SCALAR_BITS)):
                return False
            self.rho = rho
            self.mu = mu
        elif op in (OP_LAMBDA, OP_EMPTY_LAMBDA):
            lam = self.mu if op == OP_LAMBDA else 0
            trace = self.trace - nx.shift_round(lam, nx.SCALAR_FRACTION - nx.OPERAND_SHIFT)
            if not fits(trace, SCALAR_BITS):
                return False
            self.trace = trace
            self.lambda_operand = nx.saturate(nx.shift_round(lam, nx.SCALAR_FRACTION),
                                              nx.OPERAND_BITS)
            self.layer_empty = int(trace <= self.first_trace >> nx.EMPTY_SHIFT)
            self.strength_valid = int(lam > 0)
            self.strength_known = lam > 0
            if lam > 0:
                self.strength = nx.strength(lam, self.exponent)
        else:
            raise ValueError(op)
        return True

    def line(self, op, total, maximum, exponent):
        """One vector line: the request and the result registers after it."""
        fields = [
            (op, 5), (bits(total, 48), 48), (maximum, 40), (bits(exponent, 8), 8),
            (self.layer_empty, 1), (bits(self.mu_operand, 22), 22),
            (self.sigma_operand, 22), (bits(self.lambda_operand, 22), 22),
            (self.renormalize_shift, 6), (self.norm_zero, 1), (self.norm_mantissa, 18),
            (self.norm_shift, 6), (self.strength_valid, 1), (bits(self.strength, 10), 10),
            (int(self.strength_known), 1),
        ]
        value = 0
        position = 0
        for field, width in fields:
            assert 0 <= field < (1 << width), (field, width)
            value |= field << position
            position += width
        return value


# Inputs
def signed_value(rng, top):
    """A signed value whose magnitude has a random number of bits, up to top."""
    size = rng.randrange(0, top + 1)
    value = rng.randrange(0, 1 << size) if size else 0
    return -value if rng.random() < 0.5 else value


def norm_value(rng):
    choice = rng.random()
    if choice < 0.05:
        return 0
    if choice < 0.25:
        k = rng.randrange(0, 47)
        return (1 << k) + rng.choice((-1, 0, 0, 1)) if k else 1
    if choice < 0.7:
        return rng.randrange(1 << 30, 1 << 38)
    return rng.randrange(1, 1 << rng.randrange(1, 48))


def maximum_value(rng):
    choice = rng.random()
    if choice < 0.3:
        k = rng.randrange(0, 40)
        return max(0, (1 << k) + rng.choice((-1, 0, 0, 1)))
    if choice < 0.5:
        return rng.randrange(1 << 15, 1 << 40)
    return rng.randrange(0, 1 << rng.randrange(0, 41))


def request(rng, op):
    """(sum, maximum, exponent) for an operation; unused inputs are random too."""
    total = signed_value(rng, 47)
    maximum = rng.randrange(0, 1 << 40)
    exponent = rng.randrange(-128, 128)
    if op == OP_TRACE:
        choice = rng.random()
        if choice < 0.1:
            total = rng.choice((0, 1, -1, 4095, 4096, -4096))
        elif choice < 0.7:
            total = rng.randrange(0, 1 << 35)
        else:
            total = signed_value(rng, 44)
    elif op == OP_MU:
        choice = rng.random()
        if choice < 0.1:
            total = rng.choice((0, 1, -1, 2, -2, (1 << 47) - 1, -(1 << 47), (1 << 36) - 1,
                                1 << 36, -(1 << 36), -(1 << 36) - 1, 32767, 32768, -32769))
        elif choice < 0.6:
            total = rng.randrange(-(1 << 30), 1 << 38)
    elif op in (OP_SHIFT_Z, OP_SHIFT_U, OP_SHIFT_W, OP_SHIFT):
        maximum = maximum_value(rng)
        if rng.random() < 0.6:
            maximum = rng.randrange(1 << 21, 1 << 40)
    elif op in (OP_RHO, OP_NORM):
        total = norm_value(rng)
    elif op == OP_UPDATE:
        choice = rng.random()
        if choice < 0.1:
            total = rng.choice((0, 1, -1, 16383, 16384, -16384, -16385, (1 << 32) - 16385,
                                (1 << 32) - 16384, -(1 << 32) - 16384, -(1 << 32) - 16385))
        elif choice < 0.3:
            total = (rng.randrange(-(1 << 17), 1 << 17) << 15) + (1 << 14) - rng.randrange(2)
        elif choice < 0.6:
            total = rng.randrange(-(1 << 33), 1 << 33)
    return total, maximum, exponent


def norm_mantissas(rng, every):
    if every:
        return list(range(1 << 16, 1 << 18))
    return [rng.randrange(index << 11, (index + 1) << 11)
            for index in range(nx.INVSQRT_INDEX_LOW, nx.INVSQRT_INDEX_HIGH + 1) for _ in range(24)]


# Operation streams
LAYER = ([OP_MU, OP_SHIFT_W, OP_RHO, OP_SIGMA]
         + [OP_SHIFT_Z, OP_SHIFT_U, OP_SHIFT_W, OP_NORM, OP_UPDATE, OP_SIGMA]
         + [OP_SHIFT_Z, OP_SHIFT_U, OP_SHIFT_W, OP_NORM, OP_UPDATE, OP_LAMBDA])
OPERATIONS = [OP_TRACE, OP_MU, OP_SHIFT_Z, OP_SHIFT_U, OP_SHIFT_W, OP_RHO, OP_SIGMA, OP_NORM,
              OP_UPDATE, OP_LAMBDA, OP_EMPTY_LAMBDA, OP_SHIFT]


def operation_lines(rng, every):
    unit = Scalar()
    lines = []
    skipped = {}

    # An update depends on the state more than on its input, so one that cannot fit is dropped.
    def issue(op, given=None):
        for _ in range(50):
            total, maximum, exponent = given if given else request(rng, op)
            saved = dict(unit.__dict__)
            if unit.run(op, total, maximum, exponent):
                lines.append(unit.line(op, total, maximum, exponent))
                return
            unit.__dict__.update(saved)
            given = None
        skipped[op] = skipped.get(op, 0) + 1

    def reset():
        unit.reset()
        lines.append(unit.line(RESET, 0, 0, 0))

    # Directed: zero norms, the update after a zero norm, an empty layer
    issue(OP_TRACE, (0, 0, 5))
    issue(OP_EMPTY_LAMBDA, (0, 0, 0))
    issue(OP_TRACE, (1 << 30, 0, -3))
    issue(OP_MU, (-5, 0, 0))
    issue(OP_SHIFT_W, (0, 0, 0))
    issue(OP_RHO, (0, 0, 0))
    issue(OP_SIGMA, (0, 0, 0))
    issue(OP_NORM, (0, 0, 0))
    issue(OP_UPDATE, (12345, 0, 0))
    issue(OP_LAMBDA, (0, 0, 0))
    issue(OP_NORM, (1, 0, 0))
    issue(OP_RHO, (1, 0, 0))
    issue(OP_SHIFT_W, ((1 << 40) - 1, (1 << 40) - 1, 0))
    issue(OP_NORM, ((1 << 47) - 1, 0, 0))
    issue(OP_UPDATE, (-(1 << 32), 0, 0))
    issue(OP_LAMBDA, (0, 0, 0))

    # Layers that end exactly at the empty threshold, T_l - rnd(lambda, 2) = (T_0 >> 12) + d
    for _ in range(200):
        first = rng.randrange(1 << 20, 1 << 35)
        issue(OP_TRACE, (first, 0, rng.randrange(-128, 128)))
        target = first - (first >> nx.EMPTY_SHIFT) - rng.randrange(-2, 3)
        lam = 4 * target + rng.randrange(-3, 4)
        issue(OP_MU, (2 * lam, 0, 0))
        issue(OP_LAMBDA, (0, 0, 0))

    # Shifts whose rounding carry is decided by the last bit, mu + rho + 2^15 = -1 or -2 mod 2^16
    for _ in range(100):
        issue(OP_RHO)
        low = ((1 << 15) - rng.randrange(1, 3) - unit.rho) & 0xFFFF
        mu = (rng.randrange(-(1 << 20), 1 << 21) << 16) + low
        issue(OP_MU, (2 * mu, 0, 0))
        issue(OP_SIGMA, (0, 0, 0))

    # Every seed interval of the inverse square root, and every input in --all mode
    for xm in norm_mantissas(rng, every):
        e = 2 * rng.randrange(0, 15)
        total = (xm << e) | rng.randrange(1 << e)
        issue(OP_NORM, (total, 0, 0))
        if rng.random() < 0.2:
            issue(OP_UPDATE)

    # Layers as the sequencer runs them
    for _ in range(120):
        issue(OP_TRACE)
        for _ in range(rng.randrange(1, 5)):
            for op in LAYER:
                issue(op)
        if rng.random() < 0.1:
            reset()

    # Any order
    for count in range(3000):
        issue(rng.choice(OPERATIONS))
        if count % 1000 == 999:
            reset()
    if sum(skipped.values()) > len(lines) // 10:
        raise RuntimeError("too many operations dropped: %s" % skipped)
    return [len(lines)] + lines


def pivot_lines(rng, every):
    if every:
        values = range(-(1 << (PIVOT_BITS - 1)), 1 << (PIVOT_BITS - 1))
    else:
        values = list(range(-80, 81))
        for k in range(5, PIVOT_BITS):
            for delta in range(-3, 4):
                values += [(1 << k) + delta, -(1 << k) - delta]
        values += [(1 << (PIVOT_BITS - 1)) - 1, -(1 << (PIVOT_BITS - 1))]
        values = [v for v in values if -(1 << 21) <= v < (1 << 21)]
        # Every seed interval at every input length
        for n in range(6, PIVOT_BITS):
            for index in range(128):
                for _ in range(2):
                    low = (1 << 17) | (index << 10)
                    xm = rng.randrange(low, low + 1024)
                    d = xm >> (18 - n) if n <= 18 else (xm << (n - 18)) | rng.randrange(1 << (n - 18))
                    values.append(d if rng.random() < 0.8 else -d)
        for _ in range(6000):
            values.append(signed_value(rng, PIVOT_BITS - 1))
    lines = [pivot_line(d) for d in values]
    return [len(lines)] + lines


def write_lines(path, values, digits):
    with open(path, "w", newline="\n") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    every = "--all" in sys.argv[2:]
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "pivot.hex"), pivot_lines(random.Random(1), every), 12)
    write_lines(os.path.join(folder, "operation.hex"), operation_lines(random.Random(2), every), 53)


if __name__ == "__main__":
    main()
