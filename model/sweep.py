#!/usr/bin/env python3
"""Sync metric over carrier offset, and the default threshold that follows from it."""

import argparse
import math
import os
import random
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from demod_model import PEAK_SEARCH_SAMPLES, Demodulator  # noqa: E402
from reference import DEFAULT_THRESHOLD, reference_word  # noqa: E402
from waveform import Burst, sample_times, to_port  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(REPOSITORY, "doc", "generated", "sync_sweep.rst")

NUM_WORDS = 32
PREFIX_SYMBOLS = 4
STEP_HZ = 5.0e3
NEVER = 0xFFFF
TEST_NOISE = 4.0
TEST_DC = 40.0
FLOOR_SAMPLES_PER_RUN = 1200
FLOOR_RUNS = 48


def word_setup(seed):
    rng = random.Random(seed)
    sync_word = rng.getrandbits(64)
    prefix = [rng.getrandbits(1) for _ in range(PREFIX_SYMBOLS)]
    payload = [rng.getrandbits(1) for _ in range(4)]
    burst = Burst(prefix, sync_word, payload)
    end = burst.sync_end * 4
    times = sample_times(end + PEAK_SEARCH_SAMPLES + 4)
    phases = np.array([burst.phase(t) for t in times])
    return sync_word, end, times, phases, rng.uniform(0.0, 2.0 * math.pi)


def peak_metric(num_bins, sync_word, end, samples):
    """Best metric, its bin and its sample over the last symbol of the sync word."""
    model = Demodulator(num_bins)
    model.commit(0, 1, reference_word(sync_word, NEVER, 20))
    model.trace = []
    model.run([(160, 0, i, q) for i, q in samples])
    best = None
    profile = {}
    for sample, entry in enumerate(model.trace):
        if entry["metric"] is not None:
            profile[sample - end] = entry["metric"]
        if end - 3 <= sample <= end + 1 and (best is None or entry["metric"] > best[0]):
            best = (entry["metric"], entry["bin"], sample - end)
    return best + (profile,)


def sweep_word(job):
    num_bins, seed, offsets = job
    sync_word, end, times, phases, carrier_phase = word_setup(seed)
    rows = []
    for offset in offsets:
        samples = to_port(phases, times, None, offset_hz=offset, carrier_phase=carrier_phase)
        rows.append(peak_metric(num_bins, sync_word, end, samples))

    # the same word at the bin centre with the test noise and DC, for the margin, up to the end of
    # the sync word only, as the peak is taken there
    nrng = np.random.default_rng(seed)
    impaired = []
    for _ in range(4):
        dc = tuple(nrng.uniform(-TEST_DC, TEST_DC, 2))
        samples = to_port(phases[:end + 2], times[:end + 2], nrng, dc=dc, noise=TEST_NOISE,
                          carrier_phase=carrier_phase)
        impaired.append(peak_metric(num_bins, sync_word, end, samples)[0])
    return rows, impaired


