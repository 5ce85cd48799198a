#!/usr/bin/env python3
"""Write the testbench cases into tests/cases/<name>/."""

import argparse
import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from demod_model import (COUNTER_NAMES, LOOP_RULES, NUM_BINS, NUM_CHANNELS, Demodulator,  # noqa: E402
                         covered_hz, decode_word, nearest_bin)
from reference import DEFAULT_THRESHOLD, reference_word, sync_bits  # noqa: E402
from sync_word import bluetooth_sync_word  # noqa: E402
from waveform import SYMBOL_RATE_HZ, Burst, port_samples, sample_times, to_port  # noqa: E402

COVERED_HZ = covered_hz(NUM_BINS)
BIN_SPACING_HZ = 40.0e3
AMPLITUDE = 200.0
STRONG_AMPLITUDE = 233.0
WEAK_AMPLITUDE = 58.0
NOISE = 4.0
DC_LIMIT = 40.0

# Sync is declared on the first sample at or above the effective threshold, which is on the
# rising edge of the correlation peak and sometimes on a sidelobe a few symbols earlier. A sync
# counts as one on the sync word anywhere inside the word's own samples.
SYNC_EARLY_LIMIT = 4 * 64 - 1
SYNC_LATE_LIMIT = 2

# After the peak search the first symbol of the packet is the one after the sync word. Its word
# comes from a sample between two before and one after the end of that symbol, because the peak
# is flat over about two samples and the sampling clock has its own offset.
FIRST_SYMBOL_LIMITS = (2, 5)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(REPOSITORY, "tests", "cases")

# Carrier loop rule of the revision whose cases are written
loop_rule = "pull_in"


class Channel:
    """One channel: its burst, the receiver-side conditions and its port samples.

    The channel is silent (DC and noise only) for `silence` symbols, then sends its burst.
    """

    def __init__(self, chan, rng, nrng, prefix, sync_word, payload_bits=(), psk_symbols=(),
                 offset_hz=None, num_symbols=None, max_len=None, modulation=0, silence=0,
                 gates=None, amplitude=AMPLITUDE):
        self.chan = chan
        self.sync_word = sync_word
        self.payload_bits = list(payload_bits)
        self.psk_symbols = list(psk_symbols)
        self.modulation = modulation
        self.burst = Burst(prefix, sync_word, payload_bits, psk_symbols)
        if offset_hz is None:
            offset_hz = rng.uniform(-COVERED_HZ, COVERED_HZ)
        self.offset_hz = offset_hz
        self.lead = 4 * silence + rng.randrange(4)
        self.jitter = rng.uniform(-0.1, 0.1)
        self.dc = (rng.uniform(-DC_LIMIT, DC_LIMIT), rng.uniform(-DC_LIMIT, DC_LIMIT))
        carrier_phase = rng.uniform(0.0, 2.0 * math.pi)
        if num_symbols is None:
            num_symbols = silence + math.ceil(self.burst.length()) + 2
        if max_len is None:
            max_len = len(self.payload_bits) + len(self.psk_symbols)
        self.max_len = max_len
        self.reference = reference_word(sync_word, DEFAULT_THRESHOLD, max_len, modulation)
        self.samples = port_samples(self.burst, num_symbols * 4, nrng, lead=self.lead,
                                    jitter=self.jitter, offset_hz=offset_hz, dc=self.dc,
                                    amplitude=amplitude, noise=NOISE, carrier_phase=carrier_phase,
                                    gates=gates)

    def sync_sample(self):
        """Channel sample nearest to the end of the sync word."""
        return self.burst.sync_end * 4 + self.lead

    def nearest_bin(self):
        return nearest_bin(self.offset_hz, NUM_BINS)


def random_bits(rng, count):
    return [rng.getrandbits(1) for _ in range(count)]


def random_burst_channel(chan, rng, nrng, silence_range, prefix_range, payload_symbols, num_symbols,
                         **options):
    silence = rng.randint(*silence_range)
    prefix = random_bits(rng, rng.randint(*prefix_range))
    payload = random_bits(rng, payload_symbols)
    return Channel(chan, rng, nrng, prefix, rng.getrandbits(64), payload, silence=silence,
                   num_symbols=num_symbols, **options)


def frames(channels, gaps, orders=None):
    """Interleave the channels' samples frame by frame; gaps repeat over the whole stream."""
    stimulus = []
    origin = []
    num_frames = min(len(c.samples) for c in channels)
    step = 0
    for frame in range(num_frames):
        order = orders[frame] if orders is not None else range(len(channels))
        for position in order:
            channel = channels[position]
            i, q = channel.samples[frame]
            stimulus.append((gaps[step % len(gaps)], channel.chan, i, q))
            origin.append((channel.chan, frame))
            step += 1
    return stimulus, origin


def config_lines(channels):
    entries = [(0, 0)] * NUM_CHANNELS
    for channel in channels:
        entries[channel.chan] = (1, channel.reference)
    return entries


class Case:
    def __init__(self, name, description):
        self.name = name
        self.description = [description]
        self.config = [(0, 0)] * NUM_CHANNELS
        self.stimulus = []
        self.commits = []
        self.words = []
        self.counts = []
        self.files = {}

    def note(self, line):
        self.description.append(line)

    def run_model(self, macro_seed=7):
        model = Demodulator(NUM_BINS, macro_seed=macro_seed, loop_rule=loop_rule)
        for chan, (enable, reference) in enumerate(self.config):
            if enable:
                model.commit(chan, 1, reference)
        self.words = model.run(self.stimulus, self.commits)
        self.counts = model.counter_values()
        return self.words

    def events(self):
        return [(index, decode_word(word)) for index, word in self.words]

    def write(self, root):
        path = os.path.join(root, self.name)
        os.makedirs(path, exist_ok=True)
        for old in os.listdir(path):
            os.remove(os.path.join(path, old))

        with open(os.path.join(path, "config.hex"), "w") as out:
            for enable, reference in self.config:
                out.write(f"{(enable << 256) | reference:065x}\n")
        with open(os.path.join(path, "stimulus.hex"), "w") as out:
            for gap, chan, i, q in self.stimulus:
                if not 1 <= gap <= 255 or not 0 <= chan <= 127:
                    raise ValueError(f"{self.name}: gap {gap} or channel {chan} out of range")
                out.write(f"{gap << 32 | chan << 24 | (i & 0x3FF) << 12 | (q & 0x3FF):010x}\n")
        with open(os.path.join(path, "expected.hex"), "w") as out:
            for index, word in self.words:
                out.write(f"{index << 48 | word:018x}\n")
        with open(os.path.join(path, "counts.hex"), "w") as out:
            for value in self.counts:
                out.write(f"{value:04x}\n")
        if self.commits:
            with open(os.path.join(path, "commit.hex"), "w") as out:
                for index, chan, enable, _ in self.commits:
                    out.write(f"{index << 8 | enable << 7 | chan:07x}\n")
            with open(os.path.join(path, "commit_refs.hex"), "w") as out:
                for _, _, _, reference in self.commits:
                    out.write(f"{reference:064x}\n")

        for name, lines in self.files.items():
            with open(os.path.join(path, name), "w") as out:
                out.write("\n".join(lines) + "\n")

        cycles = sum(gap for gap, _, _, _ in self.stimulus)
        lines = list(self.description)
        lines.append("")
        lines.append(f"Samples offered: {len(self.stimulus)}, stream length {cycles} cycles.")
        lines.append(f"Output words: {len(self.words)} "
                     f"({sum(1 for _, w in self.words if w >> 46 == 2)} sync, "
                     f"{sum(1 for _, w in self.words if w >> 46 == 1)} symbol).")
        lines.append("Counters: " + ", ".join(f"{n} {v}" for n, v in zip(COUNTER_NAMES, self.counts)))
        with open(os.path.join(path, "info.txt"), "w") as out:
            out.write("\n".join(lines) + "\n")


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def sample_time(channel, sample):
    return (sample - channel.lead) / 4 + channel.jitter


def expected_decision(channel, sample):
    """Transmitted symbol that a one-symbol differential ending at this sample should see."""
    t = sample_time(channel, sample)
    burst = channel.burst
    if channel.modulation == 0:
        index = round(t - 1.0)
        return burst.bits[index] if 0 <= index < len(burst.bits) else None
    index = math.floor(t - burst.psk_start)
    if 0 <= index < len(burst.psk_symbols):
        return burst.psk_symbols[index]
    return None


def in_sync_word(sample, end):
    return end - SYNC_EARLY_LIMIT <= sample <= end + SYNC_LATE_LIMIT


class Packet:
    """A packet as the link controller sees it. The sample and event are those of its last sync
    word, first is the sample of its first one."""

    def __init__(self, sample, event):
        self.sample = sample
        self.event = event
        self.first = sample
        self.restarts = 0
        self.symbols = []


def packets(case, origin):
    """Packets by channel, in order. As on the link, a restart sync word replaces the packet's
    sync word and the symbol words sent since are dropped. Returns the dropped count too."""
    found = {}
    dropped = 0
    for index, event in case.events():
        chan = event["chan"]
        sample = origin[index][1]
        check(origin[index][0] == chan, f"{case.name}: word for channel {chan} from a sample of another")
        if event["kind"] == "sync" and event["restart"]:
            check(chan in found, f"{case.name}: channel {chan} sent a restart before its first sync")
            packet = found[chan][-1]
            dropped += len(packet.symbols)
            packet.sample = sample
            packet.event = event
            packet.restarts += 1
            packet.symbols = []
        elif event["kind"] == "sync":
            found.setdefault(chan, []).append(Packet(sample, event))
        else:
            check(chan in found, f"{case.name}: channel {chan} sent a symbol before its first sync")
            found[chan][-1].symbols.append((sample, event))
    return found, dropped


def check_bursts(case, channels, origin):
    """Every channel syncs within the main lobe at the end of its sync word and tracks max_len
    symbols from the one after the sync word. A later sync is allowed only after that packet and
    is returned as false. Decisions are compared with the symbol each word's sample falls in."""
    by_chan = {c.chan: c for c in channels}
    found, _ = packets(case, origin)

    errors_total = 0
    decisions_total = 0
    outside_total = 0
    false_syncs = []
    for chan, channel in by_chan.items():
        channel_packets = found.get(chan, [])
        check(channel_packets, f"{case.name}: channel {chan} never synced")
        packet = channel_packets[0]
        words = packet.symbols
        end = channel.sync_sample()
        check(in_sync_word(packet.first, end) and in_sync_word(packet.sample, end),
              f"{case.name}: channel {chan} synced at samples {packet.first} and {packet.sample}, "
              f"sync word ends at {end}")
        check(len(words) == channel.max_len,
              f"{case.name}: channel {chan} gave {len(words)} symbols, max_len {channel.max_len}")
        check([w["index"] for _, w in words] == [n & 15 for n in range(len(words))],
              f"{case.name}: channel {chan} symbol indices out of order")
        first = words[0][0] - end
        check(FIRST_SYMBOL_LIMITS[0] <= first <= FIRST_SYMBOL_LIMITS[1],
              f"{case.name}: channel {chan} starts its symbols {first} samples after the sync word")
        for later in channel_packets[1:]:
            false_syncs.append((chan, later.first - end, later.event["metric"]))
        for sample, word in words:
            wanted = expected_decision(channel, sample)
            if wanted is None:
                outside_total += 1
                continue
            decisions_total += 1
            if word["decision"] != wanted:
                errors_total += 1
    return errors_total, decisions_total, outside_total, false_syncs


