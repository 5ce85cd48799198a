#!/usr/bin/env python3
"""Symbols lost or repeated by the early-late loop, over level, modulation and sampling instant."""

import argparse
import math
import os
import random
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from demod_model import NUM_BINS, Demodulator, decode_word  # noqa: E402
from reference import DEFAULT_THRESHOLD, reference_word  # noqa: E402
from waveform import Burst, port_samples  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(REPOSITORY, "doc", "generated", "loop_sweep.rst")

PACKETS = 120
PACKET_LENGTH = 40
AMPLITUDES = (58.0, 120.0, 200.0, 233.0, 262.0, 285.0, 300.0, 320.0)
NOISES = (0.0, 4.0)
MODULATIONS = ("GFSK", "8-PSK")

# Long packets, where a loop that follows the data rather than the timing walks to a move
LONG_PACKETS = 80
LONG_LENGTH = 1000
LONG_AMPLITUDES = (120.0, 200.0, 233.0, 285.0)
LONG_SEED = 9000


def packet_job(modulation, seed, amplitude, noise, instant=None, units=None, num_bins=NUM_BINS,
               length=PACKET_LENGTH):
    """One packet on a fresh channel at a carrier offset of units x 20 kHz, random when not given.
    The instant is the time of the first sample after a symbol boundary, in symbols (0 to 0.25)."""
    rng = random.Random(seed)
    nrng = np.random.default_rng(seed)
    if units is None:
        units = rng.randint(-num_bins + 1, num_bins - 1)
    if instant is None:
        instant = rng.uniform(0.0, 0.25)
    prefix = [rng.getrandbits(1) for _ in range(rng.randint(2, 5))]
    sync_word = rng.getrandbits(64)
    if modulation == "GFSK":
        burst = Burst(prefix, sync_word, [rng.getrandbits(1) for _ in range(length + 2)])
    else:
        burst = Burst(prefix, sync_word, psk_symbols=[rng.randrange(8) for _ in range(length)])
    lead = 4 * rng.randint(0, 6)
    num_samples = lead + 4 * (math.ceil(burst.length()) + 3)
    samples = port_samples(burst, num_samples, nrng, lead=lead, jitter=instant,
                           offset_hz=units * 20.0e3, amplitude=amplitude, noise=noise,
                           carrier_phase=rng.uniform(0.0, 2.0 * math.pi))

    model = Demodulator(num_bins)
    model.commit(0, 1, reference_word(sync_word, DEFAULT_THRESHOLD, length,
                                      modulation=int(modulation != "GFSK")))
    model.trace = []
    words = model.run([(160, 0, i, q) for i, q in samples])
    return burst, lead, instant, model.trace, words


def symbols_of(words):
    """Symbol words of the first packet, as on the link: a restart drops those before it."""
    symbols = None
    for index, word in words:
        event = decode_word(word)
        if event["kind"] == "sync" and (symbols is None or event["restart"]):
            symbols = []
        elif event["kind"] == "sync":
            break
        elif symbols is not None:
            symbols.append((index, event))
    return symbols


def decided(burst, lead, instant, sample):
    """The symbol of the packet that a word at this sample decides, counted from 0."""
    t = (sample - lead) / 4 + instant
    if burst.psk_symbols:
        return math.floor(t - burst.psk_start)
    return round(t - 1.0) - burst.sync_end


def sent(burst, symbol):
    if burst.psk_symbols:
        return burst.psk_symbols[symbol] if 0 <= symbol < len(burst.psk_symbols) else None
    symbol += burst.sync_end
    return burst.bits[symbol] if 0 <= symbol < len(burst.bits) else None


def packet_outcome(job):
    """Synced, lost (the packet has a symbol without a word or with two), the largest gap between
    two symbol words in samples, moves of the sampling phase, wrong decisions and decisions."""
    burst, lead, instant, trace, words = packet_job(*job)
    length = job[7] if len(job) > 7 else PACKET_LENGTH
    symbols = symbols_of(words)
    if not symbols:
        return False, False, 0, 0, 0, 0
    samples = [index for index, _ in symbols]
    indices = [event["index"] for _, event in symbols]
    decided_symbols = [decided(burst, lead, instant, index) for index in samples]
    gaps = [b - a for a, b in zip(samples, samples[1:])]
    lost = (any(b - a != 1 for a, b in zip(decided_symbols, decided_symbols[1:]))
            or indices != [n & 15 for n in range(len(indices))]
            or len(symbols) != length)
    span = trace[samples[0]:samples[-1] + 1]
    moves = sum(1 for a, b in zip(span, span[1:]) if a["p0"] != b["p0"])
    errors = 0
    total = 0
    for symbol, (_, event) in zip(decided_symbols, symbols):
        wanted = sent(burst, symbol)
        if wanted is not None:
            total += 1
            errors += event["decision"] != wanted
    return True, lost, max(gaps, default=0), moves, errors, total


