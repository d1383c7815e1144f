"""Transaction-level model of the detector: intake beats in, burst descriptors out.

The arithmetic (coarse lane, fine grid, joint estimator, flag search, descriptor fields) is exact. Time is
modelled at the level of whole transactions so that the queue, the stale checks and the flag search's wait for
later samples behave as the RTL does in the normal case:

- Intake and coarse lane: a beat is offered `gap` idle cycles after the previous transfer, enters a two-entry
  skid buffer and is taken by the lane at most once every `coarse_cycles_per_beat` cycles. The ring write and
  the count update happen when the lane takes the beat; the candidate is pushed `coarse_latency` cycles later.
- The array takes one candidate at a time from the queue (stale check on taking it and after its last read) and
  holds its result until the flag search's four-entry table has a free entry and every entry of the same stream
  in it waits for samples. The hand-over supersedes those waiting entries, which are dropped as duplicates at
  their next visit and never write the per-stream table. The joint estimator reads that table at the hand-over,
  so it always sees the last burst of the stream settled.
- The flag search serves its entries round robin. An entry whose next offset still lacks samples waits in the
  table without holding the search. A matched candidate holds the search until the descriptor FIFO has taken
  its descriptors.
- The descriptor FIFO has four entries in front of the output register, which loads when it is empty or its
  descriptor is taken.

Approximate: cycle counts inside a unit (array passes, ring port conflicts, read latencies, the order of
events inside one cycle, the polling order of the flag search) are fixed constants rather than the RTL's
schedule, so event times can differ from the RTL by tens of cycles. Outcomes (descriptors and counts) match the
RTL only where no decision depends on cycles at that scale, for example a stale check near its limit or a push
into a queue that has only just filled. The case generator checks each case for that by running it under
several timing settings.
"""
from bisect import bisect_right
from collections import deque
from dataclasses import dataclass, field

import numpy as np

from . import coarse, fine, flag, joint
from .arith import BEAT_MASK, COUNT_MASK
from .descriptor import Descriptor

STREAMS = 32
RING_BEATS = 96
NEVER = 1 << 62


@dataclass
class Config:
    threshold_total: int = 263
    threshold_flag: int = 56
    pair_bound: int = 819
    detect_enable: bool = True

    @property
    def threshold_word(self):
        return ((self.threshold_flag & 0x3FF) << 16) | (self.threshold_total & 0x3FF)


@dataclass
class Timing:
    intake_latency: int = 2
    coarse_cycles_per_beat: int = 20
    coarse_latency: int = 24
    queue_latency: int = 4
    queue_capacity: int = 129          # 128 in the macro and the output register
    array_cycles: int = 576
    array_last_read: int = 560
    array_stale_cycles: int = 4
    joint_cycles: int = 111
    flag_read_cycles: int = 16
    flag_table_entries: int = 4
    descriptor_fifo_entries: int = 4


@dataclass
class Counts:
    candidates: int = 0
    queue_drops: int = 0
    stale_drops: int = 0
    flag_drops: int = 0
    duplicate_drops: int = 0
    descriptors: int = 0
    updates: int = 0

    def as_dict(self):
        return dict(self.__dict__)


@dataclass
class Emitted:
    descriptor: Descriptor
    word: int
    fifo_time: int
    valid_time: int = None
    flag_beat: int = None      # global index of the beat that holds the descriptor's sample count
    result: object = None      # fine result and joint estimate of the candidate that sent it
    estimate: object = None


@dataclass
class Report:
    descriptors: list
    counts: Counts
    candidates: list
    events: list = field(default_factory=list)   # (time, candidate, what): drops ("superseded" among them),
                                                 # "descriptor", "array_done", "accepted" by the flag search,
                                                 # "waiting" for later samples
    stuck: list = field(default_factory=list)    # candidates still waiting at the end
    beat_transfer: np.ndarray = None
    beat_take: np.ndarray = None
    end_time: int = 0

    @property
    def words(self):
        return [item.word for item in self.descriptors]


