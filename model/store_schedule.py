#!/usr/bin/env python3
"""Cycle model of a partition's coefficient store: memory map, port schedule and occupancy."""

import argparse
import collections
import math
import sys

import vc2

MACRO_WORDS = 1024
RECORD_HEADER_WORDS = 5
SLICE_BYTES = vc2.MAX_SLICE_BYTES
SLICES_X = 60
PARTITIONS = 4
# a read is on its port three cycles after the grant and in use in the fourth
READ_LATENCY = 4
ADMIT_RESERVE = 54
ROW_DESCRIPTORS = 8
QUEUE_WORDS = 2
LANE_DELAY = 3
SETTLE = 15

CORE_MHZ = 103.0
BEATS_PER_CYCLE = 62.5 / CORE_MHZ
PACED_ROW_CYCLES = CORE_MHZ * 1e6 / 60 / 135
STALL_LIMIT = 200000

NAMES = {vc2.LEGALL_5_3: "LeGall 5/3", vc2.DESLAURIERS_DUBUC_9_7: "Deslauriers-Dubuc 9/7"}

Y, CB, CR = 0, 1, 2


def payload_words(nbytes):
    length_bits = (8 * nbytes - 7 - 1).bit_length()
    return math.ceil((8 * nbytes - 7 - length_bits) / 64)


RECORD_WORDS = RECORD_HEADER_WORDS + payload_words(SLICE_BYTES)
PAYLOAD_BITS = 8 * SLICE_BYTES - 7 - (8 * SLICE_BYTES - 8).bit_length()


def window(stripe):
    first = 0 if stripe == 0 else 15 * stripe - 1
    return first, min(SLICES_X - 1, 15 * stripe + 15)


def scale_of(depth, level):
    return depth if level == 0 else depth - level + 1


def reach(wavelet, rows):
    """Last band row of one level that output rows 0 to rows of that level need."""
    if wavelet == vc2.LEGALL_5_3:
        return (rows + 1) // 2
    return rows // 2 + 1 + (rows % 2)


def needed_rows(wavelet, depth, height, line):
    rows = {}
    current = line
    for scale in range(1, depth + 1):
        current = min(reach(wavelet, current), (height >> scale) - 1)
        rows[depth - scale + 1] = current
    rows[0] = rows[1]
    return rows


BEAT_QUEUE = 4


def job_bursts(wavelet, depth, height, loads_ahead=None):
    """Band rows as (level, row) in the back end's job order: residual loads and level steps."""
    # residual rows run two ahead of level 1, but at depth 3 a row is loaded just before its step
    if loads_ahead is None:
        loads_ahead = 0 if depth == 3 else 2
    lag = 1 if wavelet == vc2.LEGALL_5_3 else 2
    rows = {level: height >> (depth - level + 1) for level in range(1, depth + 1)}
    steps = {level: rows[level] + lag for level in rows}
    done = {level: 0 for level in rows}
    loads = 0
    order = []
    while True:
        if loads < min(rows[1], done[1] + loads_ahead):
            order.append((0, loads))
            loads += 1
            continue
        chosen = None
        for level in range(depth, 0, -1):
            if done[level] >= steps[level]:
                continue
            made = 2 * max(0, done[level - 1] - lag) if level > 1 else math.inf
            coarser_done = level == 1 or done[level - 1] >= steps[level - 1]
            if level == 1 or done[level] < made or (coarser_done and done[level] >= rows[level]):
                chosen = level
                break
        if chosen is None:
            return order
        if chosen == 1 and done[1] < rows[1] and loads <= done[1]:
            order.append((0, loads))
            loads += 1
            continue
        if done[chosen] < rows[chosen]:
            order.append((chosen, done[chosen]))
        done[chosen] += 1


def line_bursts(wavelet, depth, height):
    """Band rows as (level, row) in the order that the output lines first need them."""
    requested = {level: -1 for level in range(depth + 1)}
    order = []
    for line in range(height):
        need = needed_rows(wavelet, depth, height, line)
        for level in range(depth + 1):
            order += [(level, row) for row in range(requested[level] + 1, need[level] + 1)]
            requested[level] = max(requested[level], need[level])
    return order


