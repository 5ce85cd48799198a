#!/usr/bin/env python3
"""Sync metric and sync timing of Bluetooth sync words over carrier offset, sampling instant and
level, and the default ratio and floor that follow."""

import argparse
import math
import os
import pickle
import random
import sys
import time
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from demod_model import (NEWEST_SHIFT, NUM_BINS, OLDEST_SHIFT, Correlator, Demodulator,  # noqa: E402
                         bin_units, covered_hz, decode_word, magnitude, segment_magnitude,
                         signal_level, symbol_iq)
from reference import (DEFAULT_RATIO, DEFAULT_THRESHOLD, reference_word,  # noqa: E402
                       sync_phase_indices)
from sync_word import bluetooth_sync_word  # noqa: E402
from waveform import Burst, sample_times, to_port  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(REPOSITORY, "doc", "generated", "sync_sweep.rst")

ALL_BINS = (3, 4, 5, 6, 7)
OFFSET_WORDS = 32
RATIO_WORDS = 128
MARGIN_WORDS = 32
# LAPs of the model's tests: the general inquiry access code and words with far shoulders, late
# peaks or payload that once restarted the packet
TEST_LAPS = (0x9E8B33, 0x10083D, 0x6BF933, 0x610E52, 0x5E9984, 0xD76D43, 0x87B0B1, 0x79EAA7,
             0xF3FAA8, 0x253D9E)
# Time of the sample nearest to each symbol boundary, in channel samples after the boundary
INSTANTS = (-0.5, -0.25, 0.0, 0.25)
CARRIER_PHASES = 2
PREFIX_SYMBOLS = 4
STEP_HZ = 5.0e3
NEVER = 0xFFFF
TEST_NOISE = 4.0
TEST_DC = 40.0
NOMINAL = 200.0
WEAK = 58.0
STRONG = 233.0
LEVELS = (WEAK, NOMINAL, STRONG)
NEAR = range(-3, 2)
PROFILE = range(-12, 2)
IMPAIRED_RUNS = 2
FLOOR_SAMPLES_PER_RUN = 1200
NOISE_RUNS = 12
DATA_RUNS = 32
FOREIGN_PACKETS = 240
SILENCE_SYMBOLS = 70
WINDOW_SAMPLES = 4 * 64

# Trains of packets on one channel, with noise between them
TRAINS = 400
TRAIN_PACKETS = 4
GAP_SYMBOLS = (70, 80)
TRAIN_TAIL_SYMBOLS = 40
LENGTHS = (1, 10, 20, 40)
MATCH_SAMPLES = 64

# Short packets after silence, without noise
SHORT_LAP = 0x5E9984
SHORT_OFFSET = -20.0e3
SHORT_LENGTHS = (1, 10)
SHORT_INSTANTS = 8
SHORT_PHASES = 3
SHORT_LEAD_SYMBOLS = 64


def run_model(num_bins, reference, samples, all_metrics=False):
    model = Demodulator(num_bins)
    model.commit(0, 1, reference)
    model.trace = []
    model.trace_all_metrics = all_metrics
    words = model.run([(160, 0, i, q) for i, q in samples])
    return model.trace, words


def correlation_ratio(metric, energy):
    return 32.0 * metric / max(math.isqrt(energy), 1)


def ratio_of(entry):
    return correlation_ratio(entry["metric"], entry["energy"])


def window_of(trace, sample):
    """The window of a sample. The stream holds one channel, so it is every fourth symbol back."""
    return [trace[sample - 4 * k]["symbol"] for k in range(64)]


def magnitude_sum(trace, sample):
    """Window energy as a plain sum of magnitudes, for the comparison with that rule."""
    return sum(magnitude(*symbol_iq(s)) for s in window_of(trace, sample))


def old_ratio(trace, sample):
    return 256.0 * trace[sample]["metric"] / max(magnitude_sum(trace, sample), 1)


def end_segments(trace, sample, bin_refs):
    """Magnitudes of the newest and the oldest segment of the best bin."""
    window = window_of(trace, sample)
    refs = bin_refs[trace[sample]["bin"]]
    return segment_magnitude(window, refs, 0), segment_magnitude(window, refs, 7)


def bin_references(num_bins, sync_word):
    return Correlator(num_bins).bin_references(sync_phase_indices(sync_word))


def reaches(metric, energy, ratio_setting=DEFAULT_RATIO, floor=DEFAULT_THRESHOLD):
    return metric >= max(floor, signal_level(ratio_setting, energy))


def syncs_at(metric, energy, newest, oldest, ratio_setting=DEFAULT_RATIO, floor=DEFAULT_THRESHOLD):
    """The sync rule of a searching channel with a full history."""
    return (reaches(metric, energy, ratio_setting, floor) and oldest >= metric >> OLDEST_SHIFT
            and newest >= metric >> NEWEST_SHIFT)


def first_sync_sample(words):
    for sample, word in words:
        if decode_word(word)["kind"] == "sync":
            return sample
    return None


def check_first_sync(values, words):
    """The sync rule above must find the model's own first sync word."""
    ours = next((v[0] for v in values if syncs_at(*v[1:5])), None)
    model = first_sync_sample(words)
    if ours != model:
        raise RuntimeError(f"the sweep's sync rule gives sample {ours}, the model {model}")


# Clean words over carrier offset

def word_setup(seed, lap=None):
    rng = random.Random(seed)
    lap = rng.getrandbits(24) if lap is None else lap
    prefix = [rng.getrandbits(1) for _ in range(PREFIX_SYMBOLS)]
    burst = Burst(prefix, bluetooth_sync_word(lap), [rng.getrandbits(1) for _ in range(8)])
    carrier_phases = [rng.uniform(0.0, 2.0 * math.pi) for _ in range(CARRIER_PHASES)]
    return lap, burst, carrier_phases


