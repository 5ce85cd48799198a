"""Bit-true model of the demodulator datapath, as seen at the ports with out_ready high."""

import math
import random

NUM_CHANNELS = 80
NUM_BINS = 4
CLOSE_CYCLES = 32
# fill counts the samples since the commit, and from a packet's first sync word on the samples
# since that word; a packet end leaves it counting. With 252 earlier samples the window holds no
# sample from before the word.
FILL_FOR_SYNC = 252
FILL_LIMIT = 256
# In search the index field counts down from 255 at a packet end, so that the fit at the next sync
# knows which positions of the window were taken with the estimate held. For 60 samples after the
# end a sync must beat the packet's peak even with a full fill, as the packet's tail still fills
# the window.
END_COUNT = 255
END_WAIT = 60
NCO_STEP_PER_BIN_UNIT = 328
# The near search lasts until 12 symbols have passed since the last sync word: a higher metric
# with the oldest-segment test restarts the packet, which follows the rising edge and shoulders of
# the peak. Later, until 96 symbols have passed, a restart needs the whole sync rule and a metric
# 1/8 above the peak, so that the peak of a word whose sidelobe or whose other signal ahead started
# the packet still restarts it while the payload of a true packet rarely does. A false sync on
# other signal needs a window full of it, so with 80 random bits and 4 symbols ahead of a word it
# comes at most 84 symbols before the word's peak.
PEAK_SEARCH_SYMBOLS = 12
FAR_SEARCH_SYMBOLS = 96
FAR_MARGIN_SHIFT = 3
# A sync or restart needs the best bin's oldest segment to reach 1/16 of the metric, and a sync
# also its newest to reach 1/32, so that a window with silence at either end cannot start a packet.
# The newest positions take the most of the running average's movement, so their limit is lower.
OLDEST_SHIFT = 4
NEWEST_SHIFT = 5
# moved: the window positions, in fours, whose samples moved the estimate before the first sync
# word of the packet (15 for all of them), kept in the tracker word for the fit of a restart
MOVED_ALL = 15
MOVE_LIMIT = 64
TIMING_STEP_LIMIT = 32
TIMING_LEAK_SHIFT = 4
DC_AVERAGE_SHIFT = 5
DC_STEP = 128

# Carrier loop rules: "pull_in" is the loop of the design; "fixed_gain" adds e >>> 6 on every
# symbol and is kept for comparison
LOOP_RULES = ("fixed_gain", "pull_in")
PULL_IN_SYMBOLS = 8
PULL_IN_GAIN_SHIFT = 7

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)

COUNTER_NAMES = (
    "ACCEPTED",
    "DROP_BACK_TO_BACK",
    "DROP_CLOSE",
    "DROP_CHANNEL",
    "SYNC_EVENTS",
    "FIFO_DROP_SYNC",
    "FIFO_DROP_SYMBOL",
)

WORD_SYNC = 0b10
WORD_SYMBOL = 0b01


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


# Carrier word

def unpack_carrier(word):
    return {
        "nco_phase": word & 0xFFFF,
        "nco_freq": to_signed(word >> 16, 13),
        "bin": (word >> 29) & 7,
        "dc_i": to_signed(word >> 32, 14),
        "dc_q": to_signed(word >> 46, 14),
        "sphase": (word >> 60) & 3,
        "dc_hold": (word >> 62) & 1,
    }


def pack_carrier(nco_phase, nco_freq, dc_i, dc_q, sphase, dc_hold=0, bin_index=0):
    return ((nco_phase & 0xFFFF)
            | (nco_freq & 0x1FFF) << 16
            | (bin_index & 7) << 29
            | (dc_i & 0x3FFF) << 32
            | (dc_q & 0x3FFF) << 46
            | (sphase & 3) << 60
            | (dc_hold & 1) << 62)


# Tracker word

