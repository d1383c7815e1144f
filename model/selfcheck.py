"""Cross-checks of the model against its literal forms: python3 -m model.selfcheck (exit 1 on a mismatch)."""
import sys

import numpy as np

from . import tables
from .burst import Burst, beats_of, build_stream
from .coarse import Candidate, CoarseLaneLiteral, EVALUATED_SAMPLE, stream_candidates
from .descriptor import Descriptor
from .fine import correlate


def coarse_matches(seed, threshold_total, threshold_flag):
    rng = np.random.default_rng(seed)
    bursts = [Burst(3, flag_end=int(rng.integers(150, 300)), doppler_hz=float(rng.uniform(-4000, 4000)),
                    esn0_db=float(rng.uniform(5, 30)), polarity=int(rng.integers(0, 2)), seed=seed)]
    i, q = build_stream(bursts, 400, seed=seed + 1)
    words = beats_of(i, q)
    fast = stream_candidates(3, i[EVALUATED_SAMPLE::2], q[EVALUATED_SAMPLE::2], threshold_total, threshold_flag)
    lane = CoarseLaneLiteral(threshold_total, threshold_flag)
    slow = [c for c in (lane.beat(3, b, int(w)) for b, w in enumerate(words)) if c]
    key = [(c.beat, c.h_idx, c.polarity, c.metric, c.flag_metric, c.words) for c in fast]
    return key == [(c.beat, c.h_idx, c.polarity, c.metric, c.flag_metric, c.words) for c in slow], len(fast)


def literal_grid(candidate, samples_i, samples_q):
    """Fine grid of one candidate written out sample by sample: (q, e, f, pol, timing_phase, c_re, c_im, mag)."""
    def magnitude(re, im):
        return max(abs(re), abs(im)) + (min(abs(re), abs(im)) >> 1)

    fh = 40 * (candidate.h_idx - 4)
    points = []
    for fp in range(8):
        if candidate.h_idx == 4:
            points.append(([-21, -15, -9, -3, 3, 9, 15, 21][fp], candidate.polarity))
        elif fp < 4:
            points.append((fh + [-15, -5, 5, 15][fp], candidate.polarity))
        else:
            fa = fh - 192 * (1 if fh > 0 else -1)
            points.append((fa + [-15, -5, 5, 15][fp - 4], 1 - candidate.polarity))
    grid = []
    for q in range(32):
        frequency, polarity = points[q >> 2]
        e = candidate.n0 - 2 + (q & 3)
        step = (frequency * 128 + 1) // 3
        re = 0
        im = 0
        for n in range(128):
            phi = tables.PATTERN_PHASE[n]
            angle = ((((-phi if polarity else phi) * 64 + n * step) % 65536) >> 8) % 256
            rre = tables.COS_TABLE[angle]
            rim = tables.SIN_TABLE[angle]
            xi = int(samples_i[e - 127 + n])
            xq = int(samples_q[e - 127 + n])
            re += xi * rre + xq * rim
            im += xq * rre - xi * rim
        grid.append((e, frequency, polarity, re, im, magnitude(re, im)))
    best = 0
    for q in range(32):
        if grid[q][5] > grid[best][5]:
            best = q
    ti = best & 3
    peak = grid[best][5]
    previous = grid[best - 1][5] if ti > 0 else 0
    following = grid[best + 1][5] if ti < 3 else 0
    if following - previous > (peak >> 2):
        timing_phase = 1
    elif previous - following > (peak >> 2):
        timing_phase = 3
    else:
        timing_phase = 0
    e, frequency, polarity, re, im, peak = grid[best]
    return best, e, frequency, polarity, timing_phase, re, im, peak


def fine_matches(seed):
    rng = np.random.default_rng(seed)
    flag_end = int(rng.integers(150, 200))
    burst = Burst(3, flag_end=flag_end, doppler_hz=float(rng.uniform(-4000, 4000)), esn0_db=float(rng.uniform(5, 30)),
                  polarity=int(rng.integers(0, 2)), carrier_phase=float(rng.uniform(0, 6.28)), seed=seed)
    i, q = build_stream([burst], flag_end + 40, seed=seed + 1)
    beat = (flag_end >> 1) + int(rng.integers(-2, 3))
    h_idx = int(rng.integers(0, 9)) if seed % 3 else 4
    candidate = Candidate(3, beat, h_idx, beat & 1, int(rng.integers(0, 2)), int(rng.integers(0, 700)), 0,
                          2 * beat)

    def read_samples(first, length):
        return i[first:first + length], q[first:first + length]

    result = correlate(candidate, read_samples)
    fast = (result.point, result.end, result.frequency, result.polarity, result.timing_phase, result.c_re,
            result.c_im, result.magnitude)
    return fast == literal_grid(candidate, i, q)


def descriptor_round_trip(seed):
    rng = np.random.default_rng(seed)
    descriptor = Descriptor(int(rng.integers(0, 2)), int(rng.integers(0, 32)), int(rng.integers(0, 1 << 24)),
                            int(rng.integers(-256, 256)), int(rng.integers(0, 4)), int(rng.integers(0, 4096)),
                            int(rng.integers(-4, 4)), int(rng.integers(0, 2)), int(rng.integers(0, 2)),
                            int(rng.integers(0, 64)))
    return Descriptor.unpack(descriptor.pack()) == descriptor


def main():
    failures = 0
    candidates = 0
    for seed in range(40):
        for thresholds in ((263, 56), (176, 40), (60, 16), (0, 0)):
            same, found = coarse_matches(seed, *thresholds)
            candidates += found
            if not same:
                failures += 1
                print(f"coarse mismatch: seed {seed}, thresholds {thresholds}")
    for seed in range(60):
        if not fine_matches(seed):
            failures += 1
            print(f"fine grid mismatch: seed {seed}")
    for seed in range(200):
        if not descriptor_round_trip(seed):
            failures += 1
            print(f"descriptor round trip failed: seed {seed}")
    print(f"coarse lane: 160 streams, {candidates} candidates compared; fine grid: 60 candidates; "
          f"descriptor packing: 200 round trips; {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