def word_phases(burst, instant):
    end = burst.sync_end * 4
    times = sample_times(end + NEAR[-1] + 1, 0, instant / 4.0)
    return end, times, np.array([burst.phase(t) for t in times])


def peak_metric(num_bins, sync_word, end, samples, profile=False):
    """Best metric and its bin over the last symbol, the best ratio there under the design's and
    the plain-sum energy, and the profile of metric, E2 and end segments."""
    trace, _ = run_model(num_bins, reference_word(sync_word, NEVER, 20), samples)
    near = [end + d for d in NEAR]
    best = max((trace[n] for n in near), key=lambda entry: entry["metric"])
    shape = None
    if profile:
        bin_refs = bin_references(num_bins, sync_word)
        shape = {d: (trace[end + d]["metric"], trace[end + d]["energy"],
                     *end_segments(trace, end + d, bin_refs)) for d in PROFILE}
    return (best["metric"], best["bin"], max(ratio_of(trace[n]) for n in near),
            max(old_ratio(trace, n) for n in near), shape)


def impaired_samples(phases, times, nrng, carrier_phase, offset=0.0, amplitude=NOMINAL):
    dc = tuple(nrng.uniform(-TEST_DC, TEST_DC, 2))
    return to_port(phases, times, nrng, offset_hz=offset, dc=dc, noise=TEST_NOISE,
                   amplitude=amplitude, carrier_phase=carrier_phase)


def sweep_word(job):
    """Rows over offset for every instant and carrier phase of one word, its profile at zero offset
    on the symbol boundaries, and, for the margin, its ratio with the test noise and DC at zero
    offset against its clean ratio."""
    num_bins, seed, lap, offsets, margin = job
    lap, burst, carrier_phases = word_setup(seed, lap)
    sync_word = bluetooth_sync_word(lap)
    nrng = np.random.default_rng(seed)
    rows = [[] for _ in offsets]
    impaired = []
    profile = None
    for instant in INSTANTS:
        end, times, phases = word_phases(burst, instant)
        for turn, carrier_phase in enumerate(carrier_phases):
            for column, offset in enumerate(offsets):
                samples = to_port(phases, times, None, offset_hz=offset, carrier_phase=carrier_phase)
                want_profile = offset == 0.0 and instant == 0.0 and turn == 0
                metric, best_bin, ratio, plain, shape = peak_metric(num_bins, sync_word, end, samples,
                                                                    want_profile)
                if want_profile:
                    profile = shape
                others = {NOMINAL: (ratio, plain)}
                for amplitude in (WEAK, STRONG):
                    samples = to_port(phases, times, None, offset_hz=offset,
                                      carrier_phase=carrier_phase, amplitude=amplitude)
                    others[amplitude] = peak_metric(num_bins, sync_word, end, samples)[2:4]
                rows[column].append((metric, best_bin, others, lap, offset))
        if margin:
            samples = to_port(phases, times, None, carrier_phase=carrier_phases[0])
            _, _, ratio, plain, _ = peak_metric(num_bins, sync_word, end, samples)
            for _ in range(IMPAIRED_RUNS):
                samples = impaired_samples(phases, times, nrng, carrier_phases[0])
                noisy = peak_metric(num_bins, sync_word, end, samples)
                impaired.append((noisy[2] / ratio, noisy[3] / plain))
    return rows, impaired, profile


def level_word(job):
    """Matched metric, E2 and ratio of one word at every bin centre and edge, with the test noise
    and DC, at one level."""
    num_bins, seed, amplitude, points = job
    lap, burst, carrier_phases = word_setup(seed)
    sync_word = bluetooth_sync_word(lap)
    nrng = np.random.default_rng(seed + int(amplitude))
    rows = []
    for n, offset in enumerate(points):
        end, times, phases = word_phases(burst, INSTANTS[n % len(INSTANTS)])
        samples = impaired_samples(phases, times, nrng, carrier_phases[0], offset, amplitude)
        trace, _ = run_model(num_bins, reference_word(sync_word, NEVER, 20), samples)
        near = [trace[end + d] for d in NEAR]
        best = max(near, key=lambda entry: entry["metric"])
        rows.append((offset, best["metric"], best["energy"], max(ratio_of(e) for e in near)))
    return rows


# Channels in search that see no packet of their own

