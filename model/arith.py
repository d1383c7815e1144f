"""Integer helpers common to the model units."""
import numpy as np

from . import tables

COUNT_MASK = (1 << 24) - 1
BEAT_MASK = (1 << 23) - 1
PHASE_MASK = (1 << 16) - 1

COS = np.array(tables.COS_TABLE, dtype=np.int64)
SIN = np.array(tables.SIN_TABLE, dtype=np.int64)
PATTERN_PHASE = np.array(tables.PATTERN_PHASE, dtype=np.int64)
PATTERN_SAMPLES = len(tables.PATTERN_PHASE)


def mag(re, im):
    """max(|re|, |im|) + (min(|re|, |im|) >> 1), scalars or arrays."""
    a = np.abs(re)
    b = np.abs(im)
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def mag_int(re, im):
    a = abs(int(re))
    b = abs(int(im))
    return max(a, b) + (min(a, b) >> 1)


def step(frequency):
    """NCO phase step a sample for a frequency in 25 Hz units."""
    return (frequency * 128 + 1) // 3


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def reference(frequency, polarity):
    """Reference of section 9 for (f, pol): arrays (re, im) of 128 values."""
    phase = -PATTERN_PHASE if polarity else PATTERN_PHASE
    n = np.arange(PATTERN_SAMPLES, dtype=np.int64)
    angle = ((phase * 64 + n * step(frequency)) & PHASE_MASK) >> 8
    return COS[angle], SIN[angle]


_REFERENCE_CACHE = {}


def cached_reference(frequency, polarity):
    key = (int(frequency), int(bool(polarity)))
    if key not in _REFERENCE_CACHE:
        _REFERENCE_CACHE[key] = reference(*key)
    return _REFERENCE_CACHE[key]


def unpack_beat(word):
    """(i0, q0, i1, q1) of a 32-bit beat."""
    return tuple(signed(word >> shift, 8) for shift in (0, 8, 16, 24))


def pack_beat(i0, q0, i1, q1):
    return (i0 & 0xFF) | ((q0 & 0xFF) << 8) | ((i1 & 0xFF) << 16) | ((q1 & 0xFF) << 24)
