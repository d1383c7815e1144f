"""Joint estimator: single amplitude, or the 2x2 solve of an overlapping pair."""
from dataclasses import dataclass

import numpy as np

from .arith import COUNT_MASK, cached_reference, mag_int, PATTERN_SAMPLES

AMP_MAX = 4095
PAIR_SPAN = 128
RHO_SCALE = 2114
ONE_Q20 = 1 << 20


@dataclass
class TableEntry:
    end: int
    offset: int
    frequency: int
    polarity: int
    timing_phase: int
    c_re: int
    c_im: int
    quality: int
    level: int = 0      # envelope sum before the burst's flag, from bit 3 up
    early: int = 0      # decided by the odd window's first try of offset +1, whose count lies a sample early

    @property
    def flag_end(self):
        return (self.end + 4 * self.offset - self.early) & COUNT_MASK


@dataclass
class JointResult:
    kind: str           # "single", "pair" or "duplicate"
    amplitude: int = 0
    amplitude_first: int = 0
    first: TableEntry = None
    rho_re: int = 0
    rho_im: int = 0
    rr: int = 0


def cross_correlation(first, second, distance):
    """R = sum over n = D..127 of ref1[n] * conj(ref2[n - D])."""
    r1re, r1im = cached_reference(first.frequency, first.polarity)
    r2re, r2im = cached_reference(second[0], second[1])
    a_re = r1re[distance:]
    a_im = r1im[distance:]
    b_re = r2re[:PATTERN_SAMPLES - distance]
    b_im = r2im[:PATTERN_SAMPLES - distance]
    re = int(np.dot(a_re, b_re) + np.dot(a_im, b_im))
    im = int(np.dot(a_im, b_re) - np.dot(a_re, b_im))
    return re, im


def divide_amplitude(num_re, num_im, denominator):
    return min(AMP_MAX, ((mag_int(num_re, num_im) * 1024) // denominator) >> 9)


def estimate(result, entry, pair_bound):
    """Joint estimate of a fine result against the stream's table entry (None when invalid)."""
    single = min(AMP_MAX, mag_int(result.c_re, result.c_im) >> 9)
    if entry is None:
        return JointResult("single", amplitude=single)
    distance = (result.end - entry.end) & COUNT_MASK
    if not 0 < distance < PAIR_SPAN:
        return JointResult("single", amplitude=single)
    r_re, r_im = cross_correlation(entry, (result.frequency, result.polarity), distance)
    rho_re = (r_re * RHO_SCALE) >> 20
    rho_im = (r_im * RHO_SCALE) >> 20
    rr = rho_re * rho_re + rho_im * rho_im
    if rr > (pair_bound << 10) or rr >= ONE_Q20:
        return JointResult("duplicate", first=entry, rho_re=rho_re, rho_im=rho_im, rr=rr)
    denominator = ONE_Q20 - rr
    c1re, c1im = entry.c_re, entry.c_im
    c2re, c2im = result.c_re, result.c_im
    num2_re = c2re * 1024 - (rho_re * c1re - rho_im * c1im)
    num2_im = c2im * 1024 - (rho_re * c1im + rho_im * c1re)
    num1_re = c1re * 1024 - (rho_re * c2re + rho_im * c2im)
    num1_im = c1im * 1024 - (rho_re * c2im - rho_im * c2re)
    amplitude = divide_amplitude(num2_re, num2_im, denominator)
    amplitude_first = divide_amplitude(num1_re, num1_im, denominator)
    return JointResult("pair", amplitude=amplitude, amplitude_first=amplitude_first, first=entry, rho_re=rho_re,
                       rho_im=rho_im, rr=rr)
