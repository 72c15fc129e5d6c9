#!/usr/bin/env python3
"""Cycle model of the partition back end: history map, port schedule and data replay."""

import argparse
import sys
from dataclasses import dataclass, field

import numpy as np

import vc2

MACROS = 5
MACRO_WORDS = 1024
READ_LATENCY = 3
BEAT_QUEUE = 4
REQUESTS_AHEAD = 3
PACK_WORDS = 16

# history map in words, fixed for a luma window of 17 slices and a wide chroma window of 19
ROW_WORDS = {0: (136, 68), 1: (68, 34), 2: (34, 19)}
LL_WORDS = {0: (68, 34), 1: (34, 17)}
DC_WORDS = (68, 34)
PARKED_WORDS = (120, 60)

REGIONS = {
    "E0": (0, 0, 816),
    "O2": (0, 816, 144),
    "O0": (1, 0, 544),
    "E1": (1, 544, 408),
    "DC": (2, 0, 544),
    "PA": (3, 0, 480),
    "LL0": (3, 480, 272),
    "LL1": (3, 752, 136),
    "PB": (4, 0, 480),
    "O1": (4, 480, 272),
    "E2": (4, 752, 216),
}

# pass rotation of four cycles: access type -> phase, and rotations after the group's issue
PASS_SLOTS = {
    "E1": (0, 0), "O1": (0, 0), "LL": (0, 0),
    "E2": (1, 0), "O2": (1, 0),
    "E3": (2, 0),
    "Ow": (2, 1),
    "Ew": (3, 2),
    "even": (1, 5), "odd": (2, 5),
}
PASS_TAIL = 7

# DC rotation of eight cycles: phase of each chain's residual read, row-above read and write
DC_SLOTS = {"A": (1, 2, 6), "B": (3, 5, 7)}

NAMES = {vc2.LEGALL_5_3: "LeGall 5/3", vc2.DESLAURIERS_DUBUC_9_7: "Deslauriers-Dubuc 9/7"}


class ScheduleError(Exception):
    pass


def saturate(value):
    return min(max(value, vc2.COEF_MIN), vc2.COEF_MAX)


def third(total):
    return total // 3


@dataclass
class Geometry:
    width: int
    height: int
    wavelet: int
    depth: int
    stripe: int

    def __post_init__(self):
        slices_x = self.width // vc2.SLICE_WIDTH
        self.empty = 15 * self.stripe >= slices_x
        self.first = max(0, 15 * self.stripe - 1)
        self.last = min(slices_x - 1, 15 * self.stripe + 15)
        self.slices = self.last - self.first + 1
        wide = self.depth == 3 and self.wavelet == vc2.DESLAURIERS_DUBUC_9_7
        self.chroma_first = max(0, 15 * self.stripe - 2) if wide else self.first
        self.chroma_last = min(slices_x - 1, 15 * self.stripe + 16) if wide else self.last
        self.chroma_slices = self.chroma_last - self.chroma_first + 1
        self.west_extra = self.first - self.chroma_first
        self.lag = 1 if self.wavelet == vc2.LEGALL_5_3 else 2
        self.heights = {level: self.height >> (self.depth - level + 1) for level in range(1, self.depth + 1)}
        left = vc2.STRIPE_PIXELS * self.stripe
        right = min(left + vc2.STRIPE_PIXELS, self.width)
        self.quads = max(right - left, 0) // 2
        self.crop_chroma = (left - vc2.SLICE_WIDTH * self.first) // 8
        east = self.stripe < 3 and vc2.STRIPE_PIXELS * (self.stripe + 1) < self.width
        self.edge_out = None
        if east:
            east_first = 15 * (self.stripe + 1) - 1
            east_chroma = 15 * (self.stripe + 1) - 2 if wide else east_first
            luma = (east_first - self.first) * (vc2.SLICE_WIDTH >> self.depth) - 1
            chroma = (east_chroma - self.chroma_first) * (16 >> self.depth) - 1
            self.edge_out = (luma, chroma, chroma)

    def wide_level(self, component, level):
        return (component != 0 and self.depth == 3 and self.wavelet == vc2.DESLAURIERS_DUBUC_9_7
                and level <= 1)

    def columns(self, component, level):
        """Output columns of a level (the LL band for level 0) in the window of the component."""
        shift = self.depth - level
        if component == 0:
            return (vc2.SLICE_WIDTH * self.slices) >> shift
        slices = self.chroma_slices if self.wide_level(component, level) else self.slices
        return (16 * slices) >> shift


def level_of(geometry, level):
    return geometry.depth - level


def program(geometry):
    """Jobs in the order of the band requests: ('load', row) and ('step', level, step)."""
    depth = geometry.depth
    lag = geometry.lag
    heights = geometry.heights
    total = {level: heights[level] + lag for level in heights}
    done = {level: 0 for level in heights}
    loads = 0
    jobs = []
    # residual loads run two LL rows ahead of level 1, except at depth 3, where one LL row is a
    # whole slice row and the store holds four: there a row is loaded just before its step
    early = 0 if depth == 3 else 2
    while True:
        wanted = min(heights[1], done[1] + early)
        if loads < wanted:
            jobs.append(("load", loads))
            loads += 1
            continue
        chosen = None
        for level in range(depth, 0, -1):
            if done[level] >= total[level]:
                continue
            if level == 1:
                chosen = level
                break
            produced = 2 * max(0, done[level - 1] - lag)
            finished = done[level - 1] >= total[level - 1]
            if done[level] < produced or (finished and done[level] >= heights[level]):
                chosen = level
                break
        if chosen is None:
            break
        if chosen == 1 and done[1] < heights[1] and loads <= done[1]:
            jobs.append(("load", loads))
            loads += 1
            continue
        jobs.append(("step", chosen, done[chosen]))
        done[chosen] += 1
    return jobs