class StreamRing:
    """Samples of one stream and the times at which the ring's count moves."""

    def __init__(self):
        self.i = []
        self.q = []
        self.visible = []   # cycle from which beat b is counted

    def add(self, word, visible):
        for shift in (0, 16):
            value_i = (word >> shift) & 0xFF
            value_q = (word >> (shift + 8)) & 0xFF
            self.i.append(value_i - 256 if value_i & 0x80 else value_i)
            self.q.append(value_q - 256 if value_q & 0x80 else value_q)
        self.visible.append(visible)

    def freeze(self):
        self.i = np.array(self.i, dtype=np.int64)
        self.q = np.array(self.q, dtype=np.int64)
        self.visible = list(self.visible)

    def beats_at(self, time):
        return bisect_right(self.visible, time)

    def count_at(self, time):
        return (2 * self.beats_at(time)) & COUNT_MASK

    def arrival_of_count_above(self, sample):
        """First cycle at which count > sample, or None if that beat never comes."""
        beat = sample >> 1
        if beat >= len(self.visible):
            return None
        return self.visible[beat]

    def read(self, first, length, time):
        """Samples first..first+length-1 (mod 2^24) as the ring holds them at this cycle."""
        beats = self.beats_at(time)
        fill = min(beats, RING_BEATS)
        index = (first + np.arange(length)) & COUNT_MASK
        beat = index >> 1
        age = (beats - 1 - beat) & BEAT_MASK
        held = (age < fill) & (beat < beats)
        safe = np.where(held, index, 0)
        values_i = np.where(held, self.i[safe] if len(self.i) else 0, 0)
        values_q = np.where(held, self.q[safe] if len(self.q) else 0, 0)
        return values_i, values_q


