#!/usr/bin/env python3
"""Differential 8-PSK symbol errors over noise, DC and carrier offset, each packet on a fresh channel."""

import argparse
import math
import os
import random
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from demod_model import LOOP_RULES, NUM_BINS, Demodulator, decode_word  # noqa: E402
from reference import DEFAULT_THRESHOLD, reference_word  # noqa: E402
from waveform import Burst, port_samples  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(REPOSITORY, "doc", "generated", "psk_sweep.rst")
RULES_OUTPUT = os.path.join(REPOSITORY, "doc", "generated", "psk_rules.rst")

PACKETS = 24
PSK_SYMBOLS = 30
AMPLITUDE = 200.0
RULE_AMPLITUDES = (58.0, 200.0, 233.0)
NOISES = (4.0, 8.0, 12.0)
DC_LEVELS = (0.0, 20.0, 40.0, 56.0)


def points(num_bins):
    """Bin centres and the bin edges between two bins, in units of 20 kHz."""
    return {"centre": list(range(-num_bins + 1, num_bins, 2)),
            "edge": list(range(-num_bins + 2, num_bins - 1, 2))}


def psk_packet(job):
    """Returns (errors, decisions, DC error in port LSB, steps never decided) for one packet, or
    None if it is lost."""
    num_bins, seed, units, noise, dc_level, amplitude, rule = job
    rng = random.Random(seed)
    nrng = np.random.default_rng(seed)
    prefix = [rng.getrandbits(1) for _ in range(rng.randint(2, 5))]
    sync_word = rng.getrandbits(64)
    steps = [rng.randrange(8) for _ in range(PSK_SYMBOLS)]
    burst = Burst(prefix, sync_word, psk_symbols=steps)
    lead = 4 * rng.randint(0, 6) + rng.randrange(4)
    jitter = rng.uniform(-0.1, 0.1)
    angle = rng.uniform(0.0, 2.0 * math.pi)
    dc = (dc_level * math.cos(angle), dc_level * math.sin(angle))
    num_samples = lead + 4 * (math.ceil(burst.length()) + 3)
    samples = port_samples(burst, num_samples, nrng, lead=lead, jitter=jitter,
                           offset_hz=units * 20.0e3, dc=dc, amplitude=amplitude, noise=noise,
                           carrier_phase=rng.uniform(0.0, 2.0 * math.pi))

    model = Demodulator(num_bins, loop_rule=rule)
    model.commit(0, 1, reference_word(sync_word, DEFAULT_THRESHOLD, PSK_SYMBOLS, modulation=1))
    model.trace = []
    words = model.run([(160, 0, i, q) for i, q in samples])

    # as on the link, a restart sync word drops the symbols sent before it
    symbols = None
    last_sync = None
    for index, word in words:
        event = decode_word(word)
        if event["kind"] == "sync" and (symbols is None or event["restart"]):
            symbols = []
            last_sync = index
        elif event["kind"] == "sync":
            break
        elif symbols is not None:
            symbols.append((index, event["decision"]))
    if not symbols:
        return None

    # A move of the sampling phase can skip a step, which no word then decides.
    errors = 0
    decisions = 0
    decided = set()
    for index, decision in symbols:
        step = math.floor((index - lead) / 4 + jitter - burst.psk_start)
        if 0 <= step < len(steps):
            decisions += 1
            errors += decision != steps[step]
            decided.add(step)
    dc_i, dc_q = model.trace[last_sync]["dc"]
    return (errors, decisions, math.hypot(dc_i / 16 - dc[0], dc_q / 16 - dc[1]),
            len(steps) - len(decided))


