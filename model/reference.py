"""Reference word for a channel: sync-word phase path, floor and ratio, packet length and modulation."""

import math

MODULATION_INDEX = 0.32
GAUSSIAN_BT = 0.5

# Lowest clean 32 x metric / isqrt(E2) within the covered offsets, less the drop from test noise
# and DC, from a first run of the sweep's rule (the sweep now gives 188)
DEFAULT_RATIO = 189

# Twice the highest metric of noise alone at the test noise, from the same run (now 126)
DEFAULT_THRESHOLD = 110


def _gaussian_ramp(x, sigma):
    # integral of the Gaussian step, so that ramp(x) -> x for large x
    return x * 0.5 * (1.0 + math.erf(x / (sigma * math.sqrt(2.0)))) \
        + sigma * math.exp(-0.5 * (x / sigma) ** 2) / math.sqrt(2.0 * math.pi)


def frequency_pulse_integral(u, bt=GAUSSIAN_BT):
    """Phase step of one symbol (0 to 1) at time u, in symbols from the centre of its pulse."""
    if u <= -4.0:
        return 0.0
    if u >= 4.0:
        return 1.0
    sigma = math.sqrt(math.log(2.0)) / (2.0 * math.pi * bt)
    return _gaussian_ramp(u + 0.5, sigma) - _gaussian_ramp(u - 0.5, sigma)


def gfsk_phase(bits, t, h=MODULATION_INDEX):
    """Phase in radians at time t (in symbols). Bit n occupies [n, n + 1], and a 1 raises the frequency."""
    total = 0.0
    for n, bit in enumerate(bits):
        u = t - (n + 0.5)
        if u <= -4.0:
            break
        total += (1.0 if bit else -1.0) * frequency_pulse_integral(u)
    return math.pi * h * total


def sync_bits(sync_word):
    """Transmission order of a 64-bit sync word, LSB first as on air."""
    return [(sync_word >> n) & 1 for n in range(64)]


def sync_phase_indices(sync_word):
    """r(k) for k = 0..63: phase index of window position k, position 0 being the last symbol.

    The phase is taken at the end of each symbol, where a one-symbol differential sees the whole
    step of that symbol, and rounded to the eight-phase grid.
    """
    bits = sync_bits(sync_word)
    grid = [round(gfsk_phase(bits, n + 1.0) / (math.pi / 4)) % 8 for n in range(64)]
    return [grid[63 - k] for k in range(64)]


def pack_reference(phases, threshold, max_len, modulation, ratio=0, reserved=0):
    if len(phases) != 64 or any(not 0 <= p < 8 for p in phases):
        raise ValueError("need 64 phase indices in 0..7")
    if not 0 <= threshold < 1 << 16 or not 0 <= max_len < 1 << 12 or modulation not in (0, 1):
        raise ValueError("field out of range")
    if not 0 <= ratio < 1 << 10:
        raise ValueError("ratio out of range")
    word = 0
    for k, p in enumerate(phases):
        word |= p << (3 * k)
    word |= threshold << 192
    word |= max_len << 208
    word |= modulation << 220
    word |= ratio << 221
    word |= (reserved & ((1 << 25) - 1)) << 231
    return word


def reference_word(sync_word, threshold, max_len, modulation=0, ratio=None):
    if ratio is None:
        ratio = DEFAULT_RATIO
    return pack_reference(sync_phase_indices(sync_word), threshold, max_len, modulation, ratio)
