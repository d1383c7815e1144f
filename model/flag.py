"""Flag search: differential demodulation of the start flag at offsets of -2..+2 symbols."""
from .arith import COS, COUNT_MASK, mag_int, PHASE_MASK, SIN, step

OFFSET_ORDER = (0, -1, 1, 1, -2, 2)
SHORT_ORDER = 2         # offset +1, tried first with its last two symbols one sample early (even e), or with a_-1,
                        # a_6 and a_7 two samples early (odd e)
EARLY_SHIFT = 1         # the odd window's first try of offset +1 counts its flag end a sample before a7
FLAG_PATTERN = (0, 1, 1, 1, 1, 1, 1, 0)
FLAG_STALE_LIMIT = 192
FLAG_REACH = 44     # oldest sample read, e - 44
ENVELOPE_SAMPLES = 10   # x[e - 44 + 4j] for j = 0..9, which every offset's evaluation finds arrived
ENVELOPE_LEAD = 2       # samples that open the envelope, before a fast ramp
LEVEL_SHIFT = 3         # the table keeps the envelope sum from bit 3 up
DATA_REACH = 800        # a burst of one slot ends within this many samples of its flag
BESIDE_MASK = 0xFF      # the hand-over compares the low eight bits of two window ends


def is_short(order, end):
    return order == SHORT_ORDER and not end & 1


def is_early(order, end):
    return order == SHORT_ORDER and end & 1


def flag_end(end, offset):
    return (end + 4 * offset) & COUNT_MASK


def count_of(end, order):
    """The sample count that a match at this place of the order reports: a7, or e + 3 for the first try of offset
    +1 of a window that ends on an odd sample, the middle of the flag ends from e + 1 to e + 5 that it matches."""
    return (flag_end(end, OFFSET_ORDER[order]) - (EARLY_SHIFT if is_early(order, end) else 0)) & COUNT_MASK


def symbol_ends(end, order):
    """a_-1 - 4, a_-1, ..., a_7 at one place of the order, oldest first. The first try of offset +1 needs nothing
    from the beat that holds x[e + 4]. For an even e it takes a_6 and a_7 one sample early.
    For an odd e it takes a_-1, a_6 and a_7 two samples early, which leaves the level changes of bits 0 and 7 on
    that grid, while a_0 .. a_5 keep the plain one."""
    a7 = flag_end(end, OFFSET_ORDER[order])
    points = [(a7 - 4 * (9 - k)) & COUNT_MASK for k in range(10)]
    if is_short(order, end):
        points[-2:] = [(a7 - 5) & COUNT_MASK, (a7 - 1) & COUNT_MASK]
    elif is_early(order, end):
        points[:2] = [(a7 - 38) & COUNT_MASK, (a7 - 34) & COUNT_MASK]
        points[-2:] = [(a7 - 6) & COUNT_MASK, (a7 - 2) & COUNT_MASK]
    return points


def symbol_pairs(end, order):
    """(a_i, a_i - 4) for i = -1..7."""
    points = symbol_ends(end, order)
    pairs = [(points[k], points[k - 1]) for k in range(1, 10)]
    if is_short(order, end) or is_early(order, end):
        pairs[-2] = (points[-2], (points[-2] - 4) & COUNT_MASK)
    if is_early(order, end):
        pairs[1] = (points[2], (points[2] - 4) & COUNT_MASK)
    return pairs


def last_needed(end, order):
    """The newest sample that the offset at this place of the order reads."""
    return symbol_ends(end, order)[-1]


def beside(end, waiting_end):
    """True when a result's window end lies from one sample before to seven after a waiting entry's, so that both
    can reach the same flag. An entry 255 or more samples back that aliases into the range is stale at its next
    test and sends nothing."""
    return ((end - waiting_end + 1) & BESIDE_MASK) <= 8


def arrived(count, a7):
    return ((count - 1 - a7) & COUNT_MASK) < (1 << 23)


def is_stale(count, end):
    return ((count - (end - FLAG_REACH)) & COUNT_MASK) > FLAG_STALE_LIMIT


def envelope_points(end):
    return [(end - FLAG_REACH + 4 * j) & COUNT_MASK for j in range(ENVELOPE_SAMPLES)]


def envelope(samples):
    """(max - min, sum, sum of the first five, sum of the first two, the last) of mag(x) over the envelope
    samples, each (i, q)."""
    magnitudes = [mag_int(xi, xq) for xi, xq in samples]
    return (max(magnitudes) - min(magnitudes), sum(magnitudes), sum(magnitudes[:ENVELOPE_SAMPLES // 2]),
            sum(magnitudes[:ENVELOPE_LEAD]), magnitudes[-1])


def stored_level(envelope_values):
    """The envelope sum as the last-burst table keeps it."""
    return envelope_values[1] >> LEVEL_SHIFT


def burst_onset(envelope_values, single, amplitude):
    """True when the samples before the flag rise from noise into a burst, whose ramp gave the flag. The lead
    test applies to a single burst whose amplitude lies below the sum."""
    _, total, first_half, lead, _ = envelope_values
    return 5 * first_half < total or (single and 32 * lead < total and total > amplitude)


def first_burst_data(envelope_values, amplitude, level_first, after_first_flag, single):
    """True when the samples before a flag are the data of the stream's last burst, not a burst of their own.

    level_first is the last burst's stored level and after_first_flag is (e - (e1 + 4*o1)) mod 2^24, from the
    window end to the last burst's flag. The end of the data is not looked for under a pair, whose two bursts can
    beat down to a near-zero envelope at any sample.
    """
    spread, total, _, lead, last = envelope_values
    if after_first_flag >= DATA_REACH:
        return False
    steady = 32 * spread < total
    at_level = 64 * level_first <= 9 * total and total <= 9 * level_first
    below = 5 * amplitude < 6 * total
    ended = 8 * last < level_first and lead >= level_first
    return (steady and at_level and below) or (single and ended)


def derotation_angle(frequency):
    return ((4 * step(frequency)) & PHASE_MASK) >> 8


def evaluate(frequency, pairs):
    """Flag bits from the nine sample pairs (x[a_i], x[a_i - 4]), i = -1..7, each sample (i, q); True on a match."""
    theta = derotation_angle(frequency)
    cos_theta = int(COS[theta])
    sin_theta = int(SIN[theta])
    levels = []
    for (xi, xq), (yi, yq) in pairs:
        z_re = xi * yi + xq * yq
        z_im = xq * yi - xi * yq
        w = z_im * cos_theta - z_re * sin_theta
        levels.append(w >= 0)
    bits = tuple(int(levels[i] == levels[i - 1]) for i in range(1, 9))
    return bits == FLAG_PATTERN, bits