def run(num_bins, workers, amplitude=AMPLITUDE, rule="pull_in"):
    jobs = []
    for kind, unit_list in points(num_bins).items():
        for noise in NOISES:
            for dc_level in DC_LEVELS:
                for packet in range(PACKETS):
                    units = unit_list[packet % len(unit_list)]
                    jobs.append(((kind, noise, dc_level),
                                 (num_bins, 5000 + packet, units, noise, dc_level, amplitude, rule)))
    with Pool(workers) as pool:
        outcomes = pool.map(psk_packet, [job for _, job in jobs])

    table = {}
    for (key, _), outcome in zip(jobs, outcomes):
        entry = table.setdefault(key, {"packets": 0, "synced": 0, "errors": 0, "decisions": 0,
                                       "lost": 0, "dc_errors": []})
        entry["packets"] += 1
        if outcome is None:
            continue
        entry["synced"] += 1
        entry["errors"] += outcome[0]
        entry["decisions"] += outcome[1]
        entry["dc_errors"].append(outcome[2])
        entry["lost"] += outcome[3]
    return table


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(w) for cell, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def report(num_bins, table, amplitude=AMPLITUDE, rule="pull_in"):
    lines = [
        ".. Generated by model/psk_sweep.py. Do not edit by hand.",
        "",
        f"Each row runs {PACKETS} packets through the bit-true model with NUM_BINS = {num_bins}, "
        "each on a fresh channel (carrier and tracker words of 0). A packet is 0 to 6 symbols of "
        f"silence, 2 to 5 random GFSK symbols, a random sync word and {PSK_SYMBOLS} random 8-PSK "
        f"steps at port amplitude {amplitude:.0f}, with its own carrier phase and sampling offset. "
        "The DC has the magnitude given (port LSB) at a random angle, and the noise sigma is per "
        "component. The carrier offsets are the bin centres, or the edges between two bins, taken "
        "in turn. Errors count the 8-PSK decisions after the packet's last sync word that differ "
        "from the step sent, and lost counts the steps that no such decision covers, skipped when "
        "the early-late loop moves the sampling phase. The DC error is the distance between the "
        "estimate written at the last sync word and the DC of the channel.",
    ]
    if rule != "pull_in":
        lines[-1] += f" The carrier loop follows the {rule.replace('_', '-')} rule."
    lines.append("")
    rows = []
    for (kind, noise, dc_level), entry in sorted(table.items()):
        decisions = entry["decisions"]
        dc_errors = entry["dc_errors"]
        rows.append((kind, f"{noise:.0f}", f"{dc_level:.0f}",
                     f"{entry['synced']} of {entry['packets']}",
                     f"{entry['errors']} of {decisions}",
                     f"{entry['errors'] / decisions * 100:.2f}" if decisions else "-",
                     str(entry["lost"]),
                     f"{np.mean(dc_errors):.1f}" if dc_errors else "-",
                     f"{np.max(dc_errors):.1f}" if dc_errors else "-"))
    lines += rst_table(("Point", "Noise", "DC", "Synced", "Errors", "Error rate (%)", "Lost",
                        "DC error, mean", "DC error, max"), rows)
    return lines + [""]


def totals(table, kind):
    errors = sum(e["errors"] for (k, _, _), e in table.items() if k == kind)
    decisions = sum(e["decisions"] for (k, _, _), e in table.items() if k == kind)
    lost = sum(e["lost"] for (k, _, _), e in table.items() if k == kind)
    return errors, decisions, lost


def rules_report(num_bins, results):
    lines = [
        ".. Generated by model/psk_sweep.py --rules. Do not edit by hand.",
        "",
        f"Each amplitude runs the sweep above ({PACKETS} packets a row, noise sigma "
        f"{', '.join(f'{n:.0f}' for n in NOISES)} and DC {', '.join(f'{d:.0f}' for d in DC_LEVELS)}) "
        f"through the bit-true model with NUM_BINS = {num_bins} under each carrier loop rule. The "
        "figures are the wrong 8-PSK decisions summed over the rows of each point, and the steps "
        "lost to a move of the sampling phase.",
        "",
    ]
    rows = []
    for amplitude in RULE_AMPLITUDES:
        for rule in LOOP_RULES:
            table = results[(amplitude, rule)]
            cells = [f"{amplitude:.0f}", rule.replace("_", "-")]
            for kind in ("centre", "edge"):
                errors, decisions, lost = totals(table, kind)
                cells.append(f"{errors} of {decisions}")
                cells.append(f"{errors / decisions * 100:.2f}")
                cells.append(str(lost))
            rows.append(cells)
    lines += rst_table(("Amplitude", "Rule", "Centres", "Centres (%)", "Lost", "Edges", "Edges (%)",
                        "Lost"), rows)
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--rule", choices=LOOP_RULES, default="pull_in")
    parser.add_argument("--amplitude", type=float, default=AMPLITUDE)
    parser.add_argument("--rules", action="store_true",
                        help="compare the loop rules at several amplitudes instead")
    parser.add_argument("--out")
    args = parser.parse_args()

    if args.rules:
        results = {(amplitude, rule): run(NUM_BINS, args.workers, amplitude, rule)
                   for amplitude in RULE_AMPLITUDES for rule in LOOP_RULES}
        lines = rules_report(NUM_BINS, results)
        tables = results.values()
        out_path = args.out or RULES_OUTPUT
    else:
        table = run(NUM_BINS, args.workers, args.amplitude, args.rule)
        lines = report(NUM_BINS, table, args.amplitude, args.rule)
        tables = [table]
        out_path = args.out or OUTPUT
    os.makedirs(os.path.dirname(os.path.abspath(out_path)), exist_ok=True)
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    lost = sum(entry["packets"] - entry["synced"] for table in tables for entry in table.values())
    if lost:
        print(f"{lost} packets did not sync", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