def sent_steps(case, channels, origin):
    """One line for each expected word: the 8-PSK step sent in the symbol that the word decides,
    or 8 for a word that decides none (sync words, words dropped by a restart, words outside the
    payload)."""
    by_chan = {c.chan: c for c in channels}
    found, _ = packets(case, origin)
    wanted = {}
    for chan, channel_packets in found.items():
        for sample, _ in channel_packets[0].symbols:
            wanted[(chan, sample)] = expected_decision(by_chan[chan], sample)
    lines = []
    for index, word in case.words:
        event = decode_word(word)
        step = wanted.get((event["chan"], origin[index][1])) if event["kind"] == "symbol" else None
        lines.append("8" if step is None else str(step))
    return lines


def lost_steps(case, channels, origin):
    """8-PSK steps of the channels' first packets that no symbol word decides."""
    by_chan = {c.chan: c for c in channels}
    found, _ = packets(case, origin)
    lost = 0
    for chan, channel in by_chan.items():
        decided = {expected_decision_step(channel, sample) for sample, _ in found[chan][0].symbols}
        lost += sum(1 for step in range(len(channel.psk_symbols)) if step not in decided)
    return lost


def expected_decision_step(channel, sample):
    t = sample_time(channel, sample)
    return math.floor(t - channel.burst.psk_start)


def false_sync_note(false_syncs):
    if not false_syncs:
        return "No channel syncs a second time."
    listed = ", ".join(f"channel {chan} {distance} samples after its sync word (metric {metric})"
                       for chan, distance, metric in false_syncs)
    syncs = "sync" if len(false_syncs) == 1 else "syncs"
    return (f"{len(false_syncs)} false {syncs} on the data and silence after a packet, where the "
            f"metric reaches the effective threshold: {listed}.")


def summarize_syncs(case, channels, origin):
    """Timing of each channel's packet on its own sync word, by the order of the first sync word."""
    found, dropped = packets(case, origin)
    rows = []
    for channel in channels:
        end = channel.sync_sample()
        packet = next((p for p in found.get(channel.chan, []) if in_sync_word(p.first, end)), None)
        rows.append((packet.first if packet else math.inf, channel, packet))
    rows.sort(key=lambda row: row[0])

    lines = ["", "Packets on the channels' own sync words, in the order of their first sync word. "
             "End is the sample nearest to the end of the access code. First sync, last sync and "
             "first symbol are the samples of the packet's first sync word, of its last sync word "
             "(after the restarts counted) and of its first symbol word, counted from the end of "
             "the access code. Phase, bin and metric are those of the last sync word.", "",
             "chan  offset_kHz  end  first_sync  restarts  last_sync  phase  bin  nearest_bin  "
             "metric  first_symbol"]
    early = []
    late_sync = []
    wrong_bin = []
    firsts = []
    for _, channel, packet in rows:
        end = channel.sync_sample()
        if packet is None:
            lines.append(f"{channel.chan:4d}  {channel.offset_hz / 1e3:10.1f}  {end:3d}  no sync")
            continue
        event = packet.event
        if end - packet.first > 4:
            early.append(channel.chan)
        if abs(packet.sample - end) > 1:
            late_sync.append(channel.chan)
        first = packet.symbols[0][0] - end if packet.symbols else None
        if first is not None:
            firsts.append(first)
        units_off = abs(channel.offset_hz / BIN_SPACING_HZ - (event["bin"] - (NUM_BINS - 1) / 2))
        if units_off > 0.75:
            wrong_bin.append(channel.chan)
        lines.append(f"{channel.chan:4d}  {channel.offset_hz / 1e3:10.1f}  {end:3d}  "
                     f"{packet.first - end:10d}  {packet.restarts:8d}  {packet.sample - end:9d}  "
                     f"{event['phase']:5d}  {event['bin']:3d}  "
                     f"{channel.nearest_bin():11d}  {event['metric']:6d}  "
                     f"{first if first is not None else '-':>12}")
    spread = sorted(firsts)
    summary = (f"{len(early)} channels send their first sync word more than one symbol before the "
               f"end of the access code ({', '.join(map(str, early)) or 'none'}). "
               f"{len(late_sync)} channels have their last sync word more than one sample from it "
               f"({', '.join(map(str, late_sync)) or 'none'}). The first symbol word comes "
               f"{spread[0]} to {spread[-1]} samples after the end of the access code, and "
               f"{dropped} symbol words were sent before a restart and are dropped. "
               f"{len(wrong_bin)} channels sync in a bin more than 30 kHz from their offset "
               f"({', '.join(map(str, wrong_bin)) or 'none'}).")
    return [summary] + lines


# Cases

def case_workload():
    rng = random.Random(0x5E51A001)
    nrng = np.random.default_rng(1)
    num_symbols = 100
    channels = []
    for chan in range(NUM_CHANNELS):
        offset = ((chan % 9 - 4) * 0.225 + rng.uniform(-0.08, 0.08)) * COVERED_HZ
        channels.append(random_burst_channel(chan, rng, nrng, (0, 0), (2, 5), 20, num_symbols,
                                             offset_hz=offset))
    stimulus, origin = frames(channels, [2])

    case = Case("workload", "All 80 channels enabled, one sample every second cycle, channel order "
                "0 to 79 in every frame. Each channel is silent (DC and noise) for 0 to 8 symbols, "
                "then sends 2 to 5 random GFSK symbols, its own sync word and a 20-symbol GFSK "
                "payload (max_len 20), and is silent again. Carrier offsets are spread over "
                f"-{COVERED_HZ / 1e3:.0f} to +{COVERED_HZ / 1e3:.0f} kHz, the range that the "
                f"{NUM_BINS} bins cover, DC offsets up to 40 LSB, noise sigma 4 LSB, amplitude 200.")
    case.config = config_lines(channels)
    case.stimulus = stimulus
    case.run_model()
    errors, total, outside, false_syncs = check_bursts(case, channels, origin)
    case.note(f"Every channel syncs on its sync word. {false_sync_note(false_syncs)} GFSK decisions: "
              f"{errors} of {total} differ from the bit sent in the symbol that ends at the word's "
              f"sample ({outside} words fall outside the transmitted bits).")
    case.description += summarize_syncs(case, channels, origin)
    return case


def shuffled_orders(rng, num_channels, num_frames, min_distance):
    """One permutation per frame, keeping each channel min_distance samples from its last slot."""
    def legal(order, previous):
        return all(slot + num_channels - previous[chan] >= min_distance
                   for slot, chan in enumerate(order))

    orders = [list(range(num_channels))]
    rng.shuffle(orders[0])
    while len(orders) < num_frames:
        previous = {chan: slot for slot, chan in enumerate(orders[-1])}
        order = list(range(num_channels))
        rng.shuffle(order)
        if not legal(order, previous):
            # move the channels that come too soon to the back of the frame
            early = [chan for slot, chan in enumerate(order)
                     if slot + num_channels - previous[chan] < min_distance]
            order = [chan for chan in order if chan not in early] + early
        if legal(order, previous):
            orders.append(order)
    return orders


def case_order2():
    rng = random.Random(0x5E51A002)
    nrng = np.random.default_rng(2)
    num_symbols = 88
    channels = [random_burst_channel(chan, rng, nrng, (0, 0), (2, 5), 10, num_symbols)
                for chan in range(NUM_CHANNELS)]
    # 10 samples are at least 33 cycles with gaps 3, 3, 4
    orders = shuffled_orders(rng, NUM_CHANNELS, num_symbols * 4, 10)
    stimulus, origin = frames(channels, [3, 3, 4], orders)

    case = Case("order2", "All 80 channels at 320 Msps on average (gaps 3, 3, 4 repeating). Every frame "
                "has its own channel order, a fixed pseudo-random permutation in which a channel is at "
                "least 10 samples (33 cycles) from its slot in the previous frame. Each channel is "
                "silent for 0 to 6 symbols, then sends 2 to 5 random symbols, its sync word and a "
                "10-symbol GFSK payload (max_len 10). Carrier offsets are random within "
                f"{COVERED_HZ / 1e3:.0f} kHz.")
    case.config = config_lines(channels)
    case.stimulus = stimulus
    case.run_model()
    errors, total, outside, false_syncs = check_bursts(case, channels, origin)
    case.note(f"Every channel syncs on its sync word. {false_sync_note(false_syncs)} GFSK decisions: "
              f"{errors} of {total} differ from the bit sent ({outside} words fall outside the "
              "transmitted bits).")
    case.description += summarize_syncs(case, channels, origin)
    return case


class LevelChannel(Channel):
    """A strong packet with a sync word of another channel, a gap, and then a weak packet with
    the channel's own sync word. The two come from different transmitters, each with its own
    carrier offset and phase."""

    def __init__(self, chan, rng, nrng, offset_hz, strong_payload, gap_symbols, weak_payload,
                 tail_symbols, max_len):
        self.chan = chan
        self.strong = Burst(random_bits(rng, 4), rng.getrandbits(64), random_bits(rng, strong_payload))
        self.sync_word = rng.getrandbits(64)
        self.burst = Burst(random_bits(rng, 4), self.sync_word, random_bits(rng, weak_payload))
        self.modulation = 0
        self.payload_bits = self.burst.bits[self.burst.sync_end:]
        self.psk_symbols = []
        self.weak_start = math.ceil(self.strong.length()) + gap_symbols
        self.strong_offset_hz = rng.uniform(-COVERED_HZ, COVERED_HZ)
        self.offset_hz = offset_hz
        self.lead = rng.randrange(4)
        self.jitter = rng.uniform(-0.1, 0.1)
        self.dc = (rng.uniform(-DC_LIMIT, DC_LIMIT), rng.uniform(-DC_LIMIT, DC_LIMIT))
        strong_phase = rng.uniform(0.0, 2.0 * math.pi)
        weak_phase = rng.uniform(0.0, 2.0 * math.pi)
        self.max_len = max_len
        self.reference = reference_word(self.sync_word, DEFAULT_THRESHOLD, max_len)

        num_samples = 4 * (self.weak_start + self.burst.sync_end + tail_symbols)
        times = sample_times(num_samples, self.lead, self.jitter)
        phases = []
        for t in times:
            if t < self.weak_start:
                phases.append(self.strong.phase(t) + strong_phase
                              + 2.0 * math.pi * self.strong_offset_hz / SYMBOL_RATE_HZ * t)
            else:
                phases.append(self.burst.phase(t - self.weak_start) + weak_phase
                              + 2.0 * math.pi * offset_hz / SYMBOL_RATE_HZ * t)
        gates = [(0.0, self.strong.length(), STRONG_AMPLITUDE),
                 (self.weak_start, self.weak_start + self.burst.length(), WEAK_AMPLITUDE)]
        self.samples = to_port(np.array(phases), times, nrng, dc=self.dc, noise=NOISE, gates=gates)

    def sync_sample(self):
        return 4 * (self.weak_start + self.burst.sync_end) + self.lead

    def strong_end(self):
        return math.ceil(4 * self.strong.length()) + self.lead