def unpack_tracker(word):
    return {
        "track": word & 1,
        "fill": (word >> 1) & 0x1FF,
        "p0": (word >> 10) & 3,
        "index": (word >> 12) & 0xFFF,
        "bin": (word >> 24) & 7,
        "el": to_signed(word >> 27, 8),
        "moved": (word >> 35) & 0xF,
        "peak": (word >> 39) & 0x1FFF,
        "dc_step_i": to_signed(word >> 52, 6),
        "dc_step_q": to_signed(word >> 58, 6),
    }


def pack_tracker(track, fill, p0, index, bin_index, el, peak=0, dc_step_i=0, dc_step_q=0, moved=0):
    return ((track & 1)
            | (fill & 0x1FF) << 1
            | (p0 & 3) << 10
            | (index & 0xFFF) << 12
            | (bin_index & 7) << 24
            | (el & 0xFF) << 27
            | (moved & 0xF) << 35
            | (peak & 0x1FFF) << 39
            | (dc_step_i & 0x3F) << 52
            | (dc_step_q & 0x3F) << 58)


# Reference word

def unpack_reference(word):
    return {
        "phases": [(word >> (3 * k)) & 7 for k in range(64)],
        "threshold": (word >> 192) & 0xFFFF,
        "max_len": (word >> 208) & 0xFFF,
        "modulation": (word >> 220) & 1,
        "ratio": (word >> 221) & 0x3FF,
    }


# Input stage

def cordic_rotate(x, y, theta):
    """Rotate (x, y) by -theta (65536 = one turn); returns the 15-bit X and Y before quantizing."""
    quadrant = ((theta + 8192) & 0xFFFF) >> 14
    z = to_signed(theta - quadrant * 16384, 16)

    if quadrant == 0:
        x0, y0 = x, y
    elif quadrant == 1:
        x0, y0 = y, -x
    elif quadrant == 2:
        x0, y0 = -x, -y
    else:
        x0, y0 = -y, x

    big_x = x0 * 4
    big_y = y0 * 4
    for i, angle in enumerate(CORDIC_ANGLES):
        if z >= 0:
            big_x, big_y, z = big_x + (big_y >> i), big_y - (big_x >> i), z - angle
        else:
            big_x, big_y, z = big_x - (big_y >> i), big_y + (big_x >> i), z + angle
    return big_x, big_y


def quantize(value):
    # Symmetric so that no product of the correlator or the fit can reach +64.
    return saturate((value + 32) >> 6, -31, 31)


def input_stage(x, y, carrier_word):
    """Returns (symbol, phase, updated carrier word C', CORDIC output at 1/8 of the symbol's LSB)."""
    carrier = unpack_carrier(carrier_word)
    dc_i = carrier["dc_i"]
    dc_q = carrier["dc_q"]

    xd = x - (dc_i >> 4)
    yd = y - (dc_q >> 4)
    if carrier["dc_hold"]:
        next_dc_i = dc_i
        next_dc_q = dc_q
    else:
        next_dc_i = to_signed(dc_i + (((x << 4) - dc_i) >> DC_AVERAGE_SHIFT), 14)
        next_dc_q = to_signed(dc_q + (((y << 4) - dc_q) >> DC_AVERAGE_SHIFT), 14)

    theta = carrier["nco_phase"]
    next_phase = (theta + carrier["nco_freq"]) & 0xFFFF
    sample_phase = carrier["sphase"]

    big_x, big_y = cordic_rotate(xd, yd, theta)
    i6 = quantize(big_x)
    q6 = quantize(big_y)
    symbol = (q6 & 0x3F) << 6 | (i6 & 0x3F)

    updated = pack_carrier(next_phase, carrier["nco_freq"], next_dc_i, next_dc_q,
                           (sample_phase + 1) & 3, carrier["dc_hold"], carrier["bin"])
    return symbol, sample_phase, updated, (big_x >> 3, big_y >> 3)


def symbol_iq(symbol):
    return to_signed(symbol, 6), to_signed(symbol >> 6, 6)


# Correlator

def bin_units(num_bins):
    return [2 * b - (num_bins - 1) for b in range(num_bins)]


def covered_hz(num_bins):
    """Half the offset range that the bins cover, out to the outer edge of the last bin."""
    return 20.0e3 * num_bins


