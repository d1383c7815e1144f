"""Coarse detector lane: differential products, nine hypotheses, pattern metric, push rule."""
from dataclasses import dataclass

import numpy as np

from . import tables
from .arith import signed

ROTATION_COS = np.array(tables.ROTATION_COS, dtype=np.int64)
ROTATION_SIN = np.array(tables.ROTATION_SIN, dtype=np.int64)
HYPOTHESES = len(tables.ROTATION_COS)
PATTERN_LEVELS = np.array(tables.PATTERN_LEVELS, dtype=np.int64)
FLAG_START = 24
SUPPRESS_BEATS = 8
LAST_BEAT_MASK = (1 << 21) - 1
EVALUATED_SAMPLE = 1   # of the two samples of a beat, the one the lane evaluates


@dataclass
class Candidate:
    stream: int
    beat: int          # beat index b
    h_idx: int
    phase: int         # p = b mod 2
    polarity: int
    metric: int        # |M|
    flag_metric: int   # s*F of the chosen hypothesis
    n0: int            # 2b mod 2^24, the beat's first sample

    @property
    def words(self):
        word0 = (self.stream << 27) | (self.h_idx << 23) | (self.phase << 22) | (self.polarity << 21) | (self.metric << 11)
        word1 = self.n0 & 0xFFFFFF
        return word0, word1


def quantize(d_re, d_im):
    """Quantized differential product (qi, qq), each in {-3, -1, 1, 3}."""
    a_re = np.abs(d_re)
    a_im = np.abs(d_im)
    big_re = 8 * a_im < 5 * a_re
    big_im = (~big_re) & (5 * a_im > 8 * a_re)
    qi = np.where(big_re, 3, 1)
    qq = np.where(big_im, 3, 1)
    qi = np.where(d_re < 0, -qi, qi)
    qq = np.where(d_im < 0, -qq, qq)
    return qi, qq


def rotate(qi, qq):
    """v_h(q) for every hypothesis: array [9, len(q)]."""
    return np.outer(ROTATION_COS, qq) - np.outer(ROTATION_SIN, qi)


def parity_scores(second_i, second_q):
    """Metric of one (stream, parity) sequence of evaluated samples.

    second_i, second_q: the second samples of beats p, p+2, p+4, ... of one stream. Returns (M, F), each [9, N],
    for the symbols t = 0..N-1. The reset state of the lane (history of code 0 and running sums of six code-0
    entries) equals a virtual prehistory of 32 symbols with q = (+1, +1), so the running sums reduce to a plain
    correlation over that extended sequence.
    """
    xi = np.asarray(second_i, dtype=np.int64)
    xq = np.asarray(second_q, dtype=np.int64)
    yi = np.concatenate(([0], xi[:-1]))
    yq = np.concatenate(([0], xq[:-1]))
    d_re = xi * yi + xq * yq
    d_im = xq * yi - xi * yq
    qi, qq = quantize(d_re, d_im)
    count = len(xi)
    values = np.empty((HYPOTHESES, count + 32), dtype=np.int64)
    values[:, :32] = (ROTATION_COS - ROTATION_SIN)[:, None]
    values[:, 32:] = rotate(qi, qq)
    total = np.empty((HYPOTHESES, count), dtype=np.int64)
    flag = np.empty((HYPOTHESES, count), dtype=np.int64)
    for h in range(HYPOTHESES):
        total[h] = np.correlate(values[h], PATTERN_LEVELS, mode="valid")[1:]
        flag[h] = np.correlate(values[h, FLAG_START:], PATTERN_LEVELS[FLAG_START:], mode="valid")[1:]
    return total, flag


def stream_scores(second_i, second_q):
    """Best hypothesis per beat of one stream: (h_idx, |M|, s*F, pol) arrays over beats b = 0..N-1.

    second_i, second_q: the evaluated (second) sample of every beat, for example i[EVALUATED_SAMPLE::2].
    """
    second_i = np.asarray(second_i, dtype=np.int64)
    second_q = np.asarray(second_q, dtype=np.int64)
    beats = len(second_i)
    h_best = np.zeros(beats, dtype=np.int64)
    metric = np.zeros(beats, dtype=np.int64)
    flag_metric = np.zeros(beats, dtype=np.int64)
    polarity = np.zeros(beats, dtype=np.int64)
    for p in (0, 1):
        if beats <= p:
            continue
        total, flag = parity_scores(second_i[p::2], second_q[p::2])
        best = np.argmax(np.abs(total), axis=0)
        columns = np.arange(total.shape[1])
        chosen = total[best, columns]
        sign = np.where(chosen >= 0, 1, -1)
        h_best[p::2] = best
        metric[p::2] = np.abs(chosen)
        flag_metric[p::2] = sign * flag[best, columns]
        polarity[p::2] = (chosen < 0).astype(np.int64)
    return h_best, metric, flag_metric, polarity