def stimulus_index(origin):
    return {entry: index for index, entry in enumerate(origin)}


def case_offsets():
    rng = random.Random(0x5E51A003)
    nrng = np.random.default_rng(3)

    # A false sync on the strong packet under a plain absolute threshold comes at the first
    # sample with a full window, near symbol 63. With max_len 160 that packet would still be
    # tracking at the end of the weak access code, near symbol 205, so the weak packet is lost.
    strong_payload = 64
    gap_symbols = 4
    tail_symbols = 10
    level_max_len = 160

    # Offsets in units of 20 kHz: bin centres have the parity of NUM_BINS - 1, edges that of
    # NUM_BINS. Channels are spread so that every count from 3 to 7 fits in 80.
    points = list(range(-NUM_BINS, NUM_BINS + 1))
    edges = points[::2]
    spacing = NUM_CHANNELS // len(points)
    level_channels = []
    for position, units in enumerate(edges):
        level_channels.append(LevelChannel(2 * spacing * position + 1, rng, nrng, units * 20.0e3,
                                           strong_payload, gap_symbols, 12, tail_symbols, level_max_len))
    num_symbols = len(level_channels[0].samples) // 4

    clean_channels = []
    for position, units in enumerate(points):
        for chan, amplitude in ((spacing * position + 3, STRONG_AMPLITUDE),
                                (spacing * position + 5, WEAK_AMPLITUDE)):
            clean_channels.append(random_burst_channel(chan, rng, nrng, (0, 0), (4, 4), 4, num_symbols,
                                                       offset_hz=units * 20.0e3, amplitude=amplitude))
    channels = clean_channels + level_channels
    stimulus, origin = frames(channels, [2])

    edge_list = ", ".join(f"{20 * units:+d}" for units in edges)
    case = Case("offsets", f"{len(channels)} channels, gap 2, {2 * len(channels)} cycles a frame. "
                f"Clean packets at every bin centre and bin edge for NUM_BINS = {NUM_BINS} (carrier "
                f"offsets m x 20 kHz, m = {-NUM_BINS} to {NUM_BINS}), at two levels: port amplitude "
                f"{STRONG_AMPLITUDE:.0f} on channels 3, {spacing + 3} to {spacing * (len(points) - 1) + 3} "
                f"and {WEAK_AMPLITUDE:.0f} on channels 5, {spacing + 5} to "
                f"{spacing * (len(points) - 1) + 5}. Each sends 4 random symbols, its sync word and a "
                "4-symbol payload (max_len 4), then silence. "
                f"Channels {', '.join(str(c.chan) for c in level_channels)} first receive a strong "
                f"packet (amplitude {STRONG_AMPLITUDE:.0f}, random offset within "
                f"{COVERED_HZ / 1e3:.0f} kHz, 4 random symbols, the sync word of no enabled channel "
                f"and {strong_payload} random symbols), then {gap_symbols} symbols of silence and a "
                f"weak packet (amplitude {WEAK_AMPLITUDE:.0f}, offsets at the bin edges {edge_list} "
                f"kHz) with their own sync word (max_len {level_max_len}). The stream ends "
                f"{tail_symbols} symbols after the weak access code. Noise sigma 4 and DC up to 40 "
                "throughout.")
    case.config = config_lines(channels)
    case.stimulus = stimulus
    case.run_model()

    _, _, _, false_syncs = check_bursts(case, clean_channels, origin)
    case.note(f"Every clean packet syncs on its sync word, in the bin listed below. At an edge "
              f"either neighbouring bin is correct. {false_sync_note(false_syncs)}")

    found, _ = packets(case, origin)
    timed = []
    mistimed = []
    strong_syncs = []
    for channel in level_channels:
        end = channel.sync_sample()
        for packet in found.get(channel.chan, []):
            if packet.first < channel.strong_end():
                strong_syncs.append(f"channel {channel.chan} at sample {packet.first} "
                                    f"(metric {packet.event['metric']})")
            elif abs(packet.sample - end) <= 1:
                timed.append(channel.chan)
            elif packet.first < end:
                window = ("with the tail of the strong packet still in the window, "
                          if packet.first - 4 * 64 < channel.strong_end() else "")
                mistimed.append(f"channel {channel.chan} syncs {end - packet.first} samples before "
                                f"the end of the weak access code, {window}and its last sync word "
                                f"is {end - packet.sample} samples before it")
    case.note(f"Weak packets with their last sync word within one sample of the end of the access "
              f"code: {len(timed)} of {len(level_channels)}. "
              + (f"Mistimed: {'; '.join(mistimed)}. " if mistimed else "")
              + f"False syncs inside a strong packet: {', '.join(strong_syncs) or 'none'}.")

    # the same stream with the floor alone must lose every weak packet
    model = Demodulator(NUM_BINS, macro_seed=7)
    for chan, (enable, _) in enumerate(case.config):
        if enable:
            channel = next(c for c in channels if c.chan == chan)
            model.commit(chan, 1, reference_word(channel.sync_word, DEFAULT_THRESHOLD, channel.max_len,
                                                 ratio=0))
    old = Case("offsets", "")
    old.words = model.run(stimulus)
    old_found, _ = packets(old, origin)
    for channel in level_channels:
        first = old_found[channel.chan][0]
        check(first.first < channel.strong_end() and first.symbols[-1][0] >= channel.sync_sample(),
              f"offsets: with the floor alone channel {channel.chan} does not track the strong "
              f"packet through the weak access code")
        check(not any(in_sync_word(p.first, channel.sync_sample()) for p in old_found[channel.chan]),
              f"offsets: with the floor alone channel {channel.chan} still finds its weak packet")
    case.note(f"With the ratio set to 0 and the floor of {DEFAULT_THRESHOLD} as an absolute "
              "threshold, each strong packet syncs at the first sample with a full window, and the "
              "channel still tracks it when the weak access code ends, so every weak packet is lost.")

    index_of = stimulus_index(origin)
    timed = sorted((index_of[(channel.chan, channel.sync_sample())], channel.chan) for channel in channels)
    case.files["packets.hex"] = [f"{chan << 24 | index:08x}" for index, chan in timed]
    case.note("packets.hex lists, for every clean packet and every weak packet, the channel in bits "
              "[31:24] and in bits [23:0] the stimulus line (from 0) of the channel sample nearest "
              "to the end of the access code, in stimulus order. The last sync word before the "
              "packet's first symbol word must be within one channel sample of it.")
    case.description += summarize_syncs(case, channels, origin)
    return case


def case_d8psk():
    rng = random.Random(0x5E51A004)
    nrng = np.random.default_rng(4)
    payload_symbols = 30
    num_symbols = 6 + 5 + 64 + payload_symbols + 3
    channels = []
    for position in range(16):
        chan = 5 * position
        prefix = random_bits(rng, rng.randint(2, 5))
        steps = [rng.randrange(8) for _ in range(payload_symbols)]
        channels.append(Channel(chan, rng, nrng, prefix, rng.getrandbits(64), psk_symbols=steps,
                                offset_hz=0.9 * rng.uniform(-COVERED_HZ, COVERED_HZ),
                                num_symbols=num_symbols, modulation=1))
    stimulus, origin = frames(channels, [2])

    case = Case("d8psk", "Sixteen channels (0, 5, 10 to 75), gap 2, so 32 cycles a frame, the closest "
                "legal spacing. Each channel is silent for 0 to 6 symbols, sends 2 to 5 random GFSK "
                "symbols and its sync word, then 30 differential 8-PSK symbols (steps of k x 45 "
                "degrees, rectangular pulses, modulation 1, max_len 30).")
    case.config = config_lines(channels)
    case.stimulus = stimulus
    case.run_model()
    errors, total, outside, false_syncs = check_bursts(case, channels, origin)
    # The signal is clean (noise sigma 4, amplitude 200). A wrong decision is reported and not
    # refused, since a DC error within the fit's bound can tip a step near a decision edge.
    if errors:
        print(f"d8psk: {errors} of {total} decisions differ from the steps sent", file=sys.stderr)
    lost = lost_steps(case, channels, origin)
    case.note(f"Every channel syncs on its sync word. {false_sync_note(false_syncs)} 8-PSK decisions: "
              f"{errors} of {total} differ from the step sent ({outside} words fall outside the "
              f"8-PSK symbols, and {lost} steps are decided by no word).")
    case.description += summarize_syncs(case, channels, origin)
    return case


