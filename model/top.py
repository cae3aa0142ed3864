from dataclasses import dataclass, field

import numpy as np

from .config import (CONFIG, MALFORMED, PIXEL, PIXELS_PER_CLOCK, REG_IRQ, SOF, STRIPES, FrameConfig,
                     config_writes)
from .frontend import stripe_edges
from .merge import merge_frame
from .tracker import track_frame


@dataclass
class Frame:
    config: FrameConfig
    rows: list = field(default_factory=list)
    row: list = field(default_factory=list)
    short: bool = False
    windows: list = None
    edges: list = None
    trackers: list = None
    merge: object = None
    output: list = None

    @property
    def complete_rows(self):
        return len(self.rows)


def stripe_pixels(tdata, stripe):
    return [(tdata >> (8 * (PIXELS_PER_CLOCK * stripe + k))) & 0xFF for k in range(PIXELS_PER_CLOCK)]


def windows_of(frame):
    """Received columns of every stripe, as arrays [complete rows, N]."""
    n = frame.config.columns
    windows = []
    for s in range(STRIPES):
        window = np.zeros((len(frame.rows), n), dtype=np.int32)
        for y, beats in enumerate(frame.rows):
            window[y] = [p for tdata in beats for p in stripe_pixels(tdata, s)]
        windows.append(window)
    return windows


def process_frame(frame):
    config = frame.config
    frame.windows = windows_of(frame)
    frame.edges = []
    frame.trackers = []
    for s in range(STRIPES):
        if frame.complete_rows:
            edges, bins = stripe_edges(frame.windows[s], config, s)
        else:
            edges = np.zeros((0, config.owned), dtype=bool)
            bins = np.zeros((0, config.owned), dtype=np.int32)
        frame.edges.append((edges, bins))
        frame.trackers.append(track_frame(edges, bins, config, s, frame.complete_rows, frame.short))
    streams = [[beat for record in t.records for beat in record] for t in frame.trackers]
    frame.output, frame.merge = merge_frame(streams, config, frame.short)
    return frame


class Block:
    """lsd_top at the level of accepted beats: beats in, segment records and status out."""

    def __init__(self):
        self.shadow = FrameConfig()
        self.irq_enable = 3
        self.irq = 0
        self.table_overflows = 0
        self.store_overflows = 0
        self.dropped = 0
        self.errors = 0
        self.last_tag = 0
        self.frame = None
        self.frames = []
        self.output = []

    # status

    def error_event(self):
        if self.irq_enable & 2:
            self.irq |= 2

    def count_error(self, n=1):
        self.errors = min(15, self.errors + n)
        if n:
            self.error_event()

    @property
    def busy(self):
        return self.frame is not None

    @property
    def status(self):
        return (int(self.busy) | self.last_tag << 8 | self.table_overflows << 16 | self.store_overflows << 20
                | self.dropped << 24 | self.errors << 28)

    # beats

    def beat(self, tdata, tuser, tlast):
        if tuser == MALFORMED:
            self.count_error()
            return
        if tuser == CONFIG:
            for address, data in config_writes(tdata):
                if address == REG_IRQ:
                    self.irq_enable = data & 3
                    self.irq &= ~((data >> 8) & 3)
                    if data >> 16 & 1:
                        self.table_overflows = self.store_overflows = self.dropped = self.errors = 0
                else:
                    self.shadow = self.shadow.with_write(address, data)
            return
        if tuser == SOF:
            if self.frame is not None:
                self.frame.short = True
                self.count_error()
                self.end_frame()
            self.frame = Frame(self.shadow)
        elif self.frame is None:
            self.count_error()
            return

        frame = self.frame
        frame.row.append(tdata)
        last_beat = len(frame.row) == frame.config.beats_per_row
        if bool(tlast) != last_beat:
            self.count_error()
        if last_beat:
            frame.rows.append(frame.row)
            frame.row = []
            if frame.complete_rows == frame.config.height:
                self.end_frame()

    def end_frame(self):
        frame = process_frame(self.frame)
        self.frame = None
        self.frames.append(frame)
        words = [segment.encode() for segment in frame.output]
        self.output.extend((word, int(i == len(words) - 1)) for i, word in enumerate(words))

        self.table_overflows = min(15, self.table_overflows + frame.merge.table_overflows)
        self.store_overflows = min(15, self.store_overflows + frame.merge.store_overflows)
        if frame.merge.table_overflows or frame.merge.store_overflows:
            self.error_event()
        self.last_tag = frame.config.tag
        if self.irq_enable & 1:
            self.irq |= 1


def run(beats):
    """Run a list of (tdata, tuser, tlast) beats; returns the block after the last one."""
    block = Block()
    for tdata, tuser, tlast in beats:
        block.beat(tdata, tuser, tlast)
    return block