def stream_candidates(stream, second_i, second_q, threshold_total, threshold_flag, detect_enable=True):
    """Candidates pushed for one stream, in beat order, with the suppression rule."""
    h_best, metric, flag_metric, polarity = stream_scores(second_i, second_q)
    candidates = []
    if not detect_enable:
        return candidates
    passing = np.nonzero((metric >= threshold_total) & (flag_metric >= threshold_flag))[0]
    last_beat = None
    last_metric = 0
    for b in passing:
        b = int(b)
        if last_beat is not None and ((b - last_beat) & LAST_BEAT_MASK) <= SUPPRESS_BEATS:
            if not metric[b] > last_metric:
                continue
        last_beat = b
        last_metric = int(metric[b])
        candidates.append(Candidate(stream, b, int(h_best[b]), b & 1, int(polarity[b]), int(metric[b]),
                                    int(flag_metric[b]), (2 * b) & 0xFFFFFF))
    return candidates


class CoarseLaneLiteral:
    """Beat-by-beat lane with the specified memory words, used to check the vectorized form."""

    def __init__(self, threshold_total, threshold_flag, detect_enable=True):
        self.threshold_total = threshold_total
        self.threshold_flag = threshold_flag
        self.detect_enable = detect_enable
        v0 = [int(c - s) for c, s in zip(tables.ROTATION_COS, tables.ROTATION_SIN)]
        self.history = {}   # (s, p) -> list of 32 entry codes, entry 0 newest
        self.running = {}   # (s, p) -> [9][4] signed bytes
        self.beat_history = {}
        self.last_push = {}  # s -> (valid, metric, beat mod 2^21)
        self.v0 = v0

    @staticmethod
    def code_value(code):
        qi_code = code >> 2
        qq_code = code & 3
        qi = (3 if qi_code & 1 else 1) * (-1 if qi_code & 2 else 1)
        qq = (3 if qq_code & 1 else 1) * (-1 if qq_code & 2 else 1)
        return qi, qq

    def v(self, h, code):
        qi, qq = self.code_value(code)
        return qq * tables.ROTATION_COS[h] - qi * tables.ROTATION_SIN[h]

    def beat(self, stream, b, word):
        p = b & 1
        t = b >> 1
        key = (stream, p)
        history = self.history.setdefault(key, [0] * 32)
        running = self.running.setdefault(key, [[6 * self.v0[h]] * 4 for h in range(HYPOTHESES)])
        previous = self.beat_history.get(key, 0)
        sample = (word >> 16) & 0xFFFF
        xi, xq = signed(sample, 8), signed(sample >> 8, 8)
        yi, yq = signed(previous, 8), signed(previous >> 8, 8)
        d_re = xi * yi + xq * yq
        d_im = xq * yi - xi * yq
        if 8 * abs(d_im) < 5 * abs(d_re):
            big_i, big_q = 1, 0
        elif 5 * abs(d_im) > 8 * abs(d_re):
            big_i, big_q = 0, 1
        else:
            big_i, big_q = 0, 0
        code = (((d_re < 0) << 1 | big_i) << 2) | ((d_im < 0) << 1 | big_q)
        best = None
        for h in range(HYPOTHESES):
            sums = running[h]
            value = sums[t % 4] + self.v(h, history[7]) - self.v(h, history[31])
            sums[t % 4] = signed(value, 8)
            total = sum(tables.TRAINING_LEVELS[(m - t + 31) % 4] * sums[m] for m in range(4))
            flag_symbols = [history[6 - i] for i in range(7)] + [code]
            flag = sum(tables.FLAG_LEVELS[i] * self.v(h, flag_symbols[i]) for i in range(8))
            metric = total + flag
            if best is None or abs(metric) > abs(best[1]):
                best = (h, metric, flag)
        h, metric, flag = best
        sign = 1 if metric >= 0 else -1
        candidate = None
        if self.detect_enable and abs(metric) >= self.threshold_total and sign * flag >= self.threshold_flag:
            valid, last_metric, last_beat = self.last_push.get(stream, (0, 0, 0))
            suppressed = valid and ((b - last_beat) & LAST_BEAT_MASK) <= SUPPRESS_BEATS and not abs(metric) > last_metric
            if not suppressed:
                self.last_push[stream] = (1, abs(metric), b & LAST_BEAT_MASK)
                candidate = Candidate(stream, b, h, p, int(metric < 0), abs(metric), sign * flag, (2 * b) & 0xFFFFFF)
        history.insert(0, code)
        history.pop()
        self.beat_history[key] = sample
        return candidate