def bursts(geometry, job):
    """Band requests of a job as (component, band level, row, beats)."""
    if job[0] == "load":
        row = job[1]
        return [(component, 0, row, geometry.columns(component, 0)) for component in (0, 1, 2)]
    _, level, step = job
    if step >= geometry.heights[level]:
        return []
    return [(component, level, step, geometry.columns(component, level) // 2) for component in (0, 1, 2)]


STORE_SLICE_ROWS = 4


def slice_span(geometry):
    """Most slice rows between the oldest one with a band row not yet asked for and the newest asked for."""
    depth = geometry.depth
    requests = []
    for job in program(geometry):
        requests += [(level, row) for _, level, row, _ in bursts(geometry, job)]

    def slice_row(level, row):
        return row >> (3 - depth) if level == 0 else row >> (2 - depth + level)

    last = {}
    for index, (level, row) in enumerate(requests):
        last[slice_row(level, row)] = index
    worst = 0
    for index, (level, row) in enumerate(requests):
        oldest = min(row_index for row_index, final in last.items() if final >= index)
        worst = max(worst, slice_row(level, row) - oldest + 1)
    return worst


class Memory:
    def __init__(self, replay):
        self.replay = replay
        self.words = [[[0, 0, 0, 0] for _ in range(MACRO_WORDS)] for _ in range(MACROS)]
        self.last = [-1] * MACROS
        self.users = [""] * MACROS
        self.count = [0] * MACROS
        self.top = {name: 0 for name in REGIONS}
        self.busy = [0] * MACROS

    def access(self, cycle, region, offset, who, data=None):
        macro, base, size = REGIONS[region]
        if not 0 <= offset < size:
            raise ScheduleError(f"cycle {cycle}: {who} at word {offset} outside region {region} of {size}")
        if self.last[macro] == cycle:
            raise ScheduleError(f"cycle {cycle}: u_hist{macro} taken by {self.users[macro]} and {who}")
        self.last[macro] = cycle
        self.users[macro] = who
        self.count[macro] += 1
        self.top[region] = max(self.top[region], offset + 1)
        if not self.replay:
            return None
        if data is None:
            return list(self.words[macro][base + offset])
        self.words[macro][base + offset] = list(data)
        return None

    def free(self, cycle, region):
        return self.last[REGIONS[region][0]] != cycle


class LiftStep:
    """One lifting step of a line pair, as the vertical stage runs it per column and the
    horizontal lanes per column pair."""

    def __init__(self, wavelet):
        self.wavelet = wavelet

    def run(self, index, length, even_in, odd_in, odd1, odd2, even1, even2, even3):
        """Returns the new even value and, where the step outputs, (even out, odd out)."""
        first = index == 0
        flush = index >= length
        if flush:
            even_new = even1
        else:
            previous = odd_in if first else odd1
            even_new = saturate(even_in - ((previous + odd_in + 2) >> 2))
        if self.wavelet == vc2.LEGALL_5_3:
            if index < 1:
                return even_new, None
            return even_new, (even1, saturate(odd1 + ((even1 + even_new + 1) >> 1)))
        if index < 2:
            return even_new, None
        if index == 2:
            even3 = even2
        total = 9 * (even2 + even1) - even3 - even_new + 8
        return even_new, (even2, saturate(odd2 + (total >> 4)))


class Lane:
    """Horizontal lifting of one row, fed column by column, with its state in registers."""

    def __init__(self, wavelet, length):
        self.step = LiftStep(wavelet)
        self.length = length
        self.index = 0
        self.pending = None
        self.state = [0] * 5
        self.out = []

    def feed(self, value):
        if self.pending is None:
            self.pending = value
            return
        self.pair(self.pending, value)
        self.pending = None

    def flush(self):
        self.pair(0, 0)

    def pair(self, even_in, odd_in):
        odd1, odd2, even1, even2, even3 = self.state
        even_new, out = self.step.run(self.index, self.length, even_in, odd_in, odd1, odd2, even1, even2, even3)
        self.state = [odd_in, odd1, even_new, even1, even2]
        self.index += 1
        if out is not None:
            self.out.extend((value + 1) >> 1 for value in out)


@dataclass
class Pass:
    level: int
    component: int
    step: int
    groups: int
    height: int
    beats: bool
    out_region: str
    out_first: int
    out_words: int
    out_base: int
    ll_region: str
    ll_base: int
    k: int
    group: int = 0
    issued: list = field(default_factory=list)
    lanes: list = None
    held_ll: list = None


class Model:
    def __init__(self, pictures, stripe, replay=False, dc_ready=None, pix_ready=None, gap=None, abort_at=None):
        self.pictures = pictures
        self.stripe = stripe
        self.replay = replay
        self.memory = Memory(replay)
        self.cycle = 0
        self.events = {}
        self.dc_ready = dc_ready or (lambda cycle: True)
        self.pix_ready = pix_ready or (lambda cycle: True)
        self.gap = gap or (lambda cycle: False)
        self.samples = []
        self.line_marks = []
        self.edge_sent = []
        self.figures = {}
        self.abort_at = abort_at
        self.abort_marks = None

    # events run in the cycle that they name, reads before the computation that needs them
    def at(self, cycle, action):
        if cycle < self.cycle:
            raise ScheduleError(f"event for cycle {cycle} scheduled at {self.cycle}")
        self.events.setdefault(cycle, []).append(action)

    def run(self, limit=20_000_000):
        self.start_picture(0)
        while not self.finished():
            if self.cycle > limit:
                raise ScheduleError("no progress")
            self.tick()
            self.cycle += 1
        return self

    # an abort drops the picture in synthesis and everything in flight, but not the history words
    def abort(self):
        self.events = {}
        self.passes = []
        self.loader = None
        self.dc = None
        self.reader = None
        self.queue = []
        self.parked = [None, None]
        self.read_sequence = self.park_sequence
        self.pass_busy_until = self.cycle
        self.abort_marks = (len(self.samples), len(self.edge_sent), self.number)
        self.start_picture(self.number + 1)

    # picture setup
    def start_picture(self, number):
        self.number = number
        self.geometry = self.pictures[number]["geometry"]
        self.bands = self.pictures[number].get("bands")
        self.jobs = program(self.geometry) if not self.geometry.empty else []
        self.requests = [(index, burst) for index, job in enumerate(self.jobs) for burst in bursts(self.geometry, job)]
        self.request_next = 0
        self.outstanding = []
        self.sending = None
        self.beats = []
        self.job_next = 0
        self.job = None
        self.passes = []
        self.pass_busy_until = -1
        self.steps_done = {level: 0 for level in self.geometry.heights}
        self.loads_done = 0
        self.loader = None
        self.dc_rows_done = 0
        self.dc = None
        self.dc_edges = {c: [] for c in range(3)}
        self.picture_done = self.geometry.empty
        self.parked_next = 0
        self.edge_above = {}
        if "parked" not in self.__dict__:
            self.parked = [None, None]
            self.park_sequence = 0
            self.read_sequence = 0
            self.reader = None
            self.queue = []

    def finished(self):
        return (self.number == len(self.pictures) - 1 and self.picture_done
                and self.parked == [None, None] and self.reader is None and not self.queue)

    def tick(self):
        if self.cycle == self.abort_at:
            self.abort()
            return
        self.store()
        self.request()
        self.run_passes()
        events = self.events.pop(self.cycle, [])
        while events:
            events.pop(0)()
            events.extend(self.events.pop(self.cycle, []))
        self.run_loader()
        self.run_dc()
        self.run_reader()
        self.pack()
        self.check_picture_done()
        if self.picture_done and self.number < len(self.pictures) - 1 and self.dc is None:
            self.start_picture(self.number + 1)

    # band requests, at most three bursts ahead, and never a row of a level before the row
    # before it has been received
    def request(self):
        if self.request_next >= len(self.requests) or len(self.outstanding) >= REQUESTS_AHEAD:
            return
        _, burst = self.requests[self.request_next]
        component, level, row, beats = burst
        if any(level == other[1] and row != other[2] for other in self.outstanding):
            return
        self.outstanding.append(burst)
        self.request_next += 1

    def store(self):
        if self.sending is None and self.outstanding:
            self.sending = [self.outstanding[0], 0]
        if self.sending is None or len(self.beats) >= BEAT_QUEUE or self.gap(self.cycle):
            return
        burst, column = self.sending
        component, level, row, beats = burst
        value = self.band_value(component, level, row, column)
        self.beats.append(value)
        self.sending[1] += 1
        if self.sending[1] == beats:
            self.outstanding.pop(0)
            self.sending = None

    def band_value(self, component, level, row, column):
        if self.bands is None:
            return (0, 0, 0)
        planes = self.bands[component]
        first = self.geometry.chroma_first if self.geometry.wide_level(component, level) else self.geometry.first
        size = 32 if component == 0 else 16
        if level == 0:
            start = (size * first) >> self.geometry.depth
            return (int(planes[0][row, start + column]),)
        start = (size * first) >> (self.geometry.depth - level + 1)
        hl, lh, hh = planes[3 * level - 2:3 * level + 1]
        return (int(hl[row, start + column]), int(lh[row, start + column]), int(hh[row, start + column]))

    # job sequence: loads write the LL residuals, steps run three passes
    def next_job(self):
        if self.job_next >= len(self.jobs):
            return None
        return self.jobs[self.job_next]

    def run_loader(self):
        job = self.next_job()
        if self.loader is None:
            if job is None or job[0] != "load" or self.passes or self.cycle <= self.pass_busy_until:
                return
            self.loader = {"row": job[1], "component": 0, "column": 0, "word": [], "pending": []}
        loader = self.loader
        geometry = self.geometry
        if loader["pending"] and self.cycle % 4 == 0:
            region_offset, data = loader["pending"].pop(0)
            self.memory.access(self.cycle, "DC", region_offset, "residual write", data)
        if loader["component"] < 3 and self.beats and len(loader["pending"]) < 2:
            value = self.beats.pop(0)[0]
            loader["word"].append(value)
            component = loader["component"]
            count = geometry.columns(component, 0)
            loader["column"] += 1
            if len(loader["word"]) == 4 or loader["column"] == count:
                word = loader["word"] + [0] * (4 - len(loader["word"]))
                offset = dc_offset("residual", loader["row"], component, (loader["column"] - 1) // 4)
                loader["pending"].append((offset, word))
                loader["word"] = []
            if loader["column"] == count:
                loader["component"] += 1
                loader["column"] = 0
        if loader["component"] == 3 and not loader["pending"]:
            self.loader = None
            self.loads_done += 1
            self.job_next += 1
            self.check_picture_done()

    def check_picture_done(self):
        if (self.job_next >= len(self.jobs) and not self.passes and self.loader is None
                and self.cycle > self.pass_busy_until):
            self.picture_done = True

    # DC prediction: two chains, luma and chroma (Cb then Cr), one value a cycle in all
    def run_dc(self):
        geometry = self.geometry
        if geometry.empty:
            return
        if self.dc is None:
            row = self.dc_rows_done
            if row >= geometry.heights[1] or self.loads_done <= row:
                return
            if row >= 2 and self.steps_done[1] < row - 1:
                return
            if self.cycle % 8 != 0:
                return
            self.dc = DcRow(self, row)
        if self.cycle % 8 == 0:
            self.dc.rotation()
        self.dc.slots(self.cycle % 8)
        if self.dc.done:
            self.dc = None
            self.dc_rows_done += 1

    # passes
    def run_passes(self):
        if self.cycle % 4:
            return
        geometry = self.geometry
        if not self.passes:
            job = self.next_job()
            if job is None or job[0] != "step" or self.cycle <= self.pass_busy_until or self.loader:
                return
            _, level, step = job
            if level == 1 and step < geometry.heights[1] and self.dc_rows_done <= step:
                return
            output = step - geometry.lag
            k = level_of(geometry, level)
            if k == 0 and output >= 0 and self.parked[output % 2] is not None:
                return
            self.passes = [self.make_pass(level, component, step) for component in (0, 1, 2)]
        current = self.passes[0]
        if current.group == 0 and self.cycle <= self.pass_busy_until:
            return
        if current.group < current.groups:
            if current.beats and len(self.beats) < 2:
                return
            self.issue_group(current)
            current.group += 1
            return
        self.issue_flush(current)
        self.passes.pop(0)
        self.pass_busy_until = self.cycle + 4 * PASS_TAIL - 1
        if not self.passes:
            level, step = current.level, current.step
            if level_of(geometry, level) == 0 and step >= geometry.lag:
                output = step - geometry.lag
                self.at(self.cycle + 4 * PASS_TAIL - 1, lambda output=output: self.park(output))
            self.steps_done[level] += 1
            self.job_next += 1
            self.at(self.cycle + 4 * PASS_TAIL - 1, self.check_picture_done)

    def make_pass(self, level, component, step):
        geometry = self.geometry
        k = level_of(geometry, level)
        columns = geometry.columns(component, level)
        out_first = 0
        out_words = columns // 4
        if k == 0:
            out_region = "PA" if (step - geometry.lag) % 2 == 0 else "PB"
            out_first = geometry.crop_chroma * (2 if component == 0 else 1)
            out_words = geometry.quads // (2 if component == 0 else 4)
            out_base = (0, 120, 180)[component]
        else:
            out_region = "LL0" if k == 1 else "LL1"
            if geometry.wide_level(component, level):
                out_first = geometry.west_extra
                out_words = geometry.slices
            words = LL_WORDS[k - 1]
            out_base = (0, words[0], words[0] + words[1])[component]
        if level == 1:
            ll_region = "DC"
            ll_base = dc_offset("predicted", step, component, 0)
        else:
            words = LL_WORDS[k]
            ll_region = "LL0" if k == 0 else "LL1"
            ll_base = (step % 2) * (words[0] + 2 * words[1]) + (0, words[0], words[0] + words[1])[component]
        created = Pass(level, component, step, columns // 4, geometry.heights[level],
                       step < geometry.heights[level], out_region, out_first, out_words, out_base,
                       ll_region, ll_base, k)
        created.lanes = [Lane(geometry.wavelet, columns // 2), Lane(geometry.wavelet, columns // 2)]
        return created

    def ring(self, current, kind, step):
        k = current.k
        luma, chroma = ROW_WORDS[k]
        row = luma + 2 * chroma
        component_base = (0, luma, luma + chroma)[current.component]
        if self.geometry.wavelet == vc2.LEGALL_5_3:
            slot = 0
        else:
            slot = step % (3 if kind == "E" else 2)
        return f"{kind}{k}", slot * row + component_base

    def issue_group(self, current):
        geometry = self.geometry
        start = self.cycle
        group = current.group
        step = current.step
        nine = geometry.wavelet == vc2.DESLAURIERS_DUBUC_9_7
        context = {}
        reads = []
        if step >= 1:
            reads += [("E1", "E", step - 1), ("O1", "O", step - 1)]
        if nine and step >= 2:
            reads += [("E2", "E", step - 2), ("O2", "O", step - 2)]
        if nine and step >= 3:
            reads += [("E3", "E", step - 3)]
        for name, kind, age in reads:
            region, base = self.ring(current, kind, age)
            phase, rotation = PASS_SLOTS[name]
            self.at(start + 4 * rotation + phase,
                    lambda region=region, offset=base + group, name=name:
                    context.__setitem__(name, self.memory.access(self.cycle, region, offset, "pass " + name)))
        if current.beats and group % 2 == 0:
            phase, rotation = PASS_SLOTS["LL"]
            self.at(start + phase, lambda: context.__setitem__(
                "LL", self.memory.access(self.cycle, current.ll_region, current.ll_base + group // 2, "pass LL")))
        beats = [self.beats.pop(0), self.beats.pop(0)] if current.beats else None

        def compute():
            self.compute_group(current, group, context, beats)
        self.at(start + 6, compute)

        if current.beats:
            region, base = self.ring(current, "O", step)
            phase, rotation = PASS_SLOTS["Ow"]
            self.at(start + 4 * rotation + phase, lambda region=region, base=base: self.memory.access(
                self.cycle, region, base + group, "pass O write", context.get("Onew")))
        region, base = self.ring(current, "E", step)
        phase, rotation = PASS_SLOTS["Ew"]
        self.at(start + 4 * rotation + phase, lambda region=region, base=base: self.memory.access(
            self.cycle, region, base + group, "pass E write", context.get("Enew")))
        self.schedule_out(current, group - 1, start)

    def issue_flush(self, current):
        self.schedule_out(current, current.groups - 1, self.cycle)
        if self.replay:
            self.at(self.cycle + 6, lambda: [lane.flush() or lane.flush() for lane in current.lanes])

    def schedule_out(self, current, word, start):
        if word < 0 or current.step < self.geometry.lag:
            return
        index = word - current.out_first
        if not 0 <= index < current.out_words:
            return
        if current.k == 0:
            line = 240
        else:
            luma, chroma = LL_WORDS[current.k - 1]
            line = luma + 2 * chroma
        for lane, name in enumerate(("even", "odd")):
            phase, rotation = PASS_SLOTS[name]
            offset = current.out_base + index + lane * line
            self.at(start + 4 * rotation + phase,
                    lambda lane=lane, offset=offset, word=word, name=name: self.memory.access(
                        self.cycle, current.out_region, offset, "pass out " + name,
                        self.out_word(current, lane, word)))

    def out_word(self, current, lane, word):
        if not self.replay:
            return None
        values = current.lanes[lane].out
        if len(values) < 4 * word + 4:
            raise ScheduleError(f"cycle {self.cycle}: output word {word} written before it is lifted")
        return values[4 * word:4 * word + 4]

    def compute_group(self, current, group, context, beats):
        if not self.replay:
            context["Enew"] = None
            context["Onew"] = None
            return
        geometry = self.geometry
        step_unit = LiftStep(geometry.wavelet)
        zero = [0, 0, 0, 0]
        e1 = context.get("E1", zero)
        e2 = context.get("E2", zero)
        e3 = context.get("E3", zero)
        o1 = context.get("O1", zero)
        o2 = context.get("O2", zero)
        if current.beats:
            if group % 2 == 0:
                current.held_ll = context["LL"]
            ll = current.held_ll[2 * (group % 2):2 * (group % 2) + 2]
            even_in = [ll[0], beats[0][0], ll[1], beats[1][0]]
            odd_in = [beats[0][1], beats[0][2], beats[1][1], beats[1][2]]
        else:
            even_in = odd_in = zero
        enew = []
        for column in range(4):
            value, out = step_unit.run(current.step, current.height, even_in[column], odd_in[column],
                                       o1[column], o2[column], e1[column], e2[column], e3[column])
            enew.append(value)
            if out is not None:
                current.lanes[0].feed(out[0])
                current.lanes[1].feed(out[1])
        context["Enew"] = enew
        context["Onew"] = odd_in

    def park(self, output):
        self.parked[output % 2] = {"output": output, "sequence": self.park_sequence,
                                   "geometry": self.geometry}
        self.park_sequence += 1

    # parked lines out in pixel order, on the slots that the passes leave free
    def run_reader(self):
        if self.reader is None:
            for index in (0, 1):
                entry = self.parked[index]
                if entry is not None and entry["sequence"] == self.read_sequence:
                    self.reader = {"buffer": index, "entry": entry, "line": 0, "block": 0, "read": 0,
                                   "words": {}, "inflight": 0}
                    break
            if self.reader is None:
                return
        reader = self.reader
        geometry = reader["entry"]["geometry"]
        blocks = geometry.quads // 4
        region = "PA" if reader["buffer"] == 0 else "PB"
        if reader["line"] < 2:
            ready = True
            if reader["read"] == 0:
                # a block's words stay in their registers until its quads are out
                ready = (self.pack_level() + 6 * (reader["inflight"] + 1) <= PACK_WORDS
                         and self.cycle >= reader.get("free_at", 0))
            if ready and self.memory.free(self.cycle, region):
                name = ("cb", "y0", "cr", "y1")[reader["read"]]
                block = reader["block"]
                offset = reader["line"] * 240 + {"cb": 120 + block, "cr": 180 + block,
                                                 "y0": 2 * block, "y1": 2 * block + 1}[name]
                if reader["read"] == 0:
                    reader["inflight"] += 1
                key = (reader["line"], block)
                reader["words"].setdefault(key, {})[name] = self.memory.access(
                    self.cycle, region, offset, "reader")
                reader["read"] += 1
                if reader["read"] == 4:
                    self.at(self.cycle + READ_LATENCY + 1, lambda key=key: self.emit_block(key))
                    reader["free_at"] = self.cycle + READ_LATENCY + 1
                    reader["read"] = 0
                    reader["block"] += 1
                    if reader["block"] == blocks:
                        reader["block"] = 0
                        reader["line"] += 1
        if reader["line"] == 2 and reader["inflight"] == 0:
            self.parked[reader["buffer"]] = None
            self.reader = None
            self.read_sequence += 1

    def emit_block(self, key):
        reader = self.reader
        words = reader["words"].pop(key)
        reader["inflight"] -= 1
        line, block = key
        for quad in range(4):
            if self.replay:
                luma = words["y0"] if quad < 2 else words["y1"]
                values = [words["cb"][quad], luma[2 * (quad % 2)], words["cr"][quad], luma[2 * (quad % 2) + 1]]
            else:
                values = [0, 0, 0, 0]
            for position, value in enumerate(values):
                self.queue.append((value, block == 0 and quad == 0 and position == 0))

    def pack_level(self):
        return (len(self.queue) + 2) // 3

    def pack(self):
        if not self.queue or not self.pix_ready(self.cycle):
            return
        for _ in range(min(3, len(self.queue))):
            value, line_first = self.queue.pop(0)
            if line_first:
                self.line_marks.append(self.cycle)
            self.samples.append(min(max(value + 512, 0), 1023))


def dc_offset(kind, row, component, word):
    luma, chroma = DC_WORDS
    size = luma + 2 * chroma
    base = (0 if kind == "residual" else 2 * size) + (row % 2) * size
    return base + (0, luma, luma + chroma)[component] + word


class DcRow:
    """Prediction of one LL row: chain A takes the luma row, chain B the Cb row and then the Cr row.
    In rotation r each chain reads its word r, predicts word r - 1 and writes word r - 2."""

    def __init__(self, model, row):
        self.model = model
        self.row = row
        geometry = model.geometry
        self.widths = [geometry.columns(component, 0) for component in (0, 1, 2)]
        chroma_words = -(-self.widths[1] // 4)
        self.chains = {
            "A": [(0, word) for word in range(-(-self.widths[0] // 4))],
            "B": [(1, word) for word in range(chroma_words)] + [(2, word) for word in range(chroma_words)],
        }
        self.rotations = max(len(chain) for chain in self.chains.values()) + 2
        self.position = -1
        self.fetched = {}
        self.computed = {"A": None, "B": None}
        self.writing = {"A": None, "B": None}
        self.done = False
        self.left = {}
        self.above_left = {}
        self.active = False

    def word_at(self, chain, position):
        words = self.chains[chain]
        return words[position] if 0 <= position < len(words) else None

    def rotation(self):
        model = self.model
        geometry = model.geometry
        position = self.position + 1
        if position >= self.rotations:
            self.done = True
            self.active = False
            return
        words = [self.word_at(chain, position - 1) for chain in ("A", "B")]
        # a row starts only with its edge values in hand, and a value for the east waits for ready
        for word in words:
            if word is None or word[1] != 0 or geometry.stripe == 0:
                continue
            if model.edge_in(self.row, word[0], model.cycle) is None:
                self.active = False
                return
        if geometry.edge_out is not None and not model.dc_ready(model.cycle):
            for word in words:
                if word is not None and word[1] == geometry.edge_out[word[0]] // 4:
                    self.active = False
                    return
        self.active = True
        self.position = position
        for chain in ("A", "B"):
            self.writing[chain] = self.computed[chain]
            self.computed[chain] = None
            word = self.word_at(chain, position - 1)
            if word is not None:
                self.computed[chain] = self.predict(word)

    def predict(self, word):
        model = self.model
        component, index = word
        residual = self.fetched.pop(("res", word), None)
        above = self.fetched.pop(("above", word), None)
        if model.replay and residual is None:
            raise ScheduleError(f"cycle {model.cycle}: DC word {word} predicted before it was read")
        residual = residual or [0, 0, 0, 0]
        above = above or [0, 0, 0, 0]
        geometry = model.geometry
        values = []
        if index == 0:
            if geometry.stripe > 0:
                edge = model.edge_in(self.row, component, model.cycle)
                self.left[component] = edge
                self.above_left[component] = model.edge_above.get(component)
                model.edge_above[component] = edge
            else:
                self.left[component] = None
                self.above_left[component] = None
        for lane in range(4):
            column = 4 * index + lane
            if column >= self.widths[component]:
                values.append(0)
                continue
            west = self.left[component]
            north_west = self.above_left[component]
            north = above[lane] if self.row else None
            if west is not None and self.row:
                prediction = third(west + north_west + north + 1)
            elif west is not None:
                prediction = west
            elif self.row:
                prediction = north
            else:
                prediction = 0
            value = saturate(residual[lane] + prediction)
            values.append(value)
            self.left[component] = value
            self.above_left[component] = north
            if geometry.edge_out is not None and column == geometry.edge_out[component]:
                model.edge_sent.append((model.cycle + 2 * lane + (component != 0), component, self.row, value))
        return dc_offset("predicted", self.row, component, index), values

    def slots(self, phase):
        model = self.model
        if not self.active:
            return
        for chain, (read_phase, above_phase, write_phase) in DC_SLOTS.items():
            upcoming = self.word_at(chain, self.position)
            if phase == read_phase and upcoming is not None:
                self.fetched[("res", upcoming)] = model.memory.access(
                    model.cycle, "DC", dc_offset("residual", self.row, *upcoming), "dc residual " + chain)
            if phase == above_phase and upcoming is not None and self.row > 0:
                self.fetched[("above", upcoming)] = model.memory.access(
                    model.cycle, "DC", dc_offset("predicted", self.row - 1, *upcoming), "dc above " + chain)
            if phase == write_phase and self.writing[chain] is not None:
                offset, values = self.writing[chain]
                model.memory.access(model.cycle, "DC", offset, "dc write " + chain, values)
                self.writing[chain] = None


def random_planes(generator, geometry, spread=400, dc_spread=40):
    """Bands of the whole picture per component: LL residuals, then HL, LH and HH of each level."""
    planes = []
    for divide in (1, 2, 2):
        width = geometry.width // divide
        depth = geometry.depth
        bands = [generator.integers(-dc_spread, dc_spread + 1, size=(geometry.height >> depth, width >> depth))]
        for level in range(1, depth + 1):
            shape = (geometry.height >> (depth - level + 1), width >> (depth - level + 1))
            for _ in range(3):
                values = generator.integers(-spread, spread + 1, size=shape)
                extreme = generator.random(shape) < 0.01
                values[extreme] = generator.choice([vc2.COEF_MIN, vc2.COEF_MAX], size=int(extreme.sum()))
                bands.append(values)
        planes.append([band.astype(np.int64) for band in bands])
    return planes


def reference(planes, geometry):
    """Samples of the stripe in pix_ order, and the predicted LL of each component."""
    predicted = []
    samples = []
    for bands in planes:
        low = vc2.dc_prediction(bands[0])
        predicted.append(low)
        picture = low
        for level in range(1, geometry.depth + 1):
            picture = vc2.synthesize_level(picture, *bands[3 * level - 2:3 * level + 1], geometry.wavelet)
        samples.append(np.clip(picture + 512, 0, 1023))
    luma, blue, red = samples
    left = vc2.STRIPE_PIXELS * geometry.stripe
    right = min(left + vc2.STRIPE_PIXELS, geometry.width)
    stream = []
    for line in range(geometry.height):
        for x in range(left, right, 2):
            stream += [int(blue[line, x // 2]), int(luma[line, x]), int(red[line, x // 2]), int(luma[line, x + 1])]
    return stream, predicted


def edge_columns(geometry):
    """LL column left of the window of each component, in the whole picture."""
    luma = geometry.first * (vc2.SLICE_WIDTH >> geometry.depth) - 1
    chroma = geometry.chroma_first * (16 >> geometry.depth) - 1
    return luma, chroma, chroma


def prepare(width, height, wavelet, depth, stripe, generator=None):
    geometry = Geometry(width, height, wavelet, depth, stripe)
    picture = {"geometry": geometry}
    if generator is not None:
        planes = random_planes(generator, geometry)
        stream, predicted = reference(planes, geometry)
        picture["bands"] = planes
        picture["expected"] = stream if not geometry.empty else []
        columns = edge_columns(geometry) if not geometry.empty else (-1, -1, -1)
        picture["edge_in"] = {(row, component): int(predicted[component][row, columns[component]])
                              for component in range(3) for row in range(predicted[component].shape[0])
                              if columns[component] >= 0}
        if geometry.edge_out is not None:
            outs = []
            for row in range(predicted[0].shape[0]):
                for component in (1, 0, 2):
                    east = Geometry(width, height, wavelet, depth, stripe + 1)
                    column = edge_columns(east)[component]
                    outs.append((component, row, int(predicted[component][row, column])))
            picture["edge_out"] = outs
    return picture


class Run(Model):
    def edge_in(self, row, component, cycle):
        return self.pictures[self.number]["edge_in"].get((row, component), 0) if self.replay else 0


def simulate(pictures, stripe, replay, stalls=None, abort_at=None):
    hooks = {"abort_at": abort_at}
    if stalls is not None:
        generator = np.random.default_rng(stalls)
        hooks = {"gap": lambda cycle: generator.random() < 0.3,
                 "pix_ready": lambda cycle: generator.random() >= 0.4,
                 "dc_ready": lambda cycle: generator.random() >= 0.3}
    model = Run(pictures, stripe, replay=replay, **hooks)
    model.run()
    return model


def inject(fault):
    """Deliberate faults that the checks must catch."""
    if fault == "slot":
        PASS_SLOTS["Ow"] = (0, 1)
    elif fault == "region":
        macro, base, size = REGIONS["E2"]
        REGIONS["E2"] = (macro, base, size - 8)
    elif fault == "data":
        original = LiftStep.run

        def run(self, index, length, *values):
            return original(self, index if index != 2 else 3, length, *values)
        LiftStep.run = run


def report_run(model, label, out):
    geometry = model.pictures[-1]["geometry"]
    cycles = model.cycle
    marks = model.line_marks
    window = 64 * geometry.slices
    line_cycles = None
    if len(marks) > 8:
        line_cycles = (marks[-1] - marks[4]) / (len(marks) - 5)
    rate = window / line_cycles if line_cycles else 0.0
    peaks = []
    for macro in range(MACROS):
        top = max((REGIONS[name][1] + model.memory.top[name] for name in REGIONS
                   if REGIONS[name][0] == macro and model.memory.top[name]), default=0)
        peaks.append(top)
    busy = [count / cycles for count in model.memory.count]
    out.append((label, peaks, busy, line_cycles, rate, cycles))
    return line_cycles, rate


def check_data(model):
    failures = []
    expected = []
    for picture in model.pictures:
        expected += picture["expected"]
    if model.abort_marks is not None:
        return check_aborted(model)
    if model.samples != expected:
        mismatch = next((i for i, (a, b) in enumerate(zip(model.samples, expected)) if a != b),
                        min(len(model.samples), len(expected)))
        failures.append(f"samples differ from sample {mismatch} ({len(model.samples)} of {len(expected)})")
    sent = [(component, row, value) for _, component, row, value in sorted(model.edge_sent)]
    wanted = []
    for picture in model.pictures:
        wanted += picture.get("edge_out", [])
    if sent != wanted:
        failures.append(f"edge values differ: {len(sent)} sent, {len(wanted)} expected")
    return failures


def check_aborted(model):
    """Before the abort a prefix of the dropped picture, after it every later picture whole."""
    samples, edges, dropped = model.abort_marks
    failures = []
    before = sum((picture["expected"] for picture in model.pictures[:dropped]), [])
    partial = model.pictures[dropped]["expected"]
    after = sum((picture["expected"] for picture in model.pictures[dropped + 1:]), [])
    head = model.samples[:samples]
    if head != (before + partial)[:len(head)]:
        failures.append("samples before the abort differ")
    if model.samples[samples:] != after:
        failures.append(f"samples after the abort differ ({len(model.samples) - samples} of {len(after)})")
    sent = [(component, row, value) for _, component, row, value in model.edge_sent]
    wanted_before = sum((picture.get("edge_out", []) for picture in model.pictures[:dropped + 1]), [])
    wanted_after = sum((picture.get("edge_out", []) for picture in model.pictures[dropped + 1:]), [])
    if sent[:edges] != wanted_before[:edges] or sent[edges:] != wanted_after:
        failures.append("edge values differ around the abort")
    if samples >= len(before + partial) or samples <= len(before):
        failures.append("the abort did not fall inside the dropped picture")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--height", type=int, default=1080, help="lines of the counted pictures")
    parser.add_argument("--width", type=int, default=1920)
    parser.add_argument("--replay-height", type=int, default=48, help="lines of the replayed pictures")
    parser.add_argument("--no-count", action="store_true", help="skip the full-height runs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--map", action="store_true", help="print the word map")
    parser.add_argument("--fault", choices=("slot", "region", "data"), help="inject a fault that must fail")
    args = parser.parse_args()
    if args.fault:
        inject(args.fault)

    if args.map:
        for name, (macro, base, size) in sorted(REGIONS.items(), key=lambda item: (item[1][0], item[1][1])):
            print(f"u_hist{macro}  {base:4d}-{base + size - 1:4d}  {name}")

    failed = False
    pairs = [(wavelet, depth) for wavelet in (vc2.LEGALL_5_3, vc2.DESLAURIERS_DUBUC_9_7) for depth in (1, 2, 3)]
    generator = np.random.default_rng(args.seed)

    print("replay: every sample and edge value against the reference model")
    for wavelet, depth in pairs:
        for stripe, width in ((0, 1920), (1, 1920), (3, 1920), (1, 576), (0, 96)):
            pictures = [prepare(width, args.replay_height, wavelet, depth, stripe, generator)]
            try:
                model = simulate(pictures, stripe, replay=True)
                failures = check_data(model)
            except ScheduleError as error:
                failures = [str(error)]
            status = "pass" if not failures else "FAIL " + "; ".join(failures)
            failed |= bool(failures)
            print(f"  {NAMES[wavelet]:<22} depth {depth} stripe {stripe} {width} x {args.replay_height}: {status}")
    # two pictures back to back, with a change of wavelet and depth
    pictures = [prepare(1920, 32, vc2.DESLAURIERS_DUBUC_9_7, 3, 1, generator),
                prepare(1920, 24, vc2.LEGALL_5_3, 1, 1, generator),
                prepare(960, 16, vc2.DESLAURIERS_DUBUC_9_7, 2, 1, generator)]
    try:
        failures = check_data(simulate(pictures, 1, replay=True))
    except ScheduleError as error:
        failures = [str(error)]
    failed |= bool(failures)
    print("  three pictures, 9/7 depth 3, LeGall depth 1, 9/7 depth 2, stripe 1:",
          "pass" if not failures else "FAIL " + "; ".join(failures))
    pictures = [prepare(1920, 48, vc2.DESLAURIERS_DUBUC_9_7, 3, 1, generator),
                prepare(1920, 16, vc2.LEGALL_5_3, 2, 1, generator)]
    try:
        failures = check_data(simulate(pictures, 1, replay=True, abort_at=15000))
    except ScheduleError as error:
        failures = [str(error)]
    failed |= bool(failures)
    print("  9/7 depth 3 1920 x 48 aborted at cycle 15,000, then LeGall depth 2 1920 x 16, stripe 1:",
          "pass" if not failures else "FAIL " + "; ".join(failures))
    for wavelet, depth, stripe in ((vc2.DESLAURIERS_DUBUC_9_7, 3, 1), (vc2.LEGALL_5_3, 1, 2)):
        pictures = [prepare(1920, 32, wavelet, depth, stripe, generator)]
        try:
            failures = check_data(simulate(pictures, stripe, replay=True, stalls=args.seed))
        except ScheduleError as error:
            failures = [str(error)]
        failed |= bool(failures)
        print(f"  {NAMES[wavelet]} depth {depth} stripe {stripe} 1920 x 32, band gaps 30%, pix_ready low 40%,",
              "dc_out_ready low 30%:", "pass" if not failures else "FAIL " + "; ".join(failures))

    if not args.no_count:
        print(f"\nschedule over whole {args.width} x {args.height} pictures")
        rows = []
        for wavelet, depth in pairs:
            for stripe in (0, 1):
                label = f"{NAMES[wavelet]} depth {depth} stripe {stripe}"
                try:
                    model = simulate([prepare(args.width, args.height, wavelet, depth, stripe)], stripe, False)
                    report_run(model, label, rows)
                except ScheduleError as error:
                    failed = True
                    print(f"  {label}: FAIL {error}")
        print(f"{'pair and stripe':<36}" + "".join(f"{'hist' + str(m):>7}" for m in range(MACROS))
              + f"{'cycles a line':>15}{'samples a cycle':>17}")
        for label, peaks, busy, line_cycles, rate, cycles in rows:
            print(f"{label:<36}" + "".join(f"{peak:>7}" for peak in peaks)
                  + f"{line_cycles:>15.1f}{rate:>17.3f}")
        print(f"{'accesses a cycle':<36}")
        for label, peaks, busy, line_cycles, rate, cycles in rows:
            print(f"{label:<36}" + "".join(f"{value:>7.2f}" for value in busy))
        for label, peaks, busy, line_cycles, rate, cycles in rows:
            if rate < 1.0:
                failed = True
                print(f"FAIL {label} reconstructs {rate:.3f} window samples a cycle")
        print("no cycle had more than one access on a macro, and no region overflowed")
        print(f"slice rows that the band requests span (the store holds {STORE_SLICE_ROWS}):")
        for wavelet, depth in pairs:
            span = slice_span(Geometry(args.width, args.height, wavelet, depth, 1))
            print(f"  {NAMES[wavelet]:<22} depth {depth}: {span}")
            if span > STORE_SLICE_ROWS:
                failed = True
                print(f"FAIL {NAMES[wavelet]} depth {depth} spans {span} slice rows")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