class Detector:
    def __init__(self, config=None, timing=None):
        self.config = config or Config()
        self.timing = timing or Timing()

    # INTAKE AND COARSE LANE
    def _intake(self, beats):
        timing = self.timing
        count = len(beats)
        transfer = np.zeros(count, dtype=np.int64)
        take = np.zeros(count, dtype=np.int64)
        rings = [StreamRing() for _ in range(STREAMS)]
        stream_beat = np.zeros(count, dtype=np.int64)
        previous_transfer = -1
        for index, (gap, stream, word) in enumerate(beats):
            offer = previous_transfer + 1 + gap
            if index >= 2:
                offer = max(offer, take[index - 2] + 1)
            transfer[index] = offer
            start = offer + timing.intake_latency
            if index >= 1:
                start = max(start, take[index - 1] + timing.coarse_cycles_per_beat)
            take[index] = start
            stream_beat[index] = len(rings[stream].visible)
            rings[stream].add(word, start + 1)
            previous_transfer = offer
        for ring in rings:
            ring.freeze()
        return transfer, take, rings, stream_beat

    def _candidates(self, beats, take, rings, stream_beat):
        config = self.config
        global_index = {}
        for index, (_, stream, _) in enumerate(beats):
            global_index[(stream, int(stream_beat[index]))] = index
        found = []
        for stream, ring in enumerate(rings):
            if not len(ring.i):
                continue
            evaluated = coarse.EVALUATED_SAMPLE
            for candidate in coarse.stream_candidates(stream, ring.i[evaluated::2], ring.q[evaluated::2],
                                                      config.threshold_total, config.threshold_flag,
                                                      config.detect_enable):
                index = global_index[(stream, candidate.beat)]
                candidate.push_time = int(take[index]) + self.timing.coarse_latency
                candidate.beat_index = index
                found.append(candidate)
        found.sort(key=lambda c: c.push_time)
        return found

    # PIPELINE
    def run(self, beats, stalls=()):
        """Run the model on beats [(gap, stream, word)]; stalls are [start, end) cycles with desc_ready low."""
        timing = self.timing
        config = self.config
        transfer, take, rings, stream_beat = self._intake(beats)
        candidates = self._candidates(beats, take, rings, stream_beat)
        counts = Counts(candidates=len(candidates))
        events = []
        emitted = []
        table = [None] * STREAMS
        beat_lookup = {}
        for index, (_, stream, _) in enumerate(beats):
            beat_lookup[(stream, int(stream_beat[index]))] = index

        stalls = sorted(stalls)

        def ready(time):
            return not any(start <= time < end for start, end in stalls)

        def next_ready(time):
            for start, end in stalls:
                if start <= time < end:
                    return end
            return time

        queue = deque()
        pending = deque(candidates)
        array_busy_until = None
        array_job = None
        array_result = None
        slots = [None] * timing.flag_table_entries
        last_served = timing.flag_table_entries - 1
        engine = None
        fifo = deque()
        out_valid = None
        time = 0

        def occupied():
            return [entry for entry in slots if entry is not None]

        def accepts(result):
            return (None in slots) and not any(entry["result"].stream == result.stream and not entry["waiting"]
                                               for entry in occupied())

        def hand_over(result, time):
            events.append((time, result.candidate, "accepted"))
            entry = {"result": result, "offset": 0, "state": "search", "ready": time,
                     "joint": joint.estimate(result, table[result.stream], config.pair_bound),
                     "joint_done": time + timing.joint_cycles, "sends": None, "waiting": False, "superseded": False}

            # An older entry that waits for samples gives way, and the engine drops it at its next visit.
            for other in occupied():
                if other["result"].stream == result.stream and other["waiting"]:
                    other["superseded"] = True
                    other["ready"] = time
            slots[slots.index(None)] = entry

        def release(entry):
            slots[slots.index(entry)] = None

        while True:
            # OUTPUT REGISTER
            if out_valid is not None and ready(time):
                out_valid = None
            if out_valid is None and fifo:
                out_valid = fifo.popleft()
                out_valid.valid_time = time + 1

            # FLAG SEARCH
            if engine is None:
                for step in range(1, timing.flag_table_entries + 1):
                    index = (last_served + step) % timing.flag_table_entries
                    entry = slots[index]
                    if entry is not None and entry["ready"] <= time:
                        engine = entry
                        last_served = index
                        break
            while engine is not None and engine["ready"] <= time:
                entry = engine
                result = entry["result"]
                ring = rings[result.stream]
                state = entry["state"]
                if state == "search":
                    offset = flag.OFFSET_ORDER[entry["offset"]]
                    a7 = flag.flag_end(result.end, offset)
                    count = ring.count_at(time)
                    if flag.is_stale(count, result.end):
                        counts.stale_drops += 1
                        events.append((time, result.candidate, "stale_flag"))
                        release(entry)
                        engine = None
                    elif entry["superseded"]:
                        counts.duplicate_drops += 1
                        events.append((time, result.candidate, "superseded"))
                        release(entry)
                        engine = None
                    elif not flag.arrived(count, a7):
                        events.append((time, result.candidate, "waiting"))
                        arrival = ring.arrival_of_count_above(a7)
                        entry["ready"] = arrival if arrival is not None else NEVER
                        entry["waiting"] = True
                        engine = None
                    else:
                        entry["waiting"] = False
                        points = flag.sample_points(result.end, offset)
                        values = [ring.read(point, 1, time) for point in points]
                        samples = [(int(v[0][0]), int(v[1][0])) for v in values]
                        entry["match"], entry["bits"] = flag.evaluate(result.frequency, samples)
                        entry["a7"] = a7
                        entry["state"] = "checked"
                        entry["ready"] = time + timing.flag_read_cycles
                elif state == "checked":
                    if flag.is_stale(ring.count_at(time), result.end):
                        counts.stale_drops += 1
                        events.append((time, result.candidate, "stale_flag"))
                        release(entry)
                        engine = None
                    elif entry["match"]:
                        entry["state"] = "decide"
                        entry["ready"] = max(time, entry["joint_done"])
                    elif entry["offset"] + 1 >= len(flag.OFFSET_ORDER):
                        counts.flag_drops += 1
                        events.append((time, result.candidate, "flag_drop"))
                        release(entry)
                        engine = None
                    else:
                        entry["offset"] += 1
                        entry["state"] = "search"
                elif state == "decide":
                    offset = flag.OFFSET_ORDER[entry["offset"]]
                    current = table[result.stream]
                    estimate = entry["joint"]
                    a7 = entry["a7"]
                    duplicate = False
                    if current is not None:
                        difference = (a7 - current.flag_end) & COUNT_MASK
                        if difference >= 1 << 23:
                            difference -= 1 << 24
                        duplicate = abs(difference) <= 8
                    if duplicate or estimate.kind == "duplicate":
                        counts.duplicate_drops += 1
                        events.append((time, result.candidate, "duplicate"))
                        release(entry)
                        engine = None
                    else:
                        pair = estimate.kind == "pair"
                        sends = [Descriptor(0, result.stream, a7, result.frequency, result.timing_phase,
                                            estimate.amplitude, offset, int(pair), result.polarity, result.quality)]
                        if pair:
                            first = estimate.first
                            sends.append(Descriptor(1, result.stream, first.flag_end, first.frequency,
                                                    first.timing_phase, estimate.amplitude_first, first.offset, 1,
                                                    first.polarity, first.quality))
                        entry["sends"] = sends
                        entry["new_entry"] = joint.TableEntry(result.end, offset, result.frequency, result.polarity,
                                                              result.timing_phase, result.c_re, result.c_im,
                                                              result.quality)
                        entry["state"] = "send"
                elif state == "send":
                    if len(fifo) < timing.descriptor_fifo_entries:
                        descriptor = entry["sends"].pop(0)
                        word = descriptor.pack()
                        beat = beat_lookup.get((descriptor.stream, descriptor.sample_count >> 1))
                        fifo.append(Emitted(descriptor, word, time, flag_beat=beat, result=result,
                                            estimate=entry["joint"]))
                        emitted.append(fifo[-1])
                        if descriptor.kind == 0:
                            counts.descriptors += 1
                            events.append((time, result.candidate, "descriptor"))
                        else:
                            counts.updates += 1
                        if not entry["sends"]:
                            table[result.stream] = entry["new_entry"]
                            release(entry)
                            engine = None
                        else:
                            entry["ready"] = time + 1
                    break

            # ARRAY
            if array_busy_until is not None and time >= array_busy_until:
                array_busy_until = None
                if array_job is not None:
                    candidate, result = array_job
                    ring = rings[candidate.stream]
                    if fine.is_stale(ring.count_at(time - timing.array_cycles + timing.array_last_read),
                                     candidate.n0):
                        counts.stale_drops += 1
                        events.append((time, candidate, "stale_array"))
                    else:
                        array_result = result
                        events.append((time, candidate, "array_done"))
                    array_job = None
            if array_result is not None and accepts(array_result):
                hand_over(array_result, time)
                array_result = None
            if array_busy_until is None and array_result is None and queue and queue[0].push_time + timing.queue_latency <= time:
                candidate = queue.popleft()
                ring = rings[candidate.stream]
                if fine.is_stale(ring.count_at(time), candidate.n0):
                    counts.stale_drops += 1
                    events.append((time, candidate, "stale_array"))
                    array_busy_until = time + timing.array_stale_cycles
                    array_job = None
                else:
                    def read_samples(first, length, ring=ring, at=time + timing.array_last_read):
                        return ring.read(first, length, at)
                    result = fine.correlate(candidate, read_samples)
                    array_job = (candidate, result)
                    array_busy_until = time + timing.array_cycles

            # QUEUE PUSHES
            while pending and pending[0].push_time <= time:
                candidate = pending.popleft()
                if len(queue) >= timing.queue_capacity:
                    counts.queue_drops += 1
                    events.append((time, candidate, "queue_drop"))
                else:
                    queue.append(candidate)

            # NEXT CYCLE
            timers = []
            if pending:
                timers.append(pending[0].push_time)
            if queue and array_busy_until is None and array_result is None:
                timers.append(queue[0].push_time + timing.queue_latency)
            if array_busy_until is not None:
                timers.append(array_busy_until)
            if array_result is not None and accepts(array_result):
                timers.append(time + 1)
            if engine is not None:
                if engine["state"] == "send":
                    if len(fifo) < timing.descriptor_fifo_entries:
                        timers.append(time + 1)
                else:
                    timers.append(engine["ready"])
            else:
                timers += [entry["ready"] for entry in occupied()]
            if fifo and out_valid is None:
                timers.append(time + 1)
            if out_valid is not None:
                timers.append(next_ready(time + 1))
            if not timers or min(timers) >= NEVER:
                break
            time = max(time + 1, min(timers))

        stuck = [entry["result"].candidate for entry in occupied()] + list(queue) + list(pending)
        if array_result is not None:
            stuck.append(array_result.candidate)
        return Report(emitted, counts, candidates, events, stuck, transfer, take, time)


def beats_from_streams(stream_beats, order=None, gap=0):
    """Interleave per-stream beat arrays round-robin into [(gap, stream, word)]."""
    beats = []
    length = max(len(words) for words in stream_beats.values())
    streams = order or sorted(stream_beats)
    for b in range(length):
        for stream in streams:
            words = stream_beats[stream]
            if b < len(words):
                beats.append((gap, stream, int(words[b])))
    return beats
