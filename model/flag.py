"""Flag search: differential demodulation of the start flag at offsets of -2..+2 symbols."""
from .arith import COS, COUNT_MASK, PHASE_MASK, SIN, step

OFFSET_ORDER = (0, -1, 1, -2, 2)
FLAG_PATTERN = (0, 1, 1, 1, 1, 1, 1, 0)
FLAG_STALE_LIMIT = 192
FLAG_REACH = 44     # oldest sample read, e - 44


def flag_end(end, offset):
    return (end + 4 * offset) & COUNT_MASK


def sample_points(end, offset):
    """Samples read for one offset: a_i and a_i - 4, i = -1..7, oldest first."""
    a7 = flag_end(end, offset)
    return [(a7 - 4 * (9 - k)) & COUNT_MASK for k in range(10)]


def arrived(count, a7):
    return ((count - 1 - a7) & COUNT_MASK) < (1 << 23)


def is_stale(count, end):
    return ((count - (end - FLAG_REACH)) & COUNT_MASK) > FLAG_STALE_LIMIT


def derotation_angle(frequency):
    return ((4 * step(frequency)) & PHASE_MASK) >> 8


def evaluate(frequency, samples):
    """Flag bits from the ten samples a_-1 - 4, a_-1, ..., a_7 (each (i, q)); True on a match."""
    theta = derotation_angle(frequency)
    cos_theta = int(COS[theta])
    sin_theta = int(SIN[theta])
    levels = []
    for k in range(1, 10):
        xi, xq = samples[k]
        yi, yq = samples[k - 1]
        z_re = xi * yi + xq * yq
        z_im = xq * yi - xi * yq
        w = z_im * cos_theta - z_re * sin_theta
        levels.append(w >= 0)
    bits = tuple(int(levels[i] == levels[i - 1]) for i in range(1, 9))
    return bits == FLAG_PATTERN, bits
