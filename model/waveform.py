"""Test signals at the channelizer port: GFSK bursts with an optional differential 8-PSK payload."""

import math

import numpy as np

from reference import gfsk_phase, sync_bits

SYMBOL_RATE_HZ = 1.0e6
SAMPLES_PER_SYMBOL = 4
PORT_MIN = -512
PORT_MAX = 511

# The transmitter stays on for one symbol after its last pulse, as in the ramp-down on air. The
# last GFSK bit is decided from the sample at the end of that bit, which a burst cut at that
# instant would gate off half of the time.
TAIL_SYMBOLS = 1.0


class Burst:
    """One channel's transmission: GFSK symbols (prefix, sync word, payload), then PSK symbols if any.

    Times are in symbols. GFSK bit n occupies [n, n + 1]. PSK symbol j starts 3/8 symbol after
    the end of the GFSK part plus j, so that its pulse is centred between the on-time sample and
    the early one.
    """

    def __init__(self, prefix_bits, sync_word, payload_bits=(), psk_symbols=()):
        self.bits = list(prefix_bits) + sync_bits(sync_word) + list(payload_bits)
        self.sync_end = len(prefix_bits) + 64
        self.gfsk_end = len(self.bits)
        self.psk_symbols = list(psk_symbols)
        self.psk_start = self.gfsk_end + 3.0 / 8.0
        self._gfsk_end_phase = gfsk_phase(self.bits, float(self.gfsk_end))

    def phase(self, t):
        if not self.psk_symbols or t < self.psk_start:
            return gfsk_phase(self.bits, t)
        steps = min(int(math.floor(t - self.psk_start)) + 1, len(self.psk_symbols))
        return self._gfsk_end_phase + math.pi / 4 * sum(self.psk_symbols[:steps])

    def length(self):
        """End of the transmission in symbols."""
        if self.psk_symbols:
            return self.psk_start + len(self.psk_symbols) + TAIL_SYMBOLS
        return self.gfsk_end + TAIL_SYMBOLS


def port_samples(burst, num_samples, rng, lead=0, jitter=0.0, offset_hz=0.0, dc=(0.0, 0.0),
                 amplitude=200.0, noise=0.0, carrier_phase=0.0, gates=None):
    """Samples n = 0 .. num_samples - 1 of one channel, taken at t = (n - lead) / 4 + jitter.

    The transmitter is on only inside the gates, (start, end) in symbols, by default the whole
    burst. Outside them the port sees DC and noise alone. A gate (start, end, amplitude) sets its
    own amplitude.
    """
    if gates is None:
        gates = [(0.0, burst.length())]
    times = sample_times(num_samples, lead, jitter)
    phases = np.array([burst.phase(t) for t in times])
    return to_port(phases, times, rng, offset_hz, dc, amplitude, noise, carrier_phase, gates)


def sample_times(num_samples, lead=0, jitter=0.0):
    return (np.arange(num_samples) - lead) / SAMPLES_PER_SYMBOL + jitter


def to_port(phases, times, rng, offset_hz=0.0, dc=(0.0, 0.0), amplitude=200.0, noise=0.0,
            carrier_phase=0.0, gates=None):
    """Port samples from a modulation phase path: carrier offset, gating, DC, noise, rounding."""
    num_samples = len(times)
    phases = phases + 2.0 * math.pi * offset_hz / SYMBOL_RATE_HZ * times + carrier_phase
    if gates is None:
        gates = [(times[0], times[-1] + 1.0)]
    envelope = np.zeros(num_samples)
    for gate in gates:
        start, end = gate[:2]
        envelope[(times >= start) & (times < end)] = gate[2] if len(gate) > 2 else amplitude
    i = envelope * np.cos(phases) + dc[0]
    q = envelope * np.sin(phases) + dc[1]
    if noise > 0.0:
        i = i + rng.normal(0.0, noise, num_samples)
        q = q + rng.normal(0.0, noise, num_samples)
    i = np.clip(np.rint(i), PORT_MIN, PORT_MAX).astype(int)
    q = np.clip(np.rint(q), PORT_MIN, PORT_MAX).astype(int)
    return list(zip(i.tolist(), q.tolist()))

