"""Bit-exact model of the DFT bin selection, quantizer and report packing."""

import math

PORTS = 32
MAX_KEEP = 8
REPORT_CODE = 0x5C

TWIDDLE_ONE = 1 << 16
COEFFICIENT_SHIFT = 19
COEFFICIENT_MIN = -(1 << 17)
COEFFICIENT_MAX = (1 << 17) - 1

# round(2^16 tan(pi/16)) and round(2^16 tan(3 pi/16))
PHASE_LIMIT_1 = 13036
PHASE_LIMIT_3 = 43790


def round_half_away(value):
    magnitude = int(math.floor(abs(value) + 0.5))
    return -magnitude if value < 0 else magnitude


def twiddle_row(n3, index):
    """Stored table entry for 0 <= index <= n3 // 2: (cos, sin) scaled by 2^16."""
    angle = 2.0 * math.pi * index / n3
    return (round_half_away(TWIDDLE_ONE * math.cos(angle)),
            round_half_away(TWIDDLE_ONE * math.sin(angle)))


def twiddle(n3, index):
    """W^index = exp(-j 2 pi index / n3) as (re, im), each an integer over 2^16."""
    if not 1 <= n3 <= 19 or not 0 <= index < n3:
        raise ValueError("twiddle index out of range")
    upper = 2 * index > n3
    folded = n3 - index if upper else index
    cosine, sine = twiddle_row(n3, folded)
    return cosine, (sine if upper else -sine)


def saturate(value, low, high):
    return max(low, min(high, value))


def coefficient(entries, bin_index, n3):
    """DFT of one port across subbands, rounded as the lanes deliver it.

    entries holds the stored (i, q) pairs of subbands 0..n3-1.
    """
    acc_re = 0
    acc_im = 0
    for n, (vr, vi) in enumerate(entries):
        tr, ti = twiddle(n3, (bin_index * n) % n3)
        acc_re += vr * tr - vi * ti
        acc_im += vr * ti + vi * tr
    return tuple(
        saturate((acc + (1 << (COEFFICIENT_SHIFT - 1))) >> COEFFICIENT_SHIFT,
                 COEFFICIENT_MIN, COEFFICIENT_MAX)
        for acc in (acc_re, acc_im))


def energy(value):
    cr, ci = value
    return cr * cr + ci * ci


def select_bins(bin_energy, keep):
    """Indices of the keep largest energies, largest first, ties to the lower bin."""
    order = sorted(range(len(bin_energy)), key=lambda b: (-bin_energy[b], b))
    return order[:keep]


def amplitude(coefficient_energy, peak):
    steps = sum(1 for j in range(1, 8) if coefficient_energy << j <= peak)
    return 7 - steps


def phase(value):
    """16-PSK index of round(16 angle / 2 pi) mod 16 by exact octant thresholds."""
    cr, ci = value
    ax = abs(cr)
    ay = abs(ci)
    swapped = ay > ax
    x, y = (ay, ax) if swapped else (ax, ay)
    octant = int(y << 16 > x * PHASE_LIMIT_1) + int(y << 16 > x * PHASE_LIMIT_3)
    quadrant = 4 - octant if swapped else octant
    if cr < 0:
        quadrant = 8 - quadrant if ci >= 0 else 8 + quadrant
    elif ci < 0:
        quadrant = 16 - quadrant
    return quadrant % 16


def code(value, peak):
    """7-bit report field {phase, amplitude}."""
    return (phase(value) << 3) | amplitude(energy(value), peak)


def keep_count(n3, keep_m):
    return min(keep_m, n3)


def word_count(layers, kept):
    return 2 + 2 * layers + 7 * layers * kept


def layer_analysis(spectrum):
    """First pass of one layer: bin energies and the peak coefficient energy.

    spectrum[b][p] holds the rounded coefficient of bin b and port p.
    """
    bin_energy = [sum(energy(value) for value in row) for row in spectrum]
    peak = max(energy(value) for row in spectrum for value in row)
    return bin_energy, peak


def header_words(n3, kept, layers, flags, sequence):
    word0 = (REPORT_CODE | (n3 << 8) | (kept << 13) | ((layers - 1) << 17)
             | ((sequence & 0xFF) << 19))
    return [word0, flags & 0xFFF]


def layer_words(bins, strength):
    fields = list(bins) + [0] * (MAX_KEEP - len(bins))
    word_a = 0
    for slot in range(6):
        word_a |= fields[slot] << (5 * slot)
    word_b = fields[6] | (fields[7] << 5) | ((strength & 0xFF) << 10)
    return [word_a, word_b]


def slot_words(codes):
    """Seven words holding 32 seven-bit fields, port 0 in the low bits of word 0."""
    field = 0
    for port, value in enumerate(codes):
        field |= value << (7 * port)
    return [(field >> (32 * j)) & 0xFFFFFFFF for j in range(7)]


def layer_spectrum(vectors, layer, n3):
    """Rounded coefficients spectrum[b][p] of one layer."""
    return [[coefficient([vectors[n][layer][p] for n in range(n3)], b, n3)
             for p in range(PORTS)] for b in range(n3)]


def pack_report(spectra, n3, keep_m, flags, strengths, sequence):
    """Report words from the coefficients of every layer, spectra[l][b][p].

    Returns the words and the kept bins of each layer.
    """
    layers = len(spectra)
    kept = keep_count(n3, keep_m)
    analysis = [layer_analysis(spectrum) for spectrum in spectra]
    selected = [select_bins(bin_energy, kept) for bin_energy, _ in analysis]

    words = header_words(n3, kept, layers, flags, sequence)
    for layer in range(layers):
        words += layer_words(selected[layer], strengths[layer])
    for layer in range(layers):
        peak = analysis[layer][1]
        for b in selected[layer]:
            words += slot_words([code(value, peak) for value in spectra[layer][b]])
    assert len(words) == word_count(layers, kept)
    return words, selected


def compress(vectors, n3, keep_m, layers, flags, strengths, sequence):
    """Report words for one report.

    vectors[n][l][p] = (i, q) stored 16-bit values, keep_m = KEEP_M1 + 1,
    strengths[l] signed 8-bit, flags the 12-bit word-1 field and sequence the
    report's sequence number.
    """
    spectra = [layer_spectrum(vectors, layer, n3) for layer in range(layers)]
    return pack_report(spectra, n3, keep_m, flags, strengths, sequence)[0]


def report_beats(words):
    """64-bit link beats as (last, data), word 2k in the low half."""
    padded = list(words) + [0] * (len(words) % 2)
    beats = []
    for k in range(len(padded) // 2):
        data = padded[2 * k] | (padded[2 * k + 1] << 32)
        beats.append((int(2 * k + 2 == len(padded)), data))
    return beats
