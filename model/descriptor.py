"""Burst descriptor packing (64 bits)."""
from dataclasses import dataclass


@dataclass
class Descriptor:
    kind: int           # 0 burst, 1 pair update
    stream: int
    sample_count: int   # a7 of the flag's last sample
    frequency: int
    timing_phase: int
    amplitude: int
    offset: int
    pair: int
    polarity: int
    quality: int

    def pack(self):
        return ((self.kind & 1) << 63
                | (self.stream & 0x1F) << 58
                | (self.sample_count & 0xFFFFFF) << 34
                | (self.frequency & 0x1FF) << 25
                | (self.timing_phase & 0x3) << 23
                | (self.amplitude & 0xFFF) << 11
                | (self.offset & 0x7) << 8
                | (self.pair & 1) << 7
                | (self.polarity & 1) << 6
                | (self.quality & 0x3F))

    @classmethod
    def unpack(cls, word):
        def field(shift, width, signed=False):
            value = (word >> shift) & ((1 << width) - 1)
            if signed and value >> (width - 1):
                value -= 1 << width
            return value
        return cls(field(63, 1), field(58, 5), field(34, 24), field(25, 9, True), field(23, 2), field(11, 12),
                   field(8, 3, True), field(7, 1), field(6, 1), field(0, 6))
