from collections import deque
from dataclasses import dataclass

import numpy as np

from .closure import closure_test, endpoints
from .config import COUNT_MAX, ENTRIES
from .records import (Contact, Piece, end_record, fragment_record, merge_record, row_record,
                      segment_record)

SX_BITS, SY_BITS, SXX_BITS, SXY_BITS, SYY_BITS = 24, 26, 34, 36, 38


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def circular_difference(a, b):
    return min((a - b) % 16, (b - a) % 16)


@dataclass
class Entry:
    xmin: int
    xmax: int
    ymin: int
    ymax: int
    count: int
    bin: int
    touch: int
    sx: int
    sy: int
    sxx: int
    sxy: int
    syy: int

    @classmethod
    def open(cls, i, y, bin_, touch):
        return cls(i, i, y, y, 1, bin_, touch, i, y, i * i, i * y, y * y)

    def add_pixel(self, i, y, touch):
        self.xmin = min(self.xmin, i)
        self.xmax = max(self.xmax, i)
        self.ymin = min(self.ymin, y)
        self.ymax = max(self.ymax, y)
        self.count = min(COUNT_MAX, self.count + 1)
        self.touch |= touch
        self.sx = wrap(self.sx + i, SX_BITS)
        self.sy = wrap(self.sy + y, SY_BITS)
        self.sxx = wrap(self.sxx + i * i, SXX_BITS)
        self.sxy = wrap(self.sxy + i * y, SXY_BITS)
        self.syy = wrap(self.syy + y * y, SYY_BITS)

    def absorb(self, other):
        self.xmin = min(self.xmin, other.xmin)
        self.xmax = max(self.xmax, other.xmax)
        self.ymin = min(self.ymin, other.ymin)
        self.ymax = max(self.ymax, other.ymax)
        self.count = min(COUNT_MAX, self.count + other.count)
        self.touch |= other.touch
        self.sx = wrap(self.sx + other.sx, SX_BITS)
        self.sy = wrap(self.sy + other.sy, SY_BITS)
        self.sxx = wrap(self.sxx + other.sxx, SXX_BITS)
        self.sxy = wrap(self.sxy + other.sxy, SXY_BITS)
        self.syy = wrap(self.syy + other.syy, SYY_BITS)


@dataclass(frozen=True)
class Label:
    entry: int
    bin: int