def data_run(job):
    """Metric, E2 and end segments of a channel in search that sees random GFSK data, or noise
    alone."""
    num_bins, seed, kind, amplitude = job
    rng = random.Random(seed)
    nrng = np.random.default_rng(seed)
    num_samples = 256 + FLOOR_SAMPLES_PER_RUN
    bits = [rng.getrandbits(1) for _ in range(num_samples // 4 + 8)]
    burst = Burst(bits[:-64], bluetooth_sync_word(rng.getrandbits(24)))
    times = sample_times(num_samples, 0, rng.random() / 4.0)
    if kind == "data":
        phases = np.array([burst.phase(t) for t in times])
        limit = covered_hz(num_bins)
        samples = to_port(phases, times, nrng, offset_hz=rng.uniform(-limit, limit),
                          amplitude=amplitude, noise=TEST_NOISE,
                          carrier_phase=rng.uniform(0.0, 2.0 * math.pi))
    else:
        samples = to_port(np.zeros(num_samples), times, nrng, amplitude=0.0, noise=TEST_NOISE,
                          dc=tuple(nrng.uniform(-TEST_DC, TEST_DC, 2)))
    sync_word = bluetooth_sync_word(rng.getrandbits(24))
    trace, _ = run_model(num_bins, reference_word(sync_word, NEVER, 20), samples)
    bin_refs = bin_references(num_bins, sync_word)
    values = [(n, entry["metric"], entry["energy"], *end_segments(trace, n, bin_refs))
              for n, entry in enumerate(trace) if entry["metric"] is not None]
    _, words = run_model(num_bins, reference_word(sync_word, DEFAULT_THRESHOLD, 20), samples)
    check_first_sync(values, words)
    return [v[1:] for v in values if v[0] >= 256]


def foreign_run(job):
    """A searching channel that sees noise, a strong packet with another sync word, and noise.
    Returns the metric, E2, end segments and sum of magnitudes of every sample, and where the
    packet starts and ends."""
    num_bins, seed = job
    rng = random.Random(seed)
    nrng = np.random.default_rng(seed)
    payload = [rng.getrandbits(1) for _ in range(rng.randint(64, 100))]
    burst = Burst([rng.getrandbits(1) for _ in range(4)], bluetooth_sync_word(rng.getrandbits(24)),
                  payload)
    start = SILENCE_SYMBOLS + rng.random()
    stop = start + burst.length()
    times = sample_times(4 * (math.ceil(stop) + SILENCE_SYMBOLS))
    phases = np.array([burst.phase(t - start) for t in times])
    dc = tuple(nrng.uniform(-TEST_DC, TEST_DC, 2))
    limit = covered_hz(num_bins)
    samples = to_port(phases, times, nrng, offset_hz=rng.uniform(-limit, limit), dc=dc,
                      noise=TEST_NOISE, carrier_phase=rng.uniform(0.0, 2.0 * math.pi),
                      gates=[(start, stop, STRONG)])
    sync_word = bluetooth_sync_word(rng.getrandbits(24))
    trace, _ = run_model(num_bins, reference_word(sync_word, NEVER, 20), samples)
    bin_refs = bin_references(num_bins, sync_word)
    values = [(n, entry["metric"], entry["energy"], *end_segments(trace, n, bin_refs),
               magnitude_sum(trace, n))
              for n, entry in enumerate(trace) if entry["metric"] is not None]
    _, words = run_model(num_bins, reference_word(sync_word, DEFAULT_THRESHOLD, 20), samples)
    check_first_sync(values, words)
    return values, 4 * start, 4 * stop


# Trains of packets

def packets_of(words):
    """Packets as the link controller sees them: a sync word starts one, a restart sync word
    replaces its sync word and drops the symbol words before it."""
    packets = []
    for sample, word in words:
        event = decode_word(word)
        if event["kind"] == "sync" and not event["restart"]:
            packets.append({"syncs": [sample], "symbols": [], "dropped": []})
        elif event["kind"] == "sync":
            packets[-1]["dropped"].append(len(packets[-1]["symbols"]))
            packets[-1]["syncs"].append(sample)
            packets[-1]["symbols"] = []
        else:
            packets[-1]["symbols"].append(sample)
    return packets


def match_packets(ends, packets):
    """For each access code end the reported packet whose last sync word is nearest, within
    MATCH_SAMPLES. The rest are false packets."""
    free = list(range(len(packets)))
    found = []
    for end in ends:
        near = [p for p in free if abs(packets[p]["syncs"][-1] - end) <= MATCH_SAMPLES]
        if not near:
            found.append(None)
            continue
        best = min(near, key=lambda p: abs(packets[p]["syncs"][-1] - end))
        free.remove(best)
        found.append(packets[best])
    return found, [packets[p] for p in free]


def packet_outcome(end, packet):
    if packet is None:
        return None
    symbols = packet["symbols"]
    syncs = packet["syncs"]
    return {"last": syncs[-1] - end, "first": syncs[0] - end, "restarts": len(syncs) - 1,
            "gap": max((b - a for a, b in zip(syncs, syncs[1:])), default=0),
            "dropped": max(packet["dropped"], default=0),
            "symbol": symbols[0] - end if symbols else None}


def train_setup(num_bins, train):
    """Offset, level and packet length of a train, taken in turn so that every combination comes
    up equally often."""
    points = [20.0e3 * m for m in range(-num_bins, num_bins + 1)]
    length = LENGTHS[train % len(LENGTHS)]
    amplitude = LEVELS[(train // len(LENGTHS)) % len(LEVELS)]
    offset = points[(train // (len(LENGTHS) * len(LEVELS))) % len(points)]
    return offset, amplitude, length


def train_run(job):
    num_bins, seed, train = job
    offset, amplitude, length = train_setup(num_bins, train)
    rng = random.Random(seed)
    nrng = np.random.default_rng(seed)
    lap = rng.getrandbits(24)
    sync_word = bluetooth_sync_word(lap)
    instant = rng.random() - 0.5
    dc = (rng.uniform(-TEST_DC, TEST_DC), rng.uniform(-TEST_DC, TEST_DC))

    # packets on a grid of whole symbols, each with its own carrier phase
    placed = []
    start = 0
    for _ in range(TRAIN_PACKETS):
        start += rng.randint(*GAP_SYMBOLS)
        burst = Burst([rng.getrandbits(1) for _ in range(PREFIX_SYMBOLS)], sync_word,
                      [rng.getrandbits(1) for _ in range(length)])
        placed.append((start, burst, rng.uniform(0.0, 2.0 * math.pi)))
        start = math.ceil(start + burst.length())
    times = sample_times(4 * (start + TRAIN_TAIL_SYMBOLS), 0, instant / 4.0)
    phases = np.zeros(len(times))
    gates = []
    for begin, burst, carrier_phase in placed:
        inside = (times >= begin) & (times < begin + burst.length())
        phases[inside] = [burst.phase(t - begin) + carrier_phase for t in times[inside]]
        gates.append((begin, begin + burst.length()))
    samples = to_port(phases, times, nrng, offset_hz=offset, dc=dc, amplitude=amplitude,
                      noise=TEST_NOISE, gates=gates)

    trace, words = run_model(num_bins, reference_word(sync_word, DEFAULT_THRESHOLD, length),
                             samples)
    ends = [4 * (begin + burst.sync_end) for begin, burst, _ in placed]
    found, false = match_packets(ends, packets_of(words))
    setting = {"lap": lap, "offset": offset, "amplitude": amplitude, "length": length,
               "instant": instant}
    outcomes = [packet_outcome(end, packet) for end, packet in zip(ends, found)]
    # a missed access code ends either in search or inside a false packet
    for n, (end, outcome) in enumerate(zip(ends, outcomes)):
        if outcome is None:
            outcomes[n] = {"missed": "in a false packet" if trace[end]["track"] else "in search"}
    # a false packet on the tail of a packet starts after that packet's access code
    false_packets = [{"after": min((f["syncs"][0] - end for end in ends if f["syncs"][0] > end),
                                   default=None),
                      "restarts": len(f["syncs"]) - 1, "span": f["syncs"][-1] - f["syncs"][0]}
                     for f in false]
    return setting, outcomes, false_packets


def short_run(job):
    """One clean short packet after silence: the last sync word against the end of its access
    code, and the false packets that follow."""
    num_bins, length, amplitude, instant, turn = job
    rng = random.Random(SHORT_LAP + turn)
    sync_word = bluetooth_sync_word(SHORT_LAP)
    burst = Burst([rng.getrandbits(1) for _ in range(PREFIX_SYMBOLS)], sync_word,
                  [rng.getrandbits(1) for _ in range(length)])
    carrier_phase = rng.uniform(0.0, 2.0 * math.pi)
    stop = SHORT_LEAD_SYMBOLS + burst.length()
    times = sample_times(4 * (math.ceil(stop) + TRAIN_TAIL_SYMBOLS), 0, instant / 4.0)
    phases = np.array([burst.phase(t - SHORT_LEAD_SYMBOLS) for t in times])
    samples = to_port(phases, times, None, offset_hz=SHORT_OFFSET, amplitude=amplitude,
                      carrier_phase=carrier_phase, gates=[(SHORT_LEAD_SYMBOLS, stop)])
    _, words = run_model(num_bins, reference_word(sync_word, DEFAULT_THRESHOLD, length), samples)
    end = 4 * (SHORT_LEAD_SYMBOLS + burst.sync_end)
    found, false = match_packets([end], packets_of(words))
    return packet_outcome(end, found[0]), len(false)


# Summary

def offsets_for(num_bins):
    limit = covered_hz(num_bins) + 20.0e3
    count = int(2 * limit / STEP_HZ)
    return [-limit + STEP_HZ * n for n in range(count + 1)]


def centres_and_edges(num_bins):
    return [20.0e3 * m for m in range(-num_bins, num_bins + 1)]


def db(ratio):
    return 20.0 * math.log10(ratio)


def edges_of(num_bins):
    return [p for p in centres_and_edges(num_bins) if point_name(p, num_bins) == "edge"]


def run(num_bins, workers, trains):
    shown = num_bins == NUM_BINS
    offsets = offsets_for(num_bins)
    points = centres_and_edges(num_bins)
    edges = edges_of(num_bins)
    ratio_jobs = ([(num_bins, 1000 + w, None, edges, w < MARGIN_WORDS) for w in range(RATIO_WORDS)]
                  + [(num_bins, lap, lap, edges, False) for lap in TEST_LAPS])
    with Pool(workers) as pool:
        per_word = []
        levels = {}
        if shown:
            per_word = pool.map(sweep_word, [(num_bins, 1000 + w, None, offsets, False)
                                             for w in range(OFFSET_WORDS)])
            levels = {amplitude: pool.map(level_word, [(num_bins, 1000 + w, amplitude, points)
                                                       for w in range(OFFSET_WORDS)])
                      for amplitude in LEVELS}
        at_edges = pool.map(sweep_word, ratio_jobs)
        data = {amplitude: pool.map(data_run, [(num_bins, 2000 + r, "data", amplitude)
                                               for r in range(DATA_RUNS)])
                for amplitude in LEVELS}
        noise = pool.map(data_run, [(num_bins, 3000 + r, "noise", 0.0) for r in range(NOISE_RUNS)])
        foreign = pool.map(foreign_run, [(num_bins, 4000 + p) for p in range(FOREIGN_PACKETS)])
        train_results = pool.map(train_run, [(num_bins, 6000 + t, t) for t in range(trains)],
                                 chunksize=2)
        short_jobs = [(num_bins, length, amplitude, n / SHORT_INSTANTS - 0.5, turn)
                      for length in SHORT_LENGTHS for amplitude in LEVELS
                      for n in range(SHORT_INSTANTS) for turn in range(SHORT_PHASES)]
        short = pool.map(short_run, short_jobs)

    result = {
        "num_bins": num_bins, "shown": shown, "edges": edges, "levels": levels,
        "ratio_words": len(ratio_jobs),
        "data": {a: np.array([v for run_values in runs for v in run_values])
                 for a, runs in data.items()},
        "noise": np.array([v for run_values in noise for v in run_values]),
        "foreign": foreign, "trains": train_results, "short": list(zip(short_jobs, short)),
    }

    # lowest clean ratio at the edges, and the word and offset that give it
    edge_rows = [row for word_rows, _, _ in at_edges for column in word_rows for row in column]
    result["worst_ratio"] = {}
    result["worst_word"] = {}
    for a in LEVELS:
        row = min(edge_rows, key=lambda row: row[2][a][0])
        result["worst_ratio"][a] = row[2][a][0]
        result["worst_word"][a] = (row[3], row[4])
    result["worst_old_ratio"] = {a: min(row[2][a][1] for row in edge_rows) for a in LEVELS}
    result["best_ratio"] = max(row[2][a][0] for row in edge_rows for a in LEVELS)
    impaired = np.array([value for _, values, _ in at_edges for value in values])
    result["impaired_ratio"] = impaired[:, 0]
    result["impaired_old_ratio"] = impaired[:, 1]

    if not shown:
        return result

    # per-offset summary over words, instants and carrier phases
    table = []
    for column, offset in enumerate(offsets):
        rows = [row for word_rows, _, _ in per_word for row in word_rows[column]]
        metrics = np.array([row[0] for row in rows])
        bins = [row[1] for row in rows]
        common = max(set(bins), key=bins.count)
        lowest = {a: min(row[2][a][0] for row in rows) for a in LEVELS}
        table.append((offset, common, bins.count(common), len(rows), metrics.mean(), metrics.min(),
                      lowest))
    nominal = {row[0]: row for row in table}
    units = bin_units(num_bins)
    centres = [20.0e3 * m for m in units]
    inner = [c for c in centres if abs(c) == min(abs(c) for c in centres)]
    result.update({
        "table": table, "inner": inner,
        "centre_mean": float(np.mean([nominal[c][4] for c in inner])),
        "outer_mean": float(np.mean([nominal[c][4] for c in (centres[0], centres[-1])])),
        "worst_edge_mean": min(nominal[e][4] for e in edges),
        "worst_edge": min(edges, key=lambda e: nominal[e][4]),
        "profiles": [profile for _, _, profile in per_word],
    })
    return result


def defaults_from(result):
    """Ratio: the lowest clean ratio at any level in the covered range, scaled by the worst drop
    from the test noise and DC. Floor: twice the highest metric of noise alone."""
    margin = float(np.min(result["impaired_ratio"]))
    ratio_setting = int(math.floor(min(result["worst_ratio"].values()) * margin))
    floor = 2 * int(result["noise"][:, 0].max())
    return ratio_setting, floor, margin


def plain_ratio_from(result):
    """The ratio of the sum-of-magnitudes rule, derived in the same way."""
    margin = float(np.min(result["impaired_old_ratio"]))
    return int(math.floor(min(result["worst_old_ratio"].values()) * margin))


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(w) for cell, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def point_name(offset, num_bins):
    steps = round(offset / 20.0e3)
    if offset % 20.0e3 or abs(steps) > num_bins:
        return ""
    return "centre" if steps % 2 == (num_bins - 1) % 2 else "edge"


def heading(title, underline):
    return [title, underline * len(title), ""]


def report(results, workers, trains, minutes):
    shown = next((r for r in results if r["shown"]), None)
    lines = [
        ".. Generated by model/sweep.py. Do not edit by hand.",
        "",
        f"The sweep runs Bluetooth sync words through the bit-true model for NUM_BINS "
        f"{', '.join(str(r['num_bins']) for r in results)}. The signal is GFSK with h 0.32 and BT "
        "0.5 at the port. Unless a section says otherwise, the channel sample nearest each "
        "symbol boundary is taken "
        f"{', '.join(f'{i:+g}' for i in INSTANTS)} of a sample after it, and distances are counted "
        "in samples from the one nearest to the end of the sync word. The test noise is sigma "
        f"{TEST_NOISE:.0f} per part, and the test DC up to {TEST_DC:.0f} per part. A word or a "
        "stretch of data is quoted by its ratio 32 x metric / isqrt(E2), the metric normalized by "
        "the window energy in the 1/256 units of the ratio field. A searching channel with a full "
        "history syncs when its ratio reaches the ratio field, its metric reaches the floor, the "
        f"best bin's oldest segment reaches metric >> {OLDEST_SHIFT} and its newest segment "
        f"metric >> {NEWEST_SHIFT}. The figures of the design use the default ratio of "
        f"{DEFAULT_RATIO} and floor of {DEFAULT_THRESHOLD}. The run took {minutes:.0f} minutes "
        f"on {workers} processes.",
        "",
    ]
    lines += defaults_section(results)
    if shown:
        lines += offset_section(shown)
        lines += level_section(shown)
    lines += data_section(results)
    lines += foreign_section(results, shown)
    if shown:
        lines += profile_section(shown)
    lines += train_section(results, trains)
    lines += short_section(results)
    return lines


def defaults_section(results):
    lines = heading("Default ratio and floor", "-")
    lines += [
        f"The ratio is taken over the sync words of {RATIO_WORDS} random LAPs and the "
        f"{len(TEST_LAPS)} LAPs of the model's tests, clean (no noise or DC), at every bin edge out "
        f"to the covered range, at each sampling instant and at {CARRIER_PHASES} random carrier "
        f"phases, with {PREFIX_SYMBOLS} random symbols ahead of the word. A bin edge is where the "
        "ratio is lowest (see the offset table below). A word's ratio is the highest over the last "
        "five samples of the sync word, and the lowest of these is taken at each level. The first "
        f"{MARGIN_WORDS} words at zero offset and port amplitude {NOMINAL:.0f} are run again "
        f"{IMPAIRED_RUNS} times at each instant with the test noise and DC, and the margin is the "
        "largest drop of the ratio that this gives. The ratio for a NUM_BINS is the lowest clean "
        "ratio times the margin, rounded down. The floor is twice the highest metric of noise "
        f"alone ({NOISE_RUNS} runs of {FLOOR_SAMPLES_PER_RUN} samples with the test DC, against "
        "Bluetooth references).",
        "",
    ]
    rows = []
    for r in results:
        ratio_setting, floor, margin = defaults_from(r)
        worst = r["worst_ratio"]
        lowest = min(LEVELS, key=lambda a: worst[a])
        lap, offset = r["worst_word"][lowest]
        rows.append((str(r["num_bins"]), f"{covered_hz(r['num_bins']) / 1e3:.0f}",
                     *(f"{worst[a]:.1f}" for a in LEVELS),
                     f"0x{lap:06x}, {offset / 1e3:+.0f} kHz, {lowest:.0f}",
                     f"{margin:.3f}", str(ratio_setting), f"{int(r['noise'][:, 0].max())}",
                     str(floor)))
    lines += rst_table(("NUM_BINS", "Covered (kHz)", *(f"Lowest at {a:.0f}" for a in LEVELS),
                        "Lowest word", "Margin", "Ratio", "Noise metric", "Floor"), rows)
    ratio_setting = min(defaults_from(r)[0] for r in results)
    floor = max(defaults_from(r)[1] for r in results)
    lowest_at = [r["num_bins"] for r in results if defaults_from(r)[0] == ratio_setting]
    highest_at = [r["num_bins"] for r in results if defaults_from(r)[1] == floor]
    verdict = ("which are the defaults that software writes"
               if (ratio_setting, floor) == (DEFAULT_RATIO, DEFAULT_THRESHOLD) else
               f"against the defaults of {DEFAULT_RATIO} and {DEFAULT_THRESHOLD} in the reference "
               "words")
    lines += [
        "",
        "Software writes one ratio and one floor whatever NUM_BINS the block is built with, so "
        f"the sweep takes the lowest ratio (**{ratio_setting}**, NUM_BINS "
        f"{', '.join(map(str, lowest_at))}) and the highest floor (**{floor}**, NUM_BINS "
        f"{', '.join(map(str, highest_at))}), {verdict}. The highest clean ratio at a bin edge "
        f"is {max(r['best_ratio'] for r in results):.0f}.",
        "",
    ]
    return lines


def offset_section(result):
    n = result["num_bins"]
    lines = heading(f"Metric over carrier offset, NUM_BINS = {n}", "-")
    count = result["table"][0][3]
    lines += [
        f"Each row holds {count} runs of the clean sync words of the first {OFFSET_WORDS} random "
        f"LAPs ({len(INSTANTS)} instants, {CARRIER_PHASES} carrier phases). The metric is the "
        f"best-bin metric over the last five samples of the sync word at amplitude {NOMINAL:.0f}, "
        "the ratios the lowest over the runs at each amplitude, and the bin the one that most runs "
        "chose, with their count. Loss is the mean metric against its mean at the bin centres "
        "nearest zero.",
        "",
    ]
    rows = []
    for offset, best_bin, votes, _, mean, worst, lowest in result["table"]:
        rows.append((f"{offset / 1e3:+.0f}", point_name(offset, n), f"{best_bin} ({votes})",
                     f"{mean:.0f}", f"{worst:.0f}", *(f"{lowest[a]:.0f}" for a in LEVELS),
                     f"{db(result['centre_mean'] / mean):.2f}"))
    lines += rst_table(("Offset (kHz)", "Point", "Best bin", "Mean metric", "Worst metric",
                        *(f"Ratio at {a:.0f}" for a in LEVELS), "Loss (dB)"), rows)
    if len(result["inner"]) == 1:
        inner = "at zero offset, the middle bin centre,"
    else:
        inner = f"at the two bin centres nearest zero ({result['inner'][1] / 1e3:.0f} kHz either side)"
    edge_loss = db(result["centre_mean"] / result["worst_edge_mean"])
    dc_note = ""
    if result["outer_mean"] > result["centre_mean"]:
        dc_note = (" The outer bin centres give more than the inner ones, because the DC estimator "
                   "of the search follows part of the signal near zero frequency.")
    lines += [
        "",
        f"The mean metric {inner} is {result['centre_mean']:.0f} and at the worst bin edge "
        f"({result['worst_edge'] / 1e3:+.0f} kHz) {result['worst_edge_mean']:.0f}, a loss of "
        f"{edge_loss:.2f} dB. The specification expects 1.5 dB at a bin edge from pair combining, "
        f"and about 1.9 dB with the rounding to the eight-phase grid.{dc_note}",
        "",
    ]
    return lines


def level_section(result):
    n = result["num_bins"]
    lines = heading(f"Level, NUM_BINS = {n}", "-")
    lines += [
        f"The first {OFFSET_WORDS} words at every bin centre and edge with the test noise and DC, at "
        "three port amplitudes. The metric and isqrt(E2) scale with the level, and their ratio "
        "does not. The columns give means over the words and points, and the lowest ratio.",
        "",
    ]
    rows = []
    for amplitude in LEVELS:
        matched = np.array([row[1:] for rows in result["levels"][amplitude] for row in rows])
        roots = np.array([math.isqrt(int(e)) for e in matched[:, 1]])
        rows.append((f"{amplitude:.0f}", f"{matched[:, 0].mean():.0f}", f"{matched[:, 0].min():.0f}",
                     f"{roots.mean():.0f}", f"{matched[:, 2].mean():.0f}",
                     f"{matched[:, 2].min():.0f}"))
    lines += rst_table(("Amplitude", "Metric", "Lowest metric", "isqrt(E2)", "Ratio", "Lowest ratio"),
                       rows)
    lines.append("")
    return lines


def data_section(results):
    lines = heading("Random data", "-")
    count = len(results[0]["data"][WEAK])
    lines += [
        f"A searching channel sees random GFSK data with the test noise, at a random offset within "
        f"the covered range, for {count} samples at each level ({DATA_RUNS} runs). Threshold counts "
        "the samples whose metric reaches the effective threshold, sync those that also pass the "
        "segment tests, which is where the channel would sync. The sweep checks that its own sync "
        "rule finds the model's first sync word in every run.",
        "",
    ]
    rows = []
    for r in results:
        for amplitude in LEVELS:
            values = r["data"][amplitude]
            reach = sum(1 for v in values if reaches(int(v[0]), int(v[1])))
            sync = sum(1 for v in values if syncs_at(*(int(x) for x in v)))
            ratios = np.array([correlation_ratio(int(v[0]), int(v[1])) for v in values])
            rows.append((str(r["num_bins"]), f"{amplitude:.0f}", f"{ratios.mean():.0f}",
                         f"{np.percentile(ratios, 99.99):.0f}", f"{ratios.max():.0f}",
                         f"{reach} ({reach / len(values) * 100:.3f} %)",
                         f"{sync} ({sync / len(values) * 100:.3f} %)",
                         f"{len(values) / sync:,.0f}" if sync else "-"))
    lines += rst_table(("NUM_BINS", "Amplitude", "Mean ratio", "99.99 %", "Highest", "Threshold",
                        "Sync", "Samples per sync"), rows)
    lines.append("")
    return lines


def foreign_section(results, shown):
    lines = heading("Unrelated strong packets", "-")
    lines += [
        f"A searching channel sees {SILENCE_SYMBOLS} symbols of noise, a packet at port amplitude "
        f"{STRONG:.0f} (4 random symbols, the sync word of another LAP, 64 to 100 random symbols, "
        f"a random offset within the covered range, the test noise and DC) and {SILENCE_SYMBOLS} "
        f"symbols of noise, for {FOREIGN_PACKETS} packets. The table gives the packets on which "
        "the channel syncs falsely, and where the first false sync falls: while the packet enters "
        "the 64-symbol window, while it fills the window, or while it leaves. The design's rule "
        "is compared with the same threshold without the segment tests and, at "
        f"NUM_BINS = {NUM_BINS}, with a plain sum of magnitudes for the energy (256 x "
        "metric against ratio x sum, its ratio derived from the same clean words in the same "
        "way) and with a plain threshold at the lowest metric of a weak word in the level runs.",
        "",
    ]
    rules = [
        ("design", lambda v: syncs_at(*v[1:5])),
        ("no segment tests", lambda v: reaches(v[1], v[2])),
    ]
    if shown:
        weak_threshold = int(min(row[1] for rows in shown["levels"][WEAK] for row in rows))
        plain_setting = plain_ratio_from(shown)
        rules += [
            (f"sum of magnitudes, ratio {plain_setting}",
             lambda v: v[1] >= DEFAULT_THRESHOLD and 256 * v[1] >= plain_setting * v[5]),
            (f"plain threshold {weak_threshold}", lambda v: v[1] >= weak_threshold),
        ]
    rows = []
    for r in results:
        for number, (name, rule) in enumerate(rules):
            if number >= 2 and r is not shown:
                continue
            where = [0, 0, 0]
            for values, start, stop in r["foreign"]:
                sample = next((v[0] for v in values if rule(v)), None)
                if sample is None:
                    continue
                if sample < start + WINDOW_SAMPLES:
                    where[0] += 1
                elif sample <= stop:
                    where[1] += 1
                else:
                    where[2] += 1
            total = len(r["foreign"])
            rows.append((str(r["num_bins"]), name, f"{sum(where)} ({sum(where) / total * 100:.1f} %)",
                         *map(str, where)))
    lines += rst_table(("NUM_BINS", "Rule", "Packets", "Entering", "Full window", "Leaving"), rows)
    lines.append("")
    return lines


def profile_section(result):
    lines = heading(f"Metric around the end of the word, NUM_BINS = {result['num_bins']}", "-")
    lines += [
        f"The clean words at zero offset and amplitude {NOMINAL:.0f}, sampled on the symbol "
        "boundaries, against the distance from the end of the sync word.",
        "",
    ]
    rows = []
    for distance in PROFILE:
        values = [p[distance] for p in result["profiles"]]
        metrics = np.array([v[0] for v in values])
        ratios = np.array([correlation_ratio(v[0], v[1]) for v in values])
        reach = sum(1 for v in values if reaches(*v[:2]))
        sync = sum(1 for v in values if syncs_at(*v))
        rows.append((f"{distance:+d}", f"{metrics.mean():.0f}", f"{ratios.mean():.0f}", str(reach),
                     str(sync)))
    lines += rst_table(("Samples from end", "Mean metric", "Mean ratio", "Words at threshold",
                        "Words that sync"), rows)
    lines.append("")
    return lines


def train_entry(trains, keep=lambda setting: True):
    entry = {"outcomes": [], "false": []}
    for setting, outcomes, false_packets in trains:
        if keep(setting):
            entry["outcomes"] += outcomes
            entry["false"] += false_packets
    return entry


def synced_of(entry):
    return [o for o in entry["outcomes"] if "missed" not in o]


def near_share(entry):
    synced = synced_of(entry)
    within = sum(1 for o in synced if abs(o["last"]) <= 1)
    return f"{within} ({within / len(entry['outcomes']) * 100:.1f} %)"


def spread(values):
    return f"{min(values):+d} to {max(values):+d}" if values else "-"


def on_tail(entry):
    return sum(1 for f in entry["false"] if f["after"] is not None and f["after"] < WINDOW_SAMPLES)


def train_section(results, trains):
    lines = heading("Sync timing in trains of packets", "-")
    lines += [
        f"Each train holds {TRAIN_PACKETS} packets of one random LAP on a channel that searches "
        f"with the default ratio and floor, with {GAP_SYMBOLS[0]} to {GAP_SYMBOLS[1]} symbols of "
        f"noise ahead of each packet and {TRAIN_TAIL_SYMBOLS} after the last. A packet is "
        f"{PREFIX_SYMBOLS} random symbols, the sync word and as many random symbols as the packet "
        "length in the reference word, with its own carrier phase. The trains take the packet "
        f"lengths {', '.join(map(str, LENGTHS))}, the amplitudes "
        f"{', '.join(f'{a:.0f}' for a in LEVELS)} and every bin centre and edge out to the covered "
        "range in turn, with the test noise and DC and a random sampling instant, "
        f"{trains} trains for each NUM_BINS. Each access code is matched with the reported packet "
        f"whose last sync word lies nearest its end, within {MATCH_SAMPLES} samples, and the other "
        "reported packets are false. Last, first and first symbol give the packet's last and "
        "first sync word and its first symbol word in samples from the end of the access code. "
        "Restarts is the most restart sync words of one packet, gap the longest time in samples "
        "from one sync word of a packet to the next, and dropped the most symbol words that one "
        "restart dropped.",
        "",
    ]
    rows = []
    for r in results:
        entry = train_entry(r["trains"])
        synced = synced_of(entry)
        rows.append((str(r["num_bins"]), f"{len(synced)} of {len(entry['outcomes'])}",
                     near_share(entry), spread([o["last"] for o in synced]),
                     spread([o["first"] for o in synced]),
                     spread([o["symbol"] for o in synced if o["symbol"] is not None]),
                     str(max(o["restarts"] for o in synced)), str(max(o["gap"] for o in synced)),
                     str(max(o["dropped"] for o in synced))))
    lines += rst_table(("NUM_BINS", "Synced", "Last within 1", "Last", "First", "First symbol",
                        "Restarts", "Gap", "Dropped"), rows)
    lines += [
        "",
        "A missed access code ends while the channel is in search, below the threshold, or while "
        "it tracks a false packet. On the tail counts the false packets that start while the "
        f"window still holds part of the previous access code, fewer than {WINDOW_SAMPLES} samples "
        "after its end. The longest false packet gives the most samples from its first to its "
        "last sync word and the most restart sync words of one false packet.",
        "",
    ]
    rows = []
    for r in results:
        entry = train_entry(r["trains"])
        missed = [o["missed"] for o in entry["outcomes"] if "missed" in o]
        rows.append((str(r["num_bins"]), str(missed.count("in search")),
                     str(missed.count("in a false packet")), str(len(entry["false"])),
                     str(on_tail(entry)),
                     str(max((f["span"] for f in entry["false"]), default=0)),
                     str(max((f["restarts"] for f in entry["false"]), default=0))))
    lines += rst_table(("NUM_BINS", "Missed in search", "Missed in a false packet",
                        "False packets", "On the tail", "Longest false packet",
                        "Its restarts"), rows)

    outliers = []
    for r in results:
        for setting, outcomes, _ in r["trains"]:
            for o in outcomes:
                if "missed" in o or abs(o["last"]) > 3:
                    where = (f"missed {o['missed']}" if "missed" in o else
                             f"last sync word at {o['last']:+d}")
                    outliers.append(f"NUM_BINS {r['num_bins']}, LAP 0x{setting['lap']:06x}, "
                                    f"{setting['offset'] / 1e3:+.0f} kHz, amplitude "
                                    f"{setting['amplitude']:.0f}, length {setting['length']}: "
                                    f"{where}")
    lines.append("")
    if outliers:
        lines += ["Packets without a last sync word within 3 samples:", ""]
        lines += [f"* {o}" for o in outliers]
    else:
        lines += ["Every packet has its last sync word within 3 samples of the end of its access "
                  "code."]
    lines += ["", "By packet length, over all NUM_BINS:", ""]
    rows = []
    for length in LENGTHS:
        entry = {"outcomes": [], "false": []}
        for r in results:
            part = train_entry(r["trains"], lambda setting: setting["length"] == length)
            entry["outcomes"] += part["outcomes"]
            entry["false"] += part["false"]
        synced = synced_of(entry)
        rows.append((str(length), f"{len(synced)} of {len(entry['outcomes'])}", near_share(entry),
                     str(len(entry["false"])), str(on_tail(entry))))
    lines += rst_table(("Length", "Synced", "Last within 1", "False packets", "On the tail"), rows)
    lines.append("")
    return lines


def short_section(results):
    lines = heading("Short packets after silence", "-")
    lines += [
        f"LAP 0x{SHORT_LAP:06x} at {SHORT_OFFSET / 1e3:+.0f} kHz, clean, after "
        f"{SHORT_LEAD_SYMBOLS} symbols of silence and followed by {TRAIN_TAIL_SYMBOLS}, with packet "
        f"lengths {' and '.join(map(str, SHORT_LENGTHS))}, the three amplitudes, {SHORT_INSTANTS} "
        f"sampling instants and {SHORT_PHASES} carrier phases.",
        "",
    ]
    rows = []
    for r in results:
        outcomes = [o for _, (o, _) in r["short"]]
        synced = [o for o in outcomes if o is not None]
        last = [o["last"] for o in synced]
        within = sum(1 for d in last if abs(d) <= 1)
        false = sum(f for _, (_, f) in r["short"])
        with_false = sum(1 for _, (_, f) in r["short"] if f)
        rows.append((str(r["num_bins"]), f"{len(synced)} of {len(outcomes)}", str(within),
                     f"{min(last):+d} to {max(last):+d}" if last else "-",
                     f"{with_false} ({false})"))
    lines += rst_table(("NUM_BINS", "Synced", "Last within 1", "Last", "Followed by a false packet"),
                       rows)
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bins", type=int, nargs="+", default=list(ALL_BINS))
    parser.add_argument("--workers", type=int, default=5)
    parser.add_argument("--trains", type=int, default=TRAINS)
    parser.add_argument("--out", default=OUTPUT)
    parser.add_argument("--keep", help="also write the results to this file")
    parser.add_argument("--again", help="write the page again from results kept earlier")
    args = parser.parse_args()

    if args.again:
        with open(args.again, "rb") as kept:
            results, minutes = pickle.load(kept)
        args.bins = [r["num_bins"] for r in results]
        args.trains = len(results[0]["trains"])
    else:
        started = time.time()
        results = []
        for n in args.bins:
            results.append(run(n, args.workers, args.trains))
            print(f"NUM_BINS {n} done after {(time.time() - started) / 60:.1f} minutes",
                  file=sys.stderr)
        minutes = (time.time() - started) / 60
        if args.keep:
            with open(args.keep, "wb") as kept:
                pickle.dump((results, minutes), kept)
    lines = report(results, args.workers, args.trains, minutes)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # the cases and software use the constants, so they must follow the sweep
    if sorted(args.bins) == list(ALL_BINS):
        ratio_setting = min(defaults_from(r)[0] for r in results)
        floor = max(defaults_from(r)[1] for r in results)
        if (ratio_setting, floor) != (DEFAULT_RATIO, DEFAULT_THRESHOLD):
            print(f"DEFAULT_RATIO and DEFAULT_THRESHOLD are {DEFAULT_RATIO} and {DEFAULT_THRESHOLD}, "
                  f"the sweep gives {ratio_setting} and {floor}", file=sys.stderr)
            sys.exit(1)


if __name__ == "__main__":
    main()
