"""Bit-exact fixed-point arithmetic of the lanes, hub and scalar unit."""

import math

import numpy as np

PORTS = 32

# Word and operand widths
BUFFER_BITS = 32
OPERAND_BITS = 22
BROADCAST_BITS = 18
ACCUMULATOR_BITS = 40
STORE_BITS = 16

# Binary points
INPUT_SHIFT = 14
OPERAND_SHIFT = 14
VECTOR_FRACTION = 16
STORE_FRACTION = 15
L_FRACTION = 16
SCALAR_FRACTION = 16
COLUMN_BROADCAST_SHIFT = 4
FORWARD_HEADROOM = 5
BACK_HEADROOM = 3
MANTISSA_TOP = 16

# Thresholds, in matrix units (input mantissa steps) unless stated
PIVOT_FLOOR = 32
SHIFT_MARGIN = 64
EMPTY_SHIFT = 12
STORED_NORM_MIN = 1 << 28

RECIPROCAL_INDEX_BITS = 7
INVSQRT_INDEX_LOW = 32
INVSQRT_INDEX_HIGH = 127
MANTISSA_MAX = (1 << 17) - 1


class Trace:
    """Collects range events and, when asked, intermediate values."""

    def __init__(self, verbose=False, stream=None):
        self.verbose = verbose
        self.stream = stream
        self.range_events = 0

    def accumulator(self, bound):
        if bound >= 1 << (ACCUMULATOR_BITS - 1):
            self.range_events += 1

    def show(self, label, value):
        if not self.verbose:
            return
        if isinstance(value, np.ndarray):
            text = " ".join(str(int(x)) for x in value.ravel())
        else:
            text = str(value)
        print(f"{label} {text}", file=self.stream)


def shift_round(x, s):
    """Arithmetic shift right by s with round half up; a negative s shifts left."""
    if s > 0:
        return (x + (1 << (s - 1))) >> s
    if s < 0:
        return x << (-s)
    return x


def saturate(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, low, high)
    return max(low, min(high, x))


def bit_length(x):
    return int(x).bit_length()


# Scalar unit

def reciprocal_seed(index):
    """Nearest integer to 2^11 / (1 + (index + 1/2) / 128)."""
    denominator = 257 + 2 * index
    return ((1 << 20) + denominator) // (2 * denominator)


