#!/usr/bin/env python3
"""Sync timing, DC estimate and 8-PSK decisions of packets that follow other signal on their channel."""

import argparse
import math
import os
import random
import sys
from collections import defaultdict
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from demod_model import Demodulator, decode_word  # noqa: E402
from reference import DEFAULT_THRESHOLD, reference_word  # noqa: E402
from sync_word import bluetooth_sync_word  # noqa: E402
from waveform import Burst, sample_times, to_port  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(REPOSITORY, "doc", "generated", "signal_sweep.rst")

KINDS = ("noise", "bits", "packet", "silence")
BINS = (4, 7)
RUNS = 120
TEST_NOISE = 4.0
TEST_DC = 40.0
LENGTH = 40
TRAIN_PACKETS = 9
TRAIN_LENGTH = 20
NEAR = 2
# The DC bound of the specification at a bin edge with the rounding of the step
DC_BOUND = 58.7
KIND_SEEDS = {"noise": 101, "bits": 202, "packet": 303, "silence": 404}


def scene(kind, num_bins, seed):
    """Port samples of one channel, its reference, and the listed packets as (begin, burst)."""
    rng = random.Random(seed)
    nrng = np.random.default_rng(seed)
    word = bluetooth_sync_word(rng.getrandbits(24))
    offset = rng.choice([20.0e3 * m for m in range(-num_bins, num_bins + 1)])
    psk = rng.random() < 0.5
    amplitude = 200.0 if psk else rng.choice((58.0, 200.0, 233.0))
    instant = rng.random()
    dc = (rng.uniform(-TEST_DC, TEST_DC), rng.uniform(-TEST_DC, TEST_DC))
    noise = TEST_NOISE
    length = LENGTH
    steps = [rng.randrange(8) for _ in range(length)]
    bits = [rng.getrandbits(1) for _ in range(length)]

    def packet(prefix):
        return Burst([rng.getrandbits(1) for _ in range(prefix)], word, () if psk else bits,
                     steps if psk else ())

    placed = []
    start = rng.randint(70, 80)
    if kind == "noise":
        placed.append((start, packet(4), True))
    elif kind == "bits":
        placed.append((start, packet(84), True))
    elif kind == "packet":
        other = Burst([rng.getrandbits(1) for _ in range(4)], word,
                      [rng.getrandbits(1) for _ in range(44)])
        placed.append((start, other, False))
        start = math.ceil(start + other.length()) + rng.randint(10, 20)
        placed.append((start, packet(4), True))
    else:
        # GFSK trains after silence: no noise or DC, packets 10 symbols apart, each sampled 1/8
        # of a sample later than the one before
        noise, dc, psk, length = 0.0, (0.0, 0.0), False, TRAIN_LENGTH
        for n in range(TRAIN_PACKETS):
            burst = Burst([rng.getrandbits(1) for _ in range(4)], word,
                          [rng.getrandbits(1) for _ in range(length)])
            placed.append((start + n / 8.0, burst, True))
            start = math.ceil(start + burst.length()) + 10
    end = max(begin + burst.length() for begin, burst, _ in placed) + 20
    times = sample_times(int(4 * end), 0, instant / 4.0)
    phases = np.zeros(len(times))
    gates = []
    for begin, burst, _ in placed:
        inside = (times >= begin) & (times < begin + burst.length())
        carrier_phase = rng.uniform(0.0, 2.0 * math.pi)
        phases[inside] = [burst.phase(t - begin) + carrier_phase for t in times[inside]]
        gates.append((begin, begin + burst.length()))
    samples = to_port(phases, times, nrng, offset_hz=offset, dc=dc, amplitude=amplitude,
                      noise=noise, gates=gates)
    reference = reference_word(word, DEFAULT_THRESHOLD, length, int(psk))
    listed = [(begin, burst) for begin, burst, listed in placed if listed]
    setting = {"amplitude": amplitude, "dc": dc, "psk": psk}
    return samples, reference, listed, times, instant, setting


def packets_of(words):
    packets = []
    for sample, word in words:
        event = decode_word(word)
        if event["kind"] == "sync" and not event["restart"]:
            packets.append({"syncs": [sample], "symbols": []})
        elif event["kind"] == "sync":
            packets[-1]["syncs"].append(sample)
            packets[-1]["symbols"] = []
        elif packets:
            packets[-1]["symbols"].append((sample, event))
    return packets


