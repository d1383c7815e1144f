#!/usr/bin/env python3
"""Write the bench's test cases (tests/cases/) from the reference model.

Run from the repository root: python3 scripts/gen_cases.py [--no-check] [CASE ...]
"""
import os

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import argparse
import dataclasses
import json
import sys
import time

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import joint  # noqa: E402
from model.arith import COS, COUNT_MASK, PATTERN_PHASE, PATTERN_SAMPLES, PHASE_MASK, SIN, mag_int, step  # noqa: E402
from model.burst import Burst, FLAG_BITS, beats_of, build_stream, NOISE_SIGMA  # noqa: E402
from model.descriptor import Descriptor  # noqa: E402
from model.detector import Config, Detector, Timing  # noqa: E402
from model import montecarlo  # noqa: E402

CASE_DIR = os.path.join(ROOT, "tests", "cases")
THRESHOLD_TOTAL = 263
THRESHOLD_FLAG = 56
COUNT_TOLERANCE = 2
PAIR_BOUND = 819
DEFAULT_CONFIG = Config(THRESHOLD_TOTAL, THRESHOLD_FLAG, PAIR_BOUND)

TIMING_VARIANTS = [
    Timing(),
    Timing(coarse_cycles_per_beat=12),
    Timing(coarse_cycles_per_beat=24, coarse_latency=30),
    Timing(array_cycles=520, array_last_read=500),
    Timing(flag_read_cycles=105, joint_cycles=130),
    Timing(coarse_cycles_per_beat=20, array_cycles=540, array_last_read=530, flag_read_cycles=76),
]


# STREAMS AND BEATS
def stream_beats(bursts, samples, seed, noise=NOISE_SIGMA, tail=None):
    i, q = build_stream(bursts, samples, noise_sigma=noise, seed=seed)
    words = beats_of(i, q)
    if tail is not None:
        words = np.concatenate((words, tail))
    return words


def interleave(streams, gap=0):
    """Round-robin over the streams in order, skipping a stream once its beats run out."""
    beats = []
    length = max(len(words) for words in streams.values())
    for b in range(length):
        for stream in sorted(streams):
            words = streams[stream]
            if b < len(words):
                beats.append((gap, stream, int(words[b])))
    return beats


def beat_of_sample(beats, stream, sample):
    """Global index of the beat that holds a stream's sample."""
    wanted = sample >> 1
    seen = 0
    for index, (_, s, _) in enumerate(beats):
        if s == stream:
            if seen == wanted:
                return index
            seen += 1
    return None