def invsqrt_seed(index):
    """Nearest integer to 2^12.5 / sqrt(index + 1/2)."""
    return (math.isqrt((1 << 28) // (2 * index + 1)) + 1) // 2


RECIPROCAL_TABLE = [reciprocal_seed(t) for t in range(1 << RECIPROCAL_INDEX_BITS)]
INVSQRT_TABLE = {t: invsqrt_seed(t) for t in range(INVSQRT_INDEX_LOW, INVSQRT_INDEX_HIGH + 1)}


def reciprocal(a):
    """1/a for an integer a >= 1 as (ym, n) with 1/a = ym * 2^-(16 + n)."""
    n = bit_length(a)
    xm = a << (18 - n) if n <= 18 else a >> (n - 18)
    y0 = RECIPROCAL_TABLE[(xm >> 10) & 0x7F]
    product = xm * y0
    correction = shift_round((1 << 29) - product, 11)
    ym = min(shift_round(y0 * correction, 11), MANTISSA_MAX)
    return ym, n


def invsqrt(x):
    """1/sqrt(x) for an integer x >= 1 as (ym, p, xm, e) with 1/sqrt(x) = ym * 2^-p.

    xm and e are the normalized input (x = xm * 2^e truncated), used by sqrt.
    """
    n = bit_length(x)
    e = n - 18
    if e % 2:
        e += 1
    xm = x >> e if e >= 0 else x << (-e)
    y = INVSQRT_TABLE[xm >> 11]
    for q in (10, 17):
        first = shift_round(xm * y, q)
        correction = shift_round((3 << (16 + q)) - first * y, q)
        y = shift_round(y * correction, q)
    ym = min(y, MANTISSA_MAX)
    return ym, 25 + e // 2, xm, e


def square_root(x):
    """sqrt(x) for an integer x >= 1 as (product, exponent): product * 2^exponent."""
    ym, _, xm, e = invsqrt(x)
    return xm * ym, e // 2 - 25


# Hub reductions and block floating point

def renormalize(re, im):
    """Mantissas with the largest component in [2^15, 2^16] (a smaller vector is kept
    as it is), and the shift applied."""
    largest = max(int(np.abs(re).max()), int(np.abs(im).max()))
    s = max(0, bit_length(largest) - MANTISSA_TOP)
    return (saturate(shift_round(re, s), BROADCAST_BITS),
            saturate(shift_round(im, s), BROADCAST_BITS), s)


def squared_norm(re, im):
    return int((re * re).sum() + (im * im).sum())


def normalize(re, im):
    """Unit vector (Q16) from any accumulator vector, through the inverse square root.

    Returns (v_re, v_im, info) where info holds the renormalizing shift, the
    squared norm of the mantissas and the inverse square root, or None for a
    zero vector.
    """
    mre, mim, s = renormalize(re, im)
    norm = squared_norm(mre, mim)
    if norm == 0:
        zero = np.zeros(PORTS, dtype=np.int64)
        return zero, zero.copy(), None
    ym, p, _, _ = invsqrt(norm)
    shift = p - VECTOR_FRACTION
    vre = saturate(shift_round(mre * ym, shift), BROADCAST_BITS)
    vim = saturate(shift_round(mim * ym, shift), BROADCAST_BITS)
    return vre, vim, (s, norm, ym, p)


# Layer steps

def operands(bre, bim):
    return (saturate(shift_round(bre, OPERAND_SHIFT), OPERAND_BITS),
            saturate(shift_round(bim, OPERAND_SHIFT), OPERAND_BITS))


def complex_matvec(are, aim, vre, vim):
    return are @ vre - aim @ vim, are @ vim + aim @ vre


def quotient(rre, rim, vre, vim, trace):
    """y = R v, mu = v^H y and the residual norm; scalars in S format (matrix units * 2^16)."""
    yre, yim = complex_matvec(rre, rim, vre, vim)
    are, aim, avre, avim = np.abs(rre), np.abs(rim), np.abs(vre), np.abs(vim)
    trace.accumulator(int(max((are @ avre + aim @ avim).max(), (are @ avim + aim @ avre).max())))
    yqre = saturate(shift_round(yre, 15), OPERAND_BITS)
    yqim = saturate(shift_round(yim, 15), OPERAND_BITS)
    mu_acc = int((vre * yqre).sum() + (vim * yqim).sum())
    mu = shift_round(mu_acc, 1)
    mu_operand = saturate(shift_round(mu, 15), OPERAND_BITS)
    res_re = (yqre << 16) - mu_operand * vre
    res_im = (yqim << 16) - mu_operand * vim
    mre, mim, s = renormalize(res_re, res_im)
    norm = squared_norm(mre, mim)
    if norm == 0:
        rho = 0
    else:
        product, exponent = square_root(norm)
        rho = shift_round(product, -(exponent + s - 17 + SCALAR_FRACTION))
    trace.show("y_re", yqre)
    trace.show("y_im", yqim)
    trace.show("mu", mu)
    trace.show("rho", rho)
    return mu, rho


def shift_operand(sigma):
    return max(0, min((1 << (OPERAND_BITS - 1)) - 1, shift_round(sigma, SCALAR_FRACTION)))


def factorize(rre, rim, sigma_operand, trace):
    """Right-looking LDL^H of R - sigma I on the lower triangle.

    Returns L mantissas (strictly lower part used), the pivot reciprocals
    (rm signed, n) and the number of positive pivots.
    """
    wre = rre.copy()
    wim = rim.copy()
    idx = np.arange(PORTS)
    wre[idx, idx] = saturate(wre[idx, idx] - sigma_operand, OPERAND_BITS)
    wim[idx, idx] = 0
    lre = np.zeros((PORTS, PORTS), dtype=np.int64)
    lim = np.zeros((PORTS, PORTS), dtype=np.int64)
    rms = np.zeros(PORTS, dtype=np.int64)
    ns = np.zeros(PORTS, dtype=np.int64)
    positive = 0
    for k in range(PORTS):
        raw = int(wre[k, k])
        d = raw
        if d > 0:
            positive += 1
        if abs(d) < PIVOT_FLOOR:
            d = PIVOT_FLOOR if d > 0 else -PIVOT_FLOOR
        ym, n = reciprocal(abs(d))
        rm = ym if d > 0 else -ym
        rms[k] = rm
        ns[k] = n
        trace.show(f"pivot {k}", f"{raw} {d} {rm} {n}")
        if k == PORTS - 1:
            break
        cre = wre[k + 1:, k]
        cim = wim[k + 1:, k]
        bre = saturate(shift_round(cre, COLUMN_BROADCAST_SHIFT), BROADCAST_BITS)
        bim = saturate(shift_round(cim, COLUMN_BROADCAST_SHIFT), BROADCAST_BITS)
        mre = saturate(shift_round(cre * rm, n), OPERAND_BITS)
        mim = saturate(shift_round(cim * rm, n), OPERAND_BITS)
        lre[k + 1:, k] = mre
        lim[k + 1:, k] = mim
        pre = np.outer(mre, bre) + np.outer(mim, bim)
        pim = np.outer(mim, bre) - np.outer(mre, bim)
        sub_re = wre[k + 1:, k + 1:]
        sub_im = wim[k + 1:, k + 1:]
        lower = np.tril(np.ones(sub_re.shape, dtype=bool))
        size = np.outer(np.abs(mre), np.abs(bre)) + np.outer(np.abs(mim), np.abs(bim))
        size_im = np.outer(np.abs(mim), np.abs(bre)) + np.outer(np.abs(mre), np.abs(bim))
        trace.accumulator(int(max(((np.abs(sub_re) << 12) + size)[lower].max(),
                                  ((np.abs(sub_im) << 12) + size_im)[lower].max())))
        shift = L_FRACTION - COLUMN_BROADCAST_SHIFT
        wre[k + 1:, k + 1:] = saturate(
            shift_round(saturate((sub_re << shift) - pre, ACCUMULATOR_BITS), shift), OPERAND_BITS)
        wim[k + 1:, k + 1:] = saturate(
            shift_round(saturate((sub_im << shift) - pim, ACCUMULATOR_BITS), shift), OPERAND_BITS)
    return lre, lim, rms, ns, positive


def triangular_bound(lre, lim, bre, bim, ire, iim, shift):
    """Largest sum of magnitudes that any order of a triangular solve can reach."""
    are, aim = np.abs(lre), np.abs(lim)
    bre, bim = np.abs(bre), np.abs(bim)
    re = (np.abs(ire) << shift) + are @ bre + aim @ bim
    im = (np.abs(iim) << shift) + are @ bim + aim @ bre
    return int(max(re.max(), im.max()))


def solve(lre, lim, rms, ns, vre, vim, trace):
    """Forward solve, diagonal scaling and back solve; returns the back-solve
    accumulators and their exponent (value = integer * 2^exponent, 1 / matrix units)."""
    acc_re = vre << (16 - FORWARD_HEADROOM)
    acc_im = vim << (16 - FORWARD_HEADROOM)
    zb_re = np.zeros(PORTS, dtype=np.int64)
    zb_im = np.zeros(PORTS, dtype=np.int64)
    for j in range(PORTS):
        zb_re[j] = saturate(shift_round(int(acc_re[j]), 16), BROADCAST_BITS)
        zb_im[j] = saturate(shift_round(int(acc_im[j]), 16), BROADCAST_BITS)
        if j < PORTS - 1:
            cre = lre[j + 1:, j]
            cim = lim[j + 1:, j]
            acc_re[j + 1:] -= cre * zb_re[j] - cim * zb_im[j]
            acc_im[j + 1:] -= cre * zb_im[j] + cim * zb_re[j]
    trace.accumulator(triangular_bound(lre, lim, zb_re, zb_im, vre, vim, 16 - FORWARD_HEADROOM))
    zre, zim, sz = renormalize(acc_re, acc_im)
    exponent = -VECTOR_FRACTION + FORWARD_HEADROOM - 16 + sz
    trace.show("z_shift", sz)

    ure = np.array([shift_round(int(zre[i]) * int(rms[i]), int(ns[i]) - 6)
                    for i in range(PORTS)], dtype=np.int64)
    uim = np.array([shift_round(int(zim[i]) * int(rms[i]), int(ns[i]) - 6)
                    for i in range(PORTS)], dtype=np.int64)
    ure, uim, su = renormalize(ure, uim)
    exponent += -22 + su
    trace.show("u_shift", su)

    acc_re = ure << (16 - BACK_HEADROOM)
    acc_im = uim << (16 - BACK_HEADROOM)
    wb_re = np.zeros(PORTS, dtype=np.int64)
    wb_im = np.zeros(PORTS, dtype=np.int64)
    for j in range(PORTS - 1, -1, -1):
        wb_re[j] = saturate(shift_round(int(acc_re[j]), 16), BROADCAST_BITS)
        wb_im[j] = saturate(shift_round(int(acc_im[j]), 16), BROADCAST_BITS)
        if j > 0:
            rre = lre[j, :j]
            rim = lim[j, :j]
            acc_re[:j] -= rre * wb_re[j] + rim * wb_im[j]
            acc_im[:j] -= rre * wb_im[j] - rim * wb_re[j]
    trace.accumulator(triangular_bound(lre.T, lim.T, wb_re, wb_im, ure, uim, 16 - BACK_HEADROOM))
    exponent += BACK_HEADROOM - 16
    return acc_re, acc_im, exponent


def iterate(rre, rim, vre, vim, sigma, trace):
    """One RQI step with shift sigma (S format). Returns the new unit vector,
    the updated quotient mu and the residual bound rho (S format), and the
    number of positive pivots."""
    sigma_operand = shift_operand(sigma)
    trace.show("sigma", sigma_operand)
    lre, lim, rms, ns, positive = factorize(rre, rim, sigma_operand, trace)
    wre, wim, exponent = solve(lre, lim, rms, ns, vre, vim, trace)
    nre, nim, info = normalize(wre, wim)
    applied = sigma_operand << SCALAR_FRACTION
    if info is None:
        return nre, nim, applied, 0, positive
    s, _, ym, p = info
    scale = p + exponent + s
    rho = shift_round(ym, scale - SCALAR_FRACTION)
    agreement = int((nre * vre).sum() + (nim * vim).sum())
    agreement = saturate(shift_round(agreement, 15), BROADCAST_BITS)
    mu = applied + shift_round(agreement * ym, scale + 1)
    trace.show("v_re", nre)
    trace.show("v_im", nim)
    trace.show("mu", mu)
    trace.show("rho", rho)
    return nre, nim, mu, rho, positive


def column_seed(rre, rim, trace):
    diagonal = np.diagonal(rre)
    column = int(np.argmax(diagonal))
    vre, vim, _ = normalize(rre[:, column].copy(), rim[:, column].copy())
    trace.show("cold_column", column)
    return vre, vim


def rqi(rre, rim, vre, vim, trace):
    """Two Rayleigh-quotient iterations from a unit seed (Q16); the positive
    pivots are counted per iteration."""
    trace.show("seed_re", vre)
    trace.show("seed_im", vim)
    mu, rho = quotient(rre, rim, vre, vim, trace)
    margin = SHIFT_MARGIN << SCALAR_FRACTION
    positive = []
    for iteration in range(2):
        trace.show("iteration", iteration)
        sigma = mu + rho + margin
        vre_next, vim_next, mu, rho, count = iterate(rre, rim, vre, vim, sigma, trace)
        positive.append(count)
        vre, vim = vre_next, vim_next
    return vre, vim, mu, positive


def deflate(bre, bim, lam, sre, sim):
    """R - lambda v v^H in buffer words, from the stored vector (Q15) and lambda (S format)."""
    vre = sre << 1
    vim = sim << 1
    lam_operand = saturate(shift_round(lam, SCALAR_FRACTION), OPERAND_BITS)
    ure = saturate(shift_round(lam_operand * vre, 16), OPERAND_BITS)
    uim = saturate(shift_round(lam_operand * vim, 16), OPERAND_BITS)
    tre = np.outer(ure, vre) + np.outer(uim, vim)
    tim = np.outer(uim, vre) - np.outer(ure, vim)
    shift = SCALAR_FRACTION - OPERAND_SHIFT
    nre = saturate(bre - shift_round(tre, shift), BUFFER_BITS)
    nim = saturate(bim - shift_round(tim, shift), BUFFER_BITS)
    idx = np.arange(PORTS)
    nim[idx, idx] = 0
    return nre, nim, shift_round(lam, shift)


def rotate_and_store(vre, vim, factor_re, factor_im):
    pre = vre * factor_re - vim * factor_im
    pim = vre * factor_im + vim * factor_re
    shift = 2 * VECTOR_FRACTION - STORE_FRACTION
    return (saturate(shift_round(pre, shift), STORE_BITS),
            saturate(shift_round(pim, shift), STORE_BITS))


def strength(lam, exponent):
    """floor(log2) of lambda in true scale, or None for a non-positive lambda."""
    if lam <= 0:
        return None
    return bit_length(lam) + exponent - SCALAR_FRACTION - 1