def run_scene(job):
    kind, num_bins, seed = job
    samples, reference, listed, times, instant, setting = scene(kind, num_bins, seed)
    model = Demodulator(num_bins)
    model.commit(0, 1, reference)
    model.trace = []
    words = model.run([(160, 0, i, q) for i, q in samples])
    found = packets_of(words)
    outcomes = []
    for begin, burst in listed:
        end = int(round((begin + burst.sync_end - instant / 4.0) * 4))
        # The packet that the link controller follows at the access code's end
        candidates = [p for p in found if p["syncs"][0] <= end + 8]
        packet = candidates[-1] if candidates else None
        if packet is None or packet["syncs"][-1] < end - 40:
            outcomes.append({"missed": True})
            continue
        last = packet["syncs"][-1]
        entry = model.trace[last]
        error = math.hypot(entry["dc"][0] / 16.0 - setting["dc"][0],
                           entry["dc"][1] / 16.0 - setting["dc"][1])
        wrong = total = 0
        if setting["psk"]:
            for sample, event in packet["symbols"]:
                step = math.floor(times[sample] - begin - burst.psk_start)
                if 0 <= step < len(burst.psk_symbols):
                    total += 1
                    wrong += event["decision"] != burst.psk_symbols[step]
        outcomes.append({"missed": False, "offset": last - end, "dc_error": error,
                         "amplitude": setting["amplitude"], "psk": setting["psk"],
                         "wrong": wrong, "decided": total})
    return kind, num_bins, outcomes


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    line = lambda cells: "  ".join(str(c).ljust(w) for c, w in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(r) for r in rows] + [rule]


def report(results, runs):
    groups = defaultdict(list)
    for kind, num_bins, outcomes in results:
        groups[(kind, num_bins)].extend(outcomes)
    rows = []
    for kind in KINDS:
        for num_bins in BINS:
            outcomes = groups[(kind, num_bins)]
            timed = [o for o in outcomes if not o["missed"]]
            off = sum(abs(o["offset"]) > NEAR for o in timed)
            nominal = [o["dc_error"] for o in timed if o["amplitude"] == 200.0]
            far_dc = sum(e > DC_BOUND for e in nominal)
            wrong = sum(o["wrong"] for o in timed)
            decided = sum(o["decided"] for o in timed)
            spread = (f"{min(o['offset'] for o in timed)} to {max(o['offset'] for o in timed)}"
                      if timed else "")
            rows.append((kind, num_bins, len(outcomes), len(outcomes) - len(timed), off, spread,
                         f"{sum(nominal) / len(nominal):.1f}" if nominal else "",
                         f"{far_dc} of {len(nominal)}", f"{wrong} of {decided}"))
    lines = [".. Generated by model/signal_sweep.py. Do not edit by hand.", "",
             f"Each kind runs {runs} scenes through the bit-true model at each NUM_BINS, on one "
             "channel. A scene draws a Bluetooth sync word of a random LAP, a bin centre or edge "
             "within the covered range, a sampling instant, and GFSK at port amplitude 58, 200 or "
             f"233 or 40 differential 8-PSK steps at 200. The test noise is sigma {TEST_NOISE:.0f} "
             f"per part and the DC up to {TEST_DC:.0f} per part, the same on the packet and on "
             "what comes before it. After 70 to 80 symbols of noise, the packet follows at once "
             "(noise), after 80 random GFSK bits of the same transmitter straight ahead of its 4 "
             "symbols (bits), or 10 to 20 symbols after a GFSK packet of the same word with 44 "
             f"symbols (packet). Silence scenes send {TRAIN_PACKETS} GFSK packets of length "
             f"{TRAIN_LENGTH} without noise or DC, 10 symbols of silence apart, each sampled 1/8 of "
             "a sample later, and list every one of them. A packet is missed when no packet on the "
             "link has its last sync word within 40 samples before the end of its access code. "
             f"Off counts packets whose last sync word lies more than {NEAR} samples from that end, "
             "and spread gives the range of that distance. The DC columns take the packets at "
             "amplitude 200 and the distance of the estimate at the last sync word from the DC of "
             f"the channel, in port LSB, against the bound of {DC_BOUND} LSB.", ""]
    header = ("Kind", "NUM_BINS", "Packets", "Missed", "Off", "Spread", "DC mean",
              f"DC over {DC_BOUND}", "8-PSK wrong")
    return lines + rst_table(header, rows) + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--runs", type=int, default=RUNS)
    parser.add_argument("--out", default=OUTPUT)
    args = parser.parse_args()
    jobs = [(kind, num_bins, 1000 + run * 7919 + num_bins * 31 + KIND_SEEDS[kind])
            for kind in KINDS for num_bins in BINS for run in range(args.runs)]
    with Pool(args.workers) as pool:
        results = pool.map(run_scene, jobs, chunksize=2)
    lines = report(results, args.runs)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
