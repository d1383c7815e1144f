"""Transaction-level model of the detector: intake beats in, burst descriptors out.

The arithmetic (coarse lane, fine grid, joint estimator, flag search, descriptor fields) is exact. Time is kept
in clk_core cycles, with the RTL's cycle counts wherever the flag search's hand-over depends on them:

- Intake and coarse lane: a beat is offered `gap` idle cycles after the previous transfer, enters a two-entry
  skid buffer and is taken by the lane one cycle later, or 16 cycles after the lane's previous take (20 if it
  missed that slot). The ring's count moves in the cycle after the take and the candidate is pushed 20 cycles
  after it.
- The array pops a candidate one cycle after its push, checks it for staleness on the count of the next cycle
  and has its result valid 557 cycles after the pop. It goes on with the next candidate while the result waits
  in its output register.
- The result is accepted in a cycle in which the joint estimator is idle, the flag search's table has a free
  entry, the search is not picking an entry, and every entry of the result's stream waits with a window end from
  one sample before to seven after the result's.
  The joint estimator answers 4, 81 or 111 cycles after the accept.
- The flag search visits its entries round robin. A visit picks an entry, looks up the count in the next cycle
  and tests it two cycles later. An entry whose current offset lacks samples keeps its waiting flag and the
  search moves on. Otherwise the flag is cleared, the search reads and decides, and the entry goes back to
  wait if the first offset that matched or lacks samples still lacks them. A matched candidate holds the search
  until the descriptor FIFO has taken its descriptors. When it writes the last-burst table, every other entry of
  its stream is superseded and dropped as a duplicate at its next count test or decision.
- The descriptor FIFO has four entries in front of the output register, which loads when it is empty or its
  descriptor is taken.

Approximate: the flag search takes a fixed `flag_read_cycles` from the count test to the decision, where the RTL
waits for ring grants behind the array's reads and the ring writes (47 to 105 cycles). The poll phase of the
search can therefore differ from the RTL's, and a result may be accepted a cycle earlier or later. A
decision order between two entries of one stream whose margin is within that spread, and a stale check near its
limit, can still go the other way. The case generator checks each case for that by running it under several timing
settings.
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
    intake_latency: int = 1            # transfer to the coarse lane's take, lane idle
    coarse_cycles_per_beat: int = 16
    coarse_idle_gap: int = 20          # a beat that misses the take at 16 waits for the lane's idle state
    coarse_latency: int = 20           # take to candidate push
    queue_latency: int = 1
    queue_capacity: int = 129          # 128 in the macro and the output register
    array_cycles: int = 557            # queue pop to result valid
    array_last_read: int = 541
    array_stale_cycles: int = 5        # queue pop to the next pop
    joint_single_cycles: int = 4
    joint_duplicate_cycles: int = 81
    joint_cycles: int = 111            # pair
    flag_read_cycles: int = 47         # count test to decision, ring reads uncontended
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
                if take[index - 1] + timing.coarse_cycles_per_beat < start < take[index - 1] + timing.coarse_idle_gap:
                    start = take[index - 1] + timing.coarse_idle_gap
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
        array_job = None
        array_idle_from = 0
        array_result = None
        array_result_from = 0
        joint_idle_from = 0
        slots = [None] * timing.flag_table_entries
        last_served = timing.flag_table_entries - 1
        engine_state = "idle"
        engine_at = 0
        engine = None
        fifo = deque()
        out_valid = None
        time = 0

        def occupied():
            return [entry for entry in slots if entry is not None]

        def flag_ready(result):
            if None not in slots:
                return False
            if engine_state == "idle" and occupied():
                return False
            return not any(entry["result"].stream == result.stream
                           and not (entry["waiting"] and flag.beside(result.end, entry["result"].end))
                           for entry in occupied())

        def joint_cycles(estimate):
            if estimate.kind == "single":
                return timing.joint_single_cycles
            if estimate.kind == "duplicate" and not estimate.amplitude_first:
                return timing.joint_duplicate_cycles
            return timing.joint_cycles

        def release(entry):
            slots[slots.index(entry)] = None

        def drop(entry, what):
            nonlocal engine_state, engine_at, engine
            result = entry["result"]
            if what == "stale_flag":
                counts.stale_drops += 1
            elif what == "flag_drop":
                counts.flag_drops += 1
            else:
                counts.duplicate_drops += 1
            events.append((time, result.candidate, what))
            release(entry)
            engine_state, engine_at, engine = "idle", time + 1, None

        def go_waiting(entry, order, at):
            nonlocal engine_state, engine_at, engine
            if not entry["waiting"] or entry["order"] != order:
                events.append((time, entry["result"].candidate, "waiting"))
            entry["waiting"] = True
            entry["order"] = order
            engine_state, engine_at, engine = "idle", at, None

        while True:
            # OUTPUT REGISTER
            if out_valid is not None and ready(time):
                out_valid = None
            if out_valid is None and fifo:
                out_valid = fifo.popleft()
                out_valid.valid_time = time + 1

            # RESULT HAND-OVER, judged on the state at the start of the cycle
            accept = (array_result is not None and array_result_from <= time and joint_idle_from <= time
                      and flag_ready(array_result))
            if accept:
                free_slot = slots.index(None)

            # FLAG SEARCH
            if engine_at <= time:
                if engine_state == "idle":
                    if occupied():
                        for step in range(1, timing.flag_table_entries + 1):
                            index = (last_served + step) % timing.flag_table_entries
                            if slots[index] is not None:
                                break
                        engine = slots[index]
                        engine["lookup"] = rings[engine["result"].stream].count_at(time + 1)
                        engine["previous"] = table[engine["result"].stream]
                        engine_state, engine_at = "evaluate", time + 3
                elif engine_state == "evaluate":
                    entry = engine
                    result = entry["result"]
                    ring = rings[result.stream]
                    count = entry["lookup"]
                    last_served = slots.index(entry)
                    if flag.is_stale(count, result.end):
                        engine_state, engine_at = "stale_flag", time + 1
                    elif entry["superseded"]:
                        engine_state, engine_at = "superseded", time + 1
                    elif not flag.arrived(count, flag.last_needed(result.end, entry["order"])):
                        go_waiting(entry, entry["order"], time + 1)
                    else:
                        entry["waiting"] = False
                        entry["chosen"] = None
                        values = [ring.read(point, 1, time) for point in flag.envelope_points(result.end)]
                        entry["envelope"] = flag.envelope([(int(v[0][0]), int(v[1][0])) for v in values])
                        for order in range(entry["order"], len(flag.OFFSET_ORDER)):
                            a7 = flag.count_of(result.end, order)
                            if not flag.arrived(count, flag.last_needed(result.end, order)):
                                entry["chosen"], entry["arrived"] = order, False
                                break
                            def sample(point, ring=ring, at=time):
                                value = ring.read(point, 1, at)
                                return int(value[0][0]), int(value[1][0])
                            ends = flag.symbol_pairs(result.end, order)
                            pairs = [(sample(a), sample(b)) for a, b in ends]
                            match, entry["bits"] = flag.evaluate(result.frequency, pairs)
                            if match:
                                entry["chosen"], entry["arrived"], entry["a7"] = order, True, a7
                                break
                        engine_state, engine_at = "decide", time + timing.flag_read_cycles
                elif engine_state == "decide":
                    entry = engine
                    result = entry["result"]
                    if flag.is_stale(rings[result.stream].count_at(time - 2), result.end):
                        engine_state, engine_at = "stale_flag", time + 1
                    elif entry["chosen"] is None or (entry["arrived"] and flag.burst_onset(
                            entry["envelope"], entry["joint"].kind == "single", entry["joint"].amplitude)):
                        engine_state, engine_at = "flag_drop", time + 1
                    elif not entry["arrived"]:
                        go_waiting(entry, entry["chosen"], time + 1)
                    else:
                        entry["order"] = entry["chosen"]
                        current = entry["previous"]
                        near = False
                        if current is not None:
                            difference = (entry["a7"] - current.flag_end) & COUNT_MASK
                            if difference >= 1 << 23:
                                difference -= 1 << 24
                            near = abs(difference) <= 8
                        entry["near"] = near
                        engine_state, engine_at = "duplicate", time + 2
                elif engine_state == "duplicate":
                    entry = engine
                    result = entry["result"]
                    estimate = entry["joint"]
                    previous = entry["previous"]
                    if entry["near"] or (entry["joint_done"] <= time and (
                            estimate.kind == "duplicate" or (previous is not None and flag.first_burst_data(
                                entry["envelope"], estimate.amplitude, previous.level,
                                (result.end - previous.flag_end) & COUNT_MASK, estimate.kind == "single")))):
                        engine_state, engine_at = "duplicate_drop", time + 1
                    elif entry["joint_done"] <= time:
                        offset = flag.OFFSET_ORDER[entry["order"]]
                        a7 = entry["a7"]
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
                                                              result.quality, flag.stored_level(entry["envelope"]),
                                                              int(flag.is_early(entry["order"], result.end)))
                        engine_state, engine_at = "send", time + 1
                    else:
                        engine_at = entry["joint_done"]
                elif engine_state == "send":
                    entry = engine
                    result = entry["result"]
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
                        engine_state = "send" if entry["sends"] else "finish"
                    engine_at = time + 1
                elif engine_state == "finish":
                    entry = engine
                    table[entry["result"].stream] = entry["new_entry"]
                    for other in occupied():
                        if other is not entry and other["result"].stream == entry["result"].stream:
                            other["superseded"] = True
                    release(entry)
                    engine_state, engine_at, engine = "idle", time + 1, None
                elif engine_state == "duplicate_drop":
                    drop(engine, "duplicate")
                else:
                    drop(engine, engine_state)

            # HAND-OVER TO THE FLAG SEARCH AND THE JOINT ESTIMATOR
            if accept:
                result = array_result
                events.append((time, result.candidate, "accepted"))
                estimate = joint.estimate(result, table[result.stream], config.pair_bound)
                done = time + joint_cycles(estimate)
                joint_idle_from = done + 1
                slots[free_slot] = {"result": result, "order": 0, "joint": estimate, "joint_done": done,
                                    "waiting": False, "superseded": False}
                array_result = None

            # ARRAY
            if array_job is not None and array_job["load"] <= time:
                candidate = array_job["candidate"]
                if array_job["stale"]:
                    counts.stale_drops += 1
                    events.append((time, candidate, "stale_array"))
                    array_job = None
                    array_idle_from = time + 1
                elif array_result is None:
                    array_result = array_job["result"]
                    array_result_from = time + 1
                    events.append((time + 1, candidate, "array_done"))
                    array_job = None
                    array_idle_from = time + 1
            if (array_job is None and array_idle_from <= time and queue
                    and queue[0].push_time + timing.queue_latency <= time):
                candidate = queue.popleft()
                ring = rings[candidate.stream]
                if fine.is_stale(ring.count_at(time + 1), candidate.n0):
                    counts.stale_drops += 1
                    events.append((time, candidate, "stale_array"))
                    array_idle_from = time + timing.array_stale_cycles
                else:
                    def read_samples(first, length, ring=ring, at=time + timing.array_last_read):
                        return ring.read(first, length, at)
                    result = fine.correlate(candidate, read_samples)
                    stale = fine.is_stale(ring.count_at(time + timing.array_last_read), candidate.n0)
                    array_job = {"candidate": candidate, "result": result, "stale": stale,
                                 "load": time + timing.array_cycles - 1}
                    array_idle_from = NEVER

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
            if queue and array_job is None:
                timers.append(max(queue[0].push_time + timing.queue_latency, array_idle_from))
            if array_job is not None and array_result is None:
                timers.append(array_job["load"])
            if array_result is not None and None in slots:
                timers.append(max(time + 1, array_result_from, joint_idle_from))
            if fifo and out_valid is None:
                timers.append(time + 1)
            if out_valid is not None:
                timers.append(next_ready(time + 1))
            entries = occupied()
            if engine_state == "idle" and entries and all(entry["waiting"] and not entry["superseded"]
                                                          for entry in entries):
                # Visits to entries that all wait repeat every 4 cycles an entry, so whole rounds are skipped up
                # to the first cycle in which a count or a result can change the outcome.
                arrivals = []
                for entry in entries:
                    result = entry["result"]
                    needed = flag.last_needed(result.end, entry["order"])
                    arrival = rings[result.stream].arrival_of_count_above(needed)
                    arrivals.append(NEVER if arrival is None else arrival)
                horizon = min(timers + arrivals)
                if horizon >= NEVER:
                    break
                period = 4 * len(entries)
                start = max(engine_at, time + 1)
                rounds = max(0, (horizon - start - period) // period)
                timers.append(start + rounds * period)
            elif engine_state == "idle":
                if entries:
                    timers.append(engine_at)
            elif engine_state != "send" or len(fifo) < timing.descriptor_fifo_entries:
                timers.append(engine_at)
            if not timers or min(timers) >= NEVER:
                break
            time = max(time + 1, min(timers))

        stuck = [entry["result"].candidate for entry in occupied()] + list(queue) + list(pending)
        if array_result is not None:
            stuck.append(array_result.candidate)
        if array_job is not None:
            stuck.append(array_job["candidate"])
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