def floor_run(job):
    """Metrics of a channel in search that sees random GFSK data, or noise alone."""
    num_bins, seed, kind = job
    rng = random.Random(seed)
    nrng = np.random.default_rng(seed)
    num_samples = 256 + FLOOR_SAMPLES_PER_RUN
    bits = [rng.getrandbits(1) for _ in range(num_samples // 4 + 8)]
    burst = Burst(bits[:-64], rng.getrandbits(64))
    times = sample_times(num_samples)
    if kind == "data":
        phases = np.array([burst.phase(t) for t in times])
        samples = to_port(phases, times, nrng, offset_hz=rng.uniform(-100.0e3, 100.0e3),
                          noise=TEST_NOISE, carrier_phase=rng.uniform(0.0, 2.0 * math.pi))
    else:
        samples = to_port(np.zeros(num_samples), times, nrng, amplitude=0.0, noise=TEST_NOISE,
                          dc=tuple(nrng.uniform(-TEST_DC, TEST_DC, 2)))
    model = Demodulator(num_bins)
    model.commit(0, 1, reference_word(rng.getrandbits(64), NEVER, 20))
    model.trace = []
    model.run([(160, 0, i, q) for i, q in samples])
    return [entry["metric"] for entry in model.trace[256:]]


def offsets_for(num_bins):
    limit = 20 * num_bins + 20
    count = int(2 * limit * 1e3 / STEP_HZ)
    return [-limit * 1e3 + STEP_HZ * n for n in range(count + 1)]


def db(ratio):
    return 20.0 * math.log10(ratio)


def run(num_bins, workers):
    offsets = offsets_for(num_bins)
    with Pool(workers) as pool:
        per_word = pool.map(sweep_word, [(num_bins, 1000 + w, offsets) for w in range(NUM_WORDS)])
        data = pool.map(floor_run, [(num_bins, 2000 + r, "data") for r in range(FLOOR_RUNS)])
        noise = pool.map(floor_run, [(num_bins, 3000 + r, "noise") for r in range(FLOOR_RUNS // 4)])

    table = []
    for column, offset in enumerate(offsets):
        metrics = np.array([rows[column][0] for rows, _ in per_word])
        bins = [rows[column][1] for rows, _ in per_word]
        table.append((offset, max(set(bins), key=bins.count), bins.count(max(set(bins), key=bins.count)),
                      metrics.mean(), metrics.min()))
    nominal = dict((row[0], row) for row in table)
    centre_mean = nominal[0.0][3]

    units = [2 * b - (num_bins - 1) for b in range(num_bins)]
    edges = sorted(set(20.0e3 * (m + s) for m in units for s in (-1, 1)))
    worst_edge = min(nominal[e][4] for e in edges)
    worst_edge_mean = min(nominal[e][3] for e in edges)
    covered = [row for row in table if abs(row[0]) <= 20.0e3 * num_bins]
    worst_covered = min(row[4] for row in covered)

    profiles = [rows[offsets.index(0.0)][3] for rows, _ in per_word]

    impaired_ratio = []
    for rows, impaired in per_word:
        clean = rows[offsets.index(0.0)][0]
        impaired_ratio += [value / clean for value in impaired]
    impaired_ratio = np.array(impaired_ratio)

    data = np.concatenate([np.array(d) for d in data])
    noise = np.concatenate([np.array(n) for n in noise])
    return {
        "num_bins": num_bins, "table": table, "centre_mean": centre_mean, "edges": edges,
        "worst_edge": worst_edge, "worst_edge_mean": worst_edge_mean, "worst_covered": worst_covered,
        "impaired_ratio": impaired_ratio, "data": data, "noise": noise, "profiles": profiles,
    }


def threshold_from(result):
    """Worst metric over the covered range, scaled by the worst drop from the test noise and DC."""
    margin = float(np.min(result["impaired_ratio"]))
    return int(math.floor(min(result["worst_edge"], result["worst_covered"]) * margin)), margin


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(w) for cell, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def report(results):
    lines = [
        ".. Generated by model/sweep.py. Do not edit by hand.",
        "",
        "Sync metric over carrier offset",
        "===============================",
        "",
        f"Each row runs {NUM_WORDS} random sync words through the bit-true model, each with its own "
        "carrier phase, with the nominal signal at the port (GFSK, h 0.32, BT 0.5, amplitude 200, "
        f"no noise or DC, {PREFIX_SYMBOLS} random symbols ahead of the sync word). The metric is the "
        "best-bin metric at the best sample of the last symbol of the sync word. The bin is the one "
        "that most words chose, with their count. Loss is the mean metric relative to the mean at "
        "zero offset.",
        "",
    ]
    for result in results:
        n = result["num_bins"]
        threshold, margin = threshold_from(result)
        data = result["data"]
        noise = result["noise"]
        title = f"NUM_BINS = {n}"
        lines += [title, "-" * len(title), ""]
        rows = []
        edge_set = set(result["edges"])
        for offset, best_bin, votes, mean, worst in result["table"]:
            mark = ""
            if offset in edge_set:
                mark = "edge"
            elif round(offset / 20.0e3) % 2 == (n - 1) % 2 and offset % 20.0e3 == 0 \
                    and abs(offset) <= 20.0e3 * (n - 1):
                mark = "centre"
            rows.append((f"{offset / 1e3:+.0f}", mark, f"{best_bin} ({votes})", f"{mean:.0f}",
                         f"{worst:.0f}", f"{db(result['centre_mean'] / mean):.2f}"))
        lines += rst_table(("Offset (kHz)", "Point", "Best bin", "Mean metric", "Worst metric",
                            "Loss (dB)"), rows)
        edge_loss = db(result["centre_mean"] / result["worst_edge_mean"])
        centres = [row[3] for row in result["table"]
                   if row[0] % 40.0e3 == (0.0 if n % 2 else 20.0e3) and abs(row[0]) <= 20.0e3 * (n - 1)]
        best_centre_loss = db(max(centres) / result["worst_edge_mean"])
        lines += [
            "",
            f"The mean metric at zero offset is {result['centre_mean']:.0f}. At the worst bin edge the "
            f"mean is {result['worst_edge_mean']:.0f}, a loss of {edge_loss:.2f} dB, and the lowest "
            f"single word gives {result['worst_edge']:.0f}. Over the whole covered range (within "
            f"{20 * n} kHz) the lowest single word gives {result['worst_covered']:.0f}. Note that the "
            "bin centres away from zero give more than zero offset. The DC estimator follows part of "
            "the signal near zero frequency, and a carrier offset moves the signal away from it. "
            f"Against the best bin centre the worst edge loses {best_centre_loss:.2f} dB. The "
            "specification expects 1.5 dB at a bin edge from pair combining, and about 1.9 dB with "
            "the rounding to the eight-phase grid.",
            "",
            "Metric with no sync word in the window, over "
            f"{len(data)} samples of random GFSK data (random offset within 100 kHz, noise sigma "
            f"{TEST_NOISE:.0f}) and {len(noise)} samples of noise alone (sigma {TEST_NOISE:.0f}, DC "
            f"up to {TEST_DC:.0f}):",
            "",
        ]
        rows = []
        for name, values in (("Random GFSK data", data), ("Noise only", noise)):
            rows.append((name, f"{values.mean():.0f}", f"{np.percentile(values, 99):.0f}",
                         f"{np.percentile(values, 99.99):.0f}", f"{values.max():.0f}"))
        lines += rst_table(("Input", "Mean", "99 %", "99.99 %", "Maximum"), rows)
        false_rate = float(np.mean(data >= threshold))
        lines += [
            "",
            f"Noise and DC at the test level lower the zero-offset metric of the same words by at most "
            f"{db(1.0 / margin):.2f} dB (factor {margin:.3f}, {len(result['impaired_ratio'])} runs). "
            f"Scaling the lowest metric in the covered range by that factor gives a default threshold of "
            f"**{threshold}**. Noise alone stays far below it. Random GFSK data reaches it in "
            f"{false_rate * 100:.3f} % of samples, so a channel that searches during another "
            "packet can sync falsely and software that can afford more misses at the bin edges "
            "should raise the threshold.",
            "",
        ]
        lines += timing_section(result, threshold)
    return lines


def peak_search(profile, threshold):
    """Sample of the first metric at the threshold, and the sample where the peak search ends."""
    crossing = [d for d in sorted(profile) if profile[d] >= threshold]
    if not crossing:
        return None, None
    start = crossing[0]
    best = start
    for distance in range(start + 1, start + PEAK_SEARCH_SAMPLES + 1):
        if profile[distance] > profile[best]:
            best = distance
    return start, best


def timing_section(result, threshold):
    """Where along the correlation peak the first sample at the threshold falls, at zero offset,
    and where the tracker's peak search moves the packet to."""
    profiles = result["profiles"]
    distances = range(-12, 2)
    rows = []
    for distance in distances:
        values = np.array([p[distance] for p in profiles])
        rows.append((f"{distance:+d}", f"{values.mean():.0f}", f"{values.min():.0f}",
                     f"{int(np.sum(values >= threshold))}"))
    first = []
    found = []
    for profile in profiles:
        start, best = peak_search(profile, threshold)
        first.append(-start if start is not None else None)
        if best is not None:
            found.append(best)
    within = sum(1 for d in first if d is not None and d <= 2)
    one_symbol = sum(1 for d in first if d is not None and 2 < d <= 8)
    more = sum(1 for d in first if d is not None and d > 8)
    missed = sum(1 for d in first if d is None)
    lines = [
        "Sync timing",
        "~~~~~~~~~~~",
        "",
        "Sync is declared on the first sample whose metric reaches the threshold. The correlation "
        "peak of a GFSK sync word is wide, because the phase path moves by at most 0.32 pi a symbol, "
        "so that sample usually comes before the peak. The table gives the metric at zero offset "
        "against the sample distance from the end of the sync word (0 is the sample taken at the "
        f"end of its last symbol), for the same {len(profiles)} words.",
        "",
    ]
    lines += rst_table(("Samples from end", "Mean metric", "Worst metric", f"Words at {threshold} or more"),
                       rows)
    lines += [
        "",
        f"With the default threshold the first sample at or above it is at most 2 samples before "
        f"the end for {within} words, 3 to 8 samples before it for {one_symbol}, further ahead for "
        f"{more}, and never for {missed}.",
        "",
        f"After the sync the tracker compares the metric of each of the next {PEAK_SEARCH_SAMPLES} "
        "samples with the highest so far and restarts the packet at a higher one. Taken from the "
        "same metrics, the search ends at these samples from the end of the sync word:",
        "",
    ]
    rows = [(f"{distance:+d}", str(found.count(distance))) for distance in sorted(set(found))]
    lines += rst_table(("Samples from end", "Words"), rows)
    lines += [
        "",
        "The first symbol word of the packet comes 4 samples after the sample where the search "
        f"ends, here {min(found) + 4} to {max(found) + 4} samples after the end of the sync word, "
        f"so {sum(1 for d in found if -2 <= d <= 1)} of {len(profiles)} words start their packet "
        "at the first symbol after the sync word.",
        "",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bins", type=int, nargs="+", default=[5])
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--out", default=OUTPUT)
    args = parser.parse_args()

    results = [run(n, args.workers) for n in args.bins]
    lines = report(results)
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # the cases and software use the constant, so it must follow the sweep
    for result in results:
        if result["num_bins"] == 5 and threshold_from(result)[0] != DEFAULT_THRESHOLD:
            print(f"DEFAULT_THRESHOLD is {DEFAULT_THRESHOLD}, the sweep gives {threshold_from(result)[0]}",
                  file=sys.stderr)
            sys.exit(1)


if __name__ == "__main__":
    main()