def nearest_bin(offset_hz, num_bins):
    """Bin whose centre (20 kHz x its units) is nearest the offset. An offset on an edge gets the
    upper bin, and one outside the covered range the outer bin."""
    index = math.floor((offset_hz / 20.0e3 + num_bins - 1) / 2 + 0.5)
    return max(0, min(num_bins - 1, index))


def bin_turn(units):
    """cos and sin in 1/256 of the turn that a bin's offset gives over one symbol (four samples
    at 328 NCO units a sample for each unit)."""
    angle = 2.0 * math.pi * 4 * NCO_STEP_PER_BIN_UNIT * units / 65536.0
    return round(256 * math.cos(angle)), round(256 * math.sin(angle))


def turn_symbol(fine, units):
    """The new symbol turned back by the bin's offset over one symbol, for the tracker. The
    differential product then has the bin's turn taken out, as an NCO at the bin's offset would
    have done, while the history keeps the symbols without it. The turn takes the CORDIC output
    at 1/8 of the symbol's LSB and rounds once, as the symbol itself is rounded."""
    i, q = fine
    c, s = bin_turn(units)
    return (saturate((i * c + q * s + 1024) >> 11, -31, 31),
            saturate((q * c - i * s + 1024) >> 11, -31, 31))


def bin_offset(units, position):
    ramp = 16 * units * position
    magnitude = (abs(ramp) + 50) // 100
    return magnitude if ramp >= 0 else -magnitude


def product(i, q, index):
    """conj(e^(j*pi*index/4)) * (i + jq), scaled by sqrt(2) on odd indices."""
    return (
        (i, q),
        (i + q, q - i),
        (q, -i),
        (q - i, -i - q),
        (-i, -q),
        (-i - q, i - q),
        (-q, i),
        (i - q, i + q),
    )[index]


def magnitude(re, im):
    a = abs(re)
    b = abs(im)
    return max(a, b) + (min(a, b) >> 1)


def segment_magnitude(window, refs, segment):
    """Magnitude of the correlation sum of one segment of the window against one bin's reference."""
    total_re = 0
    total_im = 0
    for k in range(8 * segment, 8 * segment + 8):
        re, im = product(*symbol_iq(window[k]), refs[k])
        total_re += re
        total_im += im
    return magnitude(total_re, total_im)


def window_energy(window):
    return sum(magnitude(*symbol_iq(s)) ** 2 for s in window)


def signal_level(ratio, energy):
    """ceil(ratio * isqrt(E2) / 32), the metric that a window of energy E2 must reach."""
    return (ratio * math.isqrt(energy) + 31) >> 5


def effective_threshold(threshold, ratio, energy):
    return max(threshold, signal_level(ratio, energy))


class Correlator:
    def __init__(self, num_bins):
        if not 3 <= num_bins <= 7:
            raise ValueError(f"NUM_BINS must be 3..7, got {num_bins}")
        self.num_bins = num_bins
        self.units = bin_units(num_bins)
        self.offsets = [[bin_offset(m, k) for k in range(64)] for m in self.units]

    def bin_references(self, phases):
        return [[(phases[k] - offsets[k]) & 7 for k in range(64)] for offsets in self.offsets]

    def metrics(self, window, bin_refs):
        iq = [symbol_iq(s) for s in window]
        result = []
        for refs in bin_refs:
            segment_re = [0] * 8
            segment_im = [0] * 8
            for k in range(64):
                re, im = product(iq[k][0], iq[k][1], refs[k])
                segment_re[k >> 3] += re
                segment_im[k >> 3] += im
            total = 0
            for j in range(4):
                total += magnitude(segment_re[2 * j] + segment_re[2 * j + 1],
                                   segment_im[2 * j] + segment_im[2 * j + 1])
            result.append(total)
        return result

    @staticmethod
    def best(metrics):
        best_bin = 0
        for b, value in enumerate(metrics):
            if value > metrics[best_bin]:
                best_bin = b
        return best_bin, metrics[best_bin]


# DC correction at the sync

