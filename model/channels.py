"""Seeded test channels and their encoding on the covariance link."""

import numpy as np

PORTS = 32
DATA_BEATS = 66
UPPER = [(i, j) for i in range(PORTS) for j in range(i, PORTS)]


class Multipath:
    """A 32-port array seen by a few receive antennas through a few paths.

    Delays are small against the report's bandwidth and the path phases drift
    slowly from report to report, so the covariance varies slowly across both.
    """

    def __init__(self, seed, paths=6, receivers=4, noise=1e-3, delay_spread=0.03, drift=0.02,
                 powers=None):
        rng = np.random.default_rng(seed)
        self.angles = rng.uniform(-np.pi / 2, np.pi / 2, paths)
        self.delays = rng.uniform(0.0, delay_spread, paths)
        self.drift = rng.uniform(-drift, drift, paths)
        if powers is None:
            powers = 10.0 ** (-rng.uniform(0.0, 2.0, paths))
        self.powers = np.asarray(powers, dtype=float)
        gains = rng.normal(size=(receivers, paths)) + 1j * rng.normal(size=(receivers, paths))
        self.gains = gains * np.sqrt(self.powers / 2.0)
        self.noise = noise
        ports = np.arange(PORTS)
        self.steering = np.exp(1j * np.pi * np.outer(ports, np.sin(self.angles)))

    def covariance(self, report, subband):
        phase = np.exp(-2j * np.pi * (self.delays * subband - self.drift * report))
        channel = (self.gains * phase) @ self.steering.T
        r = channel.conj().T @ channel
        return r + self.noise * np.trace(r).real / PORTS * np.eye(PORTS)


def quantize(r, exponent=None):
    """16-bit mantissas and the block exponent, entry value = mantissa * 2^e."""
    if exponent is None:
        largest = max(np.abs(r.real).max(), np.abs(r.imag).max())
        exponent = int(np.ceil(np.log2(largest / 32767.0))) if largest > 0 else 0
    scale = 2.0 ** (-exponent)
    mre = np.clip(np.round(r.real * scale), -32768, 32767).astype(np.int64)
    mim = np.clip(np.round(r.imag * scale), -32768, 32767).astype(np.int64)
    return mre, mim, exponent


def dequantize(mre, mim):
    """The Hermitian matrix that ingest builds from the upper triangle."""
    r = np.zeros((PORTS, PORTS), dtype=complex)
    for i, j in UPPER:
        if i == j:
            r[i, i] = mre[i, i]
        else:
            r[i, j] = complex(mre[i, j], mim[i, j])
            r[j, i] = complex(mre[i, j], -mim[i, j])
    return r


def header(index, count, exponent, code=0xC5, first=None, last=None):
    if first is None:
        first = int(index == 0)
    if last is None:
        last = int(index == count - 1)
    return (code | ((exponent & 0xFF) << 8) | ((index & 0x1F) << 16) | ((count & 0x1F) << 21)
            | (first << 26) | (last << 27))


def data_beats(mre, mim):
    beats = []
    for b in range(DATA_BEATS):
        word = 0
        for k in range(8):
            i, j = UPPER[8 * b + k]
            entry = (int(mre[i, j]) & 0xFFFF) | ((int(mim[i, j]) & 0xFFFF) << 16)
            word |= entry << (32 * k)
        beats.append(word)
    return beats


def subband_beats(mre, mim, exponent, index, count):
    """(last, data) beats of one well-formed subband."""
    beats = [(0, header(index, count, exponent))]
    data = data_beats(mre, mim)
    beats += [(int(b == DATA_BEATS - 1), word) for b, word in enumerate(data)]
    return beats


def steering(angle):
    return np.exp(1j * np.pi * np.arange(PORTS) * np.sin(angle)) / np.sqrt(PORTS)


def random_directions(rng, count, ports=PORTS):
    vectors = rng.normal(size=(ports, count)) + 1j * rng.normal(size=(ports, count))
    q, _ = np.linalg.qr(vectors)
    return q


def layered(directions, powers, noise=0.0):
    r = (directions * powers) @ directions.conj().T
    return r + noise * np.eye(r.shape[0])


def crossing(subband, count, seed=7, center=None):
    """Two strong layers whose eigenvalues cross at subband `center` (the middle by default)."""
    rng = np.random.default_rng(seed)
    directions = random_directions(rng, 4)
    if center is None:
        center = (count - 1) / 2.0
    step = (subband - center) / count
    powers = np.array([1.0 + 0.6 * step, 1.0 - 0.6 * step, 0.3, 0.1])
    return layered(directions, powers, 1e-3)


def zero_reference(seed=11):
    """Port 0 silent, so every eigenvector has a zero reference entry."""
    rng = np.random.default_rng(seed)
    directions = np.zeros((PORTS, 4), dtype=complex)
    directions[1:, :] = random_directions(rng, 4, PORTS - 1)
    r = layered(directions, np.array([1.0, 0.4, 0.15, 0.05]))
    r[1:, 1:] += 1e-3 * np.eye(PORTS - 1)
    return r


def silent_last_port(seed=13):
    """Every entry among ports 0..30 equal, port 31 silent, and three weaker layers."""
    rng = np.random.default_rng(seed)
    r = np.zeros((PORTS, PORTS), dtype=complex)
    r[:31, :31] = 1.0
    directions = np.zeros((PORTS, 3), dtype=complex)
    directions[:31, :] = random_directions(rng, 3, PORTS - 1)
    return r + layered(directions, np.array([4.0, 2.0, 1.0]))


def all_ones_silent_last_port():
    r = np.zeros((PORTS, PORTS), dtype=complex)
    r[:31, :31] = 1.0
    return r


def rank_three(seed=17):
    """Three layers of the channel that full_rank() gives with four, no noise."""
    rng = np.random.default_rng(seed)
    return layered(random_directions(rng, 4)[:, :3], np.array([1.0, 0.5, 0.25]))


def full_rank(seed=17):
    rng = np.random.default_rng(seed)
    return layered(random_directions(rng, 4), np.array([1.0, 0.5, 0.25, 0.12]), 2e-3)