def case_d8psk_edge():
    rng = random.Random(0x5E51A009)
    nrng = np.random.default_rng(9)
    payload_symbols = 30
    num_symbols = 6 + 5 + 64 + payload_symbols + 3
    edges = list(range(-NUM_BINS + 2, NUM_BINS - 1, 2))
    channels = []
    for position in range(16):
        chan = 5 * position
        amplitude = WEAK_AMPLITUDE if position % 2 else AMPLITUDE
        units = edges[(position // 2) % len(edges)]
        prefix = random_bits(rng, rng.randint(2, 5))
        steps = [rng.randrange(8) for _ in range(payload_symbols)]
        channels.append(Channel(chan, rng, nrng, prefix, rng.getrandbits(64), psk_symbols=steps,
                                offset_hz=units * 20.0e3, num_symbols=num_symbols, modulation=1,
                                silence=rng.randint(0, 6), amplitude=amplitude))
    stimulus, origin = frames(channels, [2])

    edge_list = ", ".join(f"{20 * units:+d}" for units in edges)
    case = Case("d8psk_edge", "Sixteen channels (0, 5, 10 to 75), gap 2, so 32 cycles a frame. Each "
                "channel is silent for 0 to 6 symbols, sends 2 to 5 random GFSK symbols and its sync "
                "word, then 30 differential 8-PSK symbols (modulation 1, max_len 30), at a bin edge "
                f"({edge_list} kHz in turn, two channels each) with DC up to {DC_LIMIT:.0f} LSB and "
                f"noise sigma {NOISE:.0f}. Even channels (0, 10 to 70) have port amplitude "
                f"{AMPLITUDE:.0f}, odd ones (5, 15 to 75) {WEAK_AMPLITUDE:.0f}. The expected words "
                f"follow the {loop_rule.replace('_', '-')} carrier loop.")
    case.config = config_lines(channels)
    case.stimulus = stimulus
    case.run_model()
    errors, total, outside, false_syncs = check_bursts(case, channels, origin)
    check(total > 0, "d8psk_edge: no 8-PSK decision")
    case.files["decisions.hex"] = sent_steps(case, channels, origin)

    # The same stimulus under the other rule, for comparison
    other_rule = "fixed_gain" if loop_rule != "fixed_gain" else "pull_in"
    other = Demodulator(NUM_BINS, macro_seed=7, loop_rule=other_rule)
    for chan, (enable, reference) in enumerate(case.config):
        if enable:
            other.commit(chan, 1, reference)
    other_case = Case("d8psk_edge", "")
    other_case.config = case.config
    other_case.stimulus = stimulus
    other_case.words = other.run(stimulus)
    other_errors, other_total, _, _ = check_bursts(other_case, channels, origin)
    lost = lost_steps(case, channels, origin)
    other_lost = lost_steps(other_case, channels, origin)
    case.note(f"{false_sync_note(false_syncs)} 8-PSK decisions: {errors} of {total} differ from the "
              f"step sent ({outside} words fall outside the 8-PSK symbols, and {lost} steps are "
              f"decided by no word). Under the {other_rule.replace('_', '-')} rule {other_errors} of "
              f"{other_total} differ and {other_lost} steps are decided by no word.")
    case.description += summarize_syncs(case, channels, origin)
    return case


def case_errors():
    rng = random.Random(0x5E51A005)
    nrng = np.random.default_rng(5)
    num_symbols = 84
    channels = [random_burst_channel(chan, rng, nrng, (0, 0), (2, 5), 8, num_symbols)
                for chan in range(8)]

    # regular samples every 4 cycles, 32-cycle frames, extra samples between them
    schedule = []
    expected = dict.fromkeys(COUNTER_NAMES, 0)
    origin_of = {}
    num_frames = num_symbols * 4
    for frame in range(num_frames):
        base = 32 * frame + 8
        for chan in range(8):
            i, q = channels[chan].samples[frame]
            schedule.append((base + 4 * chan, chan, i, q))
            origin_of[base + 4 * chan] = (chan, frame)
            expected["ACCEPTED"] += 1
        extra_i, extra_q = rng.randrange(-300, 300), rng.randrange(-300, 300)
        kind = frame % 6
        if kind == 0:
            schedule.append((base + 1, 3, extra_i, extra_q))
            expected["DROP_BACK_TO_BACK"] += 1
        elif kind == 1:
            schedule.append((base + 2, 80 + frame % 48, extra_i, extra_q))
            expected["DROP_CHANNEL"] += 1
        elif kind == 2:
            schedule.append((base + 6, 1, extra_i, extra_q))
            expected["DROP_CLOSE"] += 1
        elif kind == 3:
            # silent drop, an illegal channel, then the regular sample in the next cycle
            schedule.append((base + 2, 40, extra_i, extra_q))
            schedule.append((base + 3, 127, extra_i, extra_q))
            expected["DROP_CHANNEL"] += 1
        elif kind == 4:
            schedule.append((base + 5, 100, extra_i, extra_q))
            expected["DROP_CHANNEL"] += 1
        elif frame + 1 < num_frames:
            # channel 7 again 31 cycles after its regular sample
            schedule.append((base + 28 + 31, 7, extra_i, extra_q))
            expected["DROP_CLOSE"] += 1
    schedule.sort(key=lambda entry: entry[0])

    stimulus = []
    origin = []
    previous = 0
    for cycle, chan, i, q in schedule:
        stimulus.append((cycle - previous, chan, i, q))
        origin.append(origin_of.get(cycle, (chan, -1)))
        previous = cycle

    case = Case("errors", "Eight enabled channels (0 to 7), one sample every 4 cycles, 32 cycles a "
                "frame, each with a sync word and an 8-symbol payload. Between them: samples in the "
                "cycle after an accepted one (back-to-back), channels 80 to 127 (also in the cycle "
                "after an accepted sample, where the channel rule wins), channel 1 again 2 cycles "
                "after its own sample, channel 7 again 31 cycles after its own sample (its regular "
                "sample follows 32 cycles after the last accepted one), and a sample of disabled "
                "channel 40 followed in the next cycle by channel 127 and then a regular sample.")
    case.config = config_lines(channels)
    case.stimulus = stimulus
    case.run_model()
    # A random sync word can correlate well with itself a few symbols later, so a second sync
    # after the packet is allowed here as in the other cases, and counted.
    _, _, _, false_syncs = check_bursts(case, channels, origin)
    expected["SYNC_EVENTS"] = len(channels) + len(false_syncs)
    for name, value in zip(COUNTER_NAMES, case.counts):
        check(value == expected[name] & 0xFFFF, f"errors: {name} is {value}, schedule gives {expected[name]}")
    case.note(f"Every channel syncs on its sync word. {false_sync_note(false_syncs)} The counters "
              "agree with the counts taken from the schedule and the syncs.")
    return case


def case_commit():
    rng = random.Random(0x5E51A006)
    nrng = np.random.default_rng(6)
    num_symbols = 250
    gap = 10

    def gfsk(count):
        return random_bits(rng, count)

    def word_bits(word):
        return [(word >> n) & 1 for n in range(64)]

    word_a, word_b, word_c = (rng.getrandbits(64) for _ in range(3))

    # channel 0: A, then B committed while it tracks, then A again and B
    commit_symbol = 8 + 64 + 10
    a_again_symbol = commit_symbol + 8 + 64
    bits_0 = gfsk(8) + word_bits(word_a) + gfsk(10) + gfsk(8) + word_bits(word_a) + gfsk(8)
    channel_0 = Channel(0, rng, nrng, bits_0, word_b, gfsk(20), num_symbols=num_symbols,
                        max_len=40, offset_hz=0.3 * COVERED_HZ)
    channel_0.reference = reference_word(word_a, DEFAULT_THRESHOLD, 40, 0)
    reference_b = reference_word(word_b, DEFAULT_THRESHOLD, 20, 0)

    # channel 1: C, silent, disabled, enabled again, then C once more
    disable_symbol = 110
    enable_symbol = 120
    bits_1 = gfsk(8) + word_bits(word_c) + gfsk(20) + gfsk(enable_symbol - 92) + gfsk(8)
    channel_1 = Channel(1, rng, nrng, bits_1, word_c, gfsk(20), num_symbols=num_symbols, max_len=20,
                        offset_hz=-0.5 * COVERED_HZ, gates=[(0.0, 92.0), (float(enable_symbol), 220.0)])

    channel_2 = random_burst_channel(2, rng, nrng, (40, 40), (4, 4), 20, num_symbols,
                                     offset_hz=0.7 * COVERED_HZ)
    channel_3 = random_burst_channel(3, rng, nrng, (100, 100), (4, 4), 20, num_symbols,
                                     offset_hz=-0.85 * COVERED_HZ)
    channels = [channel_0, channel_1, channel_2, channel_3]
    stimulus, origin = frames(channels, [gap])

    def frame_start(symbol):
        return symbol * 4 * len(channels)

    case = Case("commit", "Four channels, gap 10, 40 cycles a frame. Channel 0 syncs on word A and "
                "tracks (max_len 40). While it tracks, a commit gives it word B with enable 1. Word A "
                "then comes again and must not sync, and word B follows and syncs once (max_len 20). "
                "Channel 1 syncs on word C and falls silent. A commit disables it and a later one "
                "enables it again with word C, and it syncs once more on a second copy of C. "
                "Channels 2 and 3 sync once each and see no commit after the start.")
    case.config = config_lines(channels)
    case.commits = [
        (frame_start(commit_symbol), 0, 1, reference_b),
        (frame_start(disable_symbol), 1, 0, channel_1.reference),
        (frame_start(enable_symbol), 1, 1, channel_1.reference),
    ]
    case.stimulus = stimulus
    case.run_model()

    syncs = {}
    for index, event in case.events():
        if event["kind"] == "sync" and not event["restart"]:
            syncs.setdefault(event["chan"], []).append(origin[index][1])
    a_end = channel_0.lead + 4 * 72
    a_again_end = channel_0.lead + 4 * a_again_symbol
    b_end = channel_0.sync_sample()
    c_end = channel_1.lead + 4 * 72
    c_again_end = channel_1.sync_sample()
    wanted = {0: [a_end, b_end], 1: [c_end, c_again_end],
              2: [channel_2.sync_sample()], 3: [channel_3.sync_sample()]}

    # false syncs on data or silence are allowed, but not near a sync word
    false_syncs = []
    for chan, ends in wanted.items():
        found = syncs.get(chan, [])
        for end in ends:
            check(sum(1 for sample in found if in_sync_word(sample, end)) == 1,
                  f"commit: channel {chan} synced at {found}, its sync words end at {ends}")
        false_syncs += [f"channel {chan} at sample {sample}" for sample in found
                        if not any(in_sync_word(sample, end) for end in ends)]
    check(not any(in_sync_word(sample, a_again_end) for sample in syncs[0]),
          "commit: channel 0 synced on word A after the commit")
    check(case.counts[1:4] == [0, 0, 0], "commit: the stream must stay legal around the commits")

    case.note(f"Commits before stimulus lines {', '.join(str(c[0]) for c in case.commits)}. Channel 0 "
              f"syncs at its samples {syncs[0]} (A ends near {a_end}, A again near {a_again_end}, "
              f"B near {b_end}). Channel 1 syncs at {syncs[1]}. Other syncs, away from every sync word: "
              f"{', '.join(false_syncs) or 'none'}.")
    case.note("Timestamps in expected.hex count the stimulus gaps only. The pause for each commit "
              "adds to the real distance, so timestamp differences across a commit are larger on "
              "the testbench than in the file.")
    return case


def case_kill():
    rng = random.Random(0x5E51A007)
    nrng = np.random.default_rng(7)
    num_channels = 11
    rounds = 12
    payload_symbols = 20
    max_len = 4000
    sync_word = rng.getrandbits(64)
    round_symbols = 64 + payload_symbols
    num_symbols = 6 + rounds * round_symbols + 2

    def round_bits():
        return sync_bits(sync_word) + random_bits(rng, payload_symbols)

    channels = []
    for position in range(num_channels):
        chan = 7 * position + 2
        prefix = random_bits(rng, rng.randint(2, 5))
        for _ in range(rounds - 1):
            prefix += round_bits()
        channels.append(Channel(chan, rng, nrng, prefix, sync_word, random_bits(rng, payload_symbols),
                                offset_hz=0.6 * rng.uniform(-COVERED_HZ, COVERED_HZ),
                                num_symbols=num_symbols, max_len=max_len))
    # With gaps of 3 and 4 cycles no sample follows another one 2 cycles later, so a commit can
    # land in every cycle of a sample's pipeline but its own reference read. An odd number of
    # channels alternates the gaps after each channel from frame to frame (38 and 39 cycles).
    stimulus, origin = frames(channels, [3, 4])

    case = Case("kill", f"Eleven channels (2, 9 to 72), gaps 3 and 4 alternating, frames of 38 and "
                f"39 cycles. All channels share one sync word and reference (max_len {max_len}). Each "
                f"channel sends 2 to 5 random GFSK symbols and then {rounds} rounds of the sync word "
                f"and {payload_symbols} random GFSK symbols.")
    case.config = config_lines(channels)
    case.stimulus = stimulus
    case.run_model()

    # without commits every channel syncs on its first sync word and tracks to the end
    found, _ = packets(case, origin)
    for channel in channels:
        first_end = channel.lead + 4 * (channel.burst.sync_end - (rounds - 1) * round_symbols)
        check(len(found.get(channel.chan, [])) == 1,
              f"kill: channel {channel.chan} synced {len(found.get(channel.chan, []))} times")
        check(in_sync_word(found[channel.chan][0].first, first_end),
              f"kill: channel {channel.chan} synced at sample {found[channel.chan][0].first}, first sync word ends at {first_end}")

    # a commit in the middle of each payload restarts the channel, which syncs again on the next word
    commits = []
    for round_index in range(rounds - 1):
        middle = 6 + round_index * round_symbols + 64 + payload_symbols // 2
        for channel in channels:
            commits.append((middle * 4 * num_channels + channels.index(channel), channel.chan, 1,
                            channel.reference))
    model = Demodulator(NUM_BINS, macro_seed=7)
    for chan, (enable, reference) in enumerate(case.config):
        if enable:
            model.commit(chan, 1, reference)
    resyncs = {}
    for index, word in model.run(stimulus, commits):
        event = decode_word(word)
        if event["kind"] == "sync" and not event["restart"]:
            resyncs[event["chan"]] = resyncs.get(event["chan"], 0) + 1
    for channel in channels:
        check(resyncs.get(channel.chan) == rounds,
              f"kill: with commits channel {channel.chan} synced {resyncs.get(channel.chan)} times")
    case.note(f"Without commits every channel syncs once, on its first sync word, and tracks to the "
              f"end. With a commit to every channel in the middle of each payload, the model syncs "
              f"every channel again on each of the {rounds} sync words.")
    return case


# Sync and symbol timing

class TimedChannel(Channel):
    """A packet sampled at a set instant, `instant` samples (0 to 1) after the symbol boundaries.

    The instant is kept within half a sample of the boundaries by moving the lead, so that the
    sample at sync_sample() stays the one nearest to the end of the access code.
    """

    def __init__(self, chan, rng, nrng, sync_word, instant, offset_hz, amplitude, payload_bits=(),
                 psk_symbols=(), modulation=0, noise=0.0, dc_limit=0.0, silence=0):
        self.chan = chan
        self.sync_word = sync_word
        self.payload_bits = list(payload_bits)
        self.psk_symbols = list(psk_symbols)
        self.modulation = modulation
        self.burst = Burst(random_bits(rng, 4), sync_word, payload_bits, psk_symbols)
        self.offset_hz = offset_hz
        self.instant = instant
        self.amplitude = amplitude
        self.noise = noise
        shift = instant if instant < 0.5 else instant - 1.0
        self.lead = 4 * silence + 1 + rng.randrange(4) - (1 if instant >= 0.5 else 0)
        self.jitter = shift / 4
        self.dc = (rng.uniform(-dc_limit, dc_limit), rng.uniform(-dc_limit, dc_limit))
        self.max_len = len(self.payload_bits) + len(self.psk_symbols)
        self.reference = reference_word(sync_word, DEFAULT_THRESHOLD, self.max_len, modulation)
        self.num_symbols = silence + math.ceil(self.burst.length()) + 4
        self.samples = port_samples(self.burst, self.num_symbols * 4, nrng, lead=self.lead,
                                    jitter=self.jitter, offset_hz=offset_hz, dc=self.dc,
                                    amplitude=amplitude, noise=noise,
                                    carrier_phase=rng.uniform(0.0, 2.0 * math.pi))

    def clean(self):
        return self.noise == 0.0 and self.dc == (0.0, 0.0)

    def sent_symbols(self):
        return self.psk_symbols if self.modulation else self.payload_bits

    def packets(self):
        return [(self.sync_sample(), self.sent_symbols())]


class TrainChannel:
    """Packets of one channel at the test level, each after 70 to 80 symbols of noise.

    The seed draws what stays with the channel: the LAP, a bin centre or edge within the covered
    range, the port amplitude, the sampling instant, the DC and the modulation. Packet n of the
    train has its own seed, derived from the channel's, for its noise, symbols and carrier phase,
    so any run of packets can be built without those before it.
    """

    def __init__(self, chan, seed, first, count, length, num_bins=NUM_BINS):
        rng = random.Random(seed)
        self.chan = chan
        self.seed = seed
        self.lap = rng.getrandbits(24)
        self.sync_word = bluetooth_sync_word(self.lap)
        self.offset_hz = rng.randint(-num_bins, num_bins) * 20.0e3
        self.amplitude = rng.choice((WEAK_AMPLITUDE, AMPLITUDE, STRONG_AMPLITUDE))
        self.instant = rng.random()
        self.dc = (rng.uniform(-DC_LIMIT, DC_LIMIT), rng.uniform(-DC_LIMIT, DC_LIMIT))
        self.modulation = rng.randrange(2)
        self.max_len = length
        self.noise = NOISE
        self.reference = reference_word(self.sync_word, DEFAULT_THRESHOLD, self.max_len,
                                        self.modulation)
        self.first = first
        self.samples = []
        self.ends = []
        self.symbols = []
        for number in range(first, first + count):
            self._add_packet(number)

    def _add_packet(self, number):
        rng = random.Random(self.seed * 1000 + number)
        nrng = np.random.default_rng([self.seed, number])
        silence = rng.randint(70, 80)
        sent = [rng.randrange(8) if self.modulation else rng.getrandbits(1)
                for _ in range(self.max_len)]
        burst = Burst(random_bits(rng, 4), self.sync_word, () if self.modulation else sent,
                      sent if self.modulation else ())
        shift = self.instant if self.instant < 0.5 else self.instant - 1.0
        lead = 4 * silence + 1 + rng.randrange(4) - (1 if self.instant >= 0.5 else 0)
        num_samples = 4 * (silence + math.ceil(burst.length()) + 4)
        self.ends.append(len(self.samples) + burst.sync_end * 4 + lead)
        self.symbols.append(sent)
        self.samples += port_samples(burst, num_samples, nrng, lead=lead, jitter=shift / 4,
                                     offset_hz=self.offset_hz, dc=self.dc,
                                     amplitude=self.amplitude, noise=self.noise,
                                     carrier_phase=rng.uniform(0.0, 2.0 * math.pi))

    def pad(self, num_samples):
        """Noise and DC after the last packet up to num_samples, rather than the port going to 0."""
        count = num_samples - len(self.samples)
        if count > 0:
            nrng = np.random.default_rng([self.seed, self.first, num_samples])
            self.samples += to_port(np.zeros(count), sample_times(count), nrng, dc=self.dc,
                                    noise=self.noise, gates=[])

    def clean(self):
        return False

    def packets(self):
        return list(zip(self.ends, self.symbols))


def timed_frames(channels):
    """Frames of every channel with gap 2, or wider where fewer than 16 channels would bring a
    channel's samples closer than 32 cycles. Shorter channels are padded with zero samples."""
    longest = max(len(c.samples) for c in channels)
    for channel in channels:
        channel.samples = channel.samples + [(0, 0)] * (longest - len(channel.samples))
    return frames(channels, [max(2, math.ceil(32 / len(channels)))])


def timed_case(name, description, channels, num_bins=NUM_BINS, summary=summarize_syncs):
    """Stimulus and packet files of a timing case. The words are checked at the ports against the
    packets, so expected.hex holds the model's words for reference only."""
    stimulus, origin = timed_frames(channels)
    case = Case(name, description)
    case.config = config_lines(channels)
    case.stimulus = stimulus
    model = Demodulator(num_bins, macro_seed=7, loop_rule=loop_rule)
    for chan, (enable, reference) in enumerate(case.config):
        if enable:
            model.commit(chan, 1, reference)
    case.words = model.run(stimulus)
    case.counts = model.counter_values()

    index_of = stimulus_index(origin)
    listed = sorted(((index_of[(c.chan, end)], c, symbols) for c in channels
                     for end, symbols in c.packets()), key=lambda entry: entry[0])
    case.files["packets.hex"] = [f"{c.chan << 24 | index:08x}" for index, c, _ in listed]
    lines = []
    for _, channel, symbols in listed:
        check(len(symbols) <= 80, f"{name}: channel {channel.chan} sends more than 80 symbols")
        value = sum(symbol << (3 * k) for k, symbol in enumerate(symbols))
        lines.append(f"{int(channel.clean()) << 255 | value:064x}")
    case.files["symbols.hex"] = lines
    case.note("packets.hex lists each channel's packet by the stimulus line of the channel sample "
              "nearest to the end of its access code, as in the offsets case. symbols.hex has one "
              "line for each of them: bit 255 is 1 for a clean signal (no noise, no DC), and bits "
              "3k + 2 to 3k hold symbol k of the packet, the bit sent for GFSK or the phase step "
              "for differential 8-PSK.")

    rows = ["", "chan  word              offset_kHz  amplitude  instant  noise  modulation  length"]
    for channel in sorted(channels, key=lambda c: c.chan):
        rows.append(f"{channel.chan:4d}  {channel.sync_word:016x}  {channel.offset_hz / 1e3:10.1f}  "
                    f"{channel.amplitude:9.0f}  {channel.instant:7.3f}  {channel.noise:5.1f}  "
                    f"{channel.modulation:10d}  {channel.max_len:6d}")
    case.description += rows
    if num_bins == NUM_BINS:
        case.description += summary(case, channels, origin)
    return case


def bin_points(num_bins):
    """Carrier offsets of the bin centres and edges, in units of 20 kHz."""
    return list(range(-num_bins, num_bins + 1))


def case_sync_timing():
    rng = random.Random(0x5E51A00A)
    nrng = np.random.default_rng(10)
    channels = []

    def add(word, instant, offset_hz, amplitude):
        channels.append(TimedChannel(len(channels), rng, nrng, word, instant, offset_hz, amplitude,
                                     random_bits(rng, 8), silence=rng.randint(0, 2)))

    # Words that synced early or not at all. Whether they do depends on the random symbols ahead
    # and on the carrier phase, so each point is sent four times.
    for _ in range(4):
        for instant in (0.0, 0.5, 0.75, 0.875):
            add(bluetooth_sync_word(0x10083D), instant, 40.0e3, 233.0)
        for instant in (0.25, 0.75):
            add(bluetooth_sync_word(0x6BF933), instant, 0.0, 200.0)
        for instant in (0.0, 0.25, 0.5, 0.75):
            add(bluetooth_sync_word(0x610E52), instant, -20.0e3, 233.0)
    reported = len(channels)

    # Other Bluetooth and random words at every bin centre and edge
    points = bin_points(NUM_BINS)
    while len(channels) < NUM_CHANNELS:
        position = len(channels) - reported
        word = bluetooth_sync_word(rng.getrandbits(24)) if position % 2 == 0 else rng.getrandbits(64)
        amplitude = STRONG_AMPLITUDE if position // 2 % 2 == 0 else WEAK_AMPLITUDE
        add(word, rng.random(), points[position % len(points)] * 20.0e3, amplitude)

    return timed_case("sync_timing", f"All 80 channels, gap 2, 160 cycles a frame, GFSK with h 0.32 "
                      f"and BT 0.5, no noise and no DC. Each channel is silent for 0 to 2 symbols, "
                      f"then sends 4 random symbols, its sync word and 8 random symbols (max_len 8), "
                      f"sampled at the instant listed below, in samples after the symbol "
                      f"boundaries. Channels 0 to {reported - 1} carry the Bluetooth sync words of "
                      f"LAPs 0x10083d (+40 kHz, amplitude 233), 0x6bf933 (0 kHz, amplitude 200) and "
                      f"0x610e52 (-20 kHz, amplitude 233), each point four times. The others "
                      f"alternate between the sync word of a random LAP and a random 64-bit "
                      f"word, at every bin centre and edge for NUM_BINS = {NUM_BINS} in turn, at "
                      f"amplitudes {STRONG_AMPLITUDE:.0f} and {WEAK_AMPLITUDE:.0f}, and at random "
                      f"instants.", channels)


def case_sync_timing_bins7():
    rng = random.Random(0x5E51A00B)
    nrng = np.random.default_rng(11)
    channels = []
    for _ in range(2):
        for amplitude in (120.0, 233.0):
            for instant in (0.0, 0.25, 0.5, 0.75):
                channels.append(TimedChannel(2 * len(channels), rng, nrng,
                                             bluetooth_sync_word(0x610E52), instant, 0.0, amplitude,
                                             random_bits(rng, 8), silence=rng.randint(0, 2)))
    points = bin_points(7)
    while len(channels) < 32:
        position = len(channels) - 16
        channels.append(TimedChannel(2 * len(channels), rng, nrng,
                                     bluetooth_sync_word(rng.getrandbits(24)), rng.random(),
                                     points[position % len(points)] * 20.0e3, STRONG_AMPLITUDE,
                                     random_bits(rng, 8), silence=rng.randint(0, 2)))
    return timed_case("sync_timing_bins7", "For NUM_BINS = 7. 32 channels (0, 2, 4 to 62), gap 2, "
                      "so 64 cycles a frame, GFSK with h 0.32 and BT 0.5, no noise and no DC. Each "
                      "channel is silent for 0 to 2 symbols, then sends 4 random symbols, its sync "
                      "word and 8 random symbols (max_len 8). Channels 0 to 30 carry the Bluetooth "
                      "sync word of LAP 0x610e52 at 0 kHz (a bin centre), at amplitudes 120 and 233 "
                      "and instants 0, 0.25, 0.5 and 0.75 sample after the symbol boundaries, each "
                      "point twice. Channels 32 to 62 carry the sync words of random LAPs at the bin "
                      "centres and edges for seven bins, amplitude 233, at random instants.",
                      channels, num_bins=7)


def case_symbol_timing():
    rng = random.Random(0x5E51A00C)
    nrng = np.random.default_rng(12)
    length = 40
    channels = []

    def add(instant, offset_hz, amplitude, modulation, noise, dc_limit):
        payload = random_bits(rng, length) if modulation == 0 else ()
        steps = [rng.randrange(8) for _ in range(length)] if modulation else ()
        channels.append(TimedChannel(len(channels), rng, nrng, rng.getrandbits(64), instant,
                                     offset_hz, amplitude, payload, steps, modulation, noise,
                                     dc_limit, silence=rng.randint(0, 2)))

    for _ in range(8):
        add(0.31, -60.0e3, 200.0, 0, NOISE, 0.0)
    for modulation in (0, 1):
        for _ in range(24):
            add(rng.random(), 0.9 * rng.uniform(-COVERED_HZ, COVERED_HZ), AMPLITUDE, modulation,
                NOISE, DC_LIMIT)
    centres = bin_points(NUM_BINS)[1::2]
    for position in range(24):
        add(rng.random(), centres[position % len(centres)] * 20.0e3, 285.0, 1, 0.0, 0.0)

    return timed_case("symbol_timing", f"All 80 channels, gap 2, 160 cycles a frame, packets of "
                      f"{length} symbols after the sync word (max_len {length}). Each channel is "
                      f"silent for 0 to 2 symbols and sends 4 random GFSK symbols before its random "
                      f"sync word. Channels 0 to 7: GFSK at -60 kHz (a bin centre), amplitude 200, "
                      f"noise sigma {NOISE:.0f}, no DC, sampled 0.31 sample after the symbol "
                      f"boundaries. Channels 8 to 31: GFSK, and channels 32 to 55: differential "
                      f"8-PSK, both at amplitude 200, random offsets within "
                      f"{0.9 * COVERED_HZ / 1e3:.0f} kHz, noise sigma {NOISE:.0f}, DC up to "
                      f"{DC_LIMIT:.0f} and random sampling instants. Channels 56 to 79: clean "
                      f"differential 8-PSK at the bin centres, amplitude 285, random instants.",
                      channels)


def train_rows(case, channels, origin):
    """Each listed packet of a train case with its channel's conditions, and the packet on the link
    whose last sync word is nearest to the end of its access code in the model's words."""
    found, _ = packets(case, origin)
    lines = ["", "Listed packets. Seed and number give the packet as TrainChannel builds it. First "
             "and last sync are those of the packet on the link whose last sync word is nearest to "
             "the end of the access code, in channel samples from it; other gives the first and "
             "last sync word of any further packet within 64 symbols of it.", "",
             "chan  seed  number  LAP     offset_kHz  amplitude  instant  dc_i   dc_q   modulation  "
             "length  first_sync  restarts  last_sync  other"]
    for channel in channels:
        for number, end in enumerate(channel.ends, channel.first):
            near = [p for p in found.get(channel.chan, []) if -256 < p.sample - end < 256]
            best = min(near, key=lambda p: abs(p.sample - end)) if near else None
            other = " ".join(f"{p.first - end}/{p.sample - end}" for p in near if p is not best)
            timing = (f"{best.first - end:10d}  {best.restarts:8d}  {best.sample - end:9d}" if best
                      else f"{'no sync':>10}  {'-':>8}  {'-':>9}")
            lines.append(f"{channel.chan:4d}  {channel.seed:4d}  {number:6d}  {channel.lap:06x}  "
                         f"{channel.offset_hz / 1e3:10.1f}  {channel.amplitude:9.0f}  "
                         f"{channel.instant:7.3f}  {channel.dc[0]:5.1f}  {channel.dc[1]:5.1f}  "
                         f"{channel.modulation:10d}  {channel.max_len:6d}  {timing}  {other or '-'}")
    return lines


def case_short_packets(name="short_packets", num_bins=NUM_BINS, copies=1):
    rng = random.Random(0x5E51A00D if num_bins == NUM_BINS else 0x5E51A00E)
    nrng = np.random.default_rng(13 if num_bins == NUM_BINS else 14)
    word = bluetooth_sync_word(0x5E9984)
    channels = []
    for length in (1, 10):
        for amplitude in (WEAK_AMPLITUDE, 120.0, AMPLITUDE):
            for instant in (0.0, 0.25, 0.5, 0.75):
                for _ in range(copies):
                    channels.append(TimedChannel(len(channels), rng, nrng, word, instant, -20.0e3,
                                                 amplitude, random_bits(rng, length),
                                                 silence=rng.randint(70, 72)))
    count = len(channels)
    copy_note = "" if copies == 1 else f", each point {copies} times with its own random symbols and carrier phase"
    return timed_case(name, f"For NUM_BINS = {num_bins}. {count} channels (0 to {count - 1}), gap 2, "
                      f"{2 * count} cycles a frame, GFSK with h 0.32 and BT 0.5, no noise and no DC. "
                      f"Each channel is silent for 70 to 72 symbols, then sends 4 random symbols, the "
                      f"Bluetooth sync word of LAP 0x5e9984 at -20 kHz and a packet of 1 symbol "
                      f"(channels 0 to {count // 2 - 1}) or 10 symbols (channels {count // 2} to "
                      f"{count - 1}), at port amplitudes 58, 120 and 200 and instants 0, 0.25, 0.5 "
                      f"and 0.75 sample after the symbol boundaries{copy_note}. The silence lets the "
                      f"first sync word come on a shoulder of the correlation well ahead of the peak, "
                      f"and the packet ends before the peak arrives.",
                      channels, num_bins=num_bins)


def case_short_packets_bins7():
    return case_short_packets("short_packets_bins7", 7, copies=2)


def case_restart_dc_fit():
    rng = random.Random(0x5E51A00F)
    nrng = np.random.default_rng(15)
    length = 40
    channels = []
    for lap in (0x5E9984, 0x9E8B33):
        for step in range(8):
            steps = [rng.randrange(8) for _ in range(length)]
            channels.append(TimedChannel(len(channels), rng, nrng, bluetooth_sync_word(lap), step / 8,
                                         -20.0e3, AMPLITUDE, psk_symbols=steps, modulation=1,
                                         noise=NOISE, silence=rng.randint(70, 80)))
    return timed_case("restart_dc_fit", f"16 channels (0 to 15), gap 2, 32 cycles a frame. Each "
                      f"channel sends 70 to 80 symbols of noise (sigma {NOISE:.0f}, no DC), 4 random "
                      f"GFSK symbols, a Bluetooth sync word and {length} differential 8-PSK steps "
                      f"(ideal phase steps, max_len {length}) at -20 kHz, a bin centre, and port "
                      f"amplitude {AMPLITUDE:.0f}, with noise throughout. Channels 0 to 7 carry LAP "
                      f"0x5e9984, which syncs on a shoulder about 74 samples ahead of the end of the "
                      f"access code, so its last restart comes late in the peak search and the DC fit "
                      f"there sets the estimate for the payload. Channels 8 to 15 carry LAP 0x9e8b33, "
                      f"which syncs near the peak. The instants are 0 to 0.875 sample after the "
                      f"symbol boundaries in steps of 0.125.", channels)


# Test-level packets that the model of the design with a 192-sample peak search restarted on their
# payload, as (seed, packet number, packet length) of TrainChannel. Each is sent alone after its
# 70 to 80 symbols of noise.
PAYLOAD_RESTARTS = ((1018, 1, 40), (1018, 3, 40), (1394, 2, 40), (1394, 7, 40), (8111, 7, 35),
                    (8155, 6, 26), (8171, 1, 38), (9239, 2, 20), (9296, 0, 39), (9948, 4, 39),
                    (10364, 6, 33), (10602, 2, 37))


def case_payload_restarts():
    channels = [TrainChannel(2 * position, seed, number, 1, length)
                for position, (seed, number, length) in enumerate(PAYLOAD_RESTARTS)]
    for channel in channels:
        channel.pad(max(len(c.samples) for c in channels))
    description = (f"{len(channels)} channels (0, 2 to {2 * len(channels) - 2}), one sample every "
                   f"{math.ceil(32 / len(channels))} cycles. Each sends one test-level packet as "
                   f"TrainChannel builds it: 70 to 80 symbols of noise (sigma {NOISE:.0f}), 4 "
                   f"random symbols, the Bluetooth sync word of a random LAP and a payload of GFSK "
                   f"bits or differential 8-PSK steps, with noise throughout, DC up to "
                   f"{DC_LIMIT:.0f} per part, at a bin centre or edge and at port amplitude 58, 200 "
                   f"or 233. They were found by running test-level trains through the model of the "
                   f"design whose peak search lasted 192 samples after the first sync word. There "
                   f"each of them restarted on its payload, 58 to 160 samples after the end of the "
                   f"access code, and the link controller took that restart as the packet's timing.")
    return timed_case("payload_restarts", description, channels, summary=train_rows)


# Trains in which that model synced far ahead of a word and kept the packet off its peak, as
# (seed, number of the packet that failed, packet length). The packet before it is sent as well,
# since the state that it leaves decides where the channel syncs.
NOISE_SYNCS = ((8029, 7, 40), (8131, 8, 38), (9066, 7, 26), (9296, 2, 39), (9296, 8, 39),
               (10251, 3, 40))


def case_noise_syncs():
    channels = [TrainChannel(2 * position, seed, number - 1, 2, length)
                for position, (seed, number, length) in enumerate(NOISE_SYNCS)]
    for channel in channels:
        channel.pad(max(len(c.samples) for c in channels))
    description = (f"{len(channels)} channels (0, 2 to {2 * len(channels) - 2}), one sample every "
                   f"{math.ceil(32 / len(channels))} cycles. Each sends two test-level packets as "
                   f"TrainChannel builds them, each after 70 to 80 symbols of noise (sigma "
                   f"{NOISE:.0f}), with 4 random symbols, the Bluetooth sync word of the channel's "
                   f"LAP and a payload, with noise throughout, DC up to {DC_LIMIT:.0f} per part, at "
                   f"a bin centre or edge and at port amplitude 58, 200 or 233. They were found by "
                   f"running test-level trains with packet lengths of 20 to 40 through the model of "
                   f"the design whose peak search lasted 192 samples after the first sync word. "
                   f"There the second packet of each train synced 166 to 256 samples before the end "
                   f"of its access code, on noise and the first symbols of the word, and had no "
                   f"packet on the link with its last sync word within 3 samples of that end.")
    return timed_case("noise_syncs", description, channels, summary=train_rows)


# Packets after other signal

class SceneChannel:
    """Bursts of one transmitter on one channel, with one carrier offset, DC, port amplitude and
    sampling instant, after 70 to 80 symbols of noise (or silence, without noise and DC). Every
    burst has its own carrier phase. The bursts of send() are listed packets, those of
    send_other() are other signal ahead of them."""

    def __init__(self, chan, seed, lap, offset_hz, amplitude, instant, dc=(0.0, 0.0), noise=NOISE,
                 modulation=0, length=40):
        self.chan = chan
        self.seed = seed
        self.rng = random.Random(seed)
        self.lap = lap
        self.sync_word = bluetooth_sync_word(lap)
        self.offset_hz = offset_hz
        self.amplitude = amplitude
        self.instant = instant
        self.dc = dc
        self.noise = noise
        self.modulation = modulation
        self.max_len = length
        self.reference = reference_word(self.sync_word, DEFAULT_THRESHOLD, length, modulation)
        self.time = float(self.rng.randint(70, 80))
        self.bursts = []
        self.ends = []
        self.symbols = []
        self.samples = []

    def send(self, prefix_symbols=4):
        """A packet of the channel: random GFSK bits, the sync word and max_len symbols."""
        sent = [self.rng.randrange(8) if self.modulation else self.rng.getrandbits(1)
                for _ in range(self.max_len)]
        burst = Burst(random_bits(self.rng, prefix_symbols), self.sync_word,
                      () if self.modulation else sent, sent if self.modulation else ())
        # floor(x + 0.5), so that a sample half a sample after the end counts as the nearest
        self.ends.append(math.floor(4 * (self.time + burst.sync_end) - self.instant + 0.5))
        self.symbols.append(sent)
        self._place(burst)

    def send_other(self, payload_symbols):
        """A GFSK packet of the same sync word that is not listed."""
        self._place(Burst(random_bits(self.rng, 4), self.sync_word,
                          random_bits(self.rng, payload_symbols)))

    def pause(self, symbols):
        self.time += symbols

    def _place(self, burst):
        self.bursts.append((self.time, burst, self.rng.uniform(0.0, 2.0 * math.pi)))
        self.time += burst.length()

    def build(self, num_samples):
        """Port samples to 20 symbols after the last burst, then noise and DC up to num_samples
        from a stream of their own, so that the samples of a scene do not depend on the case."""
        count = self.length()
        times = sample_times(count, 0, self.instant / 4)
        phases = np.zeros(count)
        gates = []
        for start, burst, carrier_phase in self.bursts:
            inside = (times >= start) & (times < start + burst.length())
            phases[inside] = [burst.phase(t - start) + carrier_phase for t in times[inside]]
            gates.append((start, start + burst.length()))
        nrng = np.random.default_rng([self.seed, self.lap])
        self.samples = to_port(phases, times, nrng, offset_hz=self.offset_hz, dc=self.dc,
                               amplitude=self.amplitude, noise=self.noise, gates=gates)
        if num_samples > count:
            nrng = np.random.default_rng([self.seed, self.lap, count])
            self.samples += to_port(np.zeros(num_samples - count), sample_times(num_samples - count),
                                    nrng, dc=self.dc, noise=self.noise, gates=[])

    def length(self):
        return math.ceil(4 * (self.time + 20))

    def clean(self):
        return self.noise == 0.0 and self.dc == (0.0, 0.0)

    def packets(self):
        return list(zip(self.ends, self.symbols))


# Scenes of the fault cases, by seed

def silence_train(chan, seed, lap, offset_hz, amplitude):
    """Nine packets of length 20 after silence, each 10 symbols of silence after the one before
    and sampled 1/8 sample earlier."""
    channel = SceneChannel(chan, seed, lap, offset_hz, amplitude, 0.0, noise=0.0, length=20)
    for _ in range(9):
        channel.send()
        channel.pause(10 + 1 / 32)
    return channel


def bits_ahead(chan, seed, lap, offset_hz, amplitude, instant, dc, modulation=0):
    """One packet with 80 random GFSK bits of the same transmitter straight ahead of its 4."""
    channel = SceneChannel(chan, seed, lap, offset_hz, amplitude, instant, dc=dc,
                           modulation=modulation)
    channel.send(prefix_symbols=84)
    return channel


def after_noise(chan, seed, lap, offset_hz, amplitude, instant, dc, modulation=0):
    channel = SceneChannel(chan, seed, lap, offset_hz, amplitude, instant, dc=dc,
                           modulation=modulation)
    channel.send()
    return channel


def after_packet(chan, seed, lap, offset_hz, amplitude, instant, dc, modulation=0):
    """A packet 10 to 20 symbols after the end of a GFSK packet of the same sync word with 44
    random symbols."""
    channel = SceneChannel(chan, seed, lap, offset_hz, amplitude, instant, dc=dc,
                           modulation=modulation)
    channel.send_other(44)
    channel.pause(channel.rng.randint(10, 20))
    channel.send()
    return channel


def build_scene(channels):
    longest = max(c.length() for c in channels)
    for channel in channels:
        channel.build(longest)


# A listed packet after other signal must have its last sync word within 2 samples of the end of
# its access code, so its first symbol word comes 2 to 6 samples after that end. A timing move
# makes a symbol 3 or 5 samples long.
SCENE_SYNC_LIMIT = 2
SCENE_FIRST_SYMBOL = (2, 6)
SCENE_SYMBOL_SAMPLES = (3, 5)


def scene_outcomes(case, channels, origin):
    """Each listed packet as the link controller receives it, as (channel, end, outcome, last
    sync, first sync, wrong decisions, decisions), with the syncs counted from the end of the
    access code. The packet on the link is the one whose last sync word is nearest to that end.
    The outcome is "lost" when it is more than SCENE_SYNC_LIMIT from the end and no packet started
    within the access code, "mistimed" when it is that far off or its symbols are out of place,
    and "ok" otherwise."""
    found, _ = packets(case, origin)
    outcomes = []
    for channel in channels:
        for end, sent in channel.packets():
            near = [p for p in found.get(channel.chan, []) if abs(p.sample - end) < 4 * 64]
            best = min(near, key=lambda p: abs(p.sample - end)) if near else None
            if best is None or abs(best.sample - end) > SCENE_SYNC_LIMIT:
                started = [p for p in found.get(channel.chan, [])
                           if end - 4 * 64 < p.first <= end + SCENE_SYNC_LIMIT]
                outcomes.append((channel.chan, end, "mistimed" if started else "lost",
                                 best.sample - end if best else None,
                                 best.first - end if best else None, 0, 0))
                continue
            samples = [sample - end for sample, _ in best.symbols]
            in_place = (len(samples) == channel.max_len
                        and SCENE_FIRST_SYMBOL[0] <= samples[0] <= SCENE_FIRST_SYMBOL[1]
                        and all(SCENE_SYMBOL_SAMPLES[0] <= b - a <= SCENE_SYMBOL_SAMPLES[1]
                                for a, b in zip(samples, samples[1:]))
                        and [w["index"] for _, w in best.symbols] == [n & 15 for n in range(len(samples))])
            wrong = sum(1 for (_, word), symbol in zip(best.symbols, sent)
                        if word["decision"] != symbol)
            outcomes.append((channel.chan, end, "ok" if in_place else "mistimed",
                             best.sample - end, best.first - end, wrong, len(best.symbols)))
    return outcomes


def scene_rows(case, channels, origin):
    lines = ["", "Listed packets. Seed gives the channel as the case builds it. First and last sync "
             "are those of the packet on the link whose last sync word is nearest to the end, in channel samples "
             "from it. Wrong counts the decisions that differ from the symbols sent.", "",
             "chan  seed  LAP     offset_kHz  amplitude  instant  dc_i   dc_q   modulation  length  "
             "outcome   first_sync  last_sync  wrong"]
    by_chan = {c.chan: c for c in channels}
    for chan, end, outcome, last, first, wrong, decided in scene_outcomes(case, channels, origin):
        channel = by_chan[chan]
        timing = (f"{first:10d}  {last:9d}" if last is not None else f"{'-':>10}  {'-':>9}")
        lines.append(f"{chan:4d}  {channel.seed:4d}  {channel.lap:06x}  "
                     f"{channel.offset_hz / 1e3:10.1f}  {channel.amplitude:9.0f}  "
                     f"{channel.instant:7.3f}  {channel.dc[0]:5.1f}  {channel.dc[1]:5.1f}  "
                     f"{channel.modulation:10d}  {channel.max_len:6d}  {outcome:8}  {timing}  "
                     f"{wrong:2d} of {decided}")
    return lines


def scene_case(name, description, channels, psk_packet_limit=None, psk_share_per_mille=None):
    """A timing case of scene channels, held to the rules of the testbench's check of packets
    after other signal."""
    build_scene(channels)
    case = timed_case(name, description, channels, summary=scene_rows)
    _, origin = timed_frames(channels)
    outcomes = scene_outcomes(case, channels, origin)
    for chan, end, outcome, last, first, wrong, decided in outcomes:
        check(outcome == "ok", f"{name}: channel {chan}, access code ending at sample {end}: "
              f"{outcome}, first sync {first}, last sync {last}")
        check(psk_packet_limit is None or wrong <= psk_packet_limit,
              f"{name}: channel {chan}, access code ending at sample {end}: {wrong} of {decided} "
              f"decisions wrong, over {psk_packet_limit}")
    wrong = sum(outcome[5] for outcome in outcomes)
    decided = sum(outcome[6] for outcome in outcomes)
    check(psk_share_per_mille is None or wrong * 1000 <= psk_share_per_mille * decided,
          f"{name}: {wrong} of {decided} decisions wrong, over {psk_share_per_mille} per mille")
    case.note(f"Every listed packet has its last sync word within {SCENE_SYNC_LIMIT} samples of "
              f"the end of its access code and every symbol in place. {wrong} of {decided} "
              "decisions differ from the symbols sent.")
    return case


# Seeds of the fault cases, counted from 0. The far crossings are the first eight trains and the
# first eight packets at which the bit-true model of release 1.4 kept a last sync word far ahead of
# the access code. The DC fit cases take the first four seeds of each scene and those of the first
# 120 at which release 1.4 synced far ahead or left more than 30 of 40 decisions wrong. The late
# restarts are the first 16 packets that release 1.4 restarted 17 or more samples after the first
# sync word.
FAR_CROSSING_TRAINS = (12, 13, 21, 27, 29, 47, 51, 59)
FAR_CROSSING_BITS = (3, 55, 160, 216, 253, 267, 291, 308)
DC_AFTER_BITS = (0, 1, 2, 3, 46, 117)
DC_AFTER_PACKET = (0, 1, 2, 3, 5, 82, 95)
LATE_RESTARTS = (64, 69, 85, 146, 167, 220, 256, 290, 327, 329, 365, 380, 394, 459, 478, 495)

# Wrong 8-PSK decisions allowed after other signal, at port amplitude 200
FIT_LOST_DECISIONS = 20
LATE_RESTART_PER_MILLE = 40


def case_far_crossing():
    channels = [silence_train(position, seed, 0x10083D, 40.0e3, STRONG_AMPLITUDE)
                for position, seed in enumerate(FAR_CROSSING_TRAINS)]
    channels += [bits_ahead(len(FAR_CROSSING_TRAINS) + position, seed, 0x2D1676, 20.0e3,
                            WEAK_AMPLITUDE, 0.81, (25.0, 21.0))
                 for position, seed in enumerate(FAR_CROSSING_BITS)]
    description = (f"Far crossings. {len(channels)} channels, gap 2, 32 cycles a frame, GFSK with h "
                   f"0.32 and BT 0.5, NUM_BINS = {NUM_BINS}. Channels 0 to 7 send trains of nine "
                   f"packets of LAP 0x10083d at +40 kHz and port amplitude {STRONG_AMPLITUDE:.0f} "
                   "without noise or DC, each with 4 random symbols ahead of the sync word and 20 "
                   "after it (max_len 20), 10 symbols of silence apart. The first is sampled at the "
                   "symbol boundaries and each later one 1/8 sample earlier. Channels 8 to 15 send "
                   f"one packet of LAP 0x2d1676 at +20 kHz, amplitude {WEAK_AMPLITUDE:.0f}, DC (25, "
                   f"21), noise sigma {NOISE:.0f}, sampled 0.81 sample after the boundaries, with "
                   "80 random GFSK bits of the same transmitter straight ahead of its 4 and a "
                   "payload of 40 bits, after 70 to 80 symbols of noise. Release 1.4 kept the last "
                   "sync word 110 to 130 samples before the end of the access code on the trains, "
                   "and 122 to 212 samples before it after the bits, where it also lost one access "
                   "code to a packet that started on the bits.")
    return scene_case("far_crossing", description, channels)


def case_chained_restarts():
    channels = [silence_train(position, position, 0x5E9984, -20.0e3, WEAK_AMPLITUDE)
                for position in range(16)]
    description = (f"Chained restarts. 16 channels, gap 2, 32 cycles a frame, NUM_BINS = {NUM_BINS}. "
                   "Each sends a train of nine packets of LAP 0x5e9984 at -20 kHz and port amplitude "
                   f"{WEAK_AMPLITUDE:.0f} without noise or DC, each with 4 random symbols ahead of "
                   "the sync word and 20 after it (max_len 20), 10 symbols of silence apart, the "
                   "first sampled at the symbol boundaries and each later one 1/8 sample earlier. "
                   "The word syncs on a shoulder about 75 samples ahead of its peak. Release 1.4 "
                   "kept the last sync word on the shoulder for most packets, and others lay 124 to "
                   "205 samples early or 3 to 74 samples late, behind false packets and chains of "
                   "restarts that started on the packets ahead.")
    return scene_case("chained_restarts", description, channels)


def case_early_settle():
    channels = [after_noise(seed, seed, 0xC6FDAA, 60.0e3, WEAK_AMPLITUDE, 0.83, (-30.0, 2.0))
                for seed in range(16)]
    description = (f"Early settle. 16 channels, gap 2, 32 cycles a frame, NUM_BINS = {NUM_BINS}. "
                   "Each sends one packet of LAP 0xc6fdaa at +60 kHz, port amplitude "
                   f"{WEAK_AMPLITUDE:.0f}, DC (-30, 2), noise sigma {NOISE:.0f}, sampled 0.83 "
                   "sample after the symbol boundaries, after 70 to 80 symbols of noise, with 4 "
                   "random symbols ahead of the sync word and 40 GFSK bits after it (max_len 40).")
    return scene_case("early_settle", description, channels)


def case_dc_after_signal():
    channels = [bits_ahead(position, seed, 0x88C967, 40.0e3, AMPLITUDE, 0.42, (-35.0, 8.0), 1)
                for position, seed in enumerate(DC_AFTER_BITS)]
    channels += [after_packet(len(DC_AFTER_BITS) + position, seed, 0x88C967, 40.0e3, AMPLITUDE,
                              0.42, (-35.0, 8.0), 1)
                 for position, seed in enumerate(DC_AFTER_PACKET)]
    last = len(channels) - 1
    description = (f"DC fit after other signal. {len(channels)} channels, gap 3, 39 cycles a frame, "
                   f"NUM_BINS = {NUM_BINS}. Every channel carries LAP 0x88c967 at +40 kHz (a bin "
                   f"edge), port amplitude {AMPLITUDE:.0f}, DC (-35, 8), noise sigma {NOISE:.0f}, "
                   "sampled 0.42 sample after the symbol boundaries, and a packet of 40 differential "
                   "8-PSK steps (max_len 40) after 70 to 80 symbols of noise. On channels 0 to "
                   f"{len(DC_AFTER_BITS) - 1} the packet has 80 random GFSK bits of the same "
                   f"transmitter straight ahead of its 4. On channels {len(DC_AFTER_BITS)} to {last} "
                   "it comes 10 to 20 symbols after the end of a GFSK packet of the same sync word "
                   "with 44 random symbols, which is not listed. No packet may have more than "
                   f"{FIT_LOST_DECISIONS} of its 40 decisions wrong.")
    return scene_case("dc_after_signal", description, channels, psk_packet_limit=FIT_LOST_DECISIONS)


def case_late_restart_dc():
    channels = [bits_ahead(position, seed, 0xCD8D25, 0.0, AMPLITUDE, 0.12, (2.0, 3.0), 1)
                for position, seed in enumerate(LATE_RESTARTS)]
    description = (f"Late restart DC. 16 channels, gap 2, 32 cycles a frame, NUM_BINS = {NUM_BINS}. "
                   f"Each sends one packet of LAP 0xcd8d25 at 0 kHz (a bin edge), port amplitude "
                   f"{AMPLITUDE:.0f}, DC (2, 3), noise sigma {NOISE:.0f}, sampled 0.12 sample after "
                   "the symbol boundaries, after 70 to 80 symbols of noise, with 80 random GFSK "
                   "bits of the same transmitter straight ahead of its 4 and 40 differential 8-PSK "
                   "steps after the sync word (max_len 40). Release 1.4 restarted each of them 26 to "
                   "55 samples after its first sync word and kept the DC step of that sync. At most "
                   f"{LATE_RESTART_PER_MILLE / 10:.1f} % of the decisions of the case may be wrong.")
    return scene_case("late_restart_dc", description, channels,
                      psk_share_per_mille=LATE_RESTART_PER_MILLE)


CASES = {
    "workload": case_workload,
    "order2": case_order2,
    "offsets": case_offsets,
    "d8psk": case_d8psk,
    "d8psk_edge": case_d8psk_edge,
    "errors": case_errors,
    "commit": case_commit,
    "kill": case_kill,
    "sync_timing": case_sync_timing,
    "sync_timing_bins7": case_sync_timing_bins7,
    "symbol_timing": case_symbol_timing,
    "short_packets": case_short_packets,
    "short_packets_bins7": case_short_packets_bins7,
    "restart_dc_fit": case_restart_dc_fit,
    "payload_restarts": case_payload_restarts,
    "noise_syncs": case_noise_syncs,
    "far_crossing": case_far_crossing,
    "chained_restarts": case_chained_restarts,
    "early_settle": case_early_settle,
    "dc_after_signal": case_dc_after_signal,
    "late_restart_dc": case_late_restart_dc,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=CASES_DIR)
    parser.add_argument("--loop-rule", choices=LOOP_RULES, default="pull_in",
                        help="carrier loop rule of the revision (default: pull_in)")
    args = parser.parse_args()

    global loop_rule
    loop_rule = args.loop_rule

    for name in args.names or CASES:
        if name not in CASES:
            parser.error(f"unknown case {name}")
        case = CASES[name]()
        case.write(args.out)
        print(f"{name}: {len(case.stimulus)} samples, {len(case.words)} words, counts {case.counts}")


if __name__ == "__main__":
    main()