def dc_step_round(num, den):
    """num x 1.2144 / den rounded half away from zero, saturated to the signed 6-bit step."""
    steps = (2487 * abs(num) + 1024 * den) // (2048 * den)
    return min(steps, 31) if num >= 0 else -min(steps, 32)


def dc_fit_terms(window, refs, held=0, limit=64, old_step=(0, 0)):
    """Per-part numerators and the shared denominator of the DC fit, for the best bin's
    reference indices refs. Only positions held to limit - 1 moved the estimate: the newest held
    ones were taken with the estimate held since the packet's first sync word, and those from
    limit on while a packet before was tracked. Positions from held on were taken before the first
    sync word, without the step old_step that the estimate has had since."""
    iq = [symbol_iq(s) for s in window]
    moving = [iq[k] if held <= k < limit else (0, 0) for k in range(64)]
    newest = moving[0]
    numerator = [0, 0]
    grid_energy = 0
    older = [0, 0]
    # The old step's share of the fit: each position from held on counts (96 - E_m) / 8
    old_share = 0
    for m in range(8):
        segment = range(8 * m, 8 * m + 8)
        total = [sum(iq[k][part] for k in segment) for part in (0, 1)]
        moved = [sum(moving[k][part] for k in segment) for part in (0, 1)]

        # The running average moved by an eighth of each symbol newer than k. Within the
        # segment its moves are spread evenly.
        ramp = [8 * older[part] + 4 * moved[part] + (moved[part] >> 1) - 6 * newest[part]
                for part in (0, 1)]
        older = [older[part] + moved[part] for part in (0, 1)]

        u_re = sum(PSK_UNIT[refs[k]][0] for k in segment)
        u_im = sum(PSK_UNIT[refs[k]][1] for k in segment)
        s_re = 0
        s_im = 0
        for k in segment:
            re, im = product(iq[k][0], iq[k][1], refs[k])
            s_re += re
            s_im += im
        energy = u_re * u_re + u_im * u_im
        grid_energy += energy
        old_share += sum(1 for k in segment if k >= held) * (96 - energy)
        cross = (u_re * s_re - u_im * s_im, u_re * s_im + u_im * s_re)
        for part in (0, 1):
            numerator[part] += (12 * total[part] - ramp[part] - (ramp[part] >> 1) - cross[part]
                                + ((energy * (ramp[part] >> 4)) >> 2))
    # A step is 8 port LSB, 0.8234 LSB at 6 bits, taken as 843 / 1024, and a share is 8 times
    # the count that it stands for.
    for part in (0, 1):
        numerator[part] -= (843 * old_step[part] * old_share) >> 13
    return numerator, max(768 - grid_energy, 192)


def dc_step(window, refs, held=0, limit=64, old_step=(0, 0)):
    numerator, den = dc_fit_terms(window, refs, held, limit, old_step)
    return dc_step_round(numerator[0], den), dc_step_round(numerator[1], den)


def moved_limit(end_count):
    """Positions of the window that moved the estimate, from the search's count after a packet end
    (0 long after it, and after a commit)."""
    return ((END_COUNT - min(end_count, END_COUNT)) >> 2) + 1


def moved_quarters(limit):
    return MOVED_ALL if limit >= 60 else limit >> 2


def restart_positions(fill, moved):
    """Held positions and the limit of the moving ones for a restart's fit."""
    held = min((fill >> 2) + 1, 64)
    limit = 64 if moved == MOVED_ALL else min(held + 4 * moved, 64)
    return held, limit


# Tracker decisions

PSK_UNIT = ((1, 0), (1, 1), (0, 1), (-1, 1), (-1, 0), (-1, -1), (0, -1), (1, -1))


def psk_decision(re, im):
    a = abs(re)
    b = abs(im)
    if 128 * b < 53 * a:
        return 0 if re >= 0 else 4
    if 128 * a < 53 * b:
        return 2 if im >= 0 else 6
    if re >= 0:
        return 1 if im >= 0 else 7
    return 3 if im >= 0 else 5


