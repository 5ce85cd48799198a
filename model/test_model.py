"""Checks of the bit-true model."""

import cmath
import math
import os
import random
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import demod_model as dm  # noqa: E402
from reference import (DEFAULT_RATIO, DEFAULT_THRESHOLD, pack_reference,  # noqa: E402
                       reference_word, sync_phase_indices)
from sync_word import bluetooth_sync_word  # noqa: E402
from waveform import Burst, port_samples, sample_times, to_port  # noqa: E402

COVERED_HZ = dm.covered_hz(dm.NUM_BINS)


def burst_stream(chan, offset_hz, seed, payload=12, tail=4, gap=160, amplitude=200.0):
    rng = random.Random(seed)
    sync_word = rng.getrandbits(64)
    prefix = [rng.getrandbits(1) for _ in range(4)]
    bits = [rng.getrandbits(1) for _ in range(payload)]
    burst = Burst(prefix, sync_word, bits)
    samples = port_samples(burst, (burst.gfsk_end + tail) * 4, np.random.default_rng(seed),
                           offset_hz=offset_hz, noise=2.0, carrier_phase=rng.uniform(0, 6.28),
                           amplitude=amplitude)
    stimulus = [(gap, chan, i, q) for i, q in samples]
    return sync_word, burst, stimulus


# CORDIC

def test_cordic_angle_error():
    rng = random.Random(3)
    worst = 0.0
    for _ in range(3000):
        x = rng.randrange(-1023, 1024)
        y = rng.randrange(-1023, 1024)
        if math.hypot(x, y) < 200:
            continue
        theta = rng.randrange(65536)
        big_x, big_y = dm.cordic_rotate(x, y, theta)
        wanted = complex(x, y) * cmath.exp(-2j * math.pi * theta / 65536)
        error = abs(cmath.phase(complex(big_x, big_y) / wanted))
        worst = max(worst, error)
        assert abs(abs(complex(big_x, big_y)) / abs(wanted) / (4 * 1.6468) - 1) < 0.01
    assert math.degrees(worst) < 0.2


def test_cordic_stays_in_15_bits():
    for x, y in ((-1023, -1023), (1023, -1023), (-1023, 1023), (1023, 1023)):
        for theta in range(0, 65536, 512):
            big_x, big_y = dm.cordic_rotate(x, y, theta)
            assert -16384 <= big_x < 16384 and -16384 <= big_y < 16384


def test_input_gain():
    carrier = dm.pack_carrier(12000, 0, 0, 0, 2)
    symbol, phase, updated, _ = dm.input_stage(200, 0, carrier)
    i6, q6 = dm.symbol_iq(symbol)
    assert phase == 2
    assert dm.unpack_carrier(updated)["sphase"] == 3
    assert abs(abs(complex(i6, q6)) - 0.103 * 200) < 1.0


def test_quantizer_saturates_symmetrically():
    for x, y in ((-1023, -1023), (1023, 1023), (-1023, 1023)):
        for theta in range(0, 65536, 4096):
            i6, q6 = dm.symbol_iq(dm.input_stage(x, y, dm.pack_carrier(theta, 0, 0, 0, 0))[0])
            assert -31 <= i6 <= 31 and -31 <= q6 <= 31
    assert dm.quantize(-100000) == -31 and dm.quantize(100000) == 31
    assert dm.quantize(-31 * 64 - 32) == -31 and dm.quantize(-30 * 64 - 33) == -31


def test_correlator_widths_at_full_scale():
    # products in 7 bits, so eight make a 10-bit segment sum and sixteen an 11-bit pair
    largest = max(max(abs(part) for part in dm.product(i, q, r))
                  for i in range(-31, 32) for q in range(-31, 32) for r in range(8))
    assert largest == 62
    correlator = dm.Correlator(4)
    for i, q in ((31, 31), (-31, -31), (31, -31), (-31, 0)):
        for r in range(8):
            metrics = correlator.metrics([iq_symbol(i, q)] * 64, [[r] * 64])
            assert metrics[0] <= 4 * 16 * 62


# Correlator arithmetic

def test_product_table():
    for index in range(8):
        for i in range(-32, 32, 7):
            for q in range(-32, 32, 5):
                scale = math.sqrt(2) if index % 2 else 1.0
                wanted = complex(i, q) * cmath.exp(-1j * math.pi * index / 4) * scale
                re, im = dm.product(i, q, index)
                assert abs(complex(re, im) - wanted) < 1e-9


@pytest.mark.parametrize("num_bins, units", [
    (3, [-2, 0, 2]), (4, [-3, -1, 1, 3]), (5, [-4, -2, 0, 2, 4]), (6, [-5, -3, -1, 1, 3, 5]),
    (7, [-6, -4, -2, 0, 2, 4, 6])])
def test_bin_offsets(num_bins, units):
    correlator = dm.Correlator(num_bins)
    assert correlator.units == units
    for unit, row in zip(correlator.units, correlator.offsets):
        for k, offset in enumerate(row):
            assert offset == int(math.copysign(math.floor(abs(0.16 * unit * k) + 0.5), unit))


def test_bin_count_limits():
    for num_bins in (2, 8):
        with pytest.raises(ValueError):
            dm.Correlator(num_bins)


@pytest.mark.parametrize("num_bins", range(3, 8))
def test_nearest_bin(num_bins):
    units = dm.bin_units(num_bins)
    for b, unit in enumerate(units):
        assert dm.nearest_bin(20.0e3 * unit, num_bins) == b
        assert dm.nearest_bin(20.0e3 * unit - 19.0e3, num_bins) == b
        assert dm.nearest_bin(20.0e3 * unit + 19.0e3, num_bins) == b
    # an edge goes to the upper bin, and the range ends at the outer edges
    assert dm.nearest_bin(20.0e3 * (units[0] + 1), num_bins) == 1
    assert dm.covered_hz(num_bins) == 20.0e3 * (units[-1] + 1)
    assert dm.nearest_bin(-dm.covered_hz(num_bins) - 30.0e3, num_bins) == 0
    assert dm.nearest_bin(dm.covered_hz(num_bins) + 30.0e3, num_bins) == num_bins - 1


def test_reference_fields():
    phases = [k % 8 for k in range(64)]
    word = pack_reference(phases, 1234, 4095, 1, ratio=1023, reserved=(1 << 25) - 1)
    fields = dm.unpack_reference(word)
    assert fields["phases"] == phases
    assert (fields["threshold"], fields["max_len"], fields["modulation"], fields["ratio"]) == (1234, 4095, 1, 1023)
    assert word >> 221 == (1 << 35) - 1
    assert dm.unpack_reference(pack_reference(phases, 0, 0, 0, ratio=5))["ratio"] == 5
    assert dm.unpack_reference(reference_word(7, 100, 10))["ratio"] == DEFAULT_RATIO
    with pytest.raises(ValueError):
        pack_reference(phases, 0, 0, 0, ratio=1024)


# Window energy and effective threshold

def iq_symbol(i, q):
    return (q & 0x3F) << 6 | (i & 0x3F)


def test_window_energy():
    assert dm.window_energy([0] * 64) == 0
    assert dm.window_energy([iq_symbol(-31, -31)] * 64) == 64 * 46 * 46 == 135424
    assert dm.window_energy([iq_symbol(31, -20)] * 64) == 64 * (31 + 10) ** 2
    window = [iq_symbol(10, -4), iq_symbol(-3, 7), iq_symbol(0, -1), iq_symbol(-5, -5)] + [0] * 60
    assert dm.window_energy(window) == 12 ** 2 + 8 ** 2 + 1 + 7 ** 2 == 258


def test_signal_level():
    # ratio 32 gives isqrt(E2) itself, rounded down
    assert [dm.signal_level(32, e) for e in (0, 1, 3, 4, 255, 256, 288, 289)] == [0, 1, 1, 2, 15, 16, 16, 17]
    # ceil(ratio * isqrt(E2) / 32)
    assert dm.signal_level(33, 256) == 17
    assert dm.signal_level(198, 258) == 99
    assert dm.signal_level(199, 258) == 100
    assert dm.signal_level(1023, 147456) == 12276
    assert dm.signal_level(0, 147456) == 0


def test_effective_threshold():
    assert dm.effective_threshold(100, 198, 9072) == 588
    assert dm.effective_threshold(600, 198, 9072) == 600
    assert dm.effective_threshold(100, 1, 1) == 100
    assert dm.effective_threshold(0, 1, 1) == 1
    assert dm.effective_threshold(0, 1023, 147456) == 12276
    # ratio 0 is the absolute threshold, and a window of zeros leaves only the floor
    assert dm.effective_threshold(977, 0, 147456) == 977
    assert dm.effective_threshold(102, 1023, 0) == 102


def matched_window(count, amplitude=31):
    """The first count positions hold symbols in phase with the bin-0 reference, the rest zero."""
    phases = dm.unpack_reference(reference_word(0x0F1E_2D3C_4B5A_6978, 0, 1))["phases"]
    correlator = dm.Correlator(dm.NUM_BINS)
    references = correlator.bin_references(phases)
    window = [0] * 64
    for k in range(count):
        angle = math.pi / 4 * references[0][k]
        window[k] = iq_symbol(round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle)))
    metric = correlator.metrics(window, references)[0]
    return metric, window