# CASE FILES
def write_case(name, beats, report, config, first_flag_beat, summary):
    os.makedirs(CASE_DIR, exist_ok=True)
    if any(not 0 <= gap <= 255 for gap, _, _ in beats):
        raise ValueError(f"{name}: an idle gap does not fit in 8 bits")
    with open(os.path.join(CASE_DIR, f"{name}.beats.hex"), "w") as handle:
        for gap, stream, word in beats:
            handle.write(f"{(gap << 40) | (stream << 32) | (word & 0xFFFFFFFF):012x}\n")
    with open(os.path.join(CASE_DIR, f"{name}.desc.hex"), "w") as handle:
        for word in report.words:
            handle.write(f"{word:016x}\n")
    bursts = sum(1 for item in report.descriptors if item.descriptor.kind == 0)
    updates = len(report.descriptors) - bursts
    meta = [len(beats), len(report.descriptors), bursts, updates,
            first_flag_beat if first_flag_beat is not None else 0, 0, config.threshold_word, config.pair_bound]
    with open(os.path.join(CASE_DIR, f"{name}.meta.hex"), "w") as handle:
        for word in meta:
            handle.write(f"{word:08x}\n")
    with open(os.path.join(CASE_DIR, f"{name}.summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1, default=int)
        handle.write("\n")


def outcome(report):
    return sorted(report.words), report.counts.as_dict()


def check_timing(name, beats, config, stalls_for=None, make=Detector):
    """Run the case under every timing variant; return the variants whose outcome differs from the first."""
    reference = None
    differing = []
    for index, timing in enumerate(TIMING_VARIANTS):
        detector = make(config, timing)
        stalls = stalls_for(detector, beats) if stalls_for else ()
        result = outcome(detector.run(beats, stalls))
        if reference is None:
            reference = result
        elif result != reference:
            differing.append((index, result[1]))
    return differing


def last_sample(burst):
    """The flag's last sample: the first sample at or after the end of the flag's last symbol."""
    return burst.flag_end + (1 if burst.delay > 0 else 0)


def describe(report, bursts, beats):
    """Burst table of a case and what the model sent for each burst."""
    rows = []
    by_key = {}
    for item in report.descriptors:
        d = item.descriptor
        by_key.setdefault(d.stream, []).append(d)
    for burst in bursts:
        sent = [d for d in by_key.get(burst.stream, []) if d.kind == 0 and abs(d.sample_count - burst.flag_end) <= 8]
        updates = [d for d in by_key.get(burst.stream, []) if d.kind == 1 and abs(d.sample_count - burst.flag_end) <= 8]
        row = dict(stream=burst.stream, flag_end=burst.flag_end, last_sample=last_sample(burst),
                   doppler_hz=round(burst.doppler_hz),
                   truth_f=round(burst.doppler_hz / 25.0, 1), polarity=burst.polarity,
                   esn0_db=round(20 * np.log10(burst.amplitude / np.sqrt(2 * NOISE_SIGMA ** 2 / 4)), 1),
                   flag_bits="".join(str(b) for b in burst.flag_bits), label=burst.label,
                   flag_beat=beat_of_sample(beats, burst.stream, last_sample(burst)))
        if sent:
            d = sent[0]
            row.update(detected=True, sample_count=d.sample_count, count_error=d.sample_count - last_sample(burst),
                       frequency=d.frequency, frequency_error=round(d.frequency - burst.doppler_hz / 25.0, 1),
                       desc_polarity=d.polarity, pair=d.pair, amplitude=d.amplitude, offset=d.offset)
        else:
            row.update(detected=False)
        if updates:
            row.update(update_amplitude=updates[0].amplitude)
        rows.append(row)
    return rows


def candidate_list(report):
    return [dict(stream=c.stream, n0=c.n0, h_idx=c.h_idx, polarity=c.polarity, metric=c.metric,
                 push_time=c.push_time) for c in report.candidates]


def stray_candidates(report, bursts):
    """Candidates with no burst of their stream within 40 samples: noise triggers."""
    ends = {}
    for burst in bursts:
        ends.setdefault(burst.stream, []).append(burst.flag_end)
    return [c for c in report.candidates if not any(abs(c.n0 - end) <= 40 for end in ends.get(c.stream, []))]


def truth_of(descriptor, bursts):
    """The burst with a right flag whose last sample lies within COUNT_TOLERANCE of a burst descriptor's count."""
    for burst in bursts:
        if (burst.stream == descriptor.stream and burst.flag_bits == FLAG_BITS
                and abs(descriptor.sample_count - last_sample(burst)) <= COUNT_TOLERANCE):
            return burst
    return None


def latencies(report, beats, bursts):
    """Cycles from the transfer of the beat that holds the flag's last sample to desc_valid, per burst descriptor."""
    out = []
    for item in report.descriptors:
        burst = truth_of(item.descriptor, bursts) if item.descriptor.kind == 0 else None
        if burst is not None and item.valid_time is not None:
            beat = beat_of_sample(beats, burst.stream, last_sample(burst))
            out.append(int(item.valid_time - report.beat_transfer[beat]))
    return out


def finish(name, beats, bursts, config, notes, stalls_for=None, first_flag_beat=None, check=True, make=Detector,
           extra=None):
    started = time.time()
    detector = make(config)
    stalls = stalls_for(detector, beats) if stalls_for else ()
    report = detector.run(beats, stalls)
    elapsed = time.time() - started
    rows = describe(report, bursts, beats)
    if first_flag_beat is None:
        flagged = [row["flag_beat"] for row in rows if row.get("detected")]
        first_flag_beat = min(flagged) if flagged else 0
    differing = check_timing(name, beats, config, stalls_for, make) if check else None
    stray = len(stray_candidates(report, bursts))
    summary = dict(name=name, generator="scripts/gen_cases.py", beats=len(beats), end_cycle=int(report.end_time),
                   last_transfer=int(report.beat_transfer[-1]), counts=report.counts.as_dict(),
                   descriptors=len(report.descriptors), stuck=len(report.stuck), stalls=[list(s) for s in stalls],
                   latency=latencies(report, beats, bursts), model_seconds=round(elapsed, 2),
                   candidates_away_from_bursts=stray,
                   timing_variants_differing=differing, notes=notes, **(extra or {}), bursts=rows,
                   candidates=candidate_list(report),
                   descriptor_fields=[dict(Descriptor.unpack(w).__dict__) for w in report.words])
    write_case(name, beats, report, config, first_flag_beat, summary)
    detected = sum(1 for row in rows if row.get("detected"))
    print(f"{name}: {len(beats)} beats, {len(report.descriptors)} descriptors, counts {report.counts.as_dict()}, "
          f"bursts detected {detected}/{len(rows)}, candidates away from bursts {stray}, end cycle {report.end_time}, "
          f"model {elapsed:.2f} s, "
          f"timing variants differing: {differing}")
    return report, summary


# CASES
def case_workload(check):
    rng = np.random.default_rng(101)
    samples = 416
    streams = {}
    bursts = []
    for s in range(32):
        mine = []
        if s < 28:
            first = 152 + 4 * s
            ends = [first] + ([first + 176] if s < 16 else [])
            for k, end in enumerate(ends):
                mine.append(Burst(s, flag_end=end, doppler_hz=float(rng.uniform(-4000, 4000)),
                                  esn0_db=float(rng.uniform(10, 24)), polarity=int(rng.integers(0, 2)),
                                  carrier_phase=float(rng.uniform(0, 6.283)), seed=1000 + 2 * s + k,
                                  label="workload"))
        streams[s] = stream_beats(mine, samples, seed=2000 + s)
        bursts += mine
    beats = interleave(streams, gap=0)
    notes = "All 32 streams back to back, bursts on streams 0..27 (two on 0..15), streams 28..31 noise only."
    return finish("workload", beats, bursts, DEFAULT_CONFIG, notes, check=check)


def pair_bursts(stream, first_end, spacing, seed, esn0=(20.0, 20.0), doppler=(0.0, 0.0), polarity=(0, 0)):
    first = Burst(stream, flag_end=first_end, esn0_db=esn0[0], doppler_hz=doppler[0], polarity=polarity[0],
                  seed=seed, carrier_phase=0.37 * seed, ramp_symbols=2, data_symbols=2, label="pair first")
    second = Burst(stream, flag_end=first_end + 4 * spacing, esn0_db=esn0[1], doppler_hz=doppler[1],
                   polarity=polarity[1], seed=seed + 1, carrier_phase=0.91 * seed, ramp_symbols=2, data_symbols=6,
                   label="pair second")
    return first, second


def single_stream_outcome(bursts, samples, noise_seed, config=DEFAULT_CONFIG, gap=40):
    words = stream_beats(bursts, samples, seed=noise_seed)
    stream = bursts[0].stream
    report = Detector(config).run([(gap, stream, int(w)) for w in words])
    return report


def resolved(report, first, second):
    """The pair gives the first descriptor, the second with the pair flag, then the update, at the right counts."""
    sent = [item.descriptor for item in report.descriptors]
    return (len(sent) == 3
            and (sent[0].kind, sent[0].pair) == (0, 0) and abs(sent[0].sample_count - first.flag_end) <= COUNT_TOLERANCE
            and (sent[1].kind, sent[1].pair) == (0, 1) and abs(sent[1].sample_count - second.flag_end) <= COUNT_TOLERANCE
            and sent[2].kind == 1 and sent[2].sample_count == sent[0].sample_count)


def find_pair(stream, first_end, spacing, start_seed, tries=800, rng_seed=0, esn0=(20.0, 20.0), one_candidate=True):
    """First seed whose pair the model resolves (see resolved), with one candidate a burst if asked."""
    rng = np.random.default_rng(rng_seed)
    for attempt in range(tries):
        seed = start_seed + 2 * attempt
        doppler = (float(rng.uniform(-3500, 3500)), float(rng.uniform(-3500, 3500)))
        polarity = (int(rng.integers(0, 2)), int(rng.integers(0, 2)))
        first, second = pair_bursts(stream, first_end, spacing, seed, esn0, doppler, polarity)
        report = single_stream_outcome([first, second], second.flag_end + 32, noise_seed=seed + 7)
        if resolved(report, first, second) and (len(report.candidates) == 2 or not one_candidate):
            return (first, second), (second.flag_end + 32, seed + 7)
    raise RuntimeError(f"no pair found for spacing {spacing}")


def find_single(stream, flag_end, start_seed, esn0, doppler, polarity, tries=100, one_candidate=True):
    """First seed whose burst gives one descriptor at the right count (offset 0), one candidate if asked."""
    for attempt in range(tries):
        seed = start_seed + attempt
        burst = Burst(stream, flag_end=flag_end, esn0_db=esn0, doppler_hz=doppler, polarity=polarity, seed=seed,
                      carrier_phase=0.53 * seed, label="single")
        report = single_stream_outcome([burst], flag_end + 32, noise_seed=seed + 11)
        words = [item.descriptor for item in report.descriptors]
        if (len(words) == 1 and words[0].sample_count == flag_end and words[0].offset == 0
                and (len(report.candidates) == 1 or not one_candidate)):
            return (burst,), (flag_end + 32, seed + 11)
    raise RuntimeError("no single burst found")


# The flag search drops a burst whose flag ends within 8 samples of the last sent one, so 9 samples is the
# closest pair that can be sent.
OVERLAP_DOPPLER = 4000.0
OVERLAP_CLOSEST = 9
OVERLAP_DRAWS = 6000


def overlap_pair(stream, first_end, start_seed, draws=OVERLAP_DRAWS):
    """Pair at -4 and +4 kHz with the flags as close as the model resolves it (see resolved), one candidate a
    burst. From OVERLAP_CLOSEST samples upwards, each distance gets `draws` random draws of order, polarities and
    Es/N0 (10 to 30 dB); returns the first pair found and the distances that gave none."""
    failed = []
    for distance in range(OVERLAP_CLOSEST, PATTERN_SAMPLES):
        rng = np.random.default_rng(start_seed + distance)
        for attempt in range(draws):
            sign = 1.0 if rng.integers(0, 2) else -1.0
            polarity = (int(rng.integers(0, 2)), int(rng.integers(0, 2)))
            esn0 = (float(rng.uniform(10, 30)), float(rng.uniform(10, 30)))
            seed = start_seed + 2 * attempt
            first = Burst(stream, flag_end=first_end, esn0_db=esn0[0], doppler_hz=-sign * OVERLAP_DOPPLER,
                          polarity=polarity[0], seed=seed, carrier_phase=0.37 * seed, ramp_symbols=2, data_symbols=2,
                          label="overlap first")
            second = Burst(stream, flag_end=first_end + distance, esn0_db=esn0[1], doppler_hz=sign * OVERLAP_DOPPLER,
                           polarity=polarity[1], seed=seed + 1, carrier_phase=0.91 * seed, ramp_symbols=2,
                           data_symbols=6, label="overlap second")
            report = single_stream_outcome([first, second], second.flag_end + 32, noise_seed=seed + 7)
            if resolved(report, first, second) and len(report.candidates) == 2:
                return (first, second), (second.flag_end + 32, seed + 7), failed
        failed.append(distance)
    raise RuntimeError("latency: no overlapping pair at -4 and +4 kHz")


# LATENCY
# All 32 streams round robin, one beat every 130 cycles around the flags (the channelizer's rate) and back to back
# elsewhere. Singles: (stream, flag end, timing lag, first seed). Flag ends 161 put the flag's last sample on the
# second sample of beat 80.
LATENCY_SINGLES = ((0, 161, 0.0, 368), (8, 161, 0.0, 550), (16, 161, 0.0, 862), (24, 161, 0.0, 128),
                   (4, 160, 0.0, 107), (12, 160, 0.5, 100), (20, 161, 0.5, 100), (28, 160, 0.0, 111))
LATENCY_FIRST_ROUND = 82              # round of the first group's last flag samples
LATENCY_NOISE = 3.0
LATENCY_BURST_NOISE = 2.0
LATENCY_RATE_GAP = 129
LATENCY_ROUNDS = 126


def latency_single(stream, flag_end, delay, first_seed):
    """Clean single burst (amplitude 60 to 100 LSB, within 3 kHz) with one candidate window that gives exactly
    one descriptor within COUNT_TOLERANCE of its last sample, alone on its stream."""
    for seed in range(first_seed, first_seed + 200):
        rng = np.random.default_rng(seed)
        burst = Burst(stream, flag_end=flag_end, doppler_hz=float(rng.uniform(-3000, 3000)),
                      amplitude=float(rng.uniform(60, 100)), polarity=int(rng.integers(0, 2)),
                      carrier_phase=float(rng.uniform(0, 6.283)), seed=seed, delay=delay, label="single")
        words = stream_beats([burst], flag_end + 72, seed=seed + 7, noise=LATENCY_BURST_NOISE)
        report = Detector(DEFAULT_CONFIG).run([(LATENCY_RATE_GAP, stream, int(w)) for w in words])
        sent = [item.descriptor for item in report.descriptors]
        if len(sent) == 1 and sent[0].kind == 0 and abs(sent[0].sample_count - last_sample(burst)) <= COUNT_TOLERANCE:
            return [burst], words
    raise RuntimeError(f"latency: no single burst for stream {stream}")


NEVER_ENDS = 1 << 62


def contention(report, bursts):
    """Burst descriptors whose candidate had a candidate of another stream ahead of it in the queue or the array,
    or beside it in the flag search from its push to desc_valid, as (stream, sample count, other stream). A
    candidate that waits in the flag search for samples holds nothing while it waits."""
    done = {}
    acting = {}
    for time_now, candidate, what in report.events:
        if what == "array_done":
            done[id(candidate)] = time_now
        elif what != "waiting":
            acting.setdefault(id(candidate), []).append(time_now)
    found = []
    for item in report.descriptors:
        if item.descriptor.kind or truth_of(item.descriptor, bursts) is None:
            continue
        mine = item.result.candidate
        for other in report.candidates:
            if other.stream == mine.stream:
                continue
            ahead = other.push_time <= mine.push_time <= done.get(id(other), NEVER_ENDS)
            beside = any(mine.push_time <= when <= item.valid_time for when in acting.get(id(other), []))
            if ahead or beside:
                found.append((mine.stream, item.descriptor.sample_count, other.stream))
    return found


def each_burst_once(report, bursts):
    """Every burst with a right flag gives one burst descriptor within COUNT_TOLERANCE of its last sample, the second
    of a pair with the pair flag and an update, and nothing else is sent."""
    sent = [item.descriptor for item in report.descriptors]
    found = [truth_of(d, bursts) for d in sent if d.kind == 0]
    expected = [b for b in bursts if b.flag_bits == FLAG_BITS]
    seconds = [b for b in expected if b.label.startswith(("pair second", "overlap second"))]
    return (all(burst is not None for burst in found) and sorted(map(id, found)) == sorted(map(id, expected))
            and len(sent) == len(expected) + len(seconds)
            and all(d.pair == int(truth_of(d, bursts) in seconds) for d in sent if d.kind == 0))


def case_latency(check):
    placed = {}
    for stream, flag_end, delay, seed in LATENCY_SINGLES:
        placed[stream] = latency_single(stream, flag_end, delay, seed)
    pair, (length, noise_seed) = find_pair(2, 170, 10, 400, rng_seed=3)
    placed[2] = (list(pair), stream_beats(list(pair), length, seed=noise_seed))
    overlap, (length, noise_seed), failed = overlap_pair(18, 174, 60000)
    placed[18] = (list(overlap), stream_beats(list(overlap), length, seed=noise_seed))

    # rounds of the first last sample: the second group 3 rounds after the first, the pairs 6 rounds after it
    target = {stream: LATENCY_FIRST_ROUND + (3 if stream % 8 == 4 else 0) for stream, _, _, _ in LATENCY_SINGLES}
    target[2] = target[18] = LATENCY_FIRST_ROUND + 6
    streams = {}
    bursts = []
    rate_rounds = set()
    for stream in range(32):
        mine, words = placed.get(stream, ([], np.zeros(0, dtype=np.int64)))
        prefix = 0
        noise = LATENCY_BURST_NOISE if stream in target and stream not in (2, 18) else NOISE_SIGMA
        if mine:
            prefix = target[stream] - (last_sample(mine[0]) >> 1)
            if prefix < 0:
                raise RuntimeError(f"latency: stream {stream} cannot reach round {target[stream]}")
            for burst in mine:
                flag_round = prefix + (last_sample(burst) >> 1)
                rate_rounds.update(range(flag_round - 3, flag_round + 5))
        else:
            noise = LATENCY_NOISE
        head = stream_beats([], 2 * prefix, seed=30000 + stream, noise=noise)
        tail = stream_beats([], 2 * (LATENCY_ROUNDS - prefix - len(words)), seed=31000 + stream, noise=noise)
        streams[stream] = np.concatenate((head, words, tail))
        bursts += moved(mine, 2 * prefix)
    beats = []
    for round_index in range(LATENCY_ROUNDS):
        gap = LATENCY_RATE_GAP if round_index in rate_rounds else 0
        beats += [(gap, stream, int(streams[stream][round_index])) for stream in range(32)]

    report = Detector(DEFAULT_CONFIG).run(beats)
    if not each_burst_once(report, bursts):
        raise RuntimeError(f"latency: bursts without their descriptors, counts {report.counts.as_dict()}")
    shared = contention(report, bursts)
    if shared:
        raise RuntimeError(f"latency: contended bursts (stream, count, other stream): {shared}")
    odd = sum(1 for burst in bursts if last_sample(burst) & 1)
    distance = overlap[1].flag_end - overlap[0].flag_end
    notes = (f"All 32 streams round robin, one beat every {LATENCY_RATE_GAP + 1} cycles from three rounds before "
             "to four rounds after each flag's last sample and back to back elsewhere. Single bursts of 60 to 100 "
             f"LSB within 3 kHz on streams {sorted(s for s, _, _, _ in LATENCY_SINGLES)}, four a round and at least "
             "eight streams apart; on streams 12 and 20 the symbol timing lags the sample grid by half a sample. "
             f"{odd} of {len(bursts)} flags have their last sample on a beat's second sample. Stream 2 holds a pair "
             "10 symbols apart. Stream 18 holds the most overlapped pair at the widest frequency difference: bursts at "
             f"{overlap[0].doppler_hz:+.0f} and {overlap[1].doppler_hz:+.0f} Hz with flag ends {distance} samples "
             "apart, the closest that the model resolves into both bursts and the update with one candidate each in "
             f"{OVERLAP_DRAWS} draws a distance. Distances from {OVERLAP_CLOSEST} samples that gave no such pair: "
             f"{failed}. Closer than {OVERLAP_CLOSEST} samples the flag search drops the second burst as a duplicate "
             "of the first. No candidate of another stream is ahead of a measured burst's candidate in the queue or the "
             "array, or decided in the flag search between its push and its descriptor. Other streams carry noise of "
             f"sigma {LATENCY_NOISE} LSB.")
    return finish("latency", beats, bursts, DEFAULT_CONFIG, notes, check=check)


def case_doppler(check):
    dopplers = [-4000.0, -3000.0, -2000.0, -1000.0, 0.0, 1000.0, 1400.0, 2000.0, 2600.0, 3000.0, 4000.0]
    streams = {}
    bursts = []
    index = 0
    for polarity in (0, 1):
        for k, doppler in enumerate(dopplers):
            s = polarity * len(dopplers) + k
            first = 160 + 4 * s
            mine = [Burst(s, flag_end=first, doppler_hz=doppler, esn0_db=10.0, polarity=polarity,
                          carrier_phase=0.7 * s, seed=4000 + s, label="10 dB"),
                    Burst(s, flag_end=first + 180, doppler_hz=doppler, esn0_db=16.0, polarity=polarity,
                          carrier_phase=1.3 * s, seed=4100 + s, label="16 dB")]
            streams[s] = stream_beats(mine, first + 180 + 32, seed=4200 + s)
            bursts += mine
            index += 1
    beats = interleave(streams, gap=0)
    notes = "Streams 0..10 normal polarity, 11..21 inverted, Doppler -4..+4 kHz, each at 10 dB then 16 dB."
    return finish("doppler", beats, bursts, DEFAULT_CONFIG, notes, check=check)


STRONG_GAP = 40


def one_descriptor_each(report, bursts):
    """Every burst gives exactly one burst descriptor, within COUNT_TOLERANCE of its flag end, and nothing else."""
    sent = [item.descriptor for item in report.descriptors]
    if len(sent) != len(bursts) or any(d.kind for d in sent):
        return False
    return all(sum(1 for d in sent if d.stream == b.stream and abs(d.sample_count - b.flag_end) <= COUNT_TOLERANCE) == 1
               for b in bursts)


def stall_pattern(seed, longest, until):
    """desc_ready low for random spans of 1..longest cycles, high for 1..2000 cycles between them."""
    rng = np.random.default_rng(seed)
    stalls = []
    time_now = int(rng.integers(0, 2000))
    while time_now < until:
        length = int(rng.integers(1, longest + 1))
        stalls.append((time_now, time_now + length))
        time_now += length + int(rng.integers(1, 2001))
    return stalls


def stall_margin(beats, config, longest_values=(2000, 5000, 10000, 15000, 20000, 40000), patterns=8):
    """Longest random stall (of those tried) that leaves descriptors and counts of a case unchanged."""
    reference = outcome(Detector(config).run(beats))
    until = int(Detector(config)._intake(beats)[0][-1]) + 20000
    margin = 0
    for longest in longest_values:
        if any(outcome(Detector(config).run(beats, stall_pattern(seed, longest, until))) != reference
               for seed in range(patterns)):
            return margin, longest
        margin = longest
    return margin, None


STRONG_RATIOS = [2, 3, 4, 5, 6, 7, 8, 9, 10, 2, 6, 10]


def case_strong(check):
    rng = np.random.default_rng(505)
    streams = {}
    bursts = []
    rejected = {}
    for s, ratio in enumerate(STRONG_RATIOS):
        esn0 = 10.0 + 20.0 * np.log10(ratio)
        rejected[s] = []
        while True:
            doppler = float(rng.uniform(-4000, 4000))
            seed = 5000 + 50 * s + len(rejected[s])
            burst = Burst(s, flag_end=148 + 6 * s, doppler_hz=doppler, esn0_db=float(esn0), polarity=s % 2,
                          carrier_phase=float(rng.uniform(0, 6.283)), seed=seed, label=f"{ratio}x")
            words = stream_beats([burst], burst.flag_end + 72, seed=seed + 100)
            report = Detector(DEFAULT_CONFIG).run([(STRONG_GAP, s, int(w)) for w in words])
            if one_descriptor_each(report, [burst]):
                break
            rejected[s].append(round(doppler))
        streams[s] = words
        bursts.append(burst)
    beats = interleave(streams, gap=STRONG_GAP)
    report = Detector(DEFAULT_CONFIG).run(beats)
    if not one_descriptor_each(report, bursts):
        raise RuntimeError("strong: a burst does not give exactly one descriptor in the full case")
    margin, failing = stall_margin(beats, DEFAULT_CONFIG)
    notes = ("Single bursts on streams 0..11 with amplitudes 2 to 10 times the 10 dB amplitude (Es/N0 16 to 30 dB); "
             f"the 9x and 10x bursts saturate the 8-bit samples. {STRONG_GAP} idle cycles before every beat. "
             "Each burst was drawn until it gave exactly one descriptor within two samples of its flag end; "
             f"Doppler values (Hz) rejected per stream: {rejected}. Random desc_ready stalls of up to {margin} cycles "
             f"leave the outcome unchanged in the model" + (f"; stalls of up to {failing} cycles change it." if failing
                                                              else "."))
    return finish("strong", beats, bursts, DEFAULT_CONFIG, notes, check=check)


# LONG BURSTS
# Clean single bursts with 8 ramp symbols and 60 data symbols. For these draws a coarse window that lays the
# training sequence over the burst's own data passes both thresholds, with the first or the second sample of each
# beat evaluated, and the flag search can decode a flag in the data at that window's frequency.
LONG_SEEDS = (120, 353, 602, 981, 50, 865, 1053, 1305)
LONG_FLAG_END = 428
LONG_SAMPLES = 720
LONG_STAGGER = 10                     # beats between the bursts of consecutive streams
LONG_GAP = 24


def stuffed_bits(rng, count):
    """Random HDLC data: a 0 follows every five 1s, so the data holds no flag."""
    bits = []
    ones = 0
    while len(bits) < count:
        if ones == 5:
            bits.append(0)
            ones = 0
            continue
        bit = int(rng.integers(0, 2))
        bits.append(bit)
        ones = ones + 1 if bit else 0
    return tuple(bits)


def long_burst(stream, seed):
    rng = np.random.default_rng(seed)
    doppler = float(rng.uniform(-3800, 3800))
    delay = float(rng.uniform(0, 1))
    burst = Burst(stream, flag_end=LONG_FLAG_END, doppler_hz=doppler, amplitude=95.0, polarity=0,
                  carrier_phase=float(rng.uniform(0, 6.283)), ramp_symbols=8, data_symbols=60,
                  data_bits=stuffed_bits(rng, 60), seed=seed, delay=delay, label="long single")
    return burst, stream_beats([burst], LONG_SAMPLES, seed=seed + 1, noise=3.0)


def case_long_bursts(check):
    streams = {}
    bursts = []
    length = LONG_SAMPLES // 2 + LONG_STAGGER * len(LONG_SEEDS)
    for stream, seed in enumerate(LONG_SEEDS):
        burst, words = long_burst(stream, seed)
        prefix = LONG_STAGGER * stream
        head = stream_beats([], 2 * prefix, seed=40000 + stream, noise=3.0)
        tail = stream_beats([], 2 * (length - prefix - len(words)), seed=41000 + stream, noise=3.0)
        streams[stream] = np.concatenate((head, words, tail))
        bursts += moved([burst], 2 * prefix)
    beats = interleave(streams, gap=LONG_GAP)
    report = Detector(DEFAULT_CONFIG).run(beats)
    found = [truth_of(item.descriptor, bursts) for item in report.descriptors if item.descriptor.kind == 0]
    missing = [b.stream for b in bursts if not any(f is b for f in found)]
    if missing:
        raise RuntimeError(f"long bursts: no descriptor at the flag on streams {missing}")
    extra = [item.descriptor.pack() for item in report.descriptors
             if item.descriptor.kind or truth_of(item.descriptor, bursts) is None]
    notes = (f"Single bursts on streams 0..{len(LONG_SEEDS) - 1}, one a stream, GMSK at 95 LSB within 3.8 kHz, normal "
             "polarity, 8 ramp symbols, the training sequence and flag, then 60 random data symbols with HDLC bit "
             f"stuffing, noise of sigma 3 LSB. Each stream's burst starts {LONG_STAGGER} beats after the previous "
             f"stream's, and every stream takes a beat every {(LONG_GAP + 1) * len(LONG_SEEDS)} cycles. No two bursts "
             "overlap, so each must give exactly one burst descriptor and no update.")
    return finish("long_bursts", beats, bursts, DEFAULT_CONFIG, notes, check=check,
                  extra=dict(descriptors_beside_the_flags=[f"{word:016x}" for word in extra]))


# WAITING CANDIDATES
# At zero thresholds almost every noise beat of sigma 40 pushes a candidate, and most of them fail offsets 0 and -1
# and wait for the stream's next beats. The noise seed holds candidates whose offset +2 gives the flag when its
# missing samples are read as zero, so a search that decides before they arrive sends a descriptor. It does so
# with the first and with the second sample of each beat evaluated by the coarse lane.
WAIT_CONFIG = Config(0, 0, PAIR_BOUND)
WAIT_STREAM = 25
WAIT_SEED = 256
WAIT_GAP = 249
WAIT_SIGMA = 40.0


def waiting_candidates(report):
    """Candidates that waited in the flag search for samples of a later offset."""
    return sorted({candidate.beat for _, candidate, what in report.events if what == "waiting"})


def case_noise_wait(check):
    words = stream_beats([], 460, seed=WAIT_SEED, noise=WAIT_SIGMA)
    beats = None
    for length in range(160, len(words)):
        trial = [(WAIT_GAP, WAIT_STREAM, int(w)) for w in words[:length]]
        if not Detector(WAIT_CONFIG).run(trial).stuck:
            beats = trial
            break
    if beats is None:
        raise RuntimeError("noise wait: every cut leaves a candidate waiting")
    report = Detector(WAIT_CONFIG).run(beats)
    waited = waiting_candidates(report)
    if len(waited) < 10:
        raise RuntimeError(f"noise wait: only {len(waited)} candidates wait for later samples")
    notes = (f"THRESHOLD 0. Stream {WAIT_STREAM} alone, complex noise of sigma {WAIT_SIGMA:.0f} LSB, one beat every "
             f"{WAIT_GAP + 1} cycles, cut where no candidate is left waiting. Candidates of beats {waited} wait in the "
             "flag search for samples of a later offset.")
    return finish("noise_wait", beats, [], WAIT_CONFIG, notes, check=check)


# HELD STREAM
# Stream A sends noise at zero thresholds until its newest candidate waits in the flag search for samples of a later
# offset that never come. THRESHOLD then goes back to its reset value and stream B sends a clean burst, which must
# not wait for A.
HELD_A = 3
HELD_B = 9
HELD_GAP_A = 255
HELD_GAP_B = 119
HELD_RATE_BEATS = 8                   # B's beats that come at the channelizer's rate


class LaterThresholds(Detector):
    """The coarse lane runs at later_config's thresholds on the later streams, as when THRESHOLD is written
    between the last beat of the other streams and the first beat of these."""

    def __init__(self, config, timing=None, later_config=DEFAULT_CONFIG,
                 later_streams=tuple(stream for stream in range(32) if stream != HELD_A)):
        super().__init__(config, timing)
        self.later = Detector(later_config, timing)
        self.later_streams = set(later_streams)

    def _candidates(self, beats, take, rings, stream_beat):
        early = [c for c in super()._candidates(beats, take, rings, stream_beat) if c.stream not in self.later_streams]
        late = [c for c in self.later._candidates(beats, take, rings, stream_beat) if c.stream in self.later_streams]
        return sorted(early + late, key=lambda c: c.push_time)


def held_noise(first_seed):
    """Noise beats of stream A, cut where its newest candidate is left waiting in the flag search and no candidate
    but the last two is left undecided. Returns the beats, the seed and the beats of the undecided candidates."""
    for seed in range(first_seed, first_seed + 200):
        words = stream_beats([], 64, seed=seed, noise=WAIT_SIGMA)
        for length in range(12, 30):
            beats = [(HELD_GAP_A, HELD_A, int(w)) for w in words[:length]]
            report = Detector(WAIT_CONFIG).run(beats)
            order = sorted(report.candidates, key=lambda c: c.beat)
            waiting = {id(c) for _, c, what in report.events if what == "waiting"}
            stuck = {id(c) for c in report.stuck}
            if order and id(order[-1]) in stuck & waiting and stuck <= {id(c) for c in order[-2:]}:
                return beats, seed, sorted(c.beat for c in report.stuck)
    raise RuntimeError("held: no noise cut leaves the newest candidate waiting")


def case_held(check):
    a_beats, a_seed, undecided = held_noise(50000)
    (burst,), words = latency_single(HELD_B, 161, 0.0, 51000)
    switch = len(a_beats)

    # B's beats around its flag come at the channelizer's rate, between quiet beats of the other 30 streams
    fillers = [stream for stream in range(32) if stream not in (HELD_A, HELD_B)]
    quiet = {stream: stream_beats([], 2 * HELD_RATE_BEATS, seed=52000 + stream, noise=LATENCY_NOISE)
             for stream in fillers}
    flag_beat = last_sample(burst) >> 1
    beats = list(a_beats)
    used = 0
    for index, word in enumerate(words):
        if flag_beat - 3 <= index <= flag_beat + 4:
            beats += [(LATENCY_RATE_GAP, stream, int(quiet[stream][used])) for stream in fillers]
            beats.append((LATENCY_RATE_GAP, HELD_B, int(word)))
            used += 1
        else:
            beats.append((HELD_GAP_B, HELD_B, int(word)))
    notes = (f"THRESHOLD 0 for stream {HELD_A}: noise of sigma {WAIT_SIGMA:.0f} LSB, one beat every "
             f"{HELD_GAP_A + 1} cycles, {switch} beats. Its candidates of beats {undecided} are left undecided, the "
             f"newest waiting in the flag search for samples of a later offset, which never come. "
             f"THRESHOLD then returns to its reset value before beat {switch}, and stream {HELD_B} sends a clean "
             f"single burst, one beat every {HELD_GAP_B + 1} cycles except for its {HELD_RATE_BEATS} beats round the "
             "flag's last sample, which come at the channelizer's rate between quiet beats of the other streams. "
             f"Stream {HELD_A} sends nothing more.")
    return finish("held", beats, [burst], WAIT_CONFIG, notes, check=check, make=LaterThresholds,
                  extra=dict(threshold_beat=switch, threshold_value=DEFAULT_CONFIG.threshold_word))


def case_pairs(check):
    specs = [(0, 160, 10, 6000), (1, 168, 10, 6400), (2, 176, 12, 6800), (3, 184, 16, 7200), (4, 192, 20, 7600),
             (5, 200, 28, 8000)]
    streams = {}
    bursts = []
    for stream, end, spacing, seed in specs:
        try:
            (first, second), (length, noise_seed) = find_pair(stream, end, spacing, seed, rng_seed=seed)
        except RuntimeError:
            first, second = pair_bursts(stream, end, spacing, seed)
            first.label += " (the model finds no pair here)"
            length, noise_seed = second.flag_end + 32, seed + 7
        streams[stream] = stream_beats([first, second], length, seed=noise_seed)
        bursts += [first, second]
    beats = interleave(streams, gap=100)
    notes = "Beats with 100 idle cycles before each. Pairs on streams 0..5 with 10, 10, 12, 16, 20 and 28 symbols between the flags."
    return finish("pairs", beats, bursts, DEFAULT_CONFIG, notes, check=check)


WRONG_FLAGS = [
    (0, 1, 1, 1, 1, 1, 0, 0),
    (0, 1, 1, 1, 1, 1, 1, 1),
    (0, 1, 1, 1, 0, 1, 1, 0),
    (0, 1, 1, 0, 1, 1, 1, 0),
    (1, 1, 1, 1, 1, 1, 1, 0),
    (0, 1, 1, 1, 1, 1, 0, 1),
]


def case_wrong_flag(check):
    rng = np.random.default_rng(707)
    streams = {}
    bursts = []
    for s in range(12):
        flag_bits = WRONG_FLAGS[s % len(WRONG_FLAGS)]
        burst = Burst(s, flag_end=160 + 6 * s, doppler_hz=float(rng.uniform(-4000, 4000)), esn0_db=20.0,
                      polarity=s % 2, carrier_phase=float(rng.uniform(0, 6.283)), seed=7000 + s,
                      flag_bits=flag_bits, label="wrong flag")
        streams[s] = stream_beats([burst], burst.flag_end + 72, seed=7100 + s)
        bursts.append(burst)
    for s in range(12, 20):
        streams[s] = stream_beats([], 300, seed=7100 + s)
    beats = interleave(streams, gap=0)
    notes = "Wrong flags on streams 0..11 at 20 dB, streams 12..19 noise only."
    return finish("wrong_flag", beats, bursts, DEFAULT_CONFIG, notes, check=check)


OVERFLOW_CONFIG = Config(96, 64, PAIR_BOUND)
OVERFLOW_RELEASE = 2000
BLOCK_BURSTS = [(-1000.0, 0), (2000.0, 0), (3000.0, 0), (-3000.0, 1), (1000.0, 1), (2000.0, 1)]


def overflow_stalls(detector, beats):
    """desc_ready low from the start until OVERFLOW_RELEASE cycles after the last beat's transfer."""
    transfer, _, _, _ = detector._intake(beats)
    return [(0, int(transfer[-1]) + OVERFLOW_RELEASE)]


def case_overflow(check):
    beats = []

    # Block: six clean bursts, one stream after the other, fill the descriptor FIFO and hold the flag search.
    # The flags end on odd samples, the ones the coarse lane evaluates, so that each is found with its own beat.
    block = []
    for s, (doppler, polarity) in enumerate(BLOCK_BURSTS):
        burst = Burst(s, flag_end=121 + 8 * s, doppler_hz=doppler, esn0_db=26.0, polarity=polarity,
                      carrier_phase=0.9 * s, seed=9000 + s, ramp_symbols=0, label="block")
        block.append(burst)
        words = stream_beats([burst], burst.flag_end + 24, seed=9100 + s, noise=0.0)
        beats += [(100, s, int(word)) for word in words]

    # Fill: a constant sample on streams 6..31 pushes candidates into the blocked queue
    fill = {}
    for s in range(6, 32):
        word = ((40 + s) & 0xFF) | ((-(20 + s)) & 0xFF) << 8
        word |= word << 16
        fill[s] = np.full(80, word, dtype=np.int64)
    fill_beats = interleave(fill, gap=0)
    fill_beats[0] = (255, fill_beats[0][1], fill_beats[0][2])
    beats += fill_beats

    # Age: zero samples on every stream until each queued candidate is far out of the ring
    age = {s: np.zeros(60, dtype=np.int64) for s in range(32)}
    beats += interleave(age, gap=0)
    notes = ("No noise. Thresholds 96/64: a constant sample scores |M| = s*F = 102 at its peak and pushes, zero "
             "samples score 42 and do not. "
             f"desc_ready is held low from the start until {OVERFLOW_RELEASE} cycles after the last beat's transfer.")
    return finish("overflow", beats, block, OVERFLOW_CONFIG, notes, stalls_for=overflow_stalls, check=check)


# BACKLOG
BACKLOG_STREAMS = 12
BACKLOG_GAP = 24
BACKLOG_FLAG_END = 140


def backlog_burst(stream, first_seed, phase):
    """Burst with one candidate and one descriptor, within a sample of its flag end, with offset 0 and the given
    timing phase."""
    for seed in range(first_seed, first_seed + 400):
        rng = np.random.default_rng(seed)
        burst = Burst(stream, flag_end=BACKLOG_FLAG_END, doppler_hz=float(rng.uniform(-3500, 3500)),
                      esn0_db=float(rng.uniform(18, 26)), polarity=int(rng.integers(0, 2)),
                      carrier_phase=float(rng.uniform(0, 6.283)), seed=seed, delay=float(rng.choice(CORNER_DELAYS)),
                      label=f"backlog, timing phase {phase}")
        words = stream_beats([burst], BACKLOG_FLAG_END + 32, seed=seed + 11)
        report = Detector(DEFAULT_CONFIG).run([(BACKLOG_GAP, stream, int(w)) for w in words])
        sent = [item.descriptor for item in report.descriptors]
        if (len(report.candidates) == 1 and len(sent) == 1 and abs(sent[0].sample_count - BACKLOG_FLAG_END) <= 1
                and sent[0].offset == 0 and sent[0].timing_phase == phase):
            return burst, words
    raise RuntimeError(f"backlog: no burst with timing phase {phase} on stream {stream}")


def held_results(report):
    """Sent bursts whose fine result waited in the array for more than two array runs, each with the sent burst
    pushed after it, where the two timing phases differ."""
    times = {}
    for time_now, candidate, what in report.events:
        times.setdefault((id(candidate), what), time_now)
    sent = {id(item.result.candidate): item.descriptor for item in report.descriptors if item.descriptor.kind == 0}
    order = sorted(report.candidates, key=lambda c: c.push_time)
    held = []
    for waiting, following in zip(order, order[1:]):
        wait = times.get((id(waiting), "accepted"), 0) - times.get((id(waiting), "array_done"), 0)
        if (wait > 2 * Timing().array_cycles and id(waiting) in sent and id(following) in sent
                and sent[id(waiting)].timing_phase != sent[id(following)].timing_phase):
            held.append((waiting.stream, following.stream, wait))
    return held


def case_backlog(check):
    beats = []
    bursts = []
    for s in range(BACKLOG_STREAMS):
        burst, words = backlog_burst(s, 11000 + 100 * s, 3 if s % 2 == 0 else 0)
        bursts.append(burst)
        beats += [(BACKLOG_GAP, s, int(word)) for word in words]
    detector = Detector(DEFAULT_CONFIG)
    held = held_results(detector.run(beats, overflow_stalls(detector, beats)))
    if not held:
        raise RuntimeError("backlog: no sent result waits in the array while the next one is computed")
    notes = ("Twelve bursts at 18 to 26 dB on streams 0..11, one stream after the other, each with one candidate and "
             "one descriptor at offset 0, with timing phases 11 and 00 in turn. "
             f"desc_ready is held low from the start until {OVERFLOW_RELEASE} cycles after the last beat's transfer, "
             "so five descriptors fill the port, the flag search holds the sixth and three more results, and the "
             "next result waits in the array while the one after it is computed. "
             f"Results held so (stream, next stream, cycles): {held}.")
    return finish("backlog", beats, bursts, DEFAULT_CONFIG, notes, stalls_for=overflow_stalls, check=check)


# DUPLICATES
DUPLICATE_BOUND = 128                 # pair bound of 0.125, so that a close pair's joint estimate calls it a duplicate
DUPLICATE_CONFIG = Config(THRESHOLD_TOTAL, THRESHOLD_FLAG, DUPLICATE_BOUND)
DUPLICATE_FLAG_END = 140
DUPLICATE_SPACINGS = (8, 12)
DUPLICATE_FILLERS = 5


def duplicate_pair(stream, first_seed):
    """Pair that the lowered bound turns into a duplicate and the default bound sends as a pair: one candidate a
    burst, the first burst sent, the second matched and dropped. The flags are at least 32 samples apart, so the
    flag search's own 8-sample test cannot drop the second.

    Close frequencies and equal polarities keep rho large, near 0.55 at 8 symbols and 0.45 at 12.
    """
    for seed in range(first_seed, first_seed + 2000):
        rng = np.random.default_rng(seed)
        spacing = int(rng.choice(DUPLICATE_SPACINGS))
        doppler = float(rng.uniform(-3500, 3500))
        polarity = int(rng.integers(0, 2))
        esn0 = (float(rng.uniform(16, 26)), float(rng.uniform(16, 26)))
        first, second = pair_bursts(stream, DUPLICATE_FLAG_END, spacing, seed, esn0,
                                    (doppler, doppler + float(rng.uniform(-100, 100))), (polarity, polarity))
        words = stream_beats([first, second], second.flag_end + 32, seed=seed + 7)
        beats = [(BACKLOG_GAP, stream, int(w)) for w in words]
        lowered = Detector(DUPLICATE_CONFIG).run(beats)
        sent = [item.descriptor for item in lowered.descriptors]
        if (len(lowered.candidates) == 2 and len(sent) == 1 and sent[0].kind == 0
                and abs(sent[0].sample_count - first.flag_end) <= COUNT_TOLERANCE
                and lowered.counts.duplicate_drops == 1 and lowered.counts.flag_drops == 0
                and resolved(Detector(DEFAULT_CONFIG).run(beats), first, second)):
            first.label = "duplicate first"
            second.label = "duplicate second, dropped by the joint estimate"
            return (first, second), words
    raise RuntimeError(f"duplicates: no pair on stream {stream}")


def duplicate_waits(report):
    """For each duplicate: the cycles from the flag search's acceptance to the drop, and the number of results of
    other streams accepted after its joint estimate and before the drop."""
    accepted = {}
    for time_now, candidate, what in report.events:
        if what == "accepted":
            accepted[id(candidate)] = (time_now, candidate.stream)
    waits = []
    for time_now, candidate, what in report.events:
        if what == "duplicate":
            start = accepted[id(candidate)][0]
            later = sum(1 for when, stream in accepted.values()
                        if stream != candidate.stream and start + Timing().joint_cycles < when < time_now)
            waits.append((time_now - start, later))
    return waits


def case_duplicates(check):
    (first, second), words = duplicate_pair(0, 12000)
    cut = (first.flag_end >> 1) + 4
    beats = [(BACKLOG_GAP, 0, int(w)) for w in words[:cut]]
    bursts = [first, second]
    for s in range(1, 1 + DUPLICATE_FILLERS):
        burst, filler = backlog_burst(s, 12500 + 100 * s, 3 if s % 2 else 0)
        bursts.append(burst)
        beats += [(BACKLOG_GAP, s, int(w)) for w in filler]
    beats += [(BACKLOG_GAP, 0, int(w)) for w in words[cut:]]
    last = 1 + DUPLICATE_FILLERS
    burst, filler = backlog_burst(last, 12500 + 100 * last, 3)
    bursts.append(burst)
    beats += [(BACKLOG_GAP, last, int(w)) for w in filler]

    detector = Detector(DUPLICATE_CONFIG)
    free = detector.run(beats)
    blocked = detector.run(beats, overflow_stalls(detector, beats))
    if outcome(free) != outcome(blocked) or free.counts.duplicate_drops != 1:
        raise RuntimeError("duplicates: the blocked port changes the outcome")
    (free_wait, _), = duplicate_waits(free)
    (blocked_wait, later), = duplicate_waits(blocked)
    if blocked_wait < 10 * Timing().joint_cycles or later == 0:
        raise RuntimeError("duplicates: with the port blocked the duplicate is decided before a later joint estimate")
    notes = (f"PAIR_BOUND {DUPLICATE_BOUND} (0.125). Stream 0 holds a pair {(second.flag_end - first.flag_end) // 4} "
             "symbols apart with close frequencies and equal polarities, which the default bound sends as a pair and "
             "this bound drops as a duplicate. Its beats stop after the first burst's flag and resume once streams "
             f"1..{DUPLICATE_FILLERS} have each sent a single burst, one stream after the other, and stream {last} "
             "sends a single burst last. The bench runs the case with desc_ready high and again with desc_ready held "
             f"low until {OVERFLOW_RELEASE} cycles after the last beat's transfer. Blocked, the first burst and four "
             "single bursts fill the port and the fifth holds the flag search, so the duplicate waits "
             f"{blocked_wait} cycles from its acceptance to the drop in the model (against {free_wait} with the port "
             f"open), and the joint estimator meanwhile serves stream {last}'s result as a single.")
    return finish("duplicates", beats, bursts, DUPLICATE_CONFIG, notes, stalls_for=overflow_stalls, check=check)


# DUPLICATE TIMING
# Each episode sends a duplicate pair on stream A while a wrong-flag candidate of stream W waits in the flag search
# for its offset +1 samples. A noise stream F then paces the beats that bring those samples, so that the search
# reads for W just as A's duplicate result is accepted and only then evaluates A. Across the episodes the pacing
# grows by one cycle, which moves A's decision past the joint estimator's answer one cycle at a time.
SWEEP_EPISODES = 32
SWEEP_FIRST_DELAY = 544               # cycles from A's candidate beat to the first of W's held beats, episode 0
SWEEP_GAP = 24
SWEEP_FILLER = 31
SWEEP_DRAIN = 8                       # beats of 255 idle cycles before each episode


def quiet_noise(stream, first_seed, samples):
    for seed in range(first_seed, first_seed + 200):
        words = segment_words([], samples, seed)
        report = Detector(DUPLICATE_CONFIG).run([(SWEEP_GAP, stream, int(w)) for w in words])
        if not report.candidates:
            return words
    raise RuntimeError(f"duplicate timing: no quiet noise for stream {stream}")


def case_duplicate_timing(check):
    (first, second), pair_words = duplicate_pair(0, 12000)
    pair_report = Detector(DUPLICATE_CONFIG).run([(SWEEP_GAP, 0, int(w)) for w in pair_words])
    second_n0 = max(c.n0 for c in pair_report.candidates)
    wrong, wrong_seed, wrong_beats = waiting_burst(1, 61000)
    wrong_words = segment_words([wrong], TAIL_SAMPLES, wrong_seed)[:wrong_beats + 12]
    filler = quiet_noise(SWEEP_FILLER, 62000, 2 * SWEEP_EPISODES * 8)
    first_cut = (first.flag_end >> 1) + 4
    second_cut = (second_n0 >> 1) + 1

    beats = []
    bursts = []
    position = {}
    filler_next = 0
    for episode in range(SWEEP_EPISODES):
        a_stream = episode % 15
        w_stream = 15 + episode % 15
        a_start = position.get(a_stream, 0)
        w_start = position.get(w_stream, 0)
        a_beats = [(SWEEP_GAP, a_stream, int(w)) for w in pair_words]
        w_beats = [(SWEEP_GAP, w_stream, int(w)) for w in wrong_words]
        for i in range(SWEEP_DRAIN):
            a_beats[i] = (255, a_stream, a_beats[i][2])

        beats += a_beats[:first_cut]
        beats += w_beats[:wrong_beats]
        beats += a_beats[first_cut:second_cut]

        # pace W's held beats off A's candidate beat
        remaining = SWEEP_FIRST_DELAY + episode - (SWEEP_GAP + 1)
        while remaining > 256:
            beats.append((255, SWEEP_FILLER, int(filler[filler_next])))
            filler_next += 1
            remaining -= 256
        beats.append((remaining - 1, SWEEP_FILLER, int(filler[filler_next])))
        filler_next += 1
        beats += w_beats[wrong_beats:]
        beats += a_beats[second_cut:]

        bursts += [dataclasses.replace(b, stream=a_stream) for b in moved([first, second], a_start)]
        bursts += [dataclasses.replace(b, stream=w_stream) for b in moved([wrong], w_start)]
        position[a_stream] = a_start + 2 * len(pair_words)
        position[w_stream] = w_start + 2 * len(wrong_words)

    report = Detector(DUPLICATE_CONFIG).run(beats)
    counts = report.counts
    sent_first = all(settled_one(report, burst) for burst in bursts if burst.label == "duplicate first")
    if (counts.duplicate_drops != SWEEP_EPISODES or counts.flag_drops < SWEEP_EPISODES
            or len(report.descriptors) != SWEEP_EPISODES or not sent_first):
        raise RuntimeError(f"duplicate timing: the episodes do not end as planned, counts {counts.as_dict()}")
    notes = (f"PAIR_BOUND {DUPLICATE_BOUND}. {SWEEP_EPISODES} episodes, each a duplicate pair on stream A "
             f"(0..14) and a wrong-flag burst on stream W (15..29) whose candidate waits for its offset +1 samples. "
             f"Those beats follow A's second candidate beat after {SWEEP_FIRST_DELAY} + episode cycles of pacing by "
             f"noise beats of stream {SWEEP_FILLER}, so the flag search reads for W around the acceptance of A's "
             "duplicate result and takes A's duplicate answer one cycle later in each episode. Every episode sends "
             "only the first burst of the pair.")
    return finish("duplicate_timing", beats, bursts, DUPLICATE_CONFIG, notes, check=check)


# CORNERS
CORNER_SAMPLES = 1240
CORNER_SLOTS = (160, 460, 760)
CORNER_DELAYS = (0.0, 0.25, 0.5, 0.75)


def stream_outcome(bursts, stream, noise_seed, gap=500):
    words = stream_beats(bursts, CORNER_SAMPLES, seed=noise_seed)
    return Detector(DEFAULT_CONFIG).run([(gap, stream, int(w)) for w in words])


def settled(report, bursts):
    """Every burst gives its descriptors at the right counts and nothing else is sent."""
    sent = [item.descriptor for item in report.descriptors]
    expected = 0
    for burst in bursts:
        if burst.flag_bits != FLAG_BITS:
            continue
        mine = [d for d in sent if d.kind == 0 and d.stream == burst.stream
                and abs(d.sample_count - last_sample(burst)) <= COUNT_TOLERANCE]
        if len(mine) != 1 or (burst.label.startswith("pair second") and not mine[0].pair):
            return False
        expected += 2 if burst.label.startswith("pair second") else 1
    return len(sent) == expected


def settled_one(report, burst):
    return sum(1 for item in report.descriptors if item.descriptor.kind == 0 and item.descriptor.stream == burst.stream
               and abs(item.descriptor.sample_count - last_sample(burst)) <= COUNT_TOLERANCE) == 1


def corner_pair(rng, stream, first_end, seed):
    spacing = int(rng.integers(8, 32))
    doppler = (float(rng.uniform(-3500, 3500)), float(rng.uniform(-3500, 3500)))
    polarity = (int(rng.integers(0, 2)), int(rng.integers(0, 2)))
    esn0 = (float(rng.uniform(16, 26)), float(rng.uniform(16, 26)))
    first, second = pair_bursts(stream, first_end + int(rng.integers(0, 2)), spacing, seed, esn0, doppler, polarity)
    first.delay = second.delay = float(rng.choice(CORNER_DELAYS))
    return [first, second]


def corner_single(rng, stream, flag_end, seed):
    burst = Burst(stream, flag_end=flag_end + int(rng.integers(0, 2)), doppler_hz=float(rng.uniform(-3500, 3500)),
                  esn0_db=float(rng.uniform(18, 26)), polarity=int(rng.integers(0, 2)),
                  carrier_phase=float(rng.uniform(0, 6.283)), seed=seed, delay=float(rng.choice(CORNER_DELAYS)),
                  label="late timing")
    return [burst]


def search_slot(stream, end, placed, noise_seed, make, wanted, rng, seed, tries):
    """Draw the next burst or pair of a stream until the stream's outcome settles and meets wanted."""
    for attempt in range(tries):
        new = make(rng, stream, end, seed + 2 * attempt)
        every = placed + new
        report = stream_outcome(every, stream, noise_seed)
        if settled(report, every) and wanted(report, new):
            return new, attempt
    return None, tries


def first_offset_moved(report, new):
    """The first burst of the pair matched away from offset 0, so its update count takes the offset."""
    first = [item.descriptor for item in report.descriptors
             if item.descriptor.kind == 0 and abs(item.descriptor.sample_count - last_sample(new[0])) <= COUNT_TOLERANCE]
    return bool(first) and first[0].offset != 0


def late_timing(report, new):
    mine = [item.descriptor for item in report.descriptors
            if item.descriptor.kind == 0 and abs(item.descriptor.sample_count - last_sample(new[0])) <= COUNT_TOLERANCE]
    return bool(mine) and mine[0].timing_phase == 1


# CORNERS TAIL
# After the three slots every stream is quiet, and the tail plays four episodes one after the other, each on
# segments appended to its streams. A segment has its own noise and holds its bursts at TAIL_LEAD samples or later.
TAIL_LEAD = 200
TAIL_SAMPLES = 420
EDGE_STREAMS = (24, 25, 26, 27, 28, 29, 30, 31)
EDGE_STAGGER = 48                                     # samples between the pairs of consecutive edge streams
EDGE_SAMPLES = TAIL_SAMPLES + EDGE_STAGGER * len(EDGE_STREAMS)
EDGE_SEEDS = (600309, 703019, 800194, 902892, 1000433, 1100213, 1200033, 1313002)   # where the searches start
OFFSET_POINTS = (-125, -77, -35, 37, 67, 115)        # fine points with step bit 1 that a polarity-0 burst lands on
OFFSET_SPACINGS = (8, 16)                            # symbols, upper bound excluded
WAITING_STREAMS = (21, 20)                            # 21 first, so that 20's candidate is not in the first entry
SENDING_STREAM = 4                                    # its result comes while they wait
SENDING_SAMPLES = TAIL_LEAD + 232                     # the stream runs 116 beats past its flag
LONG_STREAM = 1
LONG_FIRST_END = 4096                                 # the first burst's window end lies just above a multiple of 4096
LONG_SEED = 405443
LONG_EXTRA = (0,)                                     # symbol between the first burst's training sequence and flag
LATE_FLAGS = ((8, (0, 0), 2, 70000), (9, (1, 1), -2, 70002))   # stream, extra symbols, offset, first seed
DIVIDER_STREAM = 10
DIVIDER_SEED = 3114136                                # where the search starts


def segment_words(bursts, samples, seed):
    i, q = build_stream(bursts, samples, seed=seed)
    return beats_of(i, q)


def segment_outcome(bursts, stream, seed, samples=TAIL_SAMPLES, gap=100):
    words = segment_words(bursts, samples, seed)
    return Detector(DEFAULT_CONFIG).run([(gap, stream, int(w)) for w in words])


def moved(bursts, start):
    """Segment bursts placed in their stream, starting at sample start."""
    return [dataclasses.replace(b, flag_end=b.flag_end + start) for b in bursts]


def reference_shifted(frequency, polarity, extra):
    """Reference of section 9 with the NCO phase of every sample raised by extra (of 2^16)."""
    phase = -PATTERN_PHASE if polarity else PATTERN_PHASE
    n = np.arange(PATTERN_SAMPLES, dtype=np.int64)
    angle = ((phase * 64 + n * step(frequency) + extra) & PHASE_MASK) >> 8
    return COS[angle], SIN[angle]


def pair_correlation(first, second, distance, extra=0):
    r1re, r1im = reference_shifted(first.frequency, first.polarity, 0)
    r2re, r2im = reference_shifted(second.frequency, second.polarity, extra)
    a_re, a_im = r1re[distance:], r1im[distance:]
    b_re, b_im = r2re[:PATTERN_SAMPLES - distance], r2im[:PATTERN_SAMPLES - distance]
    return int(np.dot(a_re, b_re) + np.dot(a_im, b_im)), int(np.dot(a_im, b_re) - np.dot(a_re, b_im))


def pair_solution(r_re, r_im, first, second):
    """Joint estimate of section 10 from a given R: (kind, amp, amp_first)."""
    rho_re = (r_re * joint.RHO_SCALE) >> 20
    rho_im = (r_im * joint.RHO_SCALE) >> 20
    rr = rho_re * rho_re + rho_im * rho_im
    if rr > (PAIR_BOUND << 10) or rr >= joint.ONE_Q20:
        return ("duplicate", 0, 0)
    denominator = joint.ONE_Q20 - rr
    c1re, c1im, c2re, c2im = first.c_re, first.c_im, second.c_re, second.c_im
    amp = joint.divide_amplitude(c2re * 1024 - (rho_re * c1re - rho_im * c1im),
                                 c2im * 1024 - (rho_re * c1im + rho_im * c1re), denominator)
    amp_first = joint.divide_amplitude(c1re * 1024 - (rho_re * c2re + rho_im * c2im),
                                       c1im * 1024 - (rho_re * c2im - rho_im * c2re), denominator)
    return ("pair", amp, amp_first)


def pair_edges(item):
    """Which small errors in R would change a sent pair's estimate.

    rounding: R_re lies less than 8 above a step of (R_re * 2114) >> 20, and rho_re one lower changes the
    amplitudes, so a lost carry of the accumulator shows. offset: D is odd, step(f2) has bit 1 set, and D * step
    two lower (the product's first row short by its bit 1) moves the second reference enough to change the
    estimate.
    """
    result, first = item.result, item.estimate.first
    distance = (result.end - first.end) & COUNT_MASK
    r_re, r_im = pair_correlation(first, result, distance)
    base = pair_solution(r_re, r_im, first, result)
    if base[0] != "pair" or base[1:] != (item.estimate.amplitude, item.estimate.amplitude_first):
        raise RuntimeError("corners: the pair solution here differs from the model's")
    rounding = (((r_re * joint.RHO_SCALE) & (joint.ONE_Q20 - 1)) < 8 * joint.RHO_SCALE
                and pair_solution(r_re - 8, r_im, first, result) != base)
    offset = (bool(distance & 1) and bool(step(result.frequency) & 2)
              and pair_solution(*pair_correlation(first, result, distance, 2), first, result) != base)
    return rounding, offset


def sent_pairs(report, stream=None):
    return [item for item in report.descriptors if item.descriptor.kind == 0 and item.descriptor.pair
            and (stream is None or item.descriptor.stream == stream)]


def edge_pair(stream, index, want):
    """Pair of an edge segment: drawn until the model sends it and its estimate sits on the wanted edge.

    For the offset edge the second flag ends an odd number of samples after the first. Every fine point whose NCO
    step has bit 1 set has step = 43 mod 256, so a phase two higher moves its reference's angle only at sample 61
    (polarity 0) and sample 122. The second burst therefore has polarity 0, lies within 50 Hz of a point in
    OFFSET_POINTS and follows the first by 8 to 15 symbols, which keeps its sample 61 inside the overlap. Most
    window ends are odd (an even flag end is usually found from the beat before, whose grid ends one sample short),
    so D still comes out even for about two pairs in three.
    """
    for seed in range(EDGE_SEEDS[index], EDGE_SEEDS[index] + 20000):
        rng = np.random.default_rng(seed)
        if want == 1:
            spacing = int(rng.integers(*OFFSET_SPACINGS))
            doppler = (float(rng.uniform(-3500, 3500)),
                       25.0 * int(rng.choice(OFFSET_POINTS)) + float(rng.uniform(-50, 50)))
            polarity = (int(rng.integers(0, 2)), 0)
        else:
            spacing = int(rng.integers(8, 32))
            doppler = (float(rng.uniform(-3500, 3500)), float(rng.uniform(-3500, 3500)))
            polarity = (int(rng.integers(0, 2)), int(rng.integers(0, 2)))
        esn0 = (float(rng.uniform(16, 26)), float(rng.uniform(16, 26)))
        end = TAIL_LEAD + EDGE_STAGGER * index + int(rng.integers(0, 2))
        new = list(pair_bursts(stream, end, spacing, seed, esn0, doppler, polarity))
        new[1].flag_end += want
        report = segment_outcome(new, stream, seed + 7, samples=EDGE_SAMPLES)
        if settled(report, new) and pair_edges(sent_pairs(report)[0])[want]:
            return new, seed + 7
    raise RuntimeError(f"corners: no pair on the {('rounding', 'offset')[want]} edge for stream {stream}")


def waiting_burst(stream, first_seed):
    """Wrong-flag burst with a single candidate, near its flag end, and the beat count up to that candidate's."""
    for seed in range(first_seed, first_seed + 200):
        rng = np.random.default_rng(seed)
        wrong = Burst(stream, flag_end=TAIL_LEAD, doppler_hz=float(rng.uniform(-3500, 3500)), esn0_db=22.0,
                      polarity=int(rng.integers(0, 2)), carrier_phase=float(rng.uniform(0, 6.283)), seed=seed,
                      flag_bits=(0, 1, 1, 1, 1, 1, 0, 0), label="wrong flag, waits")
        report = segment_outcome([wrong], stream, seed + 7)
        near = [c for c in report.candidates if abs(c.n0 - TAIL_LEAD) <= 8]
        if not report.descriptors and len(near) == len(report.candidates) == 1:
            return wrong, seed + 7, near[0].n0 // 2 + 1
    raise RuntimeError(f"corners: no waiting burst for stream {stream}")


def sending_burst(first_seed):
    for seed in range(first_seed, first_seed + 200):
        rng = np.random.default_rng(seed)
        sending = Burst(SENDING_STREAM, flag_end=TAIL_LEAD, doppler_hz=float(rng.uniform(-3500, 3500)),
                        esn0_db=22.0, polarity=int(rng.integers(0, 2)), carrier_phase=float(rng.uniform(0, 6.283)),
                        seed=seed, label="sent while streams 21 and 20 wait")
        report = segment_outcome([sending], SENDING_STREAM, seed + 7, samples=SENDING_SAMPLES)
        if one_descriptor_each(report, [sending]) and len(report.candidates) == 1:
            return sending, seed + 7
    raise RuntimeError("corners: no burst for the sending stream")


def long_pair(seed):
    """Pair of the long stream's segment, drawn from one seed (the generator searches from LONG_SEED), as sent and
    as described for the case's summary.

    The first burst carries LONG_EXTRA between its training sequence and its flag, so its flag ends a symbol after
    the pattern end and the fine window that fits best ends a symbol after the flag.
    """
    rng = np.random.default_rng(seed)
    spacing = int(rng.integers(8, 32))
    doppler = (float(rng.uniform(-3500, 3500)), float(rng.uniform(-3500, 3500)))
    polarity = (int(rng.integers(0, 2)), int(rng.integers(0, 2)))
    esn0 = (float(rng.uniform(14, 26)), float(rng.uniform(14, 26)))
    first, second = pair_bursts(LONG_STREAM, TAIL_LEAD + int(rng.integers(0, 2)), spacing, seed, esn0, doppler,
                                polarity)
    first.delay = second.delay = float(rng.uniform(0, 1))
    extra = len(LONG_EXTRA)
    sent = dataclasses.replace(first, flag_bits=LONG_EXTRA + FLAG_BITS[:8 - extra],
                               data_bits=FLAG_BITS[8 - extra:] + first.data_bits)
    truth = dataclasses.replace(first, flag_end=first.flag_end + 4 * extra,
                                label="pair first, one extra symbol " + "".join(map(str, LONG_EXTRA)) + " before the flag")
    return [sent, second], [truth, second]


def first_window_end(report, first):
    """Window end and offset of the first burst of a segment's pair, as sent."""
    sent = [item.descriptor for item in report.descriptors
            if item.descriptor.kind == 0 and abs(item.descriptor.sample_count - last_sample(first)) <= COUNT_TOLERANCE]
    if not sent:
        return None, None
    return (sent[0].sample_count - 4 * sent[0].offset) & COUNT_MASK, sent[0].offset


def long_episode():
    """The long stream's pair, drawn until the first burst matches at a negative offset, so that the update
    descriptor's count e1 + 4*o1 borrows across bit 12 once the segment is placed near sample 4,096."""
    for seed in range(LONG_SEED, LONG_SEED + 40000):
        new, truth = long_pair(seed)
        report = segment_outcome(new, LONG_STREAM, seed + 7)
        if not settled(report, truth):
            continue
        end, offset = first_window_end(report, truth[0])
        if offset is not None and offset < 0:
            return new, truth, seed + 7, end
    raise RuntimeError("corners: no pair with a negative first offset")


def late_flag_burst(stream, extra, offset, first_seed):
    """Burst with two extra symbols between the training sequence and the flag, drawn until its only descriptor
    comes from the wanted offset at the flag's own end.

    The burst is built with the extra symbols and the flag's first six bits in its flag field and the flag's last
    two bits leading its data, so the flag ends 8 samples after the pattern end. The second burst returned
    describes the flag as sent, for the case's summary.
    """
    for seed in range(first_seed, first_seed + 400):
        rng = np.random.default_rng(seed)
        data = FLAG_BITS[6:] + tuple(int(b) for b in rng.integers(0, 2, 6))
        burst = Burst(stream, flag_end=TAIL_LEAD, doppler_hz=float(rng.uniform(-3500, 3500)),
                      esn0_db=float(rng.uniform(16, 26)), polarity=int(rng.integers(0, 2)),
                      carrier_phase=float(rng.uniform(0, 6.283)), seed=seed, delay=float(rng.choice(CORNER_DELAYS)),
                      flag_bits=tuple(extra) + FLAG_BITS[:6], data_bits=data,
                      label="flag after two extra symbols " + "".join(str(b) for b in extra))
        report = segment_outcome([burst], stream, seed + 7)
        sent = [item.descriptor for item in report.descriptors]
        if len(sent) == 1 and sent[0].kind == 0 and sent[0].offset == offset and sent[0].sample_count == TAIL_LEAD + 8:
            truth = dataclasses.replace(burst, flag_end=TAIL_LEAD + 8, flag_bits=FLAG_BITS, data_bits=data[2:])
            return burst, truth, seed + 7
    raise RuntimeError(f"corners: no late flag burst matched at offset {offset} on stream {stream}")


def divider_window_step(magnitude, divisor):
    """First radix-2 step (1..12) of floor(2 * magnitude / divisor) whose shifted partial remainder is below the
    divisor with all bits above bit 5 equal to the divisor's, or None (also for a saturated quotient)."""
    if (magnitude >> 11) >= divisor:
        return None
    remainder = magnitude >> 11
    low = (magnitude & 0x7FF) << 1
    for k in range(12):
        shifted = (remainder << 1) | ((low >> (11 - k)) & 1)
        if shifted < divisor and (shifted >> 6) == (divisor >> 6):
            return k + 1
        remainder = shifted - divisor if shifted >= divisor else shifted
    return None


def first_amplitude_window(item):
    """divider_window_step of a sent pair's first amplitude, num1 and den as in the joint estimator."""
    estimate, result = item.estimate, item.result
    first = estimate.first
    num_re = first.c_re * 1024 - (estimate.rho_re * result.c_re + estimate.rho_im * result.c_im)
    num_im = first.c_im * 1024 - (estimate.rho_re * result.c_im - estimate.rho_im * result.c_re)
    return divider_window_step(mag_int(num_re, num_im), joint.ONE_Q20 - estimate.rr)


def divider_pair(first_seed):
    """Pair whose update amplitude divides through a remainder that matches the divisor above bit 5 while lying
    below it (about one pair in 3,000)."""
    for seed in range(first_seed, first_seed + 40000):
        rng = np.random.default_rng(seed)
        spacing = int(rng.integers(8, 32))
        doppler = (float(rng.uniform(-3500, 3500)), float(rng.uniform(-3500, 3500)))
        polarity = (int(rng.integers(0, 2)), int(rng.integers(0, 2)))
        esn0 = (float(rng.uniform(16, 26)), float(rng.uniform(16, 26)))
        new = list(pair_bursts(DIVIDER_STREAM, TAIL_LEAD + int(rng.integers(0, 2)), spacing, seed, esn0, doppler,
                               polarity))
        report = segment_outcome(new, DIVIDER_STREAM, seed + 7)
        if settled(report, new) and any(first_amplitude_window(item) for item in sent_pairs(report)):
            return new, seed + 7
    raise RuntimeError("corners: no pair on the divider's edge")


def corner_tail():
    """Beats and bursts of the corners tail (see TAIL_NOTES)."""
    beats = []
    bursts = []
    position = {s: CORNER_SAMPLES for s in range(32)}

    # Edge pairs, round robin with staggered flags
    segments = {}
    for index, stream in enumerate(EDGE_STREAMS):
        new, noise_seed = edge_pair(stream, index, index % 2)
        segments[stream] = segment_words(new, EDGE_SAMPLES, noise_seed)
        bursts += moved(new, position[stream])
        position[stream] += EDGE_SAMPLES
    beats += interleave(segments, gap=0)

    # Waiting episode: streams 21 and 20 pause after their candidates' beats while stream 4 sends a burst
    waiting = [waiting_burst(stream, 700000 + 1000 * stream) for stream in WAITING_STREAMS]
    sending, sending_seed = sending_burst(710000)
    for wrong, seed, cut in waiting:
        words = segment_words([wrong], TAIL_SAMPLES, seed)
        beats += [(0 if k < cut - 16 else 24, wrong.stream, int(w)) for k, w in enumerate(words[:cut])]
    beats += [(24, SENDING_STREAM, int(w)) for w in segment_words([sending], SENDING_SAMPLES, sending_seed)]
    for wrong, seed, cut in waiting:
        beats += [(24, wrong.stream, int(w)) for w in segment_words([wrong], TAIL_SAMPLES, seed)[cut:]]
        bursts += moved([wrong], position[wrong.stream])
    bursts += moved([sending], position[SENDING_STREAM])

    # Long stream: noise up to the segment, placed so that the first window end is 4096 or 4097
    new, truth, noise_seed, end = long_episode()
    start = LONG_FIRST_END - end + (end & 1)
    filler = segment_words([], start - position[LONG_STREAM], 800000)
    beats += [(0, LONG_STREAM, int(w)) for w in filler]
    beats += [(30, LONG_STREAM, int(w)) for w in segment_words(new, TAIL_SAMPLES, noise_seed)]
    bursts += moved(truth, start)

    # Late flags on streams 8 and 9, then the divider pair on stream 10, one stream after the other
    for stream, extra, offset, first_seed in LATE_FLAGS:
        burst, truth, noise_seed = late_flag_burst(stream, extra, offset, first_seed)
        beats += [(100, stream, int(w)) for w in segment_words([burst], TAIL_SAMPLES, noise_seed)]
        bursts += moved([truth], position[stream])
    new, noise_seed = divider_pair(DIVIDER_SEED)
    beats += [(100, DIVIDER_STREAM, int(w)) for w in segment_words(new, TAIL_SAMPLES, noise_seed)]
    bursts += moved(new, position[DIVIDER_STREAM])
    return beats, bursts


TAIL_NOTES = ("The tail then plays four episodes. Streams 24..31 hold pairs whose joint estimate sits on an edge: "
              "on the even ones R_re is less than 8 above a rounding step of rho_re, on the odd ones D * step two "
              "lower changes the estimate. Streams 21 and 20 send wrong-flag bursts and pause after their "
              "candidates' beats, so the candidates wait in the flag search while stream 4 sends a burst and runs "
              "116 beats on. Stream 1 runs on to sample 4,096, where a pair's first burst, with one extra symbol 0 "
              "between its training sequence and flag, matches at a negative offset with its window end at 4096 or "
              "4097. Last, streams 8 and 9 each send a burst with two extra "
              "symbols (00 and 11) between the training sequence and the flag, found at offsets +2 and -2, and "
              "stream 10 a pair whose update amplitude divides through a partial remainder that equals the divisor "
              "above bit 5 while lying below it.")


def check_tail(report, bursts):
    """The tail's episodes hold in the full case as they did alone."""
    edges = [pair_edges(item) for stream in EDGE_STREAMS for item in sent_pairs(report, stream)]
    wanted = len(EDGE_STREAMS) // 2
    if sum(rounding for rounding, _ in edges) < wanted or sum(offset for _, offset in edges) < wanted:
        raise RuntimeError(f"corners: edge pairs lost their edges in the full case: {edges}")
    times = {}
    for time_now, candidate, what in report.events:
        times.setdefault((id(candidate), what), time_now)
    sending = [item for item in report.descriptors if item.descriptor.stream == SENDING_STREAM
               and item.descriptor.sample_count >= CORNER_SAMPLES]
    if len(sending) != 1:
        raise RuntimeError("corners: the waiting episode's burst was not sent")
    for stream in WAITING_STREAMS:
        waiting = [c for c in report.candidates if c.stream == stream and c.n0 >= CORNER_SAMPLES
                   and (id(c), "waiting") in times]
        if not waiting or max(times[(id(c), "flag_drop")] for c in waiting) <= sending[0].fifo_time:
            raise RuntimeError(f"corners: no candidate of stream {stream} waited while stream 4's burst was sent")
    first = [b for b in bursts if b.stream == LONG_STREAM][0]
    end, offset = first_window_end(report, first)
    if offset is None or offset >= 0 or (end & 0xFFF) >= 4 * -offset or end < 4096:
        raise RuntimeError(f"corners: the long stream's first burst has window end {end}, offset {offset}")
    for stream, _, wanted, _ in LATE_FLAGS:
        truth = [b for b in bursts if b.stream == stream][0]
        sent = [item.descriptor for item in report.descriptors if item.descriptor.stream == stream
                and item.descriptor.sample_count >= CORNER_SAMPLES]
        if len(sent) != 1 or sent[0].offset != wanted or sent[0].sample_count != truth.flag_end:
            raise RuntimeError(f"corners: stream {stream} gave no single descriptor at offset {wanted}")
    if not any(first_amplitude_window(item) for item in sent_pairs(report, DIVIDER_STREAM)
               if item.descriptor.sample_count >= CORNER_SAMPLES):
        raise RuntimeError("corners: the divider pair lost its edge in the full case")


def case_corners(check):
    rng = np.random.default_rng(1313)
    streams = {}
    bursts = []
    draws = {}
    for s in range(32):
        noise_seed = 13000 + 40 * s
        while stream_outcome([], s, noise_seed).candidates:
            noise_seed += 1
        placed = []
        for slot, end in enumerate(CORNER_SLOTS):
            end += 9 * s                                  # staggered, so the array never queues a whole slot
            seed = 14000 + 1000 * s + 200 * slot
            found = None
            if slot == 0 and s < 12:
                found, tries = search_slot(s, end, placed, noise_seed, corner_pair, first_offset_moved, rng, seed, 120)
            elif slot == 2 and s >= 16:
                found, tries = search_slot(s, end, placed, noise_seed, corner_single, late_timing, rng, seed, 120)
            if found is None:
                make = corner_pair if slot < 2 or s < 16 else corner_single
                found, tries = search_slot(s, end, placed, noise_seed, make, lambda report, new: True, rng, seed + 100, 100)
            if found is None:
                raise RuntimeError(f"corners: nothing settles on stream {s} slot {slot}")
            draws[(s, slot)] = tries
            placed += found
        streams[s] = stream_beats(placed, CORNER_SAMPLES, seed=noise_seed)
        bursts += placed
    beats = interleave(streams, gap=0)
    tail_beats, tail_bursts = corner_tail()
    beats += tail_beats
    bursts += tail_bursts
    # Every burst settled on its own stream. One that the model loses among the other streams stays in the case,
    # so that the bench, which wants a descriptor for every burst, reports it.
    report = Detector(DEFAULT_CONFIG).run(beats)
    lost = [(b.stream, b.flag_end) for b in bursts if b.flag_bits == FLAG_BITS and not settled_one(report, b)]
    if lost:
        print(f"corners: the model sends no descriptor for bursts (stream, flag end) {lost} in the full case")
    check_tail(report, tail_bursts)
    notes = ("All 32 streams back to back. Each stream holds three slots 300 samples apart: pairs 8 to 31 symbols "
             "apart at 16 to 26 dB, and on streams 16..31 a single burst in the last slot drawn until its timing "
             "phase is 01. On streams 0..11 the first pair is drawn until its first burst matches away from offset 0. "
             "Symbol timing lags the sample grid by 0, 1/4, 1/2 or 3/4 sample. " + TAIL_NOTES)
    return finish("corners", beats, bursts, DEFAULT_CONFIG, notes, check=check,
                  extra=dict(lost_in_full_case=[list(item) for item in lost]))


# SPECIFICATION CHECKS
# A case whose model outcome breaks a rule of the specification is still written, so that the bench reports the
# same miss on the RTL, and the generator ends with a failing status.
LATENCY_LIMIT = 700
misses = []


def require(name, holds, rule):
    if not holds:
        misses.append(f"{name}: {rule}")
        print(f"{name}: MISS, {rule}")


def pair_sent(report, first, second):
    """The first burst's descriptor, the second's with the pair flag and then the first burst's update, with
    nothing else on their stream."""
    sent = [item.descriptor for item in report.descriptors if item.descriptor.stream == first.stream]
    return (len(sent) == 3
            and (sent[0].kind, sent[0].pair) == (0, 0)
            and abs(sent[0].sample_count - last_sample(first)) <= COUNT_TOLERANCE
            and (sent[1].kind, sent[1].pair) == (0, 1)
            and abs(sent[1].sample_count - last_sample(second)) <= COUNT_TOLERANCE
            and sent[2].kind == 1 and sent[2].sample_count == sent[0].sample_count)


# HDLC BURSTS AT THE CHANNELIZER'S RATE
RATE_NOISE_SEED = 90000


def hdlc_burst(stream, flag_end, delay, doppler, amplitude, polarity, data_symbols, seed, ramp_symbols=8, label="",
               ramp_rise=None):
    """GMSK burst with bit-stuffed data, its carrier phase and data drawn from the seed."""
    rng = np.random.default_rng(seed)
    return Burst(stream, flag_end=flag_end, doppler_hz=doppler, amplitude=amplitude, polarity=polarity,
                 carrier_phase=float(rng.uniform(0, 6.283)), ramp_symbols=ramp_symbols, ramp_rise=ramp_rise,
                 data_symbols=data_symbols, data_bits=stuffed_bits(rng, data_symbols), seed=seed, delay=delay,
                 label=label)


def rate_rounds(placed, rounds, noise_seed):
    """All 32 streams round robin for the given rounds, each burst stream's words from its sample 0.

    Streams without bursts carry noise of sigma LATENCY_NOISE. Rounds from three before to four after each flag's
    last sample come at the channelizer's rate, the others back to back.
    """
    streams = {}
    bursts = []
    rate = set()
    for stream in range(32):
        mine, words = placed.get(stream, ([], np.zeros(0, dtype=np.int64)))
        tail = stream_beats([], 2 * max(0, rounds - len(words)), seed=noise_seed + stream, noise=LATENCY_NOISE)
        streams[stream] = np.concatenate((words[:rounds], tail))
        for burst in mine:
            flag_round = last_sample(burst) >> 1
            rate.update(range(flag_round - 3, flag_round + 5))
        bursts += mine
    beats = []
    for round_index in range(rounds):
        gap = LATENCY_RATE_GAP if round_index in rate else 0
        beats += [(gap, stream, int(streams[stream][round_index])) for stream in range(32)]
    return beats, bursts


RATE_NOTES = (f"All 32 streams round robin, one beat every {LATENCY_RATE_GAP + 1} cycles from three rounds before to "
              "four rounds after each flag's last sample and back to back elsewhere. Other streams carry noise of "
              f"sigma {LATENCY_NOISE:.0f} LSB.")


# SUPERSEDED WAIT
# The flag's last sample is the second sample of beat 214. The candidate of beat 213 ends its window at its n0,
# three samples short, and matches only at offset +1, while the candidate of beat 214 matches nowhere. The first
# try of offset +1 decides the earlier candidate from beat 214, and the later one must not drop the burst.
SUPERSEDED_STREAM = 13
SUPERSEDED_SEED = 9                   # data; the noise seed is the next one
SUPERSEDED_ROUNDS = 248


def case_superseded_wait(check):
    burst = hdlc_burst(SUPERSEDED_STREAM, LONG_FLAG_END, 0.77, -2398.0, 89.0, 0, 60, SUPERSEDED_SEED,
                       label="long single, earlier candidate matches at offset +1")
    words = stream_beats([burst], LONG_SAMPLES, seed=SUPERSEDED_SEED + 1, noise=3.0)
    beats, bursts = rate_rounds({SUPERSEDED_STREAM: ([burst], words)}, SUPERSEDED_ROUNDS, RATE_NOISE_SEED)
    notes = (f"Stream {SUPERSEDED_STREAM} holds a single burst of 89 LSB at -2,398 Hz, normal polarity, 8 ramp "
             "symbols and 60 data symbols with HDLC bit stuffing, the flag ending 0.77 samples after sample 428, in "
             "noise of sigma 3 LSB. " + RATE_NOTES + " The burst must give exactly one burst descriptor.")
    report, _ = finish("superseded_wait", beats, bursts, DEFAULT_CONFIG, notes, check=check)
    require("superseded_wait", each_burst_once(report, bursts),
            "the burst gives no burst descriptor within two samples of its flag's last sample")


# STRONGER SECOND
# An overlapping pair whose second burst, without ramp, is 1.8 times as strong as the first and follows its flag by
# 117 samples, while the first runs on with 100 data symbols. The joint estimate of the second comes out below half
# the first burst's, and the second burst must still be sent with the pair flag.
STRONGER_STREAM = 6
STRONGER_SEEDS = (1078, 1001078)      # data of the first and second burst; the noise seed is the first plus one
STRONGER_POLARITY = (1, 0)
STRONGER_SAMPLES = 706
STRONGER_ROUNDS = 240


def case_stronger_second(check):
    first = hdlc_burst(STRONGER_STREAM, 328, 0.69, 169.0, 39.6, STRONGER_POLARITY[0], 100, STRONGER_SEEDS[0],
                       label="pair first, runs on with 100 data symbols")
    second = hdlc_burst(STRONGER_STREAM, 446, 0.20, -1163.0, 70.4, STRONGER_POLARITY[1], 60, STRONGER_SEEDS[1],
                        ramp_symbols=0, label="pair second, stronger")
    words = stream_beats([first, second], STRONGER_SAMPLES, seed=STRONGER_SEEDS[0] + 1, noise=LATENCY_BURST_NOISE)
    beats, bursts = rate_rounds({STRONGER_STREAM: ([first, second], words)}, STRONGER_ROUNDS, RATE_NOISE_SEED + 100)
    notes = (f"Stream {STRONGER_STREAM} holds an overlapping pair in noise of sigma {LATENCY_BURST_NOISE:.0f} LSB: "
             "39.6 LSB at +169 Hz with 8 ramp symbols and 100 data symbols, the flag ending 0.69 samples after sample "
             "328, then 70.4 LSB at -1,163 Hz without ramp, the flag ending 0.20 samples after sample 446. "
             + RATE_NOTES + " The second burst must leave with the pair flag, followed by the first burst's update.")
    report, _ = finish("stronger_second", beats, bursts, DEFAULT_CONFIG, notes, check=check)
    require("stronger_second", pair_sent(report, first, second),
            "the stronger second burst is not sent with the pair flag and the first burst's update")


# STRONG PHANTOM
# A strong single burst whose own data holds a window that decodes as a flag 58 samples after the real one, at the
# burst's frequency, which the joint estimator pairs with the burst itself.
PHANTOM_STREAM = 11
PHANTOM_SEED = 174                    # data; the noise seed is the next one
PHANTOM_GAP = 199


def case_strong_phantom(check):
    burst = hdlc_burst(PHANTOM_STREAM, LONG_FLAG_END, 0.99, 2976.0, 80.0, 0, 60, PHANTOM_SEED, label="long single")
    words = stream_beats([burst], LONG_SAMPLES, seed=PHANTOM_SEED + 1, noise=3.0)
    beats = [(PHANTOM_GAP, PHANTOM_STREAM, int(w)) for w in words]
    notes = (f"Stream {PHANTOM_STREAM} alone, one beat every {PHANTOM_GAP + 1} cycles, a single burst of 80 LSB at "
             "+2,976 Hz, normal polarity, 8 ramp symbols and 60 data symbols with HDLC bit stuffing, the flag ending "
             "0.99 samples after sample 428, in noise of sigma 3 LSB. It must give exactly one burst descriptor, "
             "without the pair flag, and no update.")
    report, _ = finish("strong_phantom", beats, [burst], DEFAULT_CONFIG, notes, check=check)
    require("strong_phantom", each_burst_once(report, [burst]),
            "the single burst does not give exactly one burst descriptor without pair flag and update")


# STRONGER NEAR
# An overlapping pair whose second burst, 1.24 times as strong as the first and without ramp, follows its flag by 90
# samples, while the first runs on with 100 data symbols. The best grid point of the second burst's window lies at
# the inverted reading some 220 Hz off, so its joint amplitude comes out below half of the first burst's, under
# samples in which the two bursts beat.
NEAR_STREAM = 4
NEAR_SEEDS = (13, 1000013)    # data of the first and second burst; noise is the first plus one
NEAR_SAMPLES = 706
NEAR_ROUNDS = 240


def case_stronger_near(check):
    first = hdlc_burst(NEAR_STREAM, 328, 0.69, -867.0, 82.7, 0, 100, NEAR_SEEDS[0], ramp_rise=1,
                       label="pair first, runs on with 100 data symbols")
    second = hdlc_burst(NEAR_STREAM, 418, 0.85, -2399.0, 102.9, 1, 60, NEAR_SEEDS[1], ramp_symbols=0,
                        label="pair second, stronger")
    words = stream_beats([first, second], NEAR_SAMPLES, seed=NEAR_SEEDS[0] + 1, noise=LATENCY_BURST_NOISE)
    beats, bursts = rate_rounds({NEAR_STREAM: ([first, second], words)}, NEAR_ROUNDS, RATE_NOISE_SEED + 300)
    notes = (f"Stream {NEAR_STREAM} holds an overlapping pair in noise of sigma {LATENCY_BURST_NOISE:.0f} LSB: "
             "82.7 LSB at -867 Hz, normal polarity, 8 ramp symbols that reach full power within the first symbol and "
             "100 data symbols, the flag ending 0.69 samples after sample 328, then 102.9 LSB at -2,399 Hz, inverted "
             "polarity, without ramp, the flag ending 0.85 samples after sample 418. " + RATE_NOTES
             + " The second burst must leave with the pair flag, followed by the first burst's update.")
    report, _ = finish("stronger_near", beats, bursts, DEFAULT_CONFIG, notes, check=check)
    require("stronger_near", pair_sent(report, first, second),
            "the stronger second burst is not sent with the pair flag and the first burst's update")


# PHANTOM CASES
# Strong single bursts, each alone on its stream, whose ramp reaches full power within its first symbol. The ramp
# or the burst's own data decodes as a second flag at a wrong grid point: about 115 samples after the flag, inside
# the joint estimator's pair span (reach), about 125 samples before it on the ramp (onset), or about 200 samples
# after it, beyond the pair span (data).
PHANTOM_CASES = {
    "phantom_reach": (12, 881, 0.47, 2561.0, 68.3, 0),
    "phantom_onset": (13, 2235, 0.03, 621.0, 71.9, 0),
    "phantom_data": (14, 609, 0.79, 2078.0, 81.9, 0),
}


def case_lone_phantom(name, check):
    stream, seed, delay, doppler, amplitude, polarity = PHANTOM_CASES[name]
    burst = hdlc_burst(stream, LONG_FLAG_END, delay, doppler, amplitude, polarity, 60, seed, ramp_rise=1,
                       label="long single")
    words = stream_beats([burst], LONG_SAMPLES, seed=seed + 1, noise=3.0)
    beats = [(PHANTOM_GAP, stream, int(w)) for w in words]
    notes = (f"Stream {stream} alone, one beat every {PHANTOM_GAP + 1} cycles, a single burst of {amplitude} LSB at "
             f"{doppler:+,.0f} Hz, {'inverted' if polarity else 'normal'} polarity, 8 ramp symbols that reach full "
             f"power within the first symbol and 60 data symbols with HDLC bit stuffing, the flag ending {delay:.2f} "
             f"samples after sample {LONG_FLAG_END}, in noise of sigma 3 LSB. It must give exactly one burst "
             "descriptor, without the pair flag, and no update.")
    report, _ = finish(name, beats, [burst], DEFAULT_CONFIG, notes, check=check)
    require(name, each_burst_once(report, [burst]),
            "the single burst does not give exactly one burst descriptor without pair flag and update")


# PHANTOMS IN THE LAST BURST'S DATA
# Strong single bursts whose own data decodes as a flag within reach of the last-burst table: at the end of the
# data, where the ten envelope samples fall into the noise (phantom_end), and in the data's steady envelope with the
# window's amplitude above the sum of the samples, alone (phantom_steady) or paired with the burst itself by the
# joint estimator (phantom_pair_data). The last two bursts are drawn as the phantom measure of the specification
# draws its strong single bursts (python3 -m model.montecarlo --phantoms 20000 --seed 7, burst 6995 and 2806).
PHANTOM_CASES["phantom_end"] = (3, 694, 0.98, -1668.0, 74.4, 1)
MEASURE_SEED = 7
MEASURE_BURSTS = {
    "phantom_steady": (13, 6995),
    "phantom_pair_data": (14, 2806),
}


def measure_burst(stream, index):
    """Burst and beat words of one strong single burst of the phantom measure, moved to the given stream."""
    rng = np.random.default_rng([MEASURE_SEED, 1, index])
    burst = montecarlo.long_burst(rng, 420 + int(rng.integers(0, 16)), float(rng.uniform(60, 100)))
    burst = dataclasses.replace(burst, stream=stream, label="long single")
    count = burst.last_sample + 80
    i, q = build_stream([burst], count + (count & 1), noise_sigma=3.0, seed=int(rng.integers(0, 1 << 30)))
    return burst, beats_of(i, q)


def case_measure_phantom(name, check):
    stream, index = MEASURE_BURSTS[name]
    burst, words = measure_burst(stream, index)
    beats = [(PHANTOM_GAP, stream, int(w)) for w in words]
    notes = (f"Stream {stream} alone, one beat every {PHANTOM_GAP + 1} cycles, a single burst of "
             f"{burst.amplitude:.1f} LSB at {burst.doppler_hz:+,.0f} Hz, "
             f"{'inverted' if burst.polarity else 'normal'} polarity, 8 ramp symbols and {burst.data_symbols} data "
             f"symbols with HDLC bit stuffing, the flag ending {burst.delay:.2f} samples after sample "
             f"{burst.flag_end}, in noise of sigma 3 LSB. It must give exactly one burst descriptor, without the pair "
             "flag, and no update.")
    report, _ = finish(name, beats, [burst], DEFAULT_CONFIG, notes, check=check)
    require(name, each_burst_once(report, [burst]),
            "the single burst does not give exactly one burst descriptor without pair flag and update")


# STRONGER SECOND BURSTS AFTER THE LAST BURST'S FLAG
# A second burst 6.0 dB stronger than the first, 286 samples on, after the first burst's data (second_after), and
# one 4.9 dB stronger, 122 samples on, under the first burst's data (second_under). Both dominate their own envelope
# samples, which are then steady, and both windows' amplitudes lie below the sum of those samples.
SECOND_CASES = {
    # stream, data seed, first (flag end, delay, Doppler, amplitude), second (the same), pair, samples
    "second_after": (5, 5, (328, 0.70, 1011.0, 59.1), (614, 0.40, 2295.0, 117.9), False, 660),
    "second_under": (2, 1596, (328, 0.15, -1004.0, 35.8), (450, 0.17, 571.0, 63.0), True, 520),
}


def case_second_burst(name, check):
    stream, seed, first_values, second_values, pair, samples = SECOND_CASES[name]
    first = hdlc_burst(stream, first_values[0], first_values[1], first_values[2], first_values[3], 0, 60, seed,
                       label="pair first" if pair else "single, first")
    second = hdlc_burst(stream, second_values[0], second_values[1], second_values[2], second_values[3], 0, 60,
                        seed + 1000000, ramp_symbols=0, label="pair second, stronger" if pair else "single, stronger")
    words = stream_beats([first, second], samples, seed=seed + 1, noise=LATENCY_BURST_NOISE)
    beats = [(PHANTOM_GAP, stream, int(w)) for w in words]
    notes = (f"Stream {stream} alone, one beat every {PHANTOM_GAP + 1} cycles, two bursts in noise of sigma "
             f"{LATENCY_BURST_NOISE:.0f} LSB: {first_values[3]} LSB at {first_values[2]:+,.0f} Hz, normal polarity, 8 "
             f"ramp symbols and 60 data symbols, the flag ending {first_values[1]:.2f} samples after sample "
             f"{first_values[0]}, then {second_values[3]} LSB at {second_values[2]:+,.0f} Hz, normal polarity, without "
             f"ramp, the flag ending {second_values[1]:.2f} samples after sample {second_values[0]}."
             + (" The second burst must leave with the pair flag, followed by the first burst's update." if pair
                else " Each burst must give one burst descriptor, without the pair flag."))
    report, _ = finish(name, beats, [first, second], DEFAULT_CONFIG, notes, check=check)
    if pair:
        require(name, pair_sent(report, first, second),
                "the stronger second burst is not sent with the pair flag and the first burst's update")
    else:
        require(name, each_burst_once(report, [first, second]), "a burst does not give exactly one burst descriptor")


# LATE OFFSET
# The flag's last sample is the second sample of beat 164, and the burst's only candidate, pushed with that beat,
# ends its window three samples short. It matches only at offset +1, whose last sample comes with beat 165, one
# stream beat later.
LATE_OFFSET_STREAM = 1
LATE_OFFSET_SEED = 26                 # data; the noise seed is the next one
LATE_OFFSET_END = 329
LATE_OFFSET_ROUNDS = 176


def case_late_offset(check):
    burst = hdlc_burst(LATE_OFFSET_STREAM, LATE_OFFSET_END, 0.0, -1131.0, 92.3, 1, 60, LATE_OFFSET_SEED,
                       label="single, flag ends on a beat's second sample")
    words = stream_beats([burst], LONG_SAMPLES, seed=LATE_OFFSET_SEED + 1, noise=LATENCY_BURST_NOISE)
    beats, bursts = rate_rounds({LATE_OFFSET_STREAM: ([burst], words)}, LATE_OFFSET_ROUNDS, RATE_NOISE_SEED + 200)
    notes = (f"Stream {LATE_OFFSET_STREAM} holds a single burst of 92.3 LSB at -1,131 Hz, inverted polarity, 8 ramp "
             f"symbols and 60 data symbols with HDLC bit stuffing, in noise of sigma {LATENCY_BURST_NOISE:.0f} LSB, "
             f"with the flag's last sample at sample {LATE_OFFSET_END}, the second sample of beat "
             f"{LATE_OFFSET_END >> 1}. The stream ends {LATE_OFFSET_ROUNDS} beats in, inside the burst's data. "
             + RATE_NOTES + f" The burst descriptor must leave at most {LATENCY_LIMIT} cycles after the beat that "
             "holds the flag's last sample.")
    report, summary = finish("late_offset", beats, bursts, DEFAULT_CONFIG, notes, check=check)
    require("late_offset", each_burst_once(report, bursts),
            "the burst gives no burst descriptor within two samples of its flag's last sample")
    require("late_offset", max(summary["latency"], default=0) <= LATENCY_LIMIT,
            f"the burst descriptor leaves {summary['latency']} cycles after the beat that holds the flag's last "
            f"sample, against {LATENCY_LIMIT}")


# DUPLICATE ANSWER
# The duplicate timing episodes with W's held beats paced so that the flag search reads for W until A's duplicate
# answer is near. From episode to episode the pacing grows by one cycle and moves A's match across the cycle of
# the joint estimator's answer, so that one episode decides A from the stored answer in the cycle after it came.
# The model's flag search is not cycle-exact, so the range is set from the RTL's timing. A change to the search's
# read schedule can move the range off the answer without any case failing, and the range must then be set again.
ANSWER_EPISODES = 28
ANSWER_FIRST_DELAY = 770              # cycles from A's candidate beat to the first of W's held beats, episode 0


def duplicate_episodes(delays):
    """Beats and bursts of one duplicate timing episode per pacing delay."""
    (first, second), pair_words = duplicate_pair(0, 12000)
    pair_report = Detector(DUPLICATE_CONFIG).run([(SWEEP_GAP, 0, int(w)) for w in pair_words])
    second_n0 = max(c.n0 for c in pair_report.candidates)
    wrong, wrong_seed, wrong_beats = waiting_burst(1, 61000)
    wrong_words = segment_words([wrong], TAIL_SAMPLES, wrong_seed)[:wrong_beats + 12]
    filler = quiet_noise(SWEEP_FILLER, 62000, 2 * len(delays) * 8)
    first_cut = (first.flag_end >> 1) + 4
    second_cut = (second_n0 >> 1) + 1

    beats = []
    bursts = []
    position = {}
    filler_next = 0
    for episode, delay in enumerate(delays):
        a_stream = episode % 15
        w_stream = 15 + episode % 15
        a_start = position.get(a_stream, 0)
        w_start = position.get(w_stream, 0)
        a_beats = [(SWEEP_GAP, a_stream, int(w)) for w in pair_words]
        w_beats = [(SWEEP_GAP, w_stream, int(w)) for w in wrong_words]
        for i in range(SWEEP_DRAIN):
            a_beats[i] = (255, a_stream, a_beats[i][2])

        beats += a_beats[:first_cut]
        beats += w_beats[:wrong_beats]
        beats += a_beats[first_cut:second_cut]

        remaining = delay - (SWEEP_GAP + 1)
        while remaining > 256:
            beats.append((255, SWEEP_FILLER, int(filler[filler_next])))
            filler_next += 1
            remaining -= 256
        beats.append((remaining - 1, SWEEP_FILLER, int(filler[filler_next])))
        filler_next += 1
        beats += w_beats[wrong_beats:]
        beats += a_beats[second_cut:]

        bursts += [dataclasses.replace(b, stream=a_stream) for b in moved([first, second], a_start)]
        bursts += [dataclasses.replace(b, stream=w_stream) for b in moved([wrong], w_start)]
        position[a_stream] = a_start + 2 * len(pair_words)
        position[w_stream] = w_start + 2 * len(wrong_words)
    return beats, bursts


def case_duplicate_answer(check):
    delays = [ANSWER_FIRST_DELAY + episode for episode in range(ANSWER_EPISODES)]
    beats, bursts = duplicate_episodes(delays)
    report = Detector(DUPLICATE_CONFIG).run(beats)
    counts = report.counts
    sent_first = all(settled_one(report, burst) for burst in bursts if burst.label == "duplicate first")
    if (counts.duplicate_drops != ANSWER_EPISODES or counts.flag_drops < ANSWER_EPISODES
            or len(report.descriptors) != ANSWER_EPISODES or not sent_first):
        raise RuntimeError(f"duplicate answer: the episodes do not end as planned, counts {counts.as_dict()}")
    notes = (f"PAIR_BOUND {DUPLICATE_BOUND}. {ANSWER_EPISODES} duplicate timing episodes whose held beats of W "
             f"follow A's second candidate beat after {delays[0]} to {delays[-1]} cycles of pacing, one cycle more "
             "in each episode, so that the flag search matches A from before to after the cycle of its duplicate "
             "answer. Every episode sends only the first burst of the pair.")
    return finish("duplicate_answer", beats, bursts, DUPLICATE_CONFIG, notes, check=check)


# HELD PAIR
# The backlog's order with a pair on the ninth stream. With desc_ready low, five descriptors fill the port, the
# sixth burst holds the flag search and the seventh, the eighth and the pair's first burst fill the table. The
# pair's second result then waits in the array while the first burst is undecided, and after the release it must
# be held until the first burst has written the last-burst table, so that it is sent as a pair.
HELD_PAIR_SINGLES = 8
HELD_PAIR_STREAM = 8
HELD_PAIR_SPACING = 12                # symbols between the flags


def hand_over(report, first, second):
    """Cycles of the first candidate's descriptor, the second result's array_done and its acceptance, and the
    candidates in the flag search's table when the second result is ready."""
    times = {}
    ends = {}
    for time_now, candidate, what in report.events:
        times.setdefault((id(candidate), what), time_now)
        if what in ("descriptor", "flag_drop", "duplicate", "superseded", "stale_flag"):
            ends.setdefault(id(candidate), time_now)
    ready = times.get((id(second), "array_done"))
    held = sum(1 for c in report.candidates if ready is not None
               and times.get((id(c), "accepted"), NEVER_ENDS) < ready < ends.get(id(c), NEVER_ENDS))
    return times.get((id(first), "descriptor")), ready, times.get((id(second), "accepted")), held


def case_held_pair(check):
    beats = []
    bursts = []
    for stream in range(HELD_PAIR_SINGLES):
        burst, words = backlog_burst(stream, 14000 + 100 * stream, 3 if stream % 2 == 0 else 0)
        bursts.append(burst)
        beats += [(BACKLOG_GAP, stream, int(word)) for word in words]
    (first, second), (length, noise_seed) = find_pair(HELD_PAIR_STREAM, BACKLOG_FLAG_END, HELD_PAIR_SPACING, 14800,
                                                      rng_seed=14800)
    words = stream_beats([first, second], length, seed=noise_seed)
    beats += [(BACKLOG_GAP, HELD_PAIR_STREAM, int(word)) for word in words]
    bursts += [first, second]

    detector = Detector(DEFAULT_CONFIG)
    free = detector.run(beats)
    blocked = detector.run(beats, overflow_stalls(detector, beats))
    if outcome(free) != outcome(blocked):
        raise RuntimeError("held pair: the blocked port changes the outcome")
    candidates = sorted((c for c in blocked.candidates if c.stream == HELD_PAIR_STREAM), key=lambda c: c.push_time)
    if len(candidates) != 2:
        raise RuntimeError(f"held pair: {len(candidates)} candidates on stream {HELD_PAIR_STREAM}, expected 2")
    sent, ready, accepted, held = hand_over(blocked, *candidates)
    if None in (sent, ready, accepted) or not ready < sent < accepted or held != Timing().flag_table_entries:
        raise RuntimeError(f"held pair: the second result is not held by a full table while the first burst is "
                           f"undecided (descriptor {sent}, array_done {ready}, accepted {accepted}, table {held})")
    notes = (f"Single bursts on streams 0..{HELD_PAIR_SINGLES - 1} as in the backlog case, then a pair "
             f"{HELD_PAIR_SPACING} symbols apart on stream {HELD_PAIR_STREAM}, one stream after the other. "
             f"desc_ready is held low from the start until {OVERFLOW_RELEASE} cycles after the last beat's transfer, "
             "so five descriptors fill the port, the sixth burst holds the flag search, and the seventh, the eighth "
             "and the pair's first burst fill its table. The pair's second result is ready in the array at cycle "
             f"{ready}, is held while the first burst is undecided (sent at {sent}) and is accepted at {accepted} in "
             "the model. It must be sent with the pair flag, followed by the first burst's update.")
    report, _ = finish("held_pair", beats, bursts, DEFAULT_CONFIG, notes, stalls_for=overflow_stalls, check=check)
    require("held_pair", each_burst_once(report, bursts) and pair_sent(report, first, second),
            "the pair's second burst is not sent with the pair flag and the first burst's update")


# LATE OFFSET AT AN EVEN WINDOW END
# As late_offset, with the burst decided by the candidate of beat 163, whose window ends at its n0 (326), three
# samples short of the flag's last sample, the second sample of beat 164. It matches only at offset +1, and the
# first try of that offset must decide it from beat 164's samples.
LATE_EVEN_STREAM = 2
LATE_EVEN_SEED = 102                  # data; the noise seed is the next one


def case_late_offset_even(check):
    burst = hdlc_burst(LATE_EVEN_STREAM, LATE_OFFSET_END, 0.0, -2386.0, 61.6, 0, 60, LATE_EVEN_SEED,
                       label="single, flag ends on a beat's second sample")
    words = stream_beats([burst], LONG_SAMPLES, seed=LATE_EVEN_SEED + 1, noise=LATENCY_BURST_NOISE)
    beats, bursts = rate_rounds({LATE_EVEN_STREAM: ([burst], words)}, LATE_OFFSET_ROUNDS, RATE_NOISE_SEED + 300)
    notes = (f"Stream {LATE_EVEN_STREAM} holds a single burst of 61.6 LSB at -2,386 Hz, normal polarity, 8 ramp "
             f"symbols and 60 data symbols with HDLC bit stuffing, in noise of sigma {LATENCY_BURST_NOISE:.0f} LSB, "
             f"with the flag's last sample at sample {LATE_OFFSET_END}, the second sample of beat "
             f"{LATE_OFFSET_END >> 1}. The candidate that decides it ends its window at its own n0, three samples "
             "short, and matches only at offset +1. " + RATE_NOTES + " The burst descriptor must leave at most "
             f"{LATENCY_LIMIT} cycles after the beat that holds the flag's last sample.")
    report, summary = finish("late_offset_even", beats, bursts, DEFAULT_CONFIG, notes, check=check)
    deciding = [item.result for item in report.descriptors if item.descriptor.kind == 0]
    if [(result.end, result.candidate.n0) for result in deciding] != [(LATE_OFFSET_END - 3, LATE_OFFSET_END - 3)]:
        raise RuntimeError("late offset even: the burst is not decided by a window that ends at its candidate's n0")
    require("late_offset_even", each_burst_once(report, bursts),
            "the burst gives no burst descriptor within two samples of its flag's last sample")
    require("late_offset_even", max(summary["latency"], default=0) <= LATENCY_LIMIT,
            f"the burst descriptor leaves {summary['latency']} cycles after the beat that holds the flag's last "
            f"sample, against {LATENCY_LIMIT}")


# LATE OFFSET AT AN ODD WINDOW END
# As late_offset, with the burst decided by a window that ends on an odd sample (327), two samples short of the
# flag's last sample, the second sample of beat 164. It matches only at offset +1, and the first try of that offset
# must decide it from beat 164's samples. Without that try the descriptor leaves with beat 165, 4,217 cycles on.
LATE_ODD_STREAM = 1
LATE_ODD_SEED = 86                    # data; the noise seed is the next one
LATE_ODD_END = LATE_OFFSET_END - 2


def case_late_offset_odd(check):
    burst = hdlc_burst(LATE_ODD_STREAM, LATE_OFFSET_END, 0.0, -2366.0, 74.2, 1, 40, LATE_ODD_SEED,
                       label="single, flag ends on a beat's second sample")
    words = stream_beats([burst], LONG_SAMPLES, seed=LATE_ODD_SEED + 1, noise=3.0)
    beats, bursts = rate_rounds({LATE_ODD_STREAM: ([burst], words)}, LATE_OFFSET_ROUNDS, RATE_NOISE_SEED + 400)
    notes = (f"Stream {LATE_ODD_STREAM} holds a single burst of 74.2 LSB at -2,366 Hz, inverted polarity, 8 ramp "
             "symbols and 40 data symbols with HDLC bit stuffing, in noise of sigma 3 LSB, with the flag's last "
             f"sample at sample {LATE_OFFSET_END}, the second sample of beat {LATE_OFFSET_END >> 1}. The candidate "
             f"that decides it ends its window at sample {LATE_ODD_END}, two samples short, and matches only at "
             "offset +1. " + RATE_NOTES + f" The burst descriptor must leave at most {LATENCY_LIMIT} cycles after "
             "the beat that holds the flag's last sample.")
    report, summary = finish("late_offset_odd", beats, bursts, DEFAULT_CONFIG, notes, check=check)
    deciding = [item.result.end for item in report.descriptors if item.descriptor.kind == 0]
    if deciding != [LATE_ODD_END]:
        raise RuntimeError(f"late offset odd: the burst is not decided by a window that ends at {LATE_ODD_END}")
    require("late_offset_odd", each_burst_once(report, bursts),
            "the burst gives no burst descriptor within two samples of its flag's last sample")
    require("late_offset_odd", max(summary["latency"], default=0) <= LATENCY_LIMIT,
            f"the burst descriptor leaves {summary['latency']} cycles after the beat that holds the flag's last "
            f"sample, against {LATENCY_LIMIT}")


# STALLED PAIR
# With desc_ready low, five single bursts fill the port. Stream 13's first burst then waits for offset +1, and a
# sixth single burst holds the flag search before stream 13's next beats come. Its second burst's result is ready
# while the first burst's entry still waits although its samples have arrived. That result must be held until the
# first burst is sent, and then be sent with the pair flag.
STALLED_SINGLES = 6
STALLED_STREAM = 13
STALLED_SEEDS = (2, 1000002)           # data of the first and second burst; the noise seed is the first plus one
STALLED_SAMPLES = 440


def stalled_pair_bursts():
    first = hdlc_burst(STALLED_STREAM, 329, 0.0, 1150.0, 77.6, 0, 60, STALLED_SEEDS[0], label="pair first")
    second = hdlc_burst(STALLED_STREAM, 404, 0.94, -1374.0, 125.9, 0, 60, STALLED_SEEDS[1], ramp_symbols=0,
                        label="pair second, no ramp")
    words = stream_beats([first, second], STALLED_SAMPLES, seed=STALLED_SEEDS[0] + 1, noise=LATENCY_BURST_NOISE)
    return first, second, words


def stalled_pair_beats():
    """The singles, then the pair's stream up to the beat before its first flag's last sample and the last single up
    to the beat before its candidate's. The two candidate beats follow back to back, and the last single's other
    beats are spaced so that both results are in the flag search before the pair's stream goes on."""
    beats = []
    bursts = []
    for stream in range(STALLED_SINGLES - 1):
        burst, words = backlog_burst(stream, 16000 + 100 * stream, 3 if stream % 2 == 0 else 0)
        bursts.append(burst)
        beats += [(BACKLOG_GAP, stream, int(word)) for word in words]
    holding, holding_words = backlog_burst(STALLED_SINGLES - 1, 16000 + 100 * (STALLED_SINGLES - 1), 0)
    holding_report = Detector(DEFAULT_CONFIG).run([(BACKLOG_GAP, holding.stream, int(w)) for w in holding_words])
    holding_cut = holding_report.candidates[0].n0 >> 1
    first, second, words = stalled_pair_bursts()
    pair_beats = [(BACKLOG_GAP, STALLED_STREAM, int(word)) for word in words]
    cut = last_sample(first) >> 1
    beats += pair_beats[:cut]
    beats += [(BACKLOG_GAP, holding.stream, int(word)) for word in holding_words[:holding_cut]]
    beats += [pair_beats[cut], (BACKLOG_GAP, holding.stream, int(holding_words[holding_cut]))]
    beats += [(255, holding.stream, int(word)) for word in holding_words[holding_cut + 1:]]
    beats += pair_beats[cut + 1:]
    return beats, bursts + [holding, first, second], first, second


def case_stalled_pair(check):
    beats, bursts, first, second = stalled_pair_beats()
    detector = Detector(DEFAULT_CONFIG)
    blocked = detector.run(beats, overflow_stalls(detector, beats))
    times = {}
    for time_now, candidate, what in blocked.events:
        times.setdefault((id(candidate), what), time_now)
    mine = sorted((c for c in blocked.candidates if c.stream == STALLED_STREAM), key=lambda c: c.push_time)
    later = [c for c in mine if c.n0 > last_sample(first) + 16]
    waited = [c for c in mine if (id(c), "waiting") in times and c not in later]
    sent = [item for item in blocked.descriptors if item.descriptor.stream == STALLED_STREAM]
    if not later or not waited or not sent:
        raise RuntimeError("stalled pair: no entry of the first burst waits beside a later burst's result")
    ready = min(times.get((id(c), "array_done"), NEVER_ENDS) for c in later)
    if not ready < sent[0].fifo_time:
        raise RuntimeError("stalled pair: the second burst's result is not ready before the first burst is sent")
    notes = (f"Single bursts on streams 0..{STALLED_SINGLES - 2} as in the backlog case, one stream after the other, "
             f"then stream {STALLED_STREAM} up to the beat that holds its first burst's flag, a single burst on "
             f"stream {STALLED_SINGLES - 1} and the rest of stream {STALLED_STREAM}. Stream {STALLED_STREAM} holds an "
             f"overlapping pair in noise of sigma {LATENCY_BURST_NOISE:.0f} LSB: 77.6 LSB at +1,150 Hz, normal "
             "polarity, 8 ramp symbols and 60 data symbols, the flag's last sample at sample 329, then 125.9 LSB at "
             "-1,374 Hz, normal polarity, without ramp, the flag ending 0.94 samples after sample 404. desc_ready is "
             f"held low from the start until {OVERFLOW_RELEASE} cycles after the last beat's transfer, so five "
             "descriptors fill the port and the last single burst holds the flag search while the first burst's "
             f"entry waits for offset +1. The second burst's result is ready at cycle {ready} in the model, before "
             f"the first burst is sent at {sent[0].fifo_time}. It must be sent with the pair flag, followed by the "
             "first burst's update.")
    report, _ = finish("stalled_pair", beats, bursts, DEFAULT_CONFIG, notes, stalls_for=overflow_stalls, check=check)
    require("stalled_pair", each_burst_once(report, bursts) and pair_sent(report, first, second),
            "the pair's second burst is not sent with the pair flag and the first burst's update")


CASES = {
    "workload": case_workload,
    "latency": case_latency,
    "long_bursts": case_long_bursts,
    "noise_wait": case_noise_wait,
    "held": case_held,
    "doppler": case_doppler,
    "strong": case_strong,
    "pairs": case_pairs,
    "wrong_flag": case_wrong_flag,
    "overflow": case_overflow,
    "backlog": case_backlog,
    "duplicates": case_duplicates,
    "duplicate_timing": case_duplicate_timing,
    "corners": case_corners,
    "superseded_wait": case_superseded_wait,
    "stronger_second": case_stronger_second,
    "strong_phantom": case_strong_phantom,
    "stronger_near": case_stronger_near,
    "phantom_reach": lambda check: case_lone_phantom("phantom_reach", check),
    "phantom_onset": lambda check: case_lone_phantom("phantom_onset", check),
    "phantom_data": lambda check: case_lone_phantom("phantom_data", check),
    "phantom_end": lambda check: case_lone_phantom("phantom_end", check),
    "phantom_steady": lambda check: case_measure_phantom("phantom_steady", check),
    "phantom_pair_data": lambda check: case_measure_phantom("phantom_pair_data", check),
    "second_after": lambda check: case_second_burst("second_after", check),
    "second_under": lambda check: case_second_burst("second_under", check),
    "late_offset": case_late_offset,
    "held_pair": case_held_pair,
    "duplicate_answer": case_duplicate_answer,
    "late_offset_even": case_late_offset_even,
    "late_offset_odd": case_late_offset_odd,
    "stalled_pair": case_stalled_pair,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--no-check", action="store_true", help="skip the timing-variant runs")
    args = parser.parse_args()
    for name in args.cases:
        CASES[name](not args.no_check)
    for miss in misses:
        print(f"MISS {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