def carrier_step(rule, modulation, error, re, im, symbol_index):
    """Change of nco_freq on an on-time sample.

    The fixed-gain loop adds e >>> 6, which grows with the square of the signal level. The pull-in
    rule divides e by a power of two near the larger of |re| and |im| for the first symbols of an
    8-PSK packet, so that the residual carrier of a bin edge is pulled in at any level.
    """
    if rule == "pull_in" and modulation == 1 and symbol_index < PULL_IN_SYMBOLS:
        level = max(max(abs(re), abs(im)).bit_length() - 1, 0)
        return (error << PULL_IN_GAIN_SHIFT) >> level
    return error >> 6


def timing_strength(modulation, re, im):
    """Early-late error of a sample. GFSK takes |im|. For 8-PSK max(a, b) + 3/8 min(a, b), with
    a = |re| and b = |im|, follows |z| = |sym0| |sym1| within 2.8% at every step angle, so on
    steps of a constant envelope the early and late samples cancel whatever the data."""
    if modulation == 0:
        return abs(im)
    a = abs(re)
    b = abs(im)
    return max(a, b) + (min(a, b) >> 2) + (min(a, b) >> 3)


def timing_leak(modulation, el):
    """Taken off el on each 8-PSK early or late sample, so that noise and the 6-bit ripple of the
    envelope cannot walk el to a move where the steps carry no timing."""
    return el >> TIMING_LEAK_SHIFT if modulation == 1 and TIMING_LEAK_SHIFT else 0


def timing_step(strength):
    """Change of el on an early or late sample. The bound keeps one sample from reaching the move
    limit from a cleared el, which a strong sample would otherwise do alone."""
    return min(strength >> 4, TIMING_STEP_LIMIT)


def sync_word(chan, phase, bin_index, metric, timestamp, restart=0):
    return (WORD_SYNC << 46 | (chan & 0x7F) << 39 | (phase & 3) << 37
            | (bin_index & 7) << 34 | (metric & 0x1FFF) << 21 | (restart & 1) << 20
            | (timestamp & 0xFFFF))


def symbol_word(chan, phase, modulation, decision, soft, index, timestamp):
    return (WORD_SYMBOL << 46 | (chan & 0x7F) << 39 | (phase & 3) << 37
            | (modulation & 1) << 36 | (decision & 7) << 33 | (soft & 0x1FFF) << 20
            | (index & 0xF) << 16 | (timestamp & 0xFFFF))


def decode_word(word):
    kind = word >> 46
    fields = {
        "kind": {WORD_SYNC: "sync", WORD_SYMBOL: "symbol"}.get(kind, "bad"),
        "chan": (word >> 39) & 0x7F,
        "phase": (word >> 37) & 3,
        "timestamp": word & 0xFFFF,
    }
    if kind == WORD_SYNC:
        fields["bin"] = (word >> 34) & 7
        fields["metric"] = (word >> 21) & 0x1FFF
        fields["restart"] = (word >> 20) & 1
    else:
        fields["modulation"] = (word >> 36) & 1
        fields["decision"] = (word >> 33) & 7
        fields["soft"] = to_signed(word >> 20, 13)
        fields["index"] = (word >> 16) & 0xF
    return fields