def test_few_strong_symbols_stay_under_the_level():
    # A few full-scale symbols in phase with the reference, and silence in the rest of the
    # window. Against a plain sum of magnitudes they would reach the ratio, against the root of
    # the summed squares they do not.
    metric, window = matched_window(4)
    magnitudes = sum(dm.magnitude(*dm.symbol_iq(s)) for s in window)
    assert metric > DEFAULT_THRESHOLD
    assert 256 * metric >= DEFAULT_RATIO * magnitudes
    assert metric < dm.effective_threshold(DEFAULT_THRESHOLD, DEFAULT_RATIO, dm.window_energy(window))

    # the same symbols over the whole window reach it at a weak and a full-scale level
    for amplitude in (6, 31):
        metric, window = matched_window(64, amplitude)
        assert metric >= dm.effective_threshold(0, DEFAULT_RATIO, dm.window_energy(window))


# Tracker slicer

def test_psk_decision_sectors():
    for step in range(8):
        for skew in (-20.0, 0.0, 20.0):
            angle = math.radians(45 * step + skew)
            assert dm.psk_decision(round(600 * math.cos(angle)), round(600 * math.sin(angle))) == step


# Early-late loop

def port_symbol(x, y):
    return dm.input_stage(x, y, dm.pack_carrier(0, 0, 0, 0, 0, dc_hold=1))[0]


def tracking_channel(p0, el, modulation, stored, first_phase, index=20):
    """Channel 6 in track after its peak search, every stored symbol set to `stored`, the DC
    estimate held at 0 and the NCO still. The packet is in the middle one of five bins, whose
    turn is zero, so the tracker takes the symbols as they come."""
    model = dm.Demodulator(num_bins=5)
    model.commit(6, 1, reference_word(0x1234_5678_9ABC_DEF0, 1000, 40, modulation=modulation))
    model.state_valid[6] = True
    model.tracker[6] = dm.pack_tracker(1, 256, p0, index, 2, el)
    model.carrier[6] = dm.pack_carrier(0, 0, 0, 0, first_phase, dc_hold=1, bin_index=2)
    for phase in range(4):
        model.history[6 * 4 + phase] = [stored] * 64
    return model


def drive(model, samples):
    results = []
    for n, (x, y) in enumerate(samples):
        cycle = 40 * (n + 1)
        word = model.sample(cycle, cycle, 6, x, y)
        results.append((word, dm.unpack_tracker(model.tracker[6])))
    return results


def test_early_move_waits_for_the_on_time_sample():
    # GFSK, im = 21 x 21 on every sample, so an early update takes el from -60 past -64
    model = tracking_channel(2, -60, 0, port_symbol(200, 0), first_phase=1)
    results = drive(model, [(0, 200)] * 5)

    word, state = results[0]
    assert word is None and state["p0"] == 2 and state["el"] <= -64

    # the on-time sample still sends its word, and then the phase moves one earlier
    word, state = results[1]
    assert dm.decode_word(word)["kind"] == "symbol" and dm.decode_word(word)["index"] == 20 & 15
    assert (state["p0"], state["el"]) == (1, 0)

    symbols = [n for n, (w, _) in enumerate(results) if w is not None]
    assert symbols == [1, 4]
    assert dm.decode_word(results[4][0])["index"] == 21 & 15


def test_one_sample_cannot_move_the_phase():
    # 8-PSK at full scale on a diagonal step: |re| + |im| = 2 x 31 x 22, far past 64 x 16
    stored = port_symbol(212, 212)
    strong = port_symbol(300, 0)
    re, im = (dm.symbol_iq(strong)[0] * dm.symbol_iq(stored)[0],
              -dm.symbol_iq(strong)[0] * dm.symbol_iq(stored)[1])
    assert (abs(re) + abs(im)) >> 4 >= 64

    late = drive(tracking_channel(2, 0, 1, stored, first_phase=3), [(300, 0)])
    assert late[0][0] is None and (late[0][1]["p0"], late[0][1]["el"]) == (2, 32)
    early = drive(tracking_channel(2, 0, 1, stored, first_phase=1), [(300, 0), (300, 0)])
    assert (early[0][1]["p0"], early[0][1]["el"]) == (2, -32)
    assert early[1][0] is not None and early[1][1]["p0"] == 2


@pytest.mark.parametrize("modulation, amplitude, noise, instant", [
    ("GFSK", 200.0, 4.0, 0.31 / 4), ("GFSK", 285.0, 4.0, None), ("8-PSK", 285.0, 0.0, None),
    ("8-PSK", 300.0, 4.0, None)])
def test_every_symbol_gets_one_word(modulation, amplitude, noise, instant):
    from loop_sweep import packet_outcome

    for seed in range(6):
        units = (-3, -1, 1, 3)[seed % 4]
        synced, lost, gap, _, _, _ = packet_outcome((modulation, seed, amplitude, noise, instant, units))
        assert synced and not lost and gap <= 5, (seed, gap)


def test_psk_timing_error_follows_the_envelope():
    # the same |z| on an axis step and on a diagonal one, to within 3.5% after truncation
    for size in (150, 424, 860, 2000):
        axis = dm.timing_strength(1, size, 0)
        diagonal = dm.timing_strength(1, round(size / math.sqrt(2)), round(size / math.sqrt(2)))
        assert abs(diagonal - axis) <= 0.035 * axis, size
        assert dm.timing_strength(1, -size, 0) == dm.timing_strength(1, 0, size) == axis


def test_psk_steps_without_timing_information_leave_el_alone():
    # early and late samples on the same step cancel, and the leak takes el back towards 0 until
    # it swings between about 0 after an early sample and one step (27) after a late one
    model = tracking_channel(2, 40, 1, port_symbol(200, 0), first_phase=1)
    results = drive(model, [(200, 0)] * 48)
    assert all(state["p0"] == 2 for _, state in results)
    late = [state["el"] for n, (_, state) in enumerate(results) if n % 4 == 2]
    assert late[0] > 30 and late[-1] <= 28 and late == sorted(late, reverse=True)


@pytest.mark.parametrize("seed, amplitude, noise", [
    (9068, 200.0, 0.0), (9016, 200.0, 4.0), (9031, 120.0, 0.0), (9001, 200.0, 4.0)])
def test_long_psk_packet_keeps_every_step(seed, amplitude, noise):
    from loop_sweep import packet_outcome

    synced, lost, gap, moves, _, _ = packet_outcome(("8-PSK", seed, amplitude, noise, None, None,
                                                     dm.NUM_BINS, 1000))
    assert synced and not lost and gap <= 5, (seed, gap, moves)


# Whole block

def packet_symbols(events, sync_index):
    """SYMBOL words of the packet after a sync, from its last restart sync word on."""
    packet = []
    for index, event in events:
        if index <= sync_index:
            continue
        if event["kind"] == "sync" and not event["restart"]:
            break
        if event["kind"] == "sync":
            packet = []
        else:
            packet.append((index, event))
    return packet


def last_sync_before(events, index):
    return max(n for n, event in events if event["kind"] == "sync" and n < index)


def run_single(chan, offset_hz, seed, num_bins=dm.NUM_BINS, macro_seed=1, threshold=DEFAULT_THRESHOLD,
               ratio=None, amplitude=200.0):
    sync_word, burst, stimulus = burst_stream(chan, offset_hz, seed, amplitude=amplitude)
    model = dm.Demodulator(num_bins, macro_seed=macro_seed)
    model.commit(chan, 1, reference_word(sync_word, threshold, 12, ratio=ratio))
    return model, burst, model.run(stimulus)


