#!/usr/bin/env python3
"""Sync metric over carrier offset and signal level, and the default ratio and floor that follow."""

import argparse
import math
import os
import random
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from demod_model import (NUM_BINS, PEAK_SEARCH_SAMPLES, Demodulator, bin_units,  # noqa: E402
                         covered_hz, decode_word, magnitude, signal_level, symbol_iq)
from reference import DEFAULT_RATIO, DEFAULT_THRESHOLD, reference_word  # noqa: E402
from waveform import Burst, sample_times, to_port  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(REPOSITORY, "doc", "generated", "sync_sweep.rst")

NUM_WORDS = 32
PREFIX_SYMBOLS = 4
STEP_HZ = 5.0e3
NEVER = 0xFFFF
TEST_NOISE = 4.0
TEST_DC = 40.0
NOMINAL = 200.0
WEAK = 58.0
STRONG = 233.0
LEVELS = (WEAK, NOMINAL, STRONG)
FLOOR_SAMPLES_PER_RUN = 1200
FLOOR_RUNS = 48
LEVEL_DATA_RUNS = 16
FOREIGN_PACKETS = 240
SILENCE_SYMBOLS = 70
WINDOW_SAMPLES = 4 * 64
TAIL_SAMPLES = 24


def word_setup(seed):
    rng = random.Random(seed)
    sync_word = rng.getrandbits(64)
    prefix = [rng.getrandbits(1) for _ in range(PREFIX_SYMBOLS)]
    payload = [rng.getrandbits(1) for _ in range(8)]
    burst = Burst(prefix, sync_word, payload)
    end = burst.sync_end * 4
    times = sample_times(end + TAIL_SAMPLES)
    phases = np.array([burst.phase(t) for t in times])
    return sync_word, end, times, phases, rng.uniform(0.0, 2.0 * math.pi)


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


def magnitude_sum(trace, sample):
    """Window energy as a plain sum of magnitudes, for the comparison with the earlier rule. The
    stream holds one channel, so the window of a sample is every fourth symbol back from it."""
    return sum(magnitude(*symbol_iq(trace[sample - 4 * k]["symbol"])) for k in range(64))


def old_ratio(trace, sample):
    return 256.0 * trace[sample]["metric"] / max(magnitude_sum(trace, sample), 1)


def syncs_at(metric, energy, ratio_setting, floor):
    return metric >= max(floor, signal_level(ratio_setting, energy))


def peak_metric(num_bins, sync_word, end, samples):
    """Best metric and its bin over the last symbol, the best ratio under the new and the earlier
    rule there, and the profile of metric and E2."""
    trace, _ = run_model(num_bins, reference_word(sync_word, NEVER, 20), samples)
    near = range(end - 3, end + 2)
    best = max((trace[n] for n in near), key=lambda entry: entry["metric"])
    profile = {sample - end: (entry["metric"], entry["energy"])
               for sample, entry in enumerate(trace) if entry["metric"] is not None}
    return (best["metric"], best["bin"], max(ratio_of(trace[n]) for n in near),
            max(old_ratio(trace, n) for n in near), profile)


def impaired_samples(phases, times, nrng, carrier_phase, offset=0.0, amplitude=NOMINAL):
    dc = tuple(nrng.uniform(-TEST_DC, TEST_DC, 2))
    return to_port(phases, times, nrng, offset_hz=offset, dc=dc, noise=TEST_NOISE,
                   amplitude=amplitude, carrier_phase=carrier_phase)


def sweep_word(job):
    num_bins, seed, offsets = job
    sync_word, end, times, phases, carrier_phase = word_setup(seed)
    rows = []
    for offset in offsets:
        samples = to_port(phases, times, None, offset_hz=offset, carrier_phase=carrier_phase)
        row = peak_metric(num_bins, sync_word, end, samples)

        # weak and strong levels
        others = {}
        for amplitude in (WEAK, STRONG):
            samples = to_port(phases, times, None, offset_hz=offset, carrier_phase=carrier_phase,
                              amplitude=amplitude)
            others[amplitude] = peak_metric(num_bins, sync_word, end, samples)[2:4]
        rows.append(row + (others,))

    # the same word at zero offset with the test noise and DC, for the margin
    nrng = np.random.default_rng(seed)
    impaired = []
    for _ in range(4):
        samples = impaired_samples(phases, times, nrng, carrier_phase)
        impaired.append(peak_metric(num_bins, sync_word, end, samples)[:4])
    return rows, impaired