class Demodulator:
    """Block state after a core reset, with random macro contents as on silicon.

    Samples of one channel are at least 32 cycles apart once accepted, longer than any of the
    block's read-modify-write loops, so each accepted sample is carried through to its write-back
    before the next one is taken.
    """

    def __init__(self, num_bins=NUM_BINS, macro_seed=1, loop_rule="pull_in"):
        if loop_rule not in LOOP_RULES:
            raise ValueError(f"loop_rule must be one of {LOOP_RULES}, got {loop_rule}")
        self.correlator = Correlator(num_bins)
        self.num_bins = num_bins
        self.loop_rule = loop_rule
        rng = random.Random(macro_seed)

        self.enable = [False] * NUM_CHANNELS
        self.state_valid = [False] * NUM_CHANNELS
        self.carrier = [rng.getrandbits(64) for _ in range(NUM_CHANNELS)]
        self.tracker = [rng.getrandbits(64) for _ in range(NUM_CHANNELS)]
        self.history = [[rng.getrandbits(12) for _ in range(64)] for _ in range(NUM_CHANNELS * 4)]
        self.reference = [rng.getrandbits(256) for _ in range(NUM_CHANNELS)]
        self.bin_refs = [None] * NUM_CHANNELS

        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.last_accept_cycle = None
        self.channel_accept_cycle = {}
        self.trace = None
        self.trace_all_metrics = False

    def commit(self, chan, enable, reference):
        self.reference[chan] = reference
        self.bin_refs[chan] = None
        self.enable[chan] = bool(enable)
        self.state_valid[chan] = False

    def _count(self, name):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFF

    def _accept(self, cycle, chan):
        if chan >= NUM_CHANNELS:
            self._count("DROP_CHANNEL")
            return False
        if self.last_accept_cycle == cycle - 1:
            self._count("DROP_BACK_TO_BACK")
            return False
        previous = self.channel_accept_cycle.get(chan)
        if previous is not None and cycle - previous < CLOSE_CYCLES:
            self._count("DROP_CLOSE")
            return False
        if not self.enable[chan]:
            return False
        self._count("ACCEPTED")
        self.last_accept_cycle = cycle
        self.channel_accept_cycle[chan] = cycle
        return True

    def _references(self, chan):
        if self.bin_refs[chan] is None:
            phases = unpack_reference(self.reference[chan])["phases"]
            self.bin_refs[chan] = self.correlator.bin_references(phases)
        return self.bin_refs[chan]

    def _end_segments(self, chan, window, best_bin):
        """Correlation magnitudes of the newest and the oldest segment in the best bin."""
        refs = self._references(chan)[best_bin]
        return segment_magnitude(window, refs, 0), segment_magnitude(window, refs, 7)

    def _correlate(self, chan, window):
        metrics = self.correlator.metrics(window, self._references(chan))
        best_bin, best_metric = Correlator.best(metrics)
        return best_bin, best_metric, metrics

    def sample(self, cycle, timestamp, chan, x, y):
        """One offered sample in its cycle 0. Returns the output word or None."""
        if not self._accept(cycle, chan):
            return None

        fresh = not self.state_valid[chan]
        carrier_word = 0 if fresh else self.carrier[chan]
        tracker_word = 0 if fresh else self.tracker[chan]

        symbol, phase, carrier_next, fine = input_stage(x, y, carrier_word)

        # history write-back
        history_index = chan * 4 + phase
        window = [symbol] + self.history[history_index][:63]
        self.history[history_index] = window

        reference = unpack_reference(self.reference[chan])
        state = unpack_tracker(tracker_word)
        carrier = unpack_carrier(carrier_next)
        nco_freq = carrier["nco_freq"]

        # The tracker takes the new symbol turned back by the bin of the packet
        i0, q0 = turn_symbol(fine, self.correlator.units[carrier["bin"]])
        i1, q1 = symbol_iq(window[1])
        re = i0 * i1 + q0 * q1
        im = q0 * i1 - i0 * q1

        track = state["track"]
        fill = min(state["fill"] + 1, FILL_LIMIT)
        p0 = state["p0"]
        symbol_index = state["index"]
        bin_index = state["bin"]
        el = state["el"]
        peak = 0
        dc_hold = carrier["dc_hold"]
        dc_i = carrier["dc_i"]
        dc_q = carrier["dc_q"]
        nco_phase = carrier["nco_phase"]
        carrier_bin = carrier["bin"]
        step_i = state["dc_step_i"]
        step_q = state["dc_step_q"]
        moved = state["moved"] if track == 1 else 0
        word = None

        # A sync sets fill to 0, so that it counts the samples since the packet's first sync word,
        # in track and after the packet end. A tracking channel compares every sample's metric with
        # the peak: by the near rule until PEAK_SEARCH_SYMBOLS symbols have passed since the last
        # sync word, and by the far rule after that.
        full = state["fill"] >= FILL_FOR_SYNC
        near = track == 1 and symbol_index < PEAK_SEARCH_SYMBOLS
        # In search the peak of the packet before stays in the tracker word until fill is full and
        # the wait after the packet end has passed
        recent_end = state["index"] > END_COUNT - END_WAIT
        kept_peak = state["peak"] if not full or recent_end else 0
        need_metric = track == 1 or full or kept_peak != 0
        if need_metric or self.trace_all_metrics:
            best_bin, best_metric, metrics = self._correlate(chan, window)
            energy = window_energy(window)
            threshold = effective_threshold(reference["threshold"], reference["ratio"], energy)
            newest, oldest = self._end_segments(chan, window, best_bin)
            oldest_ok = oldest >= best_metric >> OLDEST_SHIFT
            newest_ok = newest >= best_metric >> NEWEST_SHIFT
        else:
            best_bin, best_metric, metrics = None, None, None
            energy, threshold = None, None
            oldest_ok = newest_ok = False

        units = self.correlator.units
        length = reference["max_len"] or 4096
        if track == 0:
            # Before the window holds only samples taken after the packet's first sync word, a
            # sync must beat that packet's peak, so that a sidelobe of its access code still in
            # the window cannot start a packet while a word that ends there still can.
            allowed = (full and not recent_end) or (
                kept_peak != 0 and best_metric > kept_peak + (kept_peak >> FAR_MARGIN_SHIFT))
            peak = kept_peak
            if allowed and best_metric >= threshold and oldest_ok and newest_ok:
                track = 1
                p0 = phase
                symbol_index = 0
                bin_index = best_bin
                el = 0
                fill = 0
                peak = best_metric
                dc_hold = 1
                carrier_bin = best_bin
                # Positions from limit on were taken while a packet before was tracked, with the
                # estimate held, and did not move it.
                limit = moved_limit(state["index"])
                moved = moved_quarters(limit)
                step_i, step_q = dc_step(window, self._references(chan)[best_bin], 0, limit)
                dc_i = saturate(dc_i + DC_STEP * step_i, -8192, 8191)
                dc_q = saturate(dc_q + DC_STEP * step_q, -8192, 8191)
                word = sync_word(chan, phase, best_bin, best_metric, timestamp)
                self._count("SYNC_EVENTS")
        else:
            peak = state["peak"]

            modulation = reference["modulation"]
            if modulation == 0:
                decision = 1 if im >= 0 else 0
                soft = im
                error = im
            else:
                decision = psk_decision(re, im)
                unit_re, unit_im = PSK_UNIT[decision]
                error = im * unit_re - re * unit_im
                soft = saturate(error, -4096, 4095)

            if near:
                restart = best_metric > peak and oldest_ok
            elif symbol_index >= FAR_SEARCH_SYMBOLS:
                restart = False
            else:
                restart = (best_metric > peak + (peak >> FAR_MARGIN_SHIFT) and best_metric >= threshold
                           and oldest_ok and newest_ok)
            if restart:
                # a later sample of the sync word correlates better: restart the packet there
                word = sync_word(chan, phase, best_bin, best_metric, timestamp, restart=1)
                peak = best_metric
                p0 = phase
                symbol_index = 0
                el = 0
                bin_index = best_bin
                carrier_bin = best_bin

                # The estimate has stood still since the first sync word, so the symbols of this
                # phase taken after it did not move it, and those taken before it lack the step
                # that the estimate has had since. The fit takes both out and gives what is left,
                # which is added to the step.
                held, limit = restart_positions(state["fill"], moved)
                left_i, left_q = dc_step(window, self._references(chan)[best_bin], held, limit,
                                         (step_i, step_q))
                if near:
                    new_i = saturate(step_i + left_i, -32, 31)
                    new_q = saturate(step_q + left_q, -32, 31)
                else:
                    # A far restart starts the packet afresh: fill and moved count from it, and the
                    # step holds only what it adds, which the positions taken before it lack.
                    new_i, new_q = step_i + left_i, step_q + left_q
                    fill = 0
                    moved = 0
                dc_i = saturate(dc_i + DC_STEP * (new_i - step_i), -8192, 8191)
                dc_q = saturate(dc_q + DC_STEP * (new_q - step_q), -8192, 8191)
                step_i, step_q = (new_i, new_q) if near else (left_i, left_q)
            elif phase == p0:
                if symbol_index < length:
                    word = symbol_word(chan, phase, modulation, decision, soft, symbol_index, timestamp)
                # An earlier phase takes effect only once this symbol has its word, so the next
                # on-time sample comes three samples later and no symbol is passed over.
                if el <= -MOVE_LIMIT:
                    p0 = (p0 - 1) & 3
                    el = 0
                # 13 bits reach +-250 kHz, far past any residual, so the loop saturates there
                nco_freq = saturate(nco_freq + carrier_step(self.loop_rule, modulation, error, re, im,
                                                            symbol_index), -4096, 4095)
                symbol_index += 1
                if symbol_index >= max(length, PEAK_SEARCH_SYMBOLS):
                    # Clear the NCO so that the search windows hold the port DC unturned, as the
                    # fit at the next sync expects. fill goes on counting, and the index counts
                    # down the positions of the window taken while the packet was tracked.
                    track = 0
                    symbol_index = END_COUNT
                    dc_hold = 0
                    nco_freq = 0
                    nco_phase = 0
                    carrier_bin = 0
                symbol_index &= 0xFFF
            elif phase in ((p0 - 1) & 3, (p0 + 1) & 3):
                step = timing_step(timing_strength(modulation, re, im))
                held_el = el - timing_leak(modulation, el)
                if phase == (p0 - 1) & 3:
                    el = saturate(held_el - step, -128, 127)
                else:
                    el = saturate(held_el + step, -128, 127)
                    # This sample becomes the on-time phase, and the next on-time sample comes
                    # five samples after the last.
                    if el >= MOVE_LIMIT:
                        p0 = (p0 + 1) & 3
                        el = 0

        if track == 0:
            step_i = 0
            step_q = 0
            moved = 0
            if state["track"] == 0:
                symbol_index = max(symbol_index - 1, 0)
        self.tracker[chan] = pack_tracker(track, fill, p0, symbol_index, bin_index, el, peak,
                                          step_i, step_q, moved)
        self.carrier[chan] = pack_carrier(nco_phase, nco_freq, dc_i, dc_q, carrier["sphase"], dc_hold,
                                          carrier_bin)
        self.state_valid[chan] = True

        if self.trace is not None:
            self.trace.append({
                "cycle": cycle, "chan": chan, "phase": phase, "fresh": fresh,
                "symbol": symbol, "metrics": metrics, "bin": best_bin, "metric": best_metric,
                "energy": energy, "threshold": threshold,
                "track": track, "p0": p0, "el": el, "fill": fill, "peak": peak,
                "nco_freq": nco_freq, "nco_bin": carrier_bin, "dc": (dc_i, dc_q), "dc_hold": dc_hold,
                "dc_step": (step_i, step_q),
                "word": word,
            })
        return word

    def run(self, stimulus, commits=()):
        """stimulus: (gap, chan, i, q) per offered sample; commits: (sample_index, chan, enable, reference).

        Returns [(sample_index, word)] in output order. Commits are applied with the pipeline empty,
        before the sample they name.
        """
        pending = sorted(commits, key=lambda c: c[0])
        next_commit = 0
        words = []
        cycle = 0
        first_cycle = None
        for index, (gap, chan, x, y) in enumerate(stimulus):
            while next_commit < len(pending) and pending[next_commit][0] <= index:
                _, commit_chan, commit_enable, commit_reference = pending[next_commit]
                self.commit(commit_chan, commit_enable, commit_reference)
                next_commit += 1
            cycle += gap
            if first_cycle is None:
                first_cycle = cycle
            word = self.sample(cycle, (cycle - first_cycle) & 0xFFFF, chan, x, y)
            if word is not None:
                words.append((index, word))
        return words

    def counter_values(self):
        return [self.counters[name] for name in COUNTER_NAMES]