# offsets from a bin centre, the last one out towards the outer edge
@pytest.mark.parametrize("wanted_bin, shift_hz", [
    (dm.NUM_BINS // 2, 0.0), (0, 0.0), (1, 3.0e3), (dm.NUM_BINS - 1, 15.0e3)])
def test_clean_burst_syncs_in_its_bin(wanted_bin, shift_hz):
    offset_hz = 20.0e3 * dm.bin_units(dm.NUM_BINS)[wanted_bin] + shift_hz
    model, burst, words = run_single(17, offset_hz, seed=int(offset_hz) & 0xFFFF)
    events = [(index, dm.decode_word(word)) for index, word in words]
    syncs = [(index, e) for index, e in events if e["kind"] == "sync" and not e["restart"]]

    # later syncs on the packet's tail are possible once the tracker has let go, so check the first
    index, sync = syncs[0]
    end = burst.sync_end * 4
    assert end - 8 <= index <= end
    assert sync["chan"] == 17 and sync["phase"] == index % 4
    assert sync["metric"] >= DEFAULT_THRESHOLD

    packet = packet_symbols(events, index)
    last = dict(events)[last_sync_before(events, packet[0][0])]
    assert last["bin"] == wanted_bin
    assert [e["index"] for _, e in packet] == [n & 15 for n in range(12)]
    assert all(e["chan"] == 17 and e["modulation"] == 0 for _, e in packet)
    assert end + 2 <= packet[0][0] <= end + 5
    assert model.counter_values() == [len(burst_stream(17, 0.0, 0)[2]), 0, 0, 0, len(syncs), 0, 0]


def test_result_does_not_depend_on_macro_contents():
    _, _, first = run_single(5, 25.0e3, seed=9, macro_seed=1)
    _, _, second = run_single(5, 25.0e3, seed=9, macro_seed=2)
    assert first == second and first


def test_timestamps_count_cycles():
    _, _, words = run_single(5, 0.0, seed=4)
    for index, word in words:
        assert word & 0xFFFF == (index * 160) & 0xFFFF


def test_unreachable_threshold_never_syncs():
    _, _, words = run_single(5, 0.0, seed=4, threshold=0xFFFF)
    assert words == []


def test_commit_restarts_channel():
    sync_word, burst, stimulus = burst_stream(3, 0.0, seed=11, payload=40)
    reference = reference_word(sync_word, DEFAULT_THRESHOLD, 40)
    model = dm.Demodulator()
    model.commit(3, 1, reference)
    restart = burst.sync_end * 4 + 12
    words = model.run(stimulus, commits=[(restart, 3, 1, reference)])
    events = [dm.decode_word(w) for _, w in words]
    assert sum(1 for e in events if e["kind"] == "sync" and not e["restart"]) == 1
    assert all(index < restart for index, _ in words)


# Acceptance and counters

def test_acceptance_rules_and_counters():
    model = dm.Demodulator()
    for chan in (0, 1, 2, 4):
        model.commit(chan, 1, reference_word(1, 0xFFFF, 1))
    plan = [
        (1, 0, "ACCEPTED"),
        (1, 1, "DROP_BACK_TO_BACK"),
        (1, 1, "ACCEPTED"),
        (1, 90, "DROP_CHANNEL"),
        (1, 2, "ACCEPTED"),
        (2, 0, "DROP_CLOSE"),
        (2, 50, None),
        (1, 4, "ACCEPTED"),
        (1, 100, "DROP_CHANNEL"),
        (21, 0, "DROP_CLOSE"),
        (1, 0, "ACCEPTED"),
        (1, 0, "DROP_BACK_TO_BACK"),
    ]
    cycle = 0
    wanted = dict.fromkeys(dm.COUNTER_NAMES, 0)
    for gap, chan, name in plan:
        cycle += gap
        model.sample(cycle, cycle, chan, 0, 0)
        if name:
            wanted[name] += 1
        assert model.counters == wanted, (cycle, chan)


def test_counters_wrap():
    model = dm.Demodulator()
    model.commit(0, 1, reference_word(1, 0xFFFF, 1))
    model.counters["ACCEPTED"] = 0xFFFF
    model.sample(10, 10, 0, 0, 0)
    assert model.counters["ACCEPTED"] == 0


def test_sync_phase_indices_follow_the_phase_path():
    word = 0xF0F0_F0F0_0000_FFFF
    phases = sync_phase_indices(word)
    assert len(phases) == 64
    steps = [(phases[k] - phases[k + 1]) % 8 for k in range(63)]
    # 16 ones then 16 zeros, LSB first: the oldest positions climb, the next ones fall
    assert all(step in (0, 1, 2) for step in steps[48:62])
    assert all(step in (0, 6, 7) for step in steps[32:46])


def test_gfsk_payload_decisions():
    errors = 0
    total = 0
    for seed in range(4):
        sync_word, burst, stimulus = burst_stream(9, 10.0e3 * seed, seed=40 + seed, payload=60)
        model = dm.Demodulator()
        model.commit(9, 1, reference_word(sync_word, DEFAULT_THRESHOLD, 60))
        for index, word in model.run(stimulus):
            event = dm.decode_word(word)
            bit = round(index / 4 - 1)
            if event["kind"] == "symbol" and bit < len(burst.bits):
                total += 1
                errors += event["decision"] != burst.bits[bit]
    assert total >= 200
    assert errors <= total // 40


@pytest.mark.parametrize("num_bins", [n for n in range(3, 8) if n != dm.NUM_BINS])
def test_other_bin_counts(num_bins):
    wanted_bin = num_bins // 2
    offset_hz = 20.0e3 * dm.bin_units(num_bins)[wanted_bin]
    model, _, words = run_single(2, offset_hz, seed=21, num_bins=num_bins)
    syncs = [dm.decode_word(w) for _, w in words if w >> 46 == dm.WORD_SYNC]
    assert syncs and syncs[0]["bin"] == wanted_bin
    assert model.correlator.units[0] == -(num_bins - 1)


# Peak search after sync

def test_early_sync_starts_symbols_after_the_sync_word():
    early = 0
    for seed in range(12):
        offset_hz = 0.9 * random.Random(seed).uniform(-COVERED_HZ, COVERED_HZ)
        sync_word, burst, stimulus = burst_stream(17, offset_hz, seed, payload=16)
        model = dm.Demodulator()
        model.commit(17, 1, reference_word(sync_word, DEFAULT_THRESHOLD, 12))
        events = [(index, dm.decode_word(word)) for index, word in model.run(stimulus)]
        end = burst.sync_end * 4
        sync_index = next(index for index, e in events if e["kind"] == "sync")
        early += sync_index <= end - 3
        packet = packet_symbols(events, sync_index)
        assert len(packet) == 12
        assert end + 2 <= packet[0][0] <= end + 5, (seed, sync_index - end, packet[0][0] - end)
        assert abs(last_sync_before(events, packet[0][0]) - end) <= 1
        assert [e["decision"] for _, e in packet] == burst.bits[burst.sync_end:burst.sync_end + 12]
    assert early >= 6


class ScriptedMetrics:
    """Stands in for the correlator: hands out (bin, metric) pairs in sample order."""

    def __init__(self, pairs):
        self.pairs = list(pairs)

    def __call__(self, chan, window):
        best_bin, metric = self.pairs.pop(0)
        return best_bin, metric, None


def searching_channel(pairs, threshold=1000, max_len=40, ratio=0):
    model = dm.Demodulator()
    model.commit(6, 1, reference_word(0x1234_5678_9ABC_DEF0, threshold, max_len, ratio=ratio))
    model.state_valid[6] = True
    model.tracker[6] = dm.pack_tracker(0, 256, 0, 0, 0, 0)
    model.carrier[6] = dm.pack_carrier(0, 100, 0, 0, 1)
    model._correlate = ScriptedMetrics(pairs)
    model._end_segments = lambda chan, window, best_bin: (4095, 4095)
    return model


def run_samples(model, count, start=0):
    results = []
    for n in range(start, start + count):
        cycle = 40 * (n + 1)
        word = model.sample(cycle, cycle, 6, 150, -60)
        results.append((word, dm.unpack_tracker(model.tracker[6]), dm.unpack_carrier(model.carrier[6])))
    return results


def test_peak_search_moves_to_a_later_peak():
    # sync at phase 1 in bin 1, a better peak at phase 3 in bin 3, a lower one after it
    pairs = [(1, 1000), (1, 990), (3, 1200), (2, 1200)] + [(2, 1150)] * 12 + [(0, 4000)] * 4
    model = searching_channel(pairs)
    results = run_samples(model, 20)

    word, state, carrier = results[0]
    assert dm.decode_word(word)["kind"] == "sync" and dm.decode_word(word)["restart"] == 0
    assert (state["track"], state["p0"], state["fill"], state["peak"]) == (1, 1, 0, 1000)
    # The NCO keeps its frequency, and the carrier word takes the bin whose turn the tracker
    # takes out
    assert (carrier["nco_freq"], carrier["bin"], carrier["dc_hold"]) == (100, 1, 1)

    # phase 2 is worse: no word, and fill counts on from the sync
    word, state, carrier = results[1]
    assert word is None and state["fill"] == 1

    # phase 3 is better: timing, bin and carrier move to it, with a restart sync word
    word, state, carrier = results[2]
    assert word == dm.sync_word(6, 3, 3, 1200, 120, restart=1)
    assert (word >> 16) & 0x1F == 0b10000
    assert dm.decode_word(word)["restart"] == 1
    assert (state["p0"], state["index"], state["bin"], state["peak"], state["fill"]) == (3, 0, 3, 1200, 2)
    assert (carrier["nco_freq"], carrier["bin"]) == (100, 3)

    # an equal or lower metric leaves the peak, so symbols follow at phase 3
    symbols = [(n, dm.decode_word(w)) for n, (w, _, _) in enumerate(results)
               if w is not None and w >> 46 == dm.WORD_SYMBOL]
    assert [n for n, _ in symbols] == [6, 10, 14]
    assert [e["index"] for _, e in symbols] == [0, 1, 2]
    assert all(e["phase"] == 3 for _, e in symbols)
    assert results[15][1]["peak"] == 1200

    # the search is still on at sample 16: a higher metric restarts the packet again
    assert dm.decode_word(results[16][0])["restart"] == 1 and results[16][1]["peak"] == 4000
    assert model.counters["SYNC_EVENTS"] == 1


@pytest.mark.parametrize("distance, restarts", [(49, True), (50, False)])
def test_peak_search_lasts_twelve_symbols_after_the_last_sync(distance, restarts):
    # A restart at sample 1 starts the search again. Its on-time samples are 5, 9 and so on, and
    # the one at sample 49 is the 12th, so sample 49 can still restart by the near rule. Sample 50
    # falls to the far rule, whose margin 1200 misses against a peak of 1100.
    pairs = [(1, 1000), (2, 1100)] + [(1, 900)] * (distance - 2) + [(3, 1200)] + [(2, 0)] * 4
    model = searching_channel(pairs, max_len=0)
    results = run_samples(model, distance + 2)
    assert dm.decode_word(results[1][0])["restart"] == 1
    assert results[distance - 1][1]["index"] == (distance - 2) // 4
    word = results[distance][0]
    if restarts:
        assert dm.decode_word(word) == dm.decode_word(dm.sync_word(6, (1 + distance) & 3, 3, 1200,
                                                                    40 * (distance + 1), restart=1))
        assert results[distance][1]["bin"] == 3
    else:
        assert word is None or word >> 46 == dm.WORD_SYMBOL
        assert results[distance][1]["bin"] == 2 and results[distance][1]["peak"] == 1100
    assert model.counters["SYNC_EVENTS"] == 1


def test_far_restart_needs_an_eighth_above_the_peak():
    # Sample 60 reads index 14. Against a peak of 1000 the far rule needs more than 1125.
    pairs = [(2, 1000)] + [(2, 900)] * 59 + [(1, 1125), (3, 1126)] + [(2, 900)] * 4
    model = searching_channel(pairs)
    results = run_samples(model, 66)
    assert results[59][1]["index"] == 14
    word, state, _ = results[60]
    assert dm.decode_word(word)["kind"] == "symbol" and state["peak"] == 1000
    word, state, _ = results[61]
    assert word == dm.sync_word(6, 2, 3, 1126, 40 * 62, restart=1)
    # A far restart starts the packet afresh, so fill and moved count from it
    assert (state["p0"], state["index"], state["bin"], state["peak"], state["fill"], state["moved"]) == \
        (2, 0, 3, 1126, 0, 0)
    assert model.counters["SYNC_EVENTS"] == 1


def test_far_restart_needs_the_sync_rule():
    # Metric 2000 clears the margin at samples 60 to 63. It fails the newest segment (61 of 62),
    # then the oldest (124 of 125), then a threshold raised to 2001. 2002 then restarts.
    pairs = [(2, 1000)] + [(2, 900)] * 59 + [(1, 2000)] * 3 + [(3, 2002)]
    model = searching_channel(pairs)
    segments = iter([(4095, 4095)] * 60 + [(61, 4095), (4095, 124), (4095, 4095), (4095, 4095)])
    model._end_segments = lambda chan, window, best_bin: next(segments)
    results = run_samples(model, 62)
    model.reference[6] = reference_word(0x1234_5678_9ABC_DEF0, 2001, 40, ratio=0)
    results += run_samples(model, 2, start=62)
    assert [dm.decode_word(w)["kind"] for w, _, _ in results[60:63] if w is not None] == ["symbol"]
    assert all(state["peak"] == 1000 for _, state, _ in results[60:63])
    word, state, _ = results[63]
    assert word == dm.sync_word(6, 0, 3, 2002, 40 * 64, restart=1)
    assert state["peak"] == 2002


def test_early_late_runs_in_the_peak_search():
    # the symbols turn by 20 degrees a sample, so the late and early samples move el while the
    # search is on
    model = searching_channel([(2, 1000)] + [(2, 900)] * 8)
    model.carrier[6] = dm.pack_carrier(0, 3641, 0, 0, 1)
    results = run_samples(model, 9)
    el = [state["el"] for _, state, _ in results]
    assert el[1] > 0 and el[3] < el[1]
    assert all(state["fill"] < dm.FILL_FOR_SYNC for _, state, _ in results[1:])


def test_every_higher_peak_sends_a_restart():
    pairs = [(2, 1000), (2, 1100), (1, 1100), (0, 1300), (3, 1250)] + [(0, 900)] * 8
    model = searching_channel(pairs)
    results = run_samples(model, 13)
    syncs = [(n, dm.decode_word(w)) for n, (w, _, _) in enumerate(results)
             if w is not None and w >> 46 == dm.WORD_SYNC]
    assert [(n, e["restart"], e["metric"], e["bin"], e["phase"]) for n, e in syncs] == [
        (0, 0, 1000, 2, 1), (1, 1, 1100, 2, 2), (3, 1, 1300, 0, 0)]
    assert model.counters["SYNC_EVENTS"] == 1


def window_channel(symbol, threshold, ratio, metric):
    """A searching channel whose stored window holds one symbol, fed a zero sample."""
    model = searching_channel([(2, metric)], threshold=threshold, ratio=ratio)
    for phase in range(4):
        model.history[6 * 4 + phase] = [symbol] * 64
    model.trace = []
    word = model.sample(40, 40, 6, 0, 0)
    return word, model.trace[0]


@pytest.mark.parametrize("metric, syncs", [(594, True), (593, False)])
def test_sync_needs_the_signal_level(metric, syncs):
    # 63 stored symbols of magnitude 12 and a zero new symbol: E2 = 9072, isqrt 95,
    # level ceil(200 x 95 / 32) = 594
    word, entry = window_channel(iq_symbol(10, -4), 100, 200, metric)
    assert (entry["energy"], entry["threshold"]) == (9072, 594)
    assert (word is not None) == syncs


@pytest.mark.parametrize("metric, syncs", [(102, True), (101, False)])
def test_window_of_zeros_needs_the_floor(metric, syncs):
    word, entry = window_channel(0, 102, 1023, metric)
    assert (entry["energy"], entry["threshold"]) == (0, 102)
    assert (word is not None) == syncs


def test_ratio_zero_is_the_absolute_threshold():
    word, entry = window_channel(iq_symbol(-31, -31), 977, 0, 977)
    assert entry["threshold"] == 977 and word is not None
    word, entry = window_channel(iq_symbol(-31, -31), 977, 0, 976)
    assert word is None


def test_peak_search_symbol_on_the_sync_phase():
    # no better peak: the first symbol is the sync phase's next sample, with index 0
    pairs = [(2, 1000)] + [(2, 900)] * 12
    results = run_samples(searching_channel(pairs), 13)
    words = [(n, dm.decode_word(w)) for n, (w, _, _) in enumerate(results) if w is not None]
    assert [(n, e["kind"]) for n, e in words] == [(0, "sync"), (4, "symbol"), (8, "symbol"), (12, "symbol")]
    assert [e["index"] for _, e in words[1:]] == [0, 1, 2]


def test_short_packet_ends_with_its_peak_search():
    # A one-symbol packet sends its word and stays in track, without words, until 12 symbols
    # have passed since its sync. It then releases the DC and the NCO, and the search that
    # follows keeps its peak, its fill and a count of the samples since its end.
    pairs = [(2, 1000)] + [(2, 900)] * 48 + [(2, 100)] * 4
    results = run_samples(searching_channel(pairs, max_len=1), 53)
    words = [(n, dm.decode_word(w)["kind"]) for n, (w, _, _) in enumerate(results) if w is not None]
    assert words == [(0, "sync"), (4, "symbol")]
    assert all(state["track"] == 1 for _, state, _ in results[:48])
    word, state, carrier = results[48]
    assert (state["track"], state["fill"], state["index"], carrier["dc_hold"]) == (0, 48, 255, 0)
    assert results[49][1]["peak"] == 1000


def test_short_packet_reaches_a_late_peak():
    # the peak comes 40 samples after the sync of a one-symbol packet
    pairs = [(2, 1000)] + [(2, 900)] * 39 + [(1, 1300)] + [(1, 900)] * 52
    results = run_samples(searching_channel(pairs, max_len=1), 93)
    words = [(n, dm.decode_word(w)) for n, (w, _, _) in enumerate(results) if w is not None]
    assert [(n, e["kind"]) for n, e in words] == [(0, "sync"), (4, "symbol"), (40, "sync"), (44, "symbol")]
    assert words[2][1]["restart"] == 1 and words[3][1]["index"] == 0
    assert results[87][1]["track"] == 1 and results[88][1]["track"] == 0


def test_metric_equal_to_the_kept_peak_waits_for_a_new_window():
    # The packet ends with its peak search at sample 48, and fill counts on from its sync. A
    # metric that only equals the packet's peak syncs once fill reads 252, at sample 253.
    model = searching_channel([(2, 1000)] * 262, max_len=1)
    results = run_samples(model, 262)
    kinds = [(n, dm.decode_word(w)["kind"]) for n, (w, _, _) in enumerate(results) if w is not None]
    assert kinds == [(0, "sync"), (4, "symbol"), (253, "sync"), (257, "symbol")]
    assert [results[n][1]["fill"] for n in (108, 252, 253)] == [108, 252, 0]
    assert (results[252][1]["track"], results[252][1]["peak"]) == (0, 1000)
    assert model.counters["SYNC_EVENTS"] == 2


def test_sync_after_a_packet_end_must_beat_its_peak():
    # 11 to 13 samples after the end of a packet whose peak was 1200, metrics of 1100 and 1350
    # reach the threshold of 1000 but do not beat the peak by more than an eighth, and 1351 syncs
    # at once.
    pairs = [(2, 1200)] + [(2, 900)] * 47 + [(2, 100)] * 11 + [(1, 1100), (3, 1350), (0, 1351)]
    model = searching_channel(pairs + [(0, 900)] * 4, max_len=1)
    results = run_samples(model, 66)
    kinds = [(n, dm.decode_word(w)["kind"]) for n, (w, _, _) in enumerate(results) if w is not None]
    assert kinds == [(0, "sync"), (4, "symbol"), (61, "sync"), (65, "symbol")]
    assert results[60][1]["peak"] == 1200
    word, state, _ = results[61]
    assert word == dm.sync_word(6, 2, 0, 1351, 40 * 62)
    assert (state["track"], state["fill"], state["peak"], state["bin"]) == (1, 0, 1351, 0)
    # sample 61 reads index 243, so the newest 4 positions moved the estimate
    assert state["moved"] == 1
    assert model.counters["SYNC_EVENTS"] == 2


def short_packet_then_silence(count):
    pairs = [(2, 1200)] + [(2, 900)] * 47 + [(2, 100)] * (count - 48)
    return run_samples(searching_channel(pairs, max_len=1), count)


def test_fill_counts_on_after_a_packet_end():
    results = short_packet_then_silence(300)
    assert results[48][1]["track"] == 0
    assert [state["fill"] for _, state, _ in results] == [min(n, 256) for n in range(300)]


def test_search_keeps_the_peak_until_the_window_is_new():
    # Sample 253 is the first after the packet end to read fill 252, and it writes the peak as 0
    results = short_packet_then_silence(300)
    assert [state["peak"] for _, state, _ in results[48:]] == [1200] * 205 + [0] * 47


def test_index_counts_down_after_a_packet_end():
    results = short_packet_then_silence(310)
    assert [state["index"] for _, state, _ in results[48:]] == [max(255 - k, 0) for k in range(262)]
    assert [state["moved"] for _, state, _ in results[47:49]] == [15, 0]


@pytest.mark.parametrize("max_len, words", [(12, 12), (13, 13), (0, 20)])
def test_packet_length_counts_words(max_len, words):
    pairs = [(2, 1000)] + [(2, 0)] * 83
    results = run_samples(searching_channel(pairs, max_len=max_len), 84)
    symbols = [n for n, (w, _, _) in enumerate(results) if w is not None and w >> 46 == dm.WORD_SYMBOL]
    assert len(symbols) == words
    assert results[4 * max(max_len, 12)][1]["track"] == (0 if max_len else 1)


def test_symbol_index_wraps_in_four_bits():
    pairs = [(2, 1000)] + [(2, 0)] * 251
    model = searching_channel(pairs, max_len=0)
    results = run_samples(model, 81)
    indices = [dm.decode_word(w)["index"] for w, _, _ in results[1:] if w is not None]
    assert indices == [n & 15 for n in range(20)]


# Signal level

# zero, a point inside and the outer edge of the covered range
@pytest.mark.parametrize("seed, offset_hz", [(31, 0.0), (32, -0.6 * COVERED_HZ), (33, COVERED_HZ)])
def test_ratio_does_not_depend_on_level(seed, offset_hz):
    found = {}
    for amplitude in (58.0, 233.0):
        sync_word, burst, stimulus = burst_stream(12, offset_hz, seed, amplitude=amplitude)
        model = dm.Demodulator()
        model.commit(12, 1, reference_word(sync_word, 0xFFFF, 12))
        model.trace = []
        model.run(stimulus)
        end = burst.sync_end * 4
        near = model.trace[end - 3:end + 2]
        found[amplitude] = max(32 * e["metric"] / math.isqrt(e["energy"]) for e in near)
        # the floor is twice the metric of noise alone, and a weak packet clears it twice again
        assert max(e["metric"] for e in near) > 2 * DEFAULT_THRESHOLD
    assert abs(found[58.0] / found[233.0] - 1) < 0.08
    assert min(found.values()) >= DEFAULT_RATIO


def test_weak_and_strong_packets_sync_at_the_defaults():
    for amplitude in (58.0, 233.0):
        model, burst, words = run_single(9, -20.0e3, seed=77, amplitude=amplitude)
        events = [(index, dm.decode_word(word)) for index, word in words]
        first = next(index for index, e in events if e["kind"] == "sync")
        end = burst.sync_end * 4
        packet = packet_symbols(events, first)
        assert len(packet) == 12
        assert abs(last_sync_before(events, packet[0][0]) - end) <= 1


def test_strong_random_data_stays_under_the_ratio():
    rng = random.Random(5)
    bits = [rng.getrandbits(1) for _ in range(200)]
    burst = Burst(bits[:-64], rng.getrandbits(64))
    samples = port_samples(burst, 4 * 190, np.random.default_rng(5), offset_hz=30.0e3,
                           amplitude=233.0, noise=4.0)
    model = dm.Demodulator()
    model.commit(4, 1, reference_word(rng.getrandbits(64), 0xFFFF, 12))
    model.trace = []
    model.run([(160, 4, i, q) for i, q in samples])
    entries = [e for e in model.trace if e["metric"] is not None]
    assert len(entries) > 400
    # the floor alone, low enough for a weak packet, is reached on every sample
    assert all(e["metric"] >= DEFAULT_THRESHOLD for e in entries)
    reached = sum(1 for e in entries
                  if e["metric"] >= dm.effective_threshold(DEFAULT_THRESHOLD, DEFAULT_RATIO, e["energy"]))
    assert reached <= len(entries) // 100


# DC hold while tracking

def test_dc_hold_keeps_the_estimate():
    held = dm.pack_carrier(0, 0, 480, -320, 0, dc_hold=1)
    symbol, _, updated, _ = dm.input_stage(230, 10, held)
    fields = dm.unpack_carrier(updated)
    assert (fields["dc_i"], fields["dc_q"], fields["dc_hold"]) == (480, -320, 1)
    i6, q6 = dm.symbol_iq(symbol)
    # the held estimate is still subtracted: 230 - 30, 10 + 20
    assert abs(complex(i6, q6) - 0.103 * complex(200, 30)) < 1.5

    free = dm.pack_carrier(0, 0, 480, -320, 0)
    fields = dm.unpack_carrier(dm.input_stage(230, 10, free)[2])
    assert (fields["dc_i"], fields["dc_q"], fields["dc_hold"]) == (480 + 100, -320 + 15, 0)


def test_dc_held_from_sync_to_packet_end():
    sync_word, burst, stimulus = burst_stream(8, 30.0e3, seed=5, payload=20)
    model = dm.Demodulator()
    model.commit(8, 1, reference_word(sync_word, DEFAULT_THRESHOLD, 20))
    model.trace = []
    words = model.run(stimulus)
    sync_index = next(index for index, word in words if word >> 46 == dm.WORD_SYNC)
    last_sync = max(index for index, word in words if word >> 46 == dm.WORD_SYNC)
    last_index = words[-1][0]
    assert sum(1 for _, w in words if w >> 46 == dm.WORD_SYMBOL) >= 20
    holds = [entry["dc_hold"] for entry in model.trace]
    assert holds == [0] * sync_index + [1] * (last_index - sync_index) + [0] * (len(holds) - last_index)
    # frozen from the last sync word to the packet end, and following again after it
    estimates = [entry["dc"] for entry in model.trace]
    assert len(set(estimates[last_sync:last_index + 1])) == 1
    assert len(set(estimates[last_index:last_index + 8])) > 1


# DC fit at the sync

def test_dc_step_rounding():
    # the step is num x 2487 / (2048 den), rounded half away from zero, in 6 bits
    assert dm.dc_step_round(0, 768) == 0
    assert dm.dc_step_round(316, 768) == 0
    assert dm.dc_step_round(317, 768) == 1
    assert dm.dc_step_round(-317, 768) == -1
    assert dm.dc_step_round(-316, 768) == 0
    assert dm.dc_step_round(3162, 768) == 5
    assert dm.dc_step_round(2000, 600) == 4
    assert dm.dc_step_round(10 ** 6, 192) == 31
    assert dm.dc_step_round(-10 ** 6, 192) == -32


def plain_fit_numerator(window, refs):
    """The fit's numerator with no moving position: the DC sum and the reference cross terms."""
    plain = [0, 0]
    for m in range(8):
        segment = range(8 * m, 8 * m + 8)
        u_re = sum(dm.PSK_UNIT[refs[k]][0] for k in segment)
        u_im = sum(dm.PSK_UNIT[refs[k]][1] for k in segment)
        s_re = sum(dm.product(*dm.symbol_iq(window[k]), refs[k])[0] for k in segment)
        s_im = sum(dm.product(*dm.symbol_iq(window[k]), refs[k])[1] for k in segment)
        total = [sum(dm.symbol_iq(window[k])[part] for k in segment) for part in (0, 1)]
        plain[0] += 12 * total[0] - (u_re * s_re - u_im * s_im)
        plain[1] += 12 * total[1] - (u_re * s_im + u_im * s_re)
    return plain


def random_symbols(rng, count):
    return [iq_symbol(rng.randint(-31, 31), rng.randint(-31, 31)) for _ in range(count)]


def test_restart_fit_skips_the_held_positions():
    # Symbols taken after the sync did not move the estimate, so with all of them held the
    # ramp terms vanish and only the plain DC sum and the reference cross terms remain.
    rng = random.Random(3)
    refs = [rng.randrange(8) for _ in range(64)]
    window = random_symbols(rng, 3) + [0] * 61
    plain = plain_fit_numerator(window, refs)
    assert dm.dc_fit_terms(window, refs, held=3)[0] == plain
    assert dm.dc_fit_terms(window, refs, held=0)[0] != plain


def test_fit_leaves_out_the_positions_from_the_limit_on():
    # Symbols at the newest 5 positions and from position 40 on, none of them moving
    rng = random.Random(4)
    refs = [rng.randrange(8) for _ in range(64)]
    window = random_symbols(rng, 5) + [0] * 35 + random_symbols(rng, 24)
    plain = plain_fit_numerator(window, refs)
    assert dm.dc_fit_terms(window, refs, held=5, limit=40)[0] == plain
    assert dm.dc_fit_terms(window, refs, held=5, limit=64)[0] != plain


@pytest.mark.parametrize("held, limit", [(0, 1), (0, 40), (5, 13)])
def test_positions_from_the_limit_on_enter_only_the_plain_terms(held, limit):
    # Two windows that differ only from the limit on: their numerators differ exactly as they
    # do when every position is held, and the denominator does not change
    rng = random.Random(limit)
    refs = [rng.randrange(8) for _ in range(64)]
    first = random_symbols(rng, 64)
    second = first[:limit] + random_symbols(rng, 64 - limit)
    fits = [dm.dc_fit_terms(window, refs, held=held, limit=limit) for window in (first, second)]
    still = [dm.dc_fit_terms(window, refs, held=64) for window in (first, second)]
    change = [b - a for a, b in zip(fits[0][0], fits[1][0])]
    assert change == [b - a for a, b in zip(still[0][0], still[1][0])]
    assert change != [0, 0] and fits[0][1] == fits[1][1]
    assert dm.dc_fit_terms(second, refs, held=held, limit=64)[0] != fits[1][0]


@pytest.mark.parametrize("held, old_step", [(0, (3, -7)), (5, (-32, 31)), (21, (1, 0))])
def test_old_step_term_of_the_fit(held, old_step):
    # Each position from held on counts (96 - E_m) / 8 of the old step, and a step is 843 / 1024
    # of a 6-bit LSB, so the numerator loses (843 x step x share) >> 13
    rng = random.Random(held)
    refs = [rng.randrange(8) for _ in range(64)]
    window = random_symbols(rng, 64)
    share = 0
    for m in range(8):
        u_re = sum(dm.PSK_UNIT[refs[k]][0] for k in range(8 * m, 8 * m + 8))
        u_im = sum(dm.PSK_UNIT[refs[k]][1] for k in range(8 * m, 8 * m + 8))
        share += sum(1 for k in range(8 * m, 8 * m + 8) if k >= held) * (96 - u_re * u_re - u_im * u_im)
    assert share != 0
    without, den = dm.dc_fit_terms(window, refs, held, 50)
    numerator, same_den = dm.dc_fit_terms(window, refs, held, 50, old_step)
    assert same_den == den
    assert numerator == [without[part] - ((843 * old_step[part] * share) >> 13) for part in (0, 1)]


def test_tracker_word_keeps_the_dc_step():
    word = dm.pack_tracker(1, 256, 2, 7, 3, -5, 1234, dc_step_i=-32, dc_step_q=31)
    fields = dm.unpack_tracker(word)
    assert (fields["dc_step_i"], fields["dc_step_q"], fields["peak"], fields["fill"]) == (-32, 31, 1234, 256)
    assert word >> 52 == (31 << 6) | 32
    assert (word >> 35) & 0xF == 0


def test_tracker_word_keeps_the_moved_field():
    word = dm.pack_tracker(1, 256, 2, 7, 3, -5, 1234, dc_step_i=-32, dc_step_q=31, moved=9)
    fields = dm.unpack_tracker(word)
    assert (fields["moved"], fields["el"], fields["peak"]) == (9, -5, 1234)
    assert (word >> 35) & 0xF == 9
    assert dm.pack_tracker(0, 0, 0, 0, 0, 0, moved=31) == 15 << 35


@pytest.mark.parametrize("index, limit, moved", [
    (255, 1, 0), (215, 11, 2), (20, 59, 14), (19, 60, 15), (0, 64, 15)])
def test_sync_fits_the_positions_that_moved(index, limit, moved):
    # A searching channel whose count after a packet end reads index syncs on a window of random
    # symbols, above the kept peak. The newest limit positions of it moved the estimate.
    model = searching_channel([(1, 1300)])
    model.tracker[6] = dm.pack_tracker(0, 256, 0, index, 0, 0, 1000)
    model.history[6 * 4 + 1] = random_symbols(random.Random(5), 64)
    word, state, _ = run_samples(model, 1)[0]
    assert dm.decode_word(word)["kind"] == "sync"
    assert dm.moved_limit(index) == limit
    assert state["moved"] == moved
    step = dm.dc_step(model.history[6 * 4 + 1], model._references(6)[1], 0, limit)
    assert (state["dc_step_i"], state["dc_step_q"]) == step
    if limit < 64:
        assert step != dm.dc_step(model.history[6 * 4 + 1], model._references(6)[1])


@pytest.mark.parametrize("fill, moved, held, limit", [
    (15, 15, 4, 64), (16, 2, 5, 13), (39, 0, 10, 10), (200, 15, 51, 64), (255, 3, 64, 64)])
def test_restart_fit_takes_its_positions_from_fill_and_moved(fill, moved, held, limit):
    # A tracking channel with step (5, -3) restarts on a window of random symbols
    assert dm.restart_positions(fill, moved) == (held, limit)
    model = searching_channel([(1, 1300)])
    model.tracker[6] = dm.pack_tracker(1, fill, 2, 3, 2, 0, 1000, 5, -3, moved)
    model.carrier[6] = dm.pack_carrier(0, 0, 320, -160, 1, dc_hold=1, bin_index=2)
    model.history[6 * 4 + 1] = random_symbols(random.Random(5), 64)
    word, state, carrier = run_samples(model, 1)[0]
    assert dm.decode_word(word)["restart"] == 1 and state["moved"] == moved
    left = dm.dc_step(model.history[6 * 4 + 1], model._references(6)[1], held, limit, (5, -3))
    new = (state["dc_step_i"], state["dc_step_q"])
    assert new == (5 + left[0], -3 + left[1])
    assert (carrier["dc_i"], carrier["dc_q"]) == (320 + dm.DC_STEP * left[0], -160 + dm.DC_STEP * left[1])


def fresh_packet_dc(dc, offset_hz, seed, amplitude=200.0):
    rng = random.Random(seed)
    sync_word = rng.getrandbits(64)
    burst = Burst([rng.getrandbits(1) for _ in range(4)], sync_word,
                  [rng.getrandbits(1) for _ in range(12)])
    samples = port_samples(burst, (burst.gfsk_end + 4) * 4, np.random.default_rng(seed),
                           offset_hz=offset_hz, dc=dc, noise=2.0, amplitude=amplitude,
                           carrier_phase=rng.uniform(0, 6.28))
    model = dm.Demodulator()
    model.commit(3, 1, reference_word(sync_word, DEFAULT_THRESHOLD, 12))
    model.trace = []
    words = model.run([(160, 3, i, q) for i, q in samples])
    syncs = [index for index, word in words if word >> 46 == dm.WORD_SYNC]
    first = model.trace[syncs[0]]
    last = model.trace[syncs[-1]]
    # the running average before the fit: the written estimate less its step
    running = (first["dc"][0] - dm.DC_STEP * first["dc_step"][0],
               first["dc"][1] - dm.DC_STEP * first["dc_step"][1])
    return running, last["dc"], last["dc_step"]


def test_sync_writes_the_port_dc():
    # The fit leaves about an eighth of the amplitude, from the reference rounded to the grid.
    # The running average that it corrects follows the sync word about three times as far.
    fitted = []
    running = []
    for seed in range(40, 50):
        dc = ((-38.0, 12.0), (30.0, -25.0))[seed % 2]
        start, written, _ = fresh_packet_dc(dc, -20.0e3, seed)
        fitted.append(abs(complex(written[0] / 16 - dc[0], written[1] / 16 - dc[1])))
        running.append(abs(complex(start[0] / 16 - dc[0], start[1] / 16 - dc[1])))
    assert np.mean(fitted) < 32 and max(fitted) < 56
    assert np.mean(running) > 2 * np.mean(fitted)


def test_restart_replaces_the_step():
    # a restart adds its own step and takes back the one before, so the running average that
    # the packet started from is kept
    for seed in range(60, 72):
        running, written, step = fresh_packet_dc((20.0, 20.0), 20.0e3, seed)
        assert written == (running[0] + dm.DC_STEP * step[0], running[1] + dm.DC_STEP * step[1])


def test_packet_end_clears_the_nco():
    pairs = [(3, 1000)] + [(3, 900)] * 47 + [(3, 100)] * 4
    results = run_samples(searching_channel(pairs, max_len=1), 52)
    word, state, carrier = results[48]
    assert word is None and state["track"] == 0
    assert (carrier["nco_freq"], carrier["nco_phase"], carrier["dc_hold"]) == (0, 0, 0)
    assert (state["dc_step_i"], state["dc_step_q"]) == (0, 0)
    assert results[47][2]["nco_freq"] != 0


# Test signal

@pytest.mark.parametrize("jitter", [0.0, 0.05, 0.1])
def test_last_bit_stays_on_air_through_its_decision(jitter):
    # the last GFSK bit is decided from the sample at the end of that bit and its late neighbour
    burst = Burst([1, 0], 0x0123456789ABCDEF, [1, 0, 1])
    end = burst.gfsk_end * 4
    samples = port_samples(burst, end + 8, None, jitter=jitter)
    for n in (end - 1, end, end + 1):
        assert abs(abs(complex(*samples[n])) - 200.0) < 1.0, n


# Carrier loop rules

def psk_edge_packet(loop_rule, seed=5010, units=0, amplitude=200.0, noise=4.0):
    rng = random.Random(seed)
    sync_word = rng.getrandbits(64)
    steps = [rng.randrange(8) for _ in range(30)]
    burst = Burst([1, 0, 1], sync_word, psk_symbols=steps)
    samples = port_samples(burst, 4 * (math.ceil(burst.length()) + 3), np.random.default_rng(seed),
                           offset_hz=units * 20.0e3, amplitude=amplitude, noise=noise,
                           carrier_phase=rng.uniform(0, 6.28))
    model = dm.Demodulator(loop_rule=loop_rule)
    model.commit(0, 1, reference_word(sync_word, DEFAULT_THRESHOLD, 30, modulation=1))
    model.trace = []
    words = model.run([(160, 0, i, q) for i, q in samples])
    return model, words


def test_released_rule_step():
    for modulation in (0, 1):
        for error in (-4000, -65, -64, -1, 0, 1, 63, 64, 4000):
            for index in (0, 7, 8, 100):
                assert dm.carrier_step("fixed_gain", modulation, error, 300, -200, index) == error >> 6


def test_pull_in_step_for_the_first_eight_psk_symbols():
    # max(|re|, |im|) = 300 lies in [256, 512), so e is scaled by 2^7 / 2^8
    assert dm.carrier_step("pull_in", 1, 100, 300, -200, 0) == 50
    assert dm.carrier_step("pull_in", 1, -101, -120, 300, 7) == -51
    assert dm.carrier_step("pull_in", 1, 100, 300, -200, 8) == 100 >> 6
    assert dm.carrier_step("pull_in", 0, 100, 300, -200, 0) == 100 >> 6
    # a small level scales e up
    assert dm.carrier_step("pull_in", 1, 3, 5, 2, 0) == 3 * 128 // 4
    assert dm.carrier_step("pull_in", 1, 0, 0, 0, 0) == 0


def test_pull_in_step_over_every_symbol_pair():
    # After the slicer |e| is at most about 0.59 max(|re|, |im|), so the step stays within 150
    # for every pair of quantized symbols, well inside the 16-bit NCO.
    values = np.arange(-31, 32, dtype=np.int32)
    i0, q0, i1, q1 = np.meshgrid(values, values, values, values, indexing="ij", sparse=True)
    re = (i0 * i1 + q0 * q1).ravel()
    im = (q0 * i1 - i0 * q1).ravel()
    pairs = np.unique(((re.astype(np.int64) + 4096) << 13) | (im + 4096))
    re = (pairs >> 13).astype(np.int64) - 4096
    im = (pairs & 8191).astype(np.int64) - 4096
    a = np.abs(re)
    b = np.abs(im)
    on_re = 128 * b < 53 * a
    on_im = ~on_re & (128 * a < 53 * b)
    unit_re = np.where(on_re, np.sign(re) + (re == 0), np.where(on_im, 0, np.where(re >= 0, 1, -1)))
    unit_im = np.where(on_re, 0, np.where(on_im, np.where(im >= 0, 1, -1), np.where(im >= 0, 1, -1)))
    error = im * unit_re - re * unit_im
    level = np.maximum(np.floor(np.log2(np.maximum(np.maximum(a, b), 1))).astype(np.int64), 0)
    step = (error << dm.PULL_IN_GAIN_SHIFT) >> level
    assert np.abs(step).max() <= 150

    rng = random.Random(6)
    for k in rng.sample(range(len(pairs)), 2000):
        r, i = int(re[k]), int(im[k])
        unit = dm.PSK_UNIT[dm.psk_decision(r, i)]
        e = i * unit[0] - r * unit[1]
        assert e == error[k]
        assert dm.carrier_step("pull_in", 1, e, r, i, 0) == step[k]


def test_unknown_rule_is_refused():
    with pytest.raises(ValueError):
        dm.Demodulator(loop_rule="faster")


def test_pull_in_moves_the_nco_toward_a_bin_edge():
    # At a bin edge the sync takes a bin 20 kHz (328 units) away, and the loop should pull the NCO
    # toward the true offset over the first eight symbols.
    residual = {}
    for rule in dm.LOOP_RULES:
        total = 0
        for units in (-2, 0, 2):
            for seed in (5010, 1, 2):
                model, _ = psk_edge_packet(rule, seed=seed, units=units)
                # the frequency taken out is the NCO's and the bin's together
                units_of = model.correlator.units
                symbols = [entry["nco_freq"] + dm.NCO_STEP_PER_BIN_UNIT * units_of[entry["nco_bin"]]
                           for entry in model.trace if entry["word"] is not None
                           and dm.decode_word(entry["word"])["kind"] == "symbol"]
                assert len(symbols) == 30
                if rule == "fixed_gain":
                    assert abs(abs(symbols[0] - units * 327.68) - 328) < 10
                total += abs(symbols[10] - units * 327.68)
        residual[rule] = total / 9
    assert residual["fixed_gain"] > 300
    assert residual["pull_in"] < 0.6 * residual["fixed_gain"]


def test_pull_in_leaves_gfsk_alone():
    sync_word, burst, stimulus = burst_stream(0, 20.0e3, seed=12)
    results = []
    for rule in dm.LOOP_RULES:
        model = dm.Demodulator(loop_rule=rule)
        model.commit(0, 1, reference_word(sync_word, DEFAULT_THRESHOLD, 12))
        results.append(model.run(stimulus))
    assert results[0] == results[1]
    assert any(dm.decode_word(word)["kind"] == "symbol" for _, word in results[0])


def test_bluetooth_sync_word_of_the_general_inquiry_lap():
    from sync_word import bluetooth_sync_word

    # GIAC, LAP 0x9E8B33: 0x475C58CC73345E72 written in the order sent, first bit leftmost
    word = bluetooth_sync_word(0x9E8B33)
    assert int(f"{word:064b}"[::-1], 2) == 0x475C58CC73345E72
    with pytest.raises(ValueError):
        bluetooth_sync_word(1 << 24)


# Sync timing of Bluetooth sync words

def bluetooth_packet(lap, offset_hz, amplitude, instant, prefix_seed=0, carrier_phase=None,
                     payload=40):
    """Port samples of a clean packet after 64 symbols of silence, and the sample that ends its
    sync word. The instant is in channel samples after the symbol boundaries."""
    rng = random.Random(prefix_seed)
    sync_word = bluetooth_sync_word(lap)
    burst = Burst([rng.getrandbits(1) for _ in range(4)], sync_word,
                  [rng.getrandbits(1) for _ in range(payload)])
    if carrier_phase is None:
        carrier_phase = rng.uniform(0.0, 2.0 * math.pi)
    lead = 64
    end = (lead + burst.sync_end) * 4
    times = sample_times(end + 48, 0, instant / 4.0) - lead
    phases = np.array([burst.phase(t) for t in times])
    samples = to_port(phases, times, None, offset_hz=offset_hz, amplitude=amplitude,
                      carrier_phase=carrier_phase, gates=[(0.0, burst.length())])
    return sync_word, burst, samples, end


# The first four as seen on the released design: a shoulder syncs 19 samples early and the
# search ends before the peak, or the word stays under the ratio. The last has a shoulder
# 18 symbols ahead of its peak.
@pytest.mark.parametrize("num_bins, lap, offset_hz, amplitude, instant, prefix_seed, carrier_phase", [
    (4, 0x10083D, 40.0e3, 233.0, 0.0, 4, None),
    (4, 0x10083D, 40.0e3, 233.0, 0.5, 4, None),
    (4, 0x10083D, 40.0e3, 233.0, 0.75, 4, None),
    (4, 0x10083D, 40.0e3, 233.0, 0.875, 4, None),
    (4, 0x6BF933, 0.0, 200.0, 0.25, 3, 1.25 * math.pi),
    (4, 0x6BF933, 0.0, 200.0, 0.75, 3, 1.25 * math.pi),
    (4, 0x610E52, -20.0e3, 233.0, 0.5, 3, None),
    (7, 0x610E52, 0.0, 120.0, 0.25, 3, None),
    (7, 0x610E52, 0.0, 233.0, 0.5, 5, None),
    (4, 0x5E9984, -20.0e3, 58.0, 0.0, 0, None),
])
def test_bluetooth_word_syncs_at_its_peak(num_bins, lap, offset_hz, amplitude, instant, prefix_seed,
                                          carrier_phase):
    sync_word, burst, samples, end = bluetooth_packet(lap, offset_hz, amplitude, instant, prefix_seed,
                                                      carrier_phase)
    stimulus = [(160, 9, i, q) for i, q in samples]

    # correlation peak of the same packet on a channel that never syncs
    quiet = dm.Demodulator(num_bins)
    quiet.commit(9, 1, reference_word(sync_word, 0xFFFF, 40))
    quiet.trace = []
    quiet.trace_all_metrics = True
    quiet.run(stimulus)
    peak = max(range(end - 8, end + 4), key=lambda n: (quiet.trace[n]["metric"], -n))

    model = dm.Demodulator(num_bins)
    model.commit(9, 1, reference_word(sync_word, DEFAULT_THRESHOLD, 40))
    model.trace = []
    model.trace_all_metrics = True
    events = [(index, dm.decode_word(word)) for index, word in model.run(stimulus)]
    syncs = [index for index, e in events if e["kind"] == "sync"]
    assert syncs, "no sync"

    # The sync turns the NCO and moves the DC, which can move the peak by a sample. The search
    # must still end on the highest metric that the packet reaches.
    highest = max(range(syncs[0], end + 8), key=lambda n: (model.trace[n]["metric"], -n))
    packet = packet_symbols(events, syncs[0])
    last = last_sync_before(events, packet[0][0])
    assert last == highest and abs(last - peak) <= 1
    assert -3 <= last - end <= 1
    assert end + 2 <= packet[0][0] <= end + 5


# Shoulders that reached the threshold far ahead of the peak, with the longest gaps between sync
# words at NUM_BINS 7 and 4 in an earlier measurement. Their windows hold silence in the oldest
# segment, so they no longer start a packet, and a packet of one symbol still gets its timing.
@pytest.mark.parametrize("num_bins, lap, offset_hz, amplitude, instant, prefix_seed", [
    (7, 0xD76D43, 80.0e3, 58.0, 0.5, 0x6A47),
    (4, 0x87B0B1, -60.0e3, 58.0, 0.875, 0xB4B6),
    (4, 0x5E9984, -20.0e3, 58.0, 0.0, 0x5E99),
])
def test_far_shoulder_does_not_start_a_packet(num_bins, lap, offset_hz, amplitude, instant,
                                              prefix_seed):
    sync_word, burst, samples, end = bluetooth_packet(lap, offset_hz, amplitude, instant,
                                                      prefix_seed, payload=8)
    model = dm.Demodulator(num_bins)
    model.commit(9, 1, reference_word(sync_word, DEFAULT_THRESHOLD, 1))
    stimulus = [(160, 9, i, q) for i, q in samples]
    events = [(index, dm.decode_word(word)) for index, word in model.run(stimulus)]
    syncs = [index for index, e in events if e["kind"] == "sync"]
    assert syncs[0] - end >= -48
    packet = packet_symbols(events, syncs[0])
    assert -3 <= last_sync_before(events, packet[0][0]) - end <= 1


def test_segment_limits():
    # Metric 1000: the oldest segment needs 62 and the newest 31, as (newest, oldest) below.
    model = searching_channel([(2, 1000)] * 3)
    limits = iter([(62, 61), (30, 62), (31, 62)])
    model._end_segments = lambda chan, window, best_bin: next(limits)
    results = run_samples(model, 3)
    assert results[0][0] is None and results[1][0] is None
    assert dm.decode_word(results[2][0])["kind"] == "sync"


def whole_packet(lap, offset_hz, amplitude, instant, payload=60):
    """A clean packet after 64 symbols of silence, sampled to its end, and the sample that ends
    its sync word."""
    rng = random.Random(lap & 0xFF)
    sync_word = bluetooth_sync_word(lap)
    bits = [rng.getrandbits(1) for _ in range(payload)]
    burst = Burst([rng.getrandbits(1) for _ in range(4)], sync_word, bits)
    carrier_phase = rng.uniform(0.0, 2.0 * math.pi)
    lead = 64
    end = (lead + burst.sync_end) * 4
    times = sample_times((lead + burst.gfsk_end) * 4 + 48, 0, instant / 4.0) - lead
    phases = np.array([burst.phase(t) for t in times])
    samples = to_port(phases, times, None, offset_hz=offset_hz, amplitude=amplitude,
                      carrier_phase=carrier_phase, gates=[(0.0, burst.length())])
    return sync_word, bits, samples, end


# Late in a search of 252 samples the payload of these packets, turned by the NCO and the DC
# step of the sync, beat the peak of the sync word and restarted the packet 200 to 230 samples
# after the end of the access code.
@pytest.mark.parametrize("lap, offset_hz, amplitude, instant", [
    (0x79EAA7, -40.0e3, 200.0, 0.0),
    (0x79EAA7, -40.0e3, 58.0, 0.0),
    (0xF3FAA8, 40.0e3, 58.0, 0.25),
    (0x253D9E, -40.0e3, 58.0, 0.0),
])
def test_payload_does_not_restart_the_packet(lap, offset_hz, amplitude, instant):
    sync_word, bits, samples, end = whole_packet(lap, offset_hz, amplitude, instant)
    model = dm.Demodulator()
    model.commit(9, 1, reference_word(sync_word, DEFAULT_THRESHOLD, len(bits) + 20))
    stimulus = [(160, 9, i, q) for i, q in samples]
    events = [(index, dm.decode_word(word)) for index, word in model.run(stimulus)]
    syncs = [index - end for index, e in events if e["kind"] == "sync"]
    assert max(syncs) <= 3, syncs
    packet = packet_symbols(events, syncs[0] + end)
    assert -3 <= last_sync_before(events, packet[0][0]) - end <= 1
    assert len(packet) >= len(bits)


@pytest.mark.parametrize("distance", [17, 41])
def test_late_restart_fits_the_dc_step_again(distance):
    # The sync fitted the window of phase 1, and the restart's window of phase 2 holds another
    # DC, so its fit must move the step. The symbols taken since the sync are held, and those
    # before it lose the step of the sync.
    pairs = [(2, 1000)] + [(2, 900)] * (distance - 1) + [(1, 1100)]
    model = searching_channel(pairs)
    model.history[6 * 4 + 1] = [iq_symbol(2, -1)] * 64
    model.history[6 * 4 + 2] = [iq_symbol(-1, 2)] * 64
    results = run_samples(model, distance + 1)
    _, before, before_carrier = results[distance - 1]
    word, state, carrier = results[distance]
    assert dm.decode_word(word)["restart"] == 1 and before["fill"] == distance - 1
    old = (before["dc_step_i"], before["dc_step_q"])
    new = (state["dc_step_i"], state["dc_step_q"])
    assert new != old

    held = ((distance - 1) >> 2) + 1
    left = dm.dc_step(model.history[6 * 4 + 2], model._references(6)[1], held, 64, old)
    assert new == tuple(dm.saturate(o + t, -32, 31) for o, t in zip(old, left))
    assert (carrier["dc_i"] - before_carrier["dc_i"], carrier["dc_q"] - before_carrier["dc_q"]) == (
        dm.DC_STEP * (new[0] - old[0]), dm.DC_STEP * (new[1] - old[1]))


def test_near_restarts_go_on_past_a_new_window():
    # A metric that grows on every sample restarts the packet each time. Each restart clears
    # the index, so the near rule stays on after fill has reached 252.
    pairs = [(2, 1000 + n) for n in range(300)]
    model = searching_channel(pairs, max_len=0)
    results = run_samples(model, 300)
    restarts = [n for n, (w, _, _) in enumerate(results)
                if w is not None and w >> 46 == dm.WORD_SYNC and dm.decode_word(w)["restart"]]
    assert restarts == list(range(1, 300))
    assert results[299][1]["peak"] == 1299 and results[299][1]["fill"] == 256
    assert model.counters["SYNC_EVENTS"] == 1


def test_tracker_takes_the_bin_turn_out_of_the_product():
    # A tone at the centre of the top bin of seven (+120 kHz, 43.2 degrees a symbol) and an NCO
    # at rest: the history keeps the turning symbols, and the tracker's product, turned back by
    # the bin, has no step, so every 8-PSK decision is 0.
    model = dm.Demodulator(num_bins=7)
    model.commit(6, 1, reference_word(0x1234_5678_9ABC_DEF0, 1000, 40, modulation=1))
    model.state_valid[6] = True
    model.tracker[6] = dm.pack_tracker(1, 256, 1, 20, 6, 0)
    model.carrier[6] = dm.pack_carrier(0, 0, 0, 0, 0, dc_hold=1, bin_index=6)
    words = []
    for n in range(24):
        angle = 2 * math.pi * 120.0e3 * n / 4.0e6
        word = model.sample(40 * (n + 1), 40 * (n + 1), 6, round(200 * math.cos(angle)),
                            round(200 * math.sin(angle)))
        if word is not None:
            words.append(dm.decode_word(word))
    decisions = [w["decision"] for w in words if w["kind"] == "symbol"]
    assert len(decisions) >= 4 and all(d == 0 for d in decisions[1:])


def test_nco_frequency_saturates_at_13_bits():
    # The loop's step on an on-time sample cannot carry nco_freq past +4095
    model = tracking_channel(2, 0, 0, port_symbol(200, 0), first_phase=2)
    model.carrier[6] = dm.pack_carrier(0, 4094, 0, 0, 2, dc_hold=1, bin_index=2)
    angle = 2 * math.pi * 0.2
    model.sample(40, 40, 6, round(200 * math.cos(angle)), round(200 * math.sin(angle)))
    assert dm.unpack_carrier(model.carrier[6])["nco_freq"] == 4095


@pytest.mark.parametrize("since_end, metric, syncs", [
    (59, 1000, False), (60, 1000, False), (61, 1000, True), (30, 1125, False), (30, 1126, True)])
def test_sync_after_a_long_packet_waits_or_beats_its_peak(since_end, metric, syncs):
    # fill is full, since the packet lasted more than 252 samples. For 60 samples after its end its
    # tail still fills the window, so until then a sync must beat its peak of 1000 by more than an
    # eighth.
    model = searching_channel([(1, metric)])
    model.tracker[6] = dm.pack_tracker(0, 256, 0, dm.END_COUNT + 1 - since_end, 0, 0, 1000)
    word, state, _ = run_samples(model, 1)[0]
    assert (word is not None and dm.decode_word(word)["kind"] == "sync") == syncs
    if not syncs:
        assert state["peak"] == 1000


@pytest.mark.parametrize("index, restarts", [(94, True), (95, True), (96, False), (400, False)])
def test_far_restart_ends_96_symbols_after_the_last_sync_word(index, restarts):
    # A tracking channel 'index' symbols after its last sync word at peak 1000 sees a metric of
    # 2000 that meets the sync rule
    model = searching_channel([(1, 2000)])
    model.tracker[6] = dm.pack_tracker(1, 256, 2, index, 1, 0, 1000)
    model.carrier[6] = dm.pack_carrier(0, 0, 0, 0, 1, dc_hold=1, bin_index=1)
    word, state, _ = run_samples(model, 1)[0]
    restarted = word is not None and dm.decode_word(word)["kind"] == "sync"
    assert restarted == restarts
    assert state["peak"] == (2000 if restarts else 1000)


def test_far_restart_keeps_what_it_adds_as_the_step():
    # A far restart at index 20 on a window of random symbols, with the packet's step (5, -3):
    # the estimate moves by what the fit leaves, which becomes the step, and fill starts again.
    model = searching_channel([(1, 2000)])
    model.tracker[6] = dm.pack_tracker(1, 100, 2, 20, 2, 0, 1000, 5, -3, 15)
    model.carrier[6] = dm.pack_carrier(0, 0, 320, -160, 1, dc_hold=1, bin_index=2)
    model.history[6 * 4 + 1] = random_symbols(random.Random(5), 64)
    word, state, carrier = run_samples(model, 1)[0]
    assert dm.decode_word(word)["restart"] == 1
    held, limit = dm.restart_positions(100, 15)
    left = dm.dc_step(model.history[6 * 4 + 1], model._references(6)[1], held, limit, (5, -3))
    assert (state["dc_step_i"], state["dc_step_q"]) == left
    assert (carrier["dc_i"], carrier["dc_q"]) == (320 + dm.DC_STEP * left[0], -160 + dm.DC_STEP * left[1])
    assert (state["fill"], state["moved"]) == (0, 0)
