"""Detection rates and noise triggers of the model: python3 -m model.montecarlo [--runs N] [--jobs N]."""
import argparse
import os
import sys
import time
from concurrent.futures import ProcessPoolExecutor

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

from .burst import Burst, beats_of, build_stream
from .coarse import EVALUATED_SAMPLE, stream_candidates, stream_scores
from .detector import Config, Detector

METRIC_RANGE = 1024
FLAG_OFFSET = 512


# NOISE ONLY
def noise_job(seeds, beats, thresholds):
    """2-D histogram of (|M|, s*F + 512) over noise-only streams, and the candidates each threshold pair pushes."""
    histogram = np.zeros((METRIC_RANGE, METRIC_RANGE), dtype=np.int64)
    pushes = np.zeros(len(thresholds), dtype=np.int64)
    for seed in seeds:
        i, q = build_stream([], 2 * beats, seed=seed)
        _, metric, flag_metric, _ = stream_scores(i[EVALUATED_SAMPLE::2], q[EVALUATED_SAMPLE::2])
        np.add.at(histogram, (metric, np.clip(flag_metric + FLAG_OFFSET, 0, METRIC_RANGE - 1)), 1)
        for k, (total, flag) in enumerate(thresholds):
            pushes[k] += len(stream_candidates(0, i[EVALUATED_SAMPLE::2], q[EVALUATED_SAMPLE::2], total, flag))
    return histogram, pushes


def passing_counts(histogram):
    """passing[T, F + 512] = beats with |M| >= T and s*F >= F."""
    return histogram[::-1, ::-1].cumsum(axis=0).cumsum(axis=1)[::-1, ::-1]


# SINGLE BURSTS
def burst_setup(esn0_db, index, base_seed):
    rng = np.random.default_rng([base_seed, index, int(esn0_db * 10)])
    flag_end = 180 + int(rng.integers(0, 20))
    burst = Burst(0, flag_end=flag_end, doppler_hz=float(rng.uniform(-4000, 4000)), esn0_db=esn0_db,
                  polarity=int(rng.integers(0, 2)), carrier_phase=float(rng.uniform(0, 2 * np.pi)),
                  seed=int(rng.integers(0, 1 << 30)))
    i, q = build_stream([burst], flag_end + 72, seed=int(rng.integers(0, 1 << 30)))
    return burst, i, q


def burst_outcome(burst, i, q, total, flag):
    """(pushed, one descriptor within 2 samples, ... exact, ... and f within 10, ... and polarity)."""
    words = beats_of(i, q)
    config = Config(total, flag)
    candidates = stream_candidates(0, i[EVALUATED_SAMPLE::2], q[EVALUATED_SAMPLE::2], total, flag)
    pushed = any(abs(c.n0 - burst.flag_end) <= 16 for c in candidates)
    report = Detector(config).run([(40, 0, int(w)) for w in words])
    sent = [item.descriptor for item in report.descriptors if item.descriptor.kind == 0]
    one = len(sent) == 1 and abs(sent[0].sample_count - burst.flag_end) <= 2
    exact = one and sent[0].sample_count == burst.flag_end
    frequency = one and abs(sent[0].frequency - burst.doppler_hz / 25.0) <= 10
    polarity = frequency and sent[0].polarity == burst.polarity
    return pushed, one, exact, frequency, polarity


def burst_job(arguments):
    esn0_db, index, base_seed, thresholds = arguments
    burst, i, q = burst_setup(esn0_db, index, base_seed)
    _, metric, flag_metric, _ = stream_scores(i[EVALUATED_SAMPLE::2], q[EVALUATED_SAMPLE::2])
    near = slice(max(0, burst.flag_end // 2 - 8), burst.flag_end // 2 + 9)
    peak = (int(metric[near].max()), int(flag_metric[near].max()))
    return peak, [burst_outcome(burst, i, q, total, flag) for total, flag in thresholds]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", type=int, default=400, help="bursts a point")
    parser.add_argument("--esn0", type=float, nargs="*", default=[10.0, 20.0, 30.0])
    parser.add_argument("--noise-streams", type=int, default=200)
    parser.add_argument("--noise-beats", type=int, default=10000, help="beats a noise-only stream")
    parser.add_argument("--thresholds", nargs="*", default=["176/40"], help="pairs TOTAL/FLAG")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    thresholds = [tuple(int(v) for v in item.split("/")) for item in args.thresholds]
    started = time.time()

    with ProcessPoolExecutor(args.jobs) as pool:
        seeds = [args.seed * 100000 + k for k in range(args.noise_streams)]
        groups = [seeds[k::args.jobs] for k in range(args.jobs)]
        parts = list(pool.map(noise_job, groups, [args.noise_beats] * len(groups), [thresholds] * len(groups)))
        histogram = sum(part[0] for part in parts)
        pushes = sum(part[1] for part in parts)
        passing = passing_counts(histogram)
        noise_beats = args.noise_streams * args.noise_beats
        print(f"noise only: {noise_beats} beats")
        for (total, flag), pushed in zip(thresholds, pushes):
            print(f"  {total}/{flag}: {passing[total, flag + FLAG_OFFSET]} beats pass, {pushed} candidates pushed")

        for esn0_db in args.esn0:
            jobs = [(esn0_db, k, args.seed, thresholds) for k in range(args.runs)]
            results = list(pool.map(burst_job, jobs, chunksize=8))
            peaks = np.array([peak for peak, _ in results])
            print(f"Es/N0 {esn0_db:.0f} dB, {args.runs} bursts: peak |M| median {np.median(peaks[:, 0]):.0f}, "
                  f"10th percentile {np.percentile(peaks[:, 0], 10):.0f}; peak s*F median {np.median(peaks[:, 1]):.0f}")
            for k, (total, flag) in enumerate(thresholds):
                rates = np.mean([outcomes[k] for _, outcomes in results], axis=0)
                print(f"  {total}/{flag}: pushed {rates[0]:.2f}, one within 2 {rates[1]:.2f}, exact {rates[2]:.2f}, "
                      f"f within 10 {rates[3]:.2f}, and polarity {rates[4]:.2f}")
    print(f"{time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