def sweep(workers, packets=PACKETS, long_packets=LONG_PACKETS):
    jobs = []
    keys = []
    for modulation in MODULATIONS:
        for noise in NOISES:
            for amplitude in AMPLITUDES:
                for packet in range(packets):
                    keys.append((PACKET_LENGTH, modulation, noise, amplitude))
                    jobs.append((modulation, 7000 + packet, amplitude, noise))
            for amplitude in LONG_AMPLITUDES:
                for packet in range(long_packets):
                    keys.append((LONG_LENGTH, modulation, noise, amplitude))
                    jobs.append((modulation, LONG_SEED + packet, amplitude, noise, None, None,
                                 NUM_BINS, LONG_LENGTH))
    with Pool(workers) as pool:
        outcomes = pool.map(packet_outcome, jobs, chunksize=4)
    table = {}
    for key, outcome in zip(keys, outcomes):
        entry = table.setdefault(key, {"packets": 0, "synced": 0, "lost": 0, "gap": 0, "moves": 0,
                                       "errors": 0, "decisions": 0})
        synced, lost, gap, moves, errors, total = outcome
        entry["packets"] += 1
        entry["synced"] += synced
        entry["lost"] += lost
        entry["gap"] = max(entry["gap"], gap)
        entry["moves"] = max(entry["moves"], moves)
        entry["errors"] += errors
        entry["decisions"] += total
    return table


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(w) for cell, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def report(table, packets=PACKETS, long_packets=LONG_PACKETS):
    lines = [
        ".. Generated by model/loop_sweep.py. Do not edit by hand.",
        "",
        f"Each row runs {packets} packets of {PACKET_LENGTH} symbols, or {long_packets} packets of "
        f"{LONG_LENGTH} symbols, through the bit-true model with NUM_BINS = {NUM_BINS}, each on a "
        "fresh channel. A packet is 0 to 6 symbols of silence, 2 to 5 random GFSK symbols, a "
        "random sync word and its random symbols (GFSK bits, or 8-PSK steps with rectangular "
        "pulses), at a random bin centre or edge with its own carrier phase. The first sample "
        "after each symbol boundary comes at a random instant between 0 and a quarter of a "
        "symbol after it. A packet is lost when a symbol of it has no word or two words, or when "
        "its indices do not count the symbols. Gap is the largest distance in samples between "
        "two symbol words, moves the most moves of the sampling phase within one packet, and "
        "errors the wrong decisions of the words that decide a symbol.",
        "",
    ]
    rows = []
    for (length, modulation, noise, amplitude), entry in sorted(table.items()):
        rows.append((modulation, str(length), f"{amplitude:.0f}", f"{noise:.0f}",
                     f"{entry['synced']} of {entry['packets']}", str(entry["lost"]),
                     str(entry["gap"]), str(entry["moves"]),
                     f"{entry['errors']} of {entry['decisions']}",
                     f"{entry['errors'] / entry['decisions'] * 100:.2f}" if entry["decisions"] else "-"))
    lines += rst_table(("Modulation", "Length", "Amplitude", "Noise", "Synced", "Lost", "Gap",
                        "Moves", "Errors", "Error rate (%)"), rows)
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--packets", type=int, default=PACKETS)
    parser.add_argument("--long-packets", type=int, default=LONG_PACKETS)
    parser.add_argument("--out", default=OUTPUT)
    args = parser.parse_args()

    table = sweep(args.workers, args.packets, args.long_packets)
    lines = report(table, args.packets, args.long_packets)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    unsynced = sum(e["packets"] - e["synced"] for e in table.values())
    lost = sum(e["lost"] for e in table.values())
    if unsynced or lost:
        print(f"{unsynced} packets did not sync and {lost} lost a symbol", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