class Map:
    """Ring segments and band row regions of the store, as (macro, first word, words)."""

    def __init__(self, macros, double):
        self.macros = macros
        self.double = double
        # levels 0 and 1 of chroma at depth 3 span two more slices, which regions 3 and 4 allow for
        sizes = {1: 408, 2: 204, 3: 108, 4: 36}
        if double:
            # the regions sit in the top words of the last two macros, the ring fills the rest
            even, odd = macros - 2, macros - 1
            self.regions = {(1, 0): (even, 616), (3, 0): (even, 508), (4, 0): (even, 472),
                            (1, 1): (odd, 616), (2, 0): (odd, 412)}
            self.segments = [(macro, 0, 1024) for macro in range(even)] + [(even, 0, 472), (odd, 0, 412)]
        else:
            last = macros - 1
            self.regions = {(1, 0): (last, 268), (2, 0): (last, 676), (3, 0): (last, 880), (4, 0): (last, 988)}
            self.segments = [(macro, 0, 1024) for macro in range(last)] + [(last, 0, 268)]
        self.sizes = sizes
        self.ring = sum(words for _, _, words in self.segments)
        self.decoded = sum(sizes[region] for region, _ in self.regions)
        self.logical = []
        start = 0
        for macro, first, words in self.segments:
            self.logical.append((start, macro, first, words))
            start += words
        self.check()

    def check(self):
        used = [[0] * MACRO_WORDS for _ in range(self.macros)]
        for macro, first, words in self.segments:
            for word in range(first, first + words):
                used[macro][word] += 1
        for (region, _), (macro, first) in self.regions.items():
            for word in range(first, first + self.sizes[region]):
                used[macro][word] += 1
        if any(count > 1 for macro in used for count in macro):
            raise AssertionError("map regions overlap")

    def physical(self, offset):
        for start, macro, first, words in self.logical:
            if offset < start + words:
                return macro * MACRO_WORDS + first + offset - start
        raise AssertionError("ring offset out of range")

    def macro(self, address):
        return address // MACRO_WORDS

    def level_base(self, depth, level, part, slices, slot=0):
        """First word of a part's band row, with the luma part's window of slices before it."""
        scale = scale_of(depth, level)
        region = depth + 1 if level == 0 else scale
        row_words = 4 * slices >> (scale - 1)
        macro, first = self.regions[region, slot if region == 1 else 0]
        return macro * MACRO_WORDS + first + part * (row_words if level == 0 else 3 * row_words)

    def region_end(self, depth, level, slot=0):
        scale = scale_of(depth, level)
        region = depth + 1 if level == 0 else scale
        macro, first = self.regions[region, slot if region == 1 else 0]
        return macro * MACRO_WORDS + first + self.sizes[region]

    def ring_words_in_macros(self, tail, used):
        counts = [0] * self.macros
        for start, macro, first, words in self.logical:
            low = max(start, tail)
            high = min(start + words, tail + used)
            if high > low:
                counts[macro] += high - low
            low = max(start, tail - self.ring)
            high = min(start + words, tail + used - self.ring)
            if high > low:
                counts[macro] += high - low
        return counts


class Arbiter:
    """One access a macro a cycle, in a fixed priority over the ports."""

    def __init__(self, macros):
        self.macros = macros
        self.requests = []
        self.accesses = [0] * macros
        self.busiest = 0
        self.granted_address = {}
        self.grant_all = False

    def request(self, priority, address, owner, write=False):
        self.requests.append((priority, address, owner, write))

    def resolve(self, store_map):
        taken = {}
        granted = []
        # the SRAMs that hold ring words only share one write data register, so they take one write a
        # cycle, and the parsers share one read data bus, so one parser read is granted a cycle
        ring_write = False
        parser_read = False
        for priority, address, owner, write in sorted(self.requests, key=lambda item: item[0]):
            macro = store_map.macro(address)
            if macro in taken and not self.grant_all:
                continue
            below = write and macro < store_map.macros - 2
            if below and ring_write and not self.grant_all:
                continue
            reading = owner[0] == "parser" and not write
            if reading and parser_read and not self.grant_all:
                continue
            ring_write = ring_write or below
            parser_read = parser_read or reading
            taken[macro] = owner
            granted.append(owner)
            self.granted_address[owner] = address
        per_macro = collections.Counter()
        for owner in granted:
            per_macro[store_map.macro(self.granted_address[owner])] += 1
        for macro, count in per_macro.items():
            self.accesses[macro] += 1
            self.busiest = max(self.busiest, count)
        self.requests = []
        return set(granted)


class Parser:
    def __init__(self, index):
        self.index = index
        self.ops = collections.deque()
        self.job = None
        self.busy_cycles = 0
        self.reads_back = 0
        self.wait_until = 0
        self.run = None
        self.ahead = []
        self.fetching = False

    def idle(self):
        return self.job is None