class Tracker:
    """Segment tracker of one stripe for one frame."""

    def __init__(self, config, stripe):
        self.config = config
        self.stripe = stripe
        self.width = config.owned
        self.free = deque(range(ENTRIES))
        self.alias = list(range(ENTRIES))
        self.open = {}
        self.previous = [None] * self.width
        self.closed_before = []
        self.absorbed_before = []
        self.absorbed = []
        self.extended = set()
        self.overflow = False
        self.records = []
        self.events = []
        self.closed = []
        self.row_number = 0

    def touch_bits(self, i):
        return (1 if i == 0 else 0) | (2 if i == self.width - 1 else 0)

    def resolve(self, label):
        return self.alias[label.entry]

    def candidates(self, i, bin_, current):
        neighbours = [current[i - 1] if i > 0 else None,
                      self.previous[i],
                      self.previous[i - 1] if i > 0 else None,
                      self.previous[i + 1] if i < self.width - 1 else None]
        found = []
        for label in neighbours:
            if label is None or circular_difference(bin_, label.bin) > self.config.tolerance:
                continue
            entry = self.resolve(label)
            if entry != label.entry:
                self.events.append(("redirect", self.row_number, i, label.entry, entry))
            if entry not in found:
                found.append(entry)
        return found

    def merge(self, y, first, second):
        a = self.open[first]
        b = self.open[second]
        # an entry opened in an earlier row survives one opened in this row, else the lower number
        a_new = a.ymin == y
        b_new = b.ymin == y
        if (b_new, second) < (a_new, first):
            first, second = second, first
            a, b = b, a
        survivor, absorbed = first, second
        a.absorb(b)
        del self.open[absorbed]
        self.extended.discard(absorbed)
        for e in range(ENTRIES):
            if self.alias[e] == absorbed:
                self.alias[e] = survivor
        self.absorbed.append(absorbed)
        self.events.append(("merge", y, absorbed, survivor))
        if b.touch:
            self.records.append(merge_record(y, absorbed, survivor))
        return survivor

    def pixel(self, i, y, bin_, current):
        found = self.candidates(i, bin_, current)
        touch = self.touch_bits(i)
        if not found:
            if not self.free:
                self.overflow = True
                self.events.append(("untracked", y, i))
                return None
            entry = self.free.popleft()
            self.open[entry] = Entry.open(i, y, bin_, touch)
            self.events.append(("open", y, i, entry))
        else:
            entry = found[0]
            if len(found) > 1:
                entry = self.merge(y, found[0], found[1])
            self.open[entry].add_pixel(i, y, touch)
        self.extended.add(entry)
        return Label(entry, bin_)

    def log_pair(self, y, i, start):
        merges = tuple(e[2:] for e in self.events[start:] if e[0] == "merge")
        if merges:
            self.events.append(("pair", y, i, merges))

    def close_record(self, y, entry_number, entry):
        self.closed.append((y, entry_number, entry))
        if entry.touch:
            piece = Piece(entry_number, entry.xmin, entry.xmax, entry.ymin, entry.ymax, entry.count, entry.bin,
                          entry.sx, entry.sy, entry.sxx, entry.sxy, entry.syy)
            return fragment_record(y, piece)
        result = closure_test(entry.count, entry.sx, entry.sy, entry.sxx, entry.sxy, entry.syy, self.config)
        self.events.append(("close", y, entry_number, result.passed))
        if not result.passed:
            return None
        offset = self.stripe * self.width
        (x0, y0), (x1, y1) = endpoints(entry.xmin + offset, entry.xmax + offset, entry.ymin, entry.ymax,
                                       result.cxy)
        return segment_record(y, x0, y0, x1, y1, entry.count, entry.bin)

    def row(self, y, edges, bins, last):
        """Track row y from its edge flags and bins over the owned columns."""
        current = [None] * self.width
        self.row_number = y
        self.absorbed = []
        self.extended = set()
        for i in range(self.width):
            if i % 2 == 0:
                pair_start = len(self.events)
            if edges[i]:
                current[i] = self.pixel(i, y, int(bins[i]), current)
            if i % 2:
                self.log_pair(y, i - 1, pair_start)

        # releases of the previous row
        released = sorted(self.closed_before + self.absorbed_before)
        self.events.append(("release", y, len(self.free), tuple(released)))
        for entry in released:
            self.free.append(entry)
            self.alias[entry] = entry

        closing = sorted(self.open) if last else sorted(e for e in self.open if e not in self.extended)

        def contact(label):
            return Contact(True, label.bin, self.resolve(label)) if label else Contact()

        self.records.append(row_record(y, contact(current[0]), contact(current[self.width - 1])))
        for entry_number in closing:
            record = self.close_record(y, entry_number, self.open.pop(entry_number))
            if record:
                self.records.append(record)
        self.closed_before = closing
        self.absorbed_before = self.absorbed
        self.previous = current


def track_frame(edges, bins, config, stripe, rows, short):
    """Record stream of one stripe for one frame; rows is the number of complete rows received."""
    tracker = Tracker(config, stripe)
    final_row = max(rows - 4, 0)
    for y in range(final_row):
        tracker.row(y, edges[y], bins[y], False)
        tracker.records.append(end_record(y, tracker.overflow, False, False))
    empty = np.zeros(tracker.width, dtype=np.int32)
    tracker.row(final_row, empty, empty, True)
    tracker.records.append(end_record(final_row, tracker.overflow, short, True))
    return tracker