def timing(trace, words, end):
    """First sync, last sync, first symbol after the last sync, and the sample of the highest
    metric within twice the peak search from the first sync (None where there is no sync). As on
    the link, a restart sync word replaces the packet's sync word and drops the symbols before it."""
    syncs = []
    first_symbol = None
    for sample, word in words:
        event = decode_word(word)
        if event["kind"] == "sync":
            if syncs and not event["restart"]:
                break
            syncs.append(sample)
            first_symbol = None
        elif first_symbol is None:
            first_symbol = sample
    if not syncs:
        return None
    later = trace[syncs[0]:syncs[0] + 2 * PEAK_SEARCH_SAMPLES]
    peak = syncs[0] + max(range(len(later)), key=lambda n: (later[n]["metric"], -n))
    return (syncs[0] - end, syncs[-1] - end,
            None if first_symbol is None else first_symbol - end, peak - syncs[0])


def level_word(job):
    """The word at bin centres and edges at one level, with noise and DC: the matched metric and
    E2 with sync disabled and, at the weak and strong levels, the sync timing at the defaults."""
    num_bins, seed, amplitude, offsets = job
    sync_word, end, times, phases, carrier_phase = word_setup(seed)
    nrng = np.random.default_rng(seed + int(amplitude))
    rows = []
    for offset in offsets:
        samples = impaired_samples(phases, times, nrng, carrier_phase, offset, amplitude)
        trace, _ = run_model(num_bins, reference_word(sync_word, NEVER, 20), samples)
        near = trace[end - 3:end + 2]
        best = max(near, key=lambda entry: entry["metric"])
        matched = (best["metric"], best["energy"], max(ratio_of(entry) for entry in near))
        synced = None
        if amplitude in (WEAK, STRONG):
            trace, words = run_model(num_bins, reference_word(sync_word, DEFAULT_THRESHOLD, 8),
                                     samples, all_metrics=True)
            synced = timing(trace, words, end)
        rows.append((offset, matched, synced))
    return rows