class Model:
    def __init__(self, wavelet, depth, stripe, paced, parsers, macros, double, pictures, height, width, pace="jobs",
                 loads_ahead=None):
        self.wavelet = wavelet
        self.depth = depth
        self.stripe = stripe
        self.paced = paced
        self.height = height
        self.width = width
        self.rows_y = height // 8
        self.slices_x = width // 32
        self.first, self.last = window(stripe)
        self.last = min(self.last, self.slices_x - 1)
        self.slices = self.last - self.first + 1
        self.map = Map(macros, double)
        self.ring_limit = self.map.ring
        self.arbiter = Arbiter(macros)
        self.parsers = [Parser(index) for index in range(parsers)]
        self.pictures = pictures
        self.window_samples = 64 * self.slices
        self.pace = pace
        self.loads_ahead = loads_ahead
        self.consuming = collections.deque()
        self.last_consume = 0.0
        self.picture_times = []
        self.now = 0

        # ring
        self.head = 0
        self.tail = 0
        self.used = 0
        self.peak_ring = 0
        self.peak_macro = [0] * macros
        self.overflow = 0

        # stream and dealer
        self.slice_list = [(picture, sy, sx) for picture in range(pictures)
                           for sy in range(self.rows_y) for sx in range(self.slices_x)]
        self.next_slice = 0
        self.beat_credit = 0.0
        self.beats_left = 0
        self.current = None
        self.input_words = collections.deque()
        self.beat_half = False
        # at 9/7 depth 3 every window also keeps the slice beyond each inner edge for levels 0 and 1 of chroma
        self.extra = wavelet == vc2.DESLAURIERS_DUBUC_9_7 and depth == 3
        self.windows = []
        for p in range(PARTITIONS):
            first, last = window(p)
            last = min(last, self.slices_x - 1)
            if self.extra:
                first, last = max(first - 1, 0), min(last + 1, self.slices_x - 1)
            self.windows.append((first, last))
        self.store_first, self.store_last = self.windows[stripe]
        self.other_complete = [set() for _ in range(PARTITIONS)]
        self.released = set()
        self.other_used = [0] * PARTITIONS
        self.other_rows = [collections.Counter() for _ in range(PARTITIONS)]
        self.other_peak = [0] * PARTITIONS

        # descriptors: dicts in ring order
        self.rows = collections.deque()
        self.index_running = [False, False]

        # band buffers per level and part
        self.levels = list(range(depth + 1))
        self.held = {}
        self.fill_slot = {}
        self.capacity = {level: 2 if double and level == depth else 1 for level in range(depth + 1)}
        self.next_row = {}
        self.decode_pending = {}
        self.part_decoding = [False, False]
        for level in self.levels:
            for part in (0, 1):
                self.held[level, part] = []
                self.fill_slot[level, part] = 0
                self.next_row[level, part] = 0
                self.decode_pending[level, part] = None
        self.settle = {}

        # synthesis side
        self.synth_picture = 0
        self.flushing = False
        self.request_queue = collections.deque()
        self.request = None
        self.reader = None
        self.line = 0
        self.line_times = []
        self.requested = {}
        self.done = False
        self.deadlock = False
        self.last_progress = 0
        self.errors = []
        self.lanes = [collections.deque(), collections.deque()]
        self.lane_pending = [None, None]
        self.overwrites = 0
        self.wait_reasons = collections.Counter()
        self.backend_free = 0.0
        self.line_base = 0
        self.start_picture_synthesis(0)

    # geometry -----------------------------------------------------------

    def band_rows_per_slice(self, level):
        return 8 >> scale_of(self.depth, level)

    def wide(self, level, part):
        return part == 1 and self.extra and level <= 1

    def part_slices(self, level, part):
        return self.store_last - self.store_first + 1 if self.wide(level, part) else self.slices

    def row_words(self, level, part=0):
        return 4 * self.part_slices(level, part) >> (scale_of(self.depth, level) - 1)

    def level_rows(self, level):
        return self.height >> scale_of(self.depth, level)

    def band_layout(self, part):
        """Start bit and bits a code of every band of one part, in coding order."""
        bands = []
        bits_per_code = PAYLOAD_BITS / 512
        position = 0 if part == 0 else PAYLOAD_BITS / 2
        for level in range(self.depth + 1):
            scale = scale_of(self.depth, level)
            columns = 32 >> scale
            rows = 8 >> scale
            for _ in range(1 if level == 0 else 3):
                codes = columns * rows
                bands.append((position, codes, bits_per_code))
                position += codes * bits_per_code
        return bands

    # ring --------------------------------------------------------------

    def ring_address(self, offset):
        return offset % self.map.ring

    def note_ring(self):
        if self.used > self.peak_ring:
            self.peak_ring = self.used
        counts = self.map.ring_words_in_macros(self.tail, self.used)
        for macro, count in enumerate(counts):
            if count > self.peak_macro[macro]:
                self.peak_macro[macro] = count

    # stream ------------------------------------------------------------

    def slice_targets(self, sx):
        return [p for p, (first, last) in enumerate(self.windows) if first <= sx <= last and 15 * p < self.slices_x]

    def stream_step(self):
        if self.current is None:
            if self.next_slice >= len(self.slice_list):
                return
            picture, sy, sx = self.slice_list[self.next_slice]
            if self.paced:
                start = (picture * self.rows_y + sy + sx / self.slices_x) * PACED_ROW_CYCLES
                if self.now < start:
                    return
            targets = self.slice_targets(sx)
            for p in targets:
                if p == self.stripe:
                    if self.used + ADMIT_RESERVE > self.ring_limit:
                        return
                    if sx == self.store_first and len(self.rows) >= ROW_DESCRIPTORS:
                        return
                elif self.other_used[p] + ADMIT_RESERVE > self.ring_limit:
                    return
            for p in targets:
                if p != self.stripe:
                    self.other_used[p] += RECORD_WORDS
                    self.other_rows[p][picture, sy] += RECORD_WORDS
                    self.other_peak[p] = max(self.other_peak[p], self.other_used[p])
                    if sx == self.windows[p][1]:
                        self.other_complete[p].add((picture, sy))
                        if (picture, sy) in self.released:
                            self.other_used[p] -= self.other_rows[p].pop((picture, sy))
            mine = self.stripe in targets
            self.current = dict(picture=picture, sy=sy, sx=sx, mine=mine, beats=SLICE_BYTES // 4, sent=0)
            if mine:
                if sx == self.store_first:
                    self.rows.append(dict(picture=picture, y=sy, start=self.head, slices=0, complete=False,
                                          indexed=[0, 0], records=[], inside=[], written=0))
                row = self.rows[-1]
                row["records"].append(self.head)
                row["inside"].append(self.first <= sx <= self.last)
                self.current["record"] = self.head
                self.current["word"] = 0
                self.used += RECORD_WORDS
                self.head = self.ring_address(self.head + RECORD_WORDS)
                self.note_ring()
                self.last_progress = self.now
        current = self.current
        if current["mine"] and len(self.input_words) > 2:
            return
        self.beat_credit = min(self.beat_credit + BEATS_PER_CYCLE, 1.0 + BEATS_PER_CYCLE)
        if self.beat_credit < 1.0:
            return
        self.beat_credit -= 1.0
        current["sent"] += 1
        self.last_progress = self.now
        if current["mine"]:
            if current["sent"] % 2 == 0 or current["sent"] == current["beats"]:
                word = RECORD_HEADER_WORDS + current["word"]
                current["word"] += 1
                if current["word"] <= RECORD_WORDS - RECORD_HEADER_WORDS:
                    self.input_words.append((self.ring_address(current["record"] + word), None))
            if current["sent"] == current["beats"]:
                last = current["sx"] == self.store_last
                inside = self.first <= current["sx"] <= self.last
                self.input_words.append((current["record"], ("header", last, inside)))
        if current["sent"] == current["beats"]:
            self.current = None
            self.next_slice += 1

    # release of slice rows -----------------------------------------------

    def release_head(self):
        row = self.rows[0]
        self.rows.popleft()
        self.used -= RECORD_WORDS * len(row["records"])
        self.tail = self.rows[0]["start"] if self.rows else self.head
        if self.current is not None and self.current["mine"] and not self.rows:
            self.tail = self.current["record"]
        for p in range(PARTITIONS):
            if p != self.stripe:
                if (row["picture"], row["y"]) in self.other_complete[p]:
                    self.other_used[p] -= self.other_rows[p].pop((row["picture"], row["y"]), 0)
        self.released.add((row["picture"], row["y"]))
        self.last_progress = self.now

    def row_finished(self, row):
        if row["picture"] != self.synth_picture:
            return row["picture"] < self.synth_picture
        for level in self.levels:
            per = self.band_rows_per_slice(level)
            needed = (row["y"] + 1) * per
            for part in (0, 1):
                done = self.next_row[level, part]
                done -= sum(1 for entry in self.held[level, part] if entry["state"] == "busy")
                if done < needed:
                    return False
        return True

    # index pass and decode jobs -------------------------------------------

    def index_candidate(self, part):
        if self.index_running[part]:
            return None
        # a slice is indexed as soon as its header is in, without waiting for the rest of its row
        for row in self.rows:
            if row["indexed"][part] < row["written"]:
                return row
            if row["indexed"][part] < len(row["records"]) or not row["complete"]:
                return None
        return None

    def find_row(self, picture, y):
        for row in self.rows:
            if row["picture"] == picture and row["y"] == y:
                return row
        return None

    def launch_step(self):
        if self.flushing:
            return
        for level in self.levels:
            for part in (0, 1):
                if len(self.held[level, part]) >= self.capacity[level] or self.decode_pending[level, part]:
                    continue
                band_row = self.next_row[level, part]
                if band_row >= self.level_rows(level):
                    continue
                row = self.find_row(self.synth_picture, band_row // self.band_rows_per_slice(level))
                if row is None or not row["complete"] or row["indexed"][part] < len(row["records"]):
                    continue
                entry = dict(row=band_row, state="busy", slot=self.fill_slot[level, part], served=set())
                self.fill_slot[level, part] = (self.fill_slot[level, part] + 1) % self.capacity[level]
                self.held[level, part].append(entry)
                self.next_row[level, part] += 1
                self.decode_pending[level, part] = (row, band_row, entry)

    def dispatch_step(self):
        idle = [parser for parser in self.parsers if parser.idle()]
        if not idle:
            return
        parser = idle[0]
        for level in self.levels:
            for part in (0, 1):
                if self.decode_pending[level, part] is not None and not self.part_decoding[part]:
                    row, band_row, entry = self.decode_pending[level, part]
                    self.decode_pending[level, part] = None
                    self.part_decoding[part] = True
                    self.start_decode(parser, level, part, row, band_row, entry)
                    return
        for part in (0, 1):
            row = self.index_candidate(part)
            if row is not None:
                self.index_running[part] = True
                self.start_index(parser, part, row)
                return

    def start_index(self, parser, part, row):
        slot = row["indexed"][part]
        record = row["records"][slot]
        bands = self.band_layout(part)
        ops = parser.ops
        ops.append(("read", record))
        ops.append(("wait",))
        parser.job = ("index", part, row)
        if part == 0 and not row["inside"][slot]:
            ops.append(("done",))
            return
        start = bands[0][0]
        codes = sum(band[1] for band in bands[:-1])
        ops.append(("segment", record, start, codes, bands[0][2], None, True))
        for word in (1 + part, 3 + part):
            ops.append(("write", self.ring_address(record + word)))
        ops.append(("cycle",))
        ops.append(("done",))

    def start_decode(self, parser, level, part, row, band_row, entry):
        bands = self.band_layout(part)
        scale = scale_of(self.depth, level)
        within = band_row % self.band_rows_per_slice(level)
        columns = 32 >> scale
        orientations = [0] if level == 0 else [1 + 3 * (level - 1) + o for o in range(3)]
        need_low = level != 3
        need_high = level >= 2
        base = self.map.level_base(self.depth, level, part, self.slices, entry["slot"])
        row_words = self.row_words(level, part)
        if base + (1 if level == 0 else 3) * row_words > self.map.region_end(self.depth, level, entry["slot"]):
            self.errors.append("band row of level %d overflows its region" % level)
        ops = parser.ops
        slice_index = -1
        for record, inside in zip(row["records"], row["inside"]):
            ops.append(("read", record))
            if not inside and not self.wide(level, part):
                ops.append(("wait",))
                ops.append(("cycle",))
                continue
            slice_index += 1
            if need_low:
                ops.append(("read", self.ring_address(record + 1 + 2 * part)))
            if need_high:
                ops.append(("read", self.ring_address(record + 2 + 2 * part)))
            ops.append(("wait",))
            for count, band in enumerate(orientations):
                start, codes, bits = bands[band]
                start += within * columns * bits
                word_base = base + count * row_words + slice_index * columns // 4 if level else \
                    base + slice_index * columns // 4
                ops.append(("segment", record, start, columns, bits, word_base, count == 0))
            if need_low:
                ops.append(("write", self.ring_address(record + 1 + 2 * part)))
            if need_high:
                ops.append(("write", self.ring_address(record + 2 + 2 * part)))
            ops.append(("cycle",))
        ops.append(("done",))
        parser.job = ("decode", level, part, row, entry)

    def parser_requests(self, parser):
        """Returns the one request a parser makes this cycle, as (address, kind)."""
        if not parser.ops:
            return
        op = parser.ops[0]
        kind = op[0]
        if kind == "read" or kind == "write":
            self.arbiter.request((3, parser.index), self.map.physical(op[1]), ("parser", parser.index), kind == "write")
        elif kind == "segment" and parser.run is not None:
            run = parser.run
            parser.fetching = run["requested"] < run["last_word"] + 1 and run["requested"] - run["word"] < QUEUE_WORDS
            if parser.fetching:
                address = self.ring_address(run["record"] + RECORD_HEADER_WORDS + run["requested"])
                self.arbiter.request((3, parser.index), self.map.physical(address), ("parser", parser.index))
            elif run["ahead_word"] is not None and not parser.ahead:
                address = self.ring_address(run["record"] + RECORD_HEADER_WORDS + run["ahead_word"] + len(parser.ahead))
                self.arbiter.request((3, parser.index), self.map.physical(address), ("parser", parser.index))

    def parser_step(self, parser, granted):
        now = self.now
        if parser.job is None:
            return
        parser.busy_cycles += 1
        op = parser.ops[0]
        kind = op[0]
        mine = ("parser", parser.index) in granted
        if kind == "read":
            if mine:
                parser.wait_until = now + READ_LATENCY
                parser.ops.popleft()
        elif kind == "write":
            if mine:
                parser.ops.popleft()
        elif kind == "wait":
            if now >= parser.wait_until:
                parser.ops.popleft()
        elif kind == "cycle":
            parser.ops.popleft()
        elif kind == "done":
            self.finish_job(parser)
        elif kind == "segment":
            _, record, start, codes, bits, word_base, first = op
            if parser.run is None:
                word = int(start // 64)
                parser.run = dict(record=record, position=start, codes=codes, bits=bits, word=word,
                                  requested=word, arrived={}, last_word=int((start + codes * bits) // 64) + 1,
                                  done=0, word_base=word_base, ahead_word=None)
                if not first:
                    # the first word of this band was read ahead while the band before ran
                    for index, time in enumerate(parser.ahead):
                        parser.run["arrived"][word + index] = time
                    parser.run["requested"] = word + len(parser.ahead)
                parser.ahead = []
                following = parser.ops[1] if len(parser.ops) > 1 else None
                if following is not None and following[0] == "segment" and not following[6]:
                    parser.run["ahead_word"] = int(following[2] // 64)
                return
            run = parser.run
            if mine and parser.fetching:
                run["arrived"][run["requested"]] = now + READ_LATENCY
                run["requested"] += 1
            elif mine:
                parser.ahead.append(now + READ_LATENCY)
            word = int(run["position"] // 64)
            # a code that ends in the first queue word does not wait for the second
            inside = run["position"] + run["bits"] <= 64 * (word + 1)
            if run["arrived"].get(word, math.inf) <= now and \
                    (inside or run["arrived"].get(word + 1, math.inf) <= now):
                run["position"] += run["bits"]
                run["word"] = int(run["position"] // 64)
                run["done"] += 1
                if run["word_base"] is not None and run["done"] % 4 == 0:
                    self.lanes[parser.job[2]].append((now + LANE_DELAY, run["word_base"] + run["done"] // 4 - 1))
                if run["done"] == run["codes"]:
                    parser.run = None
                    parser.ops.popleft()

    def finish_job(self, parser):
        kind = parser.job[0]
        if kind == "index":
            _, part, row = parser.job
            row["indexed"][part] += 1
            self.index_running[part] = False
        else:
            _, level, part, row, entry = parser.job
            self.part_decoding[part] = False
            self.settle[id(entry)] = (self.now + SETTLE, entry)
        parser.ops.popleft()
        parser.job = None
        self.last_progress = self.now

    # synthesis side -------------------------------------------------------

    def start_picture_synthesis(self, picture):
        self.synth_picture = picture
        for level in self.levels:
            for part in (0, 1):
                self.next_row[level, part] = 0
                self.held[level, part] = []
                self.fill_slot[level, part] = 0
        self.request_queue.clear()
        bursts = job_bursts(self.wavelet, self.depth, self.height, self.loads_ahead) if self.pace == "jobs" else \
            line_bursts(self.wavelet, self.depth, self.height)
        beats = 0
        for level, band_row in bursts:
            for component in (Y, CB, CR) if self.pace == "jobs" else (CB, CR, Y):
                self.request_queue.append((component, level, band_row, 0))
                columns = 32 >> scale_of(self.depth, level)
                if component == Y:
                    beats += columns * self.slices
                else:
                    beats += columns * self.part_slices(level, 1) // 2
        # paced by lines, the back end spends its window samples a line, at one a cycle, spread over its beats
        self.beat_cost = self.height * self.window_samples / beats
        self.beats_taken = 0
        self.backend_free = max(self.backend_free, float(self.now))
        self.picture_start = None
        self.row_starts = []

    def reader_step(self):
        now = self.now
        if self.request is None and self.request_queue:
            self.request = self.request_queue.popleft()
            component, level, band_row, _ = self.request
            if level == 0 and component == Y:
                self.row_starts.append(now)
        if self.request is None:
            return
        component, level, band_row, line = self.request
        part = 0 if component == Y else 1
        if self.reader is None:
            held = self.held[level, part]
            if not held or held[0]["state"] != "ready" or held[0]["row"] != band_row:
                self.note_stall()
                return
            # the partitions synthesize in lockstep, so every one must hold the slice row
            key = (self.synth_picture, band_row // self.band_rows_per_slice(level))
            if any(key not in self.other_complete[p] for p in range(PARTITIONS)
                   if p != self.stripe and 15 * p < self.slices_x):
                self.note_stall()
                return
            groups = self.row_words(level, part)
            words = 1 if level == 0 else 3
            beats = 4 if part == 0 else 2
            self.reader = dict(groups=groups, words=words, beats=beats, fetch=0, issued=0, buffers=[],
                               emitted=0, beat=0, slot=held[0]["slot"])
        reader = self.reader
        if self.backend_ready(level):
            if reader["buffers"] and reader["buffers"][0] <= now:
                self.take_beat(line)
                reader["beat"] += 1
                if reader["beat"] == reader["beats"]:
                    reader["beat"] = 0
                    reader["buffers"].pop(0)
                    reader["emitted"] += 1
                    if reader["emitted"] == reader["groups"]:
                        self.finish_burst(component, level, part)
                        return
            else:
                self.note_stall()
        if reader["fetch"] < reader["groups"] and (reader["issued"] or len(reader["buffers"]) < 2):
            base = self.map.level_base(self.depth, level, part, self.slices, reader["slot"])
            address = base + reader["fetch"] + reader["issued"] * reader["groups"]
            self.arbiter.request((2, 0), address, ("reader", 0))

    def backend_ready(self, level):
        if self.pace == "line":
            return self.now >= self.backend_free
        while self.consuming and self.consuming[0] <= self.now:
            self.consuming.popleft()
        return len(self.consuming) < BEAT_QUEUE

    def take_beat(self, line):
        if self.picture_start is None:
            self.picture_start = self.now
        self.beats_taken += 1
        self.last_progress = self.now
        if self.pace == "jobs":
            # a residual load takes a beat a cycle, a pass two beats every four cycles
            cost = 1.0 if self.request[1] == 0 else 2.0
            self.last_consume = max(self.last_consume, float(self.now)) + cost
            self.consuming.append(self.last_consume)
            return
        # a beat that comes less than a cycle late has lost nothing but the rounding to whole cycles
        late = self.now - self.backend_free
        self.backend_free = (self.backend_free if late < 1 else float(self.now)) + self.beat_cost
        lines_done = int(self.beats_taken * self.beat_cost / self.window_samples)
        while len(self.line_times) < self.line_base + lines_done:
            self.line_times.append(self.backend_free)

    def note_stall(self):
        idle = self.now >= self.backend_free if self.pace == "line" else self.now >= self.last_consume
        if idle and not self.done and not self.flushing:
            self.wait_reasons[self.wait_reason()] += 1
    
    def finish_burst(self, component, level, part):
        self.reader = None
        self.request = None
        self.last_progress = self.now
        entry = self.held[level, part][0]
        entry["served"].add(component)
        if part == 0 or len(entry["served"]) == 2:
            self.held[level, part].pop(0)
        if not self.request_queue:
            self.picture_times.append((self.picture_start, max(self.last_consume, float(self.now))))
            self.line_base += self.height
            while len(self.line_times) < self.line_base:
                self.line_times.append(self.backend_free)
            self.finish_picture()

    def synthesis_step(self):
        if self.request is None and not self.request_queue and not self.flushing and not self.done:
            self.note_stall()

    def wait_reason(self):
        if self.request is None:
            return "queue"
        component, level, band_row, _ = self.request
        part = 0 if component == Y else 1
        if self.reader is not None:
            return "reader"
        key = (self.synth_picture, band_row // self.band_rows_per_slice(level))
        if any(key not in self.other_complete[p] for p in range(PARTITIONS)
               if p != self.stripe and 15 * p < self.slices_x):
            return "stream"
        row = self.find_row(*key)
        if row is None or not row["complete"]:
            return "stream"
        held = self.held[level, part]
        if held and held[0]["state"] == "ready":
            return "stale"
        if held:
            if self.decode_pending[level, part] is not None:
                return "parser wait"
            return "decoding"
        if row["indexed"][part] < len(row["records"]):
            return "index"
        return "buffer full"

    def finish_picture(self):
        self.flushing = True
        for level in self.levels:
            for part in (0, 1):
                self.held[level, part] = [entry for entry in self.held[level, part] if entry["state"] == "busy"]
        if self.synth_picture + 1 >= self.pictures:
            self.done = True

    def buffers_step(self):
        for key, (until, entry) in list(self.settle.items()):
            if self.now >= until:
                del self.settle[key]
                entry["state"] = "ready"
                if self.flushing:
                    for held in self.held.values():
                        if entry in held:
                            held.remove(entry)
        while self.rows and self.rows[0]["complete"] and not self.index_busy(self.rows[0]) \
                and self.row_finished(self.rows[0]):
            self.release_head()
        if self.flushing:
            busy = any(entry["state"] == "busy" for held in self.held.values() for entry in held) or self.settle
            while self.rows and self.rows[0]["picture"] == self.synth_picture and self.rows[0]["complete"] \
                    and not self.index_busy(self.rows[0]):
                self.release_head()
            if not busy and not (self.rows and self.rows[0]["picture"] == self.synth_picture):
                self.flushing = False
                if not self.done:
                    self.start_picture_synthesis(self.synth_picture + 1)

    def index_busy(self, row):
        for parser in self.parsers:
            if parser.job is not None and parser.job[0] == "index" and parser.job[2] is row:
                return True
        return row["indexed"][0] < len(row["records"]) or row["indexed"][1] < len(row["records"])

    def input_step(self, granted):
        if self.input_words:
            address, header = self.input_words[0]
            if ("input", 0) in granted:
                self.input_words.popleft()
                if header is not None:
                    self.rows[-1]["written"] += 1
                if header is not None and header[1]:
                    self.rows[-1]["complete"] = True
                    for row in self.rows:
                        if not row["complete"]:
                            self.errors.append("rows completed out of order")

    def lane_requests(self):
        """One dequantizer lane a part, since the decodes of a part run one at a time."""
        for part in (0, 1):
            if self.lane_pending[part] is not None:
                self.arbiter.request((0, part), self.lane_pending[part], ("lane", part), True)

    def lane_step(self, granted):
        for part in (0, 1):
            if ("lane", part) in granted:
                self.lane_pending[part] = None
            while self.lanes[part] and self.lanes[part][0][0] <= self.now:
                _, address = self.lanes[part].popleft()
                if self.lane_pending[part] is not None:
                    self.overwrites += 1
                self.lane_pending[part] = address

    def input_request(self):
        if self.input_words:
            self.arbiter.request((1, 0), self.map.physical(self.input_words[0][0]), ("input", 0), True)

    # main loop -------------------------------------------------------------

    def run(self):
        while not self.done:
            self.now += 1
            self.stream_step()
            self.launch_step()
            self.dispatch_step()
            self.input_request()
            self.lane_requests()
            for parser in self.parsers:
                self.parser_requests(parser)
            self.reader_step()
            granted = self.arbiter.resolve(self.map)
            self.input_step(granted)
            self.lane_step(granted)
            self.reader_grant(granted)
            for parser in self.parsers:
                self.parser_step(parser, granted)
            self.buffers_step()
            self.synthesis_step()
            if self.now - self.last_progress > STALL_LIMIT:
                self.deadlock = True
                break
        return self

    def reader_grant(self, granted):
        if self.reader is not None and ("reader", 0) in granted:
            reader = self.reader
            reader["issued"] += 1
            if reader["issued"] == reader["words"]:
                reader["buffers"].append(self.now + READ_LATENCY)
                reader["issued"] = 0
                reader["fetch"] += 1


def simulate(wavelet, depth, stripe, paced, parsers, macros, double, pictures, height, width):
    return Model(wavelet, depth, stripe, paced, parsers, macros, double, pictures, height, width).run()


def summary(model):
    """Mean cycles a line, and the share of the picture's cycles that the back end waits on the store."""
    if model.pace == "jobs":
        # from the first residual row of slice row 4 to that of the fourth last, at the back end's pace
        starts = model.row_starts
        first, last = 4 * len(starts) // model.rows_y, (model.rows_y - 4) * len(starts) // model.rows_y
        if model.picture_times and last > first:
            mean = (starts[last] - starts[first]) / (model.height * (last - first) / len(starts))
        else:
            mean = math.inf
        own = sum(count for reason, count in model.wait_reasons.items() if reason != "stream")
        return mean, own / (model.height * model.window_samples)
    # paced by lines, from the first line of slice row 4 on
    lines = model.line_times
    first = min(32, len(lines) - 1)
    mean = (lines[-1] - lines[first]) / (len(lines) - 1 - first) if len(lines) - 1 > first else math.inf
    own = sum(count for reason, count in model.wait_reasons.items() if reason != "stream")
    return mean, own / (model.height * model.window_samples)


def check(model, paced):
    """Reasons for a failed run, empty when it passes."""
    faults = list(model.errors)
    if model.deadlock:
        faults.append("deadlock at cycle %d" % model.now)
    if model.peak_ring > model.map.ring:
        faults.append("ring overflow")
    counts = model.map.ring_words_in_macros(0, model.map.ring)
    for macro, peak in enumerate(model.peak_macro):
        if peak > counts[macro]:
            faults.append("u_coef%d overflow" % macro)
    overwrites = model.overwrites
    if overwrites:
        faults.append("%d decoded words overwritten in a lane" % overwrites)
    if model.arbiter.busiest > 1:
        faults.append("two accesses to one macro in a cycle")
    mean, own = summary(model)
    if not paced:
        if mean > model.window_samples:
            faults.append("line time %.0f above %d" % (mean, model.window_samples))
    elif mean > 1.01 * PACED_ROW_CYCLES / 8:
        faults.append("line time %.0f behind the paced stream" % mean)
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--parsers", type=int, default=3)
    parser.add_argument("--macros", type=int, choices=(4, 5, 6, 7, 8), default=6)
    parser.add_argument("--single", action="store_true", help="one finest band row buffer a part")
    parser.add_argument("--pictures", type=int, default=1)
    parser.add_argument("--height", type=int, default=1080)
    parser.add_argument("--width", type=int, default=1920)
    parser.add_argument("--wavelet", type=int, choices=(0, 1), default=None)
    parser.add_argument("--depth", type=int, choices=(1, 2, 3), default=None)
    parser.add_argument("--stripe", type=int, choices=(0, 1), default=None)
    parser.add_argument("--rate", choices=("full", "paced"), default=None)
    parser.add_argument("--ring-limit", type=int, default=None, help="admit slices into fewer ring words")
    parser.add_argument("--grant-all", action="store_true", help="grant every request, which the port check must fail")
    parser.add_argument("--pace", choices=("jobs", "line"), default="jobs",
                        help="back end in its job order at its own rates, or at one sample a cycle by lines")
    parser.add_argument("--loads-ahead", type=int, default=None,
                        help="residual rows the back end loads ahead of level 1, two and none at depth 3 if not given")
    args = parser.parse_args()

    wavelets = [args.wavelet] if args.wavelet is not None else [vc2.LEGALL_5_3, vc2.DESLAURIERS_DUBUC_9_7]
    depths = [args.depth] if args.depth else [1, 2, 3]
    stripes = [args.stripe] if args.stripe is not None else [0, 1]
    rates = [args.rate] if args.rate else ["full", "paced"]
    store_map = Map(args.macros, not args.single)
    print("map: %d macros, ring %d words, band row regions %d words, parsers %d"
          % (args.macros, store_map.ring, store_map.decoded, args.parsers))
    print("%-22s %5s %6s %5s %9s %10s %-32s %-42s %8s %6s %-18s %s" % (
        "wavelet", "depth", "stripe", "rate", "cycles", "ring peak", "peak words u_coef0..", "busy % u_coef0.., most a cycle",
        "line", "stall", "parsers busy", "result"))
    failed = False
    for wavelet in wavelets:
        for depth in depths:
            for stripe in stripes:
                for rate in rates:
                    paced = rate == "paced"
                    model = Model(wavelet, depth, stripe, paced, args.parsers, args.macros, not args.single,
                                  args.pictures, args.height, args.width, args.pace, args.loads_ahead)
                    if args.ring_limit:
                        model.ring_limit = min(args.ring_limit, model.map.ring)
                    model.arbiter.grant_all = args.grant_all
                    model.run()
                    mean, own = summary(model)
                    peaks = [peak + sum(store_map.sizes[region] for (region, _), (macro, _) in
                                        store_map.regions.items() if macro == index)
                             for index, peak in enumerate(model.peak_macro)]
                    faults = check(model, paced)
                    failed = failed or bool(faults)
                    busy = "/".join("%.0f" % (100 * parser.busy_cycles / model.now) for parser in model.parsers)
                    print("%-22s %5d %6d %5s %9d %10d %-32s %-42s %8.0f %5.1f%% %-18s %s" % (
                        NAMES[wavelet], depth, stripe, rate, model.now, model.peak_ring,
                        ",".join(str(peak) for peak in peaks), ",".join("%.0f" % (100 * count / model.now) for count in model.arbiter.accesses)
                        + " / %d" % model.arbiter.busiest,
                        mean, 100 * own, busy, "; ".join(faults) if faults else "pass"), flush=True)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