def data_run(job):
    """Metric and E2 of a channel in search that sees random GFSK data, or noise alone."""
    num_bins, seed, kind, amplitude = job
    rng = random.Random(seed)
    nrng = np.random.default_rng(seed)
    num_samples = 256 + FLOOR_SAMPLES_PER_RUN
    bits = [rng.getrandbits(1) for _ in range(num_samples // 4 + 8)]
    burst = Burst(bits[:-64], rng.getrandbits(64))
    times = sample_times(num_samples)
    if kind == "data":
        phases = np.array([burst.phase(t) for t in times])
        limit = covered_hz(num_bins)
        samples = to_port(phases, times, nrng, offset_hz=rng.uniform(-limit, limit),
                          amplitude=amplitude, noise=TEST_NOISE,
                          carrier_phase=rng.uniform(0.0, 2.0 * math.pi))
    else:
        samples = to_port(np.zeros(num_samples), times, nrng, amplitude=0.0, noise=TEST_NOISE,
                          dc=tuple(nrng.uniform(-TEST_DC, TEST_DC, 2)))
    trace, _ = run_model(num_bins, reference_word(rng.getrandbits(64), NEVER, 20), samples)
    return [(entry["metric"], entry["energy"]) for entry in trace[256:]]


def foreign_run(job):
    """A searching channel that sees silence, a strong packet with another sync word, and silence.
    Returns the metric, E2 and sum of magnitudes of every sample, and where the packet starts
    and ends."""
    num_bins, seed = job
    rng = random.Random(seed)
    nrng = np.random.default_rng(seed)
    payload = [rng.getrandbits(1) for _ in range(rng.randint(64, 100))]
    burst = Burst([rng.getrandbits(1) for _ in range(4)], rng.getrandbits(64), payload)
    start = SILENCE_SYMBOLS + rng.random()
    stop = start + burst.length()
    times = sample_times(4 * (math.ceil(stop) + SILENCE_SYMBOLS))
    phases = np.array([burst.phase(t - start) for t in times])
    dc = tuple(nrng.uniform(-TEST_DC, TEST_DC, 2))
    limit = covered_hz(num_bins)
    samples = to_port(phases, times, nrng, offset_hz=rng.uniform(-limit, limit), dc=dc,
                      noise=TEST_NOISE, carrier_phase=rng.uniform(0.0, 2.0 * math.pi),
                      gates=[(start, stop, STRONG)])
    trace, _ = run_model(num_bins, reference_word(rng.getrandbits(64), NEVER, 20), samples)
    values = [(sample, entry["metric"], entry["energy"], magnitude_sum(trace, sample))
              for sample, entry in enumerate(trace) if entry["metric"] is not None]
    return values, 4 * start, 4 * stop


def offsets_for(num_bins):
    limit = covered_hz(num_bins) + 20.0e3
    count = int(2 * limit / STEP_HZ)
    return [-limit + STEP_HZ * n for n in range(count + 1)]


def centres_and_edges(num_bins):
    return [20.0e3 * m for m in range(-num_bins, num_bins + 1)]


def db(ratio):
    return 20.0 * math.log10(ratio)


def run(num_bins, workers):
    offsets = offsets_for(num_bins)
    points = centres_and_edges(num_bins)
    with Pool(workers) as pool:
        per_word = pool.map(sweep_word, [(num_bins, 1000 + w, offsets) for w in range(NUM_WORDS)])
        levels = {amplitude: pool.map(level_word, [(num_bins, 1000 + w, amplitude, points)
                                                   for w in range(NUM_WORDS)])
                  for amplitude in LEVELS}
        data = {amplitude: pool.map(data_run, [(num_bins, 2000 + r, "data", amplitude)
                                               for r in range(LEVEL_DATA_RUNS)])
                for amplitude in LEVELS}
        data[NOMINAL] += pool.map(data_run, [(num_bins, 2000 + r, "data", NOMINAL)
                                             for r in range(LEVEL_DATA_RUNS, FLOOR_RUNS)])
        noise = pool.map(data_run, [(num_bins, 3000 + r, "noise", 0.0) for r in range(FLOOR_RUNS // 4)])
        foreign = pool.map(foreign_run, [(num_bins, 4000 + p) for p in range(FOREIGN_PACKETS)])

    # per-offset summary
    table = []
    for column, offset in enumerate(offsets):
        rows = [word_rows[column] for word_rows, _ in per_word]
        metrics = np.array([row[0] for row in rows])
        bins = [row[1] for row in rows]
        common = max(set(bins), key=bins.count)
        lowest = {NOMINAL: (min(row[2] for row in rows), min(row[3] for row in rows))}
        for amplitude in (WEAK, STRONG):
            lowest[amplitude] = (min(row[5][amplitude][0] for row in rows),
                                 min(row[5][amplitude][1] for row in rows))
        table.append((offset, common, bins.count(common), metrics.mean(), metrics.min(), lowest))
    nominal = {row[0]: row for row in table}

    units = bin_units(num_bins)
    centres = [20.0e3 * m for m in units]
    inner = [c for c in centres if abs(c) == min(abs(c) for c in centres)]
    edges = sorted(set(20.0e3 * (m + s) for m in units for s in (-1, 1)))
    covered = [row for row in table if abs(row[0]) <= covered_hz(num_bins)]

    # margin for noise and DC
    centre = offsets.index(0.0)
    impaired_ratio = []
    impaired_old_ratio = []
    for word_rows, impaired in per_word:
        impaired_ratio += [value[2] / word_rows[centre][2] for value in impaired]
        impaired_old_ratio += [value[3] / word_rows[centre][3] for value in impaired]

    return {
        "num_bins": num_bins, "table": table, "inner": inner,
        "centre_mean": float(np.mean([nominal[c][3] for c in inner])),
        "outer_mean": float(np.mean([nominal[c][3] for c in (centres[0], centres[-1])])),
        "edges": edges,
        "worst_edge_mean": min(nominal[e][3] for e in edges),
        "worst_ratio": {a: min(row[5][a][0] for row in covered) for a in LEVELS},
        "worst_old_ratio": {a: min(row[5][a][1] for row in covered) for a in LEVELS},
        "impaired_ratio": np.array(impaired_ratio),
        "impaired_old_ratio": np.array(impaired_old_ratio),
        "profiles": [word_rows[centre][4] for word_rows, _ in per_word],
        "levels": levels, "data": {a: np.concatenate([np.array(d) for d in runs]) for a, runs in data.items()},
        "noise": np.concatenate([np.array(n) for n in noise]), "foreign": foreign,
    }


def defaults_from(result):
    """Ratio: the lowest clean ratio at any level in the covered range, scaled by the worst drop
    from the test noise and DC. Floor: twice the highest metric of noise alone."""
    margin = float(np.min(result["impaired_ratio"]))
    ratio_setting = int(math.floor(min(result["worst_ratio"].values()) * margin))
    floor = 2 * int(result["noise"][:, 0].max())
    return ratio_setting, floor, margin


def old_ratio_from(result):
    """The ratio of the sum-of-magnitudes rule, derived in the same way."""
    margin = float(np.min(result["impaired_old_ratio"]))
    return int(math.floor(min(result["worst_old_ratio"].values()) * margin)), margin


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


def report(results):
    lines = [
        ".. Generated by model/sweep.py. Do not edit by hand.",
        "",
        "Sync metric over carrier offset",
        "===============================",
        "",
        "A channel syncs when the best-bin metric reaches the larger of the floor and a level set "
        "by the energy of the correlated window. With m_k the magnitude of window symbol k, the "
        "window energy is E2 = sum of m_k squared over the 64 symbols, and the level is "
        "ceil(ratio x isqrt(E2) / 32). We therefore quote every word and every stretch of data by its "
        "ratio 32 x metric / isqrt(E2). This is 256 x metric / (8 sqrt(E2)), the metric normalized "
        "by the window energy, in the 1/256 units of the ratio field. A sample "
        "syncs when its ratio reaches the ratio field and its metric reaches the floor.",
        "",
        f"Each row of the first table runs {NUM_WORDS} random sync words through the bit-true "
        "model, each with its own carrier phase, with a clean signal at the port (GFSK, h 0.32, "
        f"BT 0.5, no noise or DC, {PREFIX_SYMBOLS} random symbols ahead of the sync word). The "
        "metric is the best-bin metric at the best sample of the last symbol of the sync word, at "
        f"amplitude {NOMINAL:.0f}. The ratio columns give the lowest over the words of the highest "
        f"ratio over the same samples, at amplitudes {WEAK:.0f}, {NOMINAL:.0f} and {STRONG:.0f}. The "
        "bin is the one that most words chose, with their count. Loss is the mean metric relative "
        "to its mean at the bin centres nearest zero offset.",
        "",
    ]
    for result in results:
        lines += bins_section(result)
    return lines


def bins_section(result):
    n = result["num_bins"]
    ratio_setting, floor, margin = defaults_from(result)
    title = f"NUM_BINS = {n}"
    lines = [title, "-" * len(title), ""]
    rows = []
    for offset, best_bin, votes, mean, worst, lowest in result["table"]:
        rows.append((f"{offset / 1e3:+.0f}", point_name(offset, n), f"{best_bin} ({votes})",
                     f"{mean:.0f}", f"{worst:.0f}",
                     *(f"{lowest[a][0]:.0f}" for a in LEVELS),
                     f"{db(result['centre_mean'] / mean):.2f}"))
    lines += rst_table(("Offset (kHz)", "Point", "Best bin", "Mean metric", "Worst metric",
                        *(f"Ratio at {a:.0f}" for a in LEVELS), "Loss (dB)"), rows)
    edge_loss = db(result["centre_mean"] / result["worst_edge_mean"])
    worst = result["worst_ratio"]
    lowest_level = min(worst, key=worst.get)
    noise = result["noise"]
    noise_ratio = np.array([correlation_ratio(int(m), int(e)) for m, e in noise])
    if len(result["inner"]) == 1:
        inner = "at zero offset, the middle bin centre,"
    else:
        inner = f"at the two bin centres nearest zero ({result['inner'][1] / 1e3:.0f} kHz either side)"
    dc_note = ""
    if result["outer_mean"] > result["centre_mean"]:
        dc_note = (" The outer bin centres give more than the inner ones, because the DC estimator "
                   "follows part of the signal near zero frequency.")
    lines += [
        "",
        f"The mean metric {inner} is {result['centre_mean']:.0f} and at the worst bin edge "
        f"{result['worst_edge_mean']:.0f}, a loss of {edge_loss:.2f} dB. The specification expects "
        "1.5 dB at a bin edge from pair combining, and about 1.9 dB with the rounding to the "
        f"eight-phase grid.{dc_note}",
        "",
        "Default ratio and floor",
        "~~~~~~~~~~~~~~~~~~~~~~~",
        "",
        f"Over the covered range (within {20 * n} kHz) the lowest ratio of a single clean word is "
        f"{worst[WEAK]:.1f} at amplitude {WEAK:.0f}, {worst[NOMINAL]:.1f} at {NOMINAL:.0f} and "
        f"{worst[STRONG]:.1f} at {STRONG:.0f}. Noise and DC at the test level (sigma "
        f"{TEST_NOISE:.0f}, DC up to {TEST_DC:.0f}) lower the zero-offset ratio of the same words "
        f"by at most a factor of {margin:.3f} ({len(result['impaired_ratio'])} runs). The lowest "
        f"ratio ({worst[lowest_level]:.1f}, at {lowest_level:.0f}) times that factor gives the "
        f"default ratio of **{ratio_setting}**, so a sync needs 32 x metric >= {ratio_setting} x "
        "isqrt(E2).",
        "",
        f"A window that holds noise alone has a small E2 and a small metric, but their ratio is "
        f"not small. Over {len(noise)} samples of noise alone the ratio reaches "
        f"{noise_ratio.max():.0f}, and the count at or above the default ratio is "
        f"{int(np.sum(noise_ratio >= ratio_setting))}. The metric stays at or below "
        f"{int(noise[:, 0].max())}, and twice that "
        f"gives the default floor of **{floor}**. A weak "
        f"packet (port amplitude {WEAK:.0f}, about 6 at 6 bits) reaches "
        f"{level_worst_metric(result, WEAK)} at worst, at a bin edge with the test noise.",
        "",
        "The energy is summed from squared magnitudes because a window is often only partly filled "
        "with signal, at the start and end of every packet. A few strong symbols can correlate "
        "well with any reference. With a plain sum of magnitudes they carry nearly all of the "
        "energy, so their ratio looks like that of a matched word. With k of the 64 symbols "
        "filled, the root of the summed squares makes the best possible ratio fall as sqrt(k/64), "
        "so a partly filled window can no longer reach the ratio of a full, matched one.",
        "",
    ]
    lines += level_section(result, ratio_setting)
    lines += foreign_section(result, ratio_setting, floor)
    lines += timing_section(result, ratio_setting, floor)
    return lines


def level_worst_metric(result, amplitude):
    return min(row[1][0] for rows in result["levels"][amplitude] for row in rows)


def level_section(result, ratio_setting):
    lines = [
        "Level",
        "~~~~~",
        "",
        f"The same {NUM_WORDS} words at every bin centre and edge, and random GFSK data (random "
        f"offset within {covered_hz(result['num_bins']) / 1e3:.0f} kHz), at three port amplitudes "
        "with the test noise and DC. The metric "
        "and isqrt(E2) scale with the level, and their ratio does not.",
        "",
    ]
    rows = []
    for amplitude in LEVELS:
        matched = np.array([row[1] for rows in result["levels"][amplitude] for row in rows])
        data = result["data"][amplitude]
        data_ratio = np.array([correlation_ratio(int(m), int(e)) for m, e in data])
        roots = np.array([math.isqrt(int(e)) for e in matched[:, 1]])
        rows.append((f"{amplitude:.0f}", f"{matched[:, 0].mean():.0f}", f"{roots.mean():.0f}",
                     f"{matched[:, 2].mean():.0f}", f"{matched[:, 2].min():.0f}",
                     f"{data_ratio.mean():.0f}", f"{np.percentile(data_ratio, 99.99):.0f}",
                     f"{data_ratio.max():.0f}",
                     f"{np.mean(data_ratio >= ratio_setting) * 100:.3f}"))
    lines += rst_table(("Amplitude", "Word metric", "Word isqrt(E2)", "Word ratio", "Lowest",
                        "Data ratio", "99.99 %", "Maximum", f"Data at {ratio_setting} (%)"), rows)
    counts = {a: len(result["data"][a]) for a in LEVELS}
    lines += [
        "",
        "Word columns give means over the words and points, except the lowest ratio. The data "
        f"columns are over {counts[WEAK]} samples at each level ({counts[NOMINAL]} at "
        f"{NOMINAL:.0f}).",
        "",
    ]
    return lines


def first_crossing(values, rule):
    for sample, metric, energy, magnitudes in values:
        if rule(metric, energy, magnitudes):
            return sample
    return None


def foreign_section(result, ratio_setting, floor):
    weak_threshold = level_worst_metric(result, WEAK)
    old_setting, _ = old_ratio_from(result)
    rules = [
        (f"Squared magnitudes, ratio {ratio_setting}, floor {floor}",
         lambda m, e, s: syncs_at(m, e, ratio_setting, floor)),
        (f"Sum of magnitudes, ratio {old_setting}, floor {floor}",
         lambda m, e, s: m >= floor and 256 * m >= old_setting * s),
        (f"Absolute, threshold {weak_threshold}", lambda m, e, s: m >= weak_threshold),
    ]
    rows = []
    for name, rule in rules:
        where = [0, 0, 0]
        for values, start, stop in result["foreign"]:
            sample = first_crossing(values, rule)
            if sample is None:
                continue
            if sample < start + WINDOW_SAMPLES:
                where[0] += 1
            elif sample <= stop:
                where[1] += 1
            else:
                where[2] += 1
        total = len(result["foreign"])
        rows.append((name, f"{sum(where)}", f"{sum(where) / total * 100:.1f}", str(where[0]),
                     str(where[1]), str(where[2])))
    lines = [
        "Unrelated strong packets",
        "~~~~~~~~~~~~~~~~~~~~~~~~",
        "",
        f"A searching channel sees {SILENCE_SYMBOLS} symbols of noise, a packet at port amplitude "
        f"{STRONG:.0f} (4 random symbols, a sync word that is not the channel's, 64 to 100 random "
        f"symbols, random offset within {covered_hz(result['num_bins']) / 1e3:.0f} kHz) and "
        f"{SILENCE_SYMBOLS} symbols of noise, for "
        f"{len(result['foreign'])} packets. The table gives the packets on which the channel syncs "
        "falsely, and where the first false sync falls: while the packet enters the 64-symbol "
        "window, while it fills the window, or while it leaves. The first rule is the one in the "
        "design. The second sums plain magnitudes for the energy and compares 256 x metric with "
        f"ratio x energy, its ratio of {old_setting} derived from the same clean words in the same "
        "way. The third is the plain threshold that a weak packet needs, its lowest metric in the "
        "level runs.",
        "",
    ]
    lines += rst_table(("Rule", "Packets", "Packets (%)", "Entering", "Full window", "Leaving"),
                       rows)

    # full-window samples against random data
    full_samples = [(m, e) for values, start, stop in result["foreign"]
                    for sample, m, e, _ in values if start + WINDOW_SAMPLES <= sample <= stop]
    full_reach = sum(1 for m, e in full_samples if syncs_at(m, e, ratio_setting, floor))
    strong_data = result["data"][STRONG]
    data_reach = sum(1 for m, e in strong_data if syncs_at(int(m), int(e), ratio_setting, floor))

    _, new_count, _, entering, full, leaving = rows[0]
    _, old_count, _, old_entering, _, old_leaving = rows[1]
    lines += [
        "",
        f"With squared magnitudes {new_count} packets sync falsely ({entering} entering, {full} "
        f"with the packet filling the window, {leaving} leaving), against {old_count} with the "
        f"sum of magnitudes ({old_entering} entering, {old_leaving} leaving). With the packet "
        f"filling the window, {full_reach} of {len(full_samples)} samples reach the effective "
        f"threshold ({full_reach / len(full_samples) * 100:.4f} %), against {data_reach} of "
        f"{len(strong_data)} samples of random data at the same level in the level runs.",
        "",
    ]
    return lines


def timing_section(result, ratio_setting, floor):
    lines = [
        "Sync timing",
        "~~~~~~~~~~~",
        "",
        "The first sync word comes from the first sample that reaches the effective threshold, "
        "which is usually on the rising edge of the wide GFSK correlation peak. The peak search "
        f"then moves the packet for up to {PEAK_SEARCH_SAMPLES} samples and sends a restart sync "
        "word at each higher metric. The profile gives the metric and ratio at zero offset and "
        f"the nominal level against the sample distance from the end of the sync word, for the "
        f"{len(result['profiles'])} words of the first table.",
        "",
    ]
    rows = []
    for distance in range(-12, 2):
        values = [p[distance] for p in result["profiles"]]
        metrics = np.array([m for m, _ in values])
        ratios = np.array([correlation_ratio(m, e) for m, e in values])
        reach = sum(1 for m, e in values if syncs_at(m, e, ratio_setting, floor))
        rows.append((f"{distance:+d}", f"{metrics.mean():.0f}", f"{ratios.mean():.0f}", str(reach)))
    lines += rst_table(("Samples from end", "Mean metric", "Mean ratio", "Words that sync"), rows)
    lines += [
        "",
        "With the default ratio and floor, and with the test noise and DC, the words of the level "
        "runs sync as follows. First is the first sync word and last the packet's last sync word "
        "after its restarts, both in samples from the end of the sync word. Search is the "
        "number of samples from the first sync word to the last, and peak the number of samples "
        "from the first sync word to the highest metric within twice the peak search.",
        "",
    ]
    rows = []
    beyond = []
    for amplitude in (WEAK, STRONG):
        for kind in ("centre", "edge"):
            found = [row[2] for rows in result["levels"][amplitude] for row in rows
                     if point_name(row[0], result["num_bins"]) == kind]
            synced = [t for t in found if t is not None]
            first = [t[0] for t in synced]
            last = [t[1] for t in synced]
            search = [t[1] - t[0] for t in synced]
            peak = [t[3] for t in synced]
            beyond += [p for p in peak if p > PEAK_SEARCH_SAMPLES]
            within = sum(1 for d in last if abs(d) <= 1)
            rows.append((f"{amplitude:.0f}", kind, f"{len(synced)} of {len(found)}",
                         f"{min(first):+d} to {max(first):+d}", f"{min(last):+d} to {max(last):+d}",
                         str(within), f"{max(search)}", f"{max(peak)}"))
    lines += rst_table(("Amplitude", "Point", "Synced", "First", "Last", "Last within 1",
                        "Search (max)", "Peak (max)"), rows)
    if beyond:
        words = "word" if len(beyond) == 1 else "words"
        lines += ["", f"For {len(beyond)} {words} the highest metric comes later than "
                  f"{PEAK_SEARCH_SAMPLES} samples after the first sync word, at most {max(beyond)}."]
    else:
        lines += ["", f"For every word the highest metric comes within {PEAK_SEARCH_SAMPLES} samples "
                  "of the first sync word."]
    lines += [""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bins", type=int, nargs="+", default=[NUM_BINS])
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--out", default=OUTPUT)
    args = parser.parse_args()

    results = [run(n, args.workers) for n in args.bins]
    lines = report(results)
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # the cases and software use the constants, so they must follow the sweep
    for result in results:
        ratio_setting, floor, _ = defaults_from(result)
        if result["num_bins"] == NUM_BINS and (ratio_setting, floor) != (DEFAULT_RATIO, DEFAULT_THRESHOLD):
            print(f"DEFAULT_RATIO and DEFAULT_THRESHOLD are {DEFAULT_RATIO} and {DEFAULT_THRESHOLD}, "
                  f"the sweep gives {ratio_setting} and {floor}", file=sys.stderr)
            sys.exit(1)


if __name__ == "__main__":
    main()
