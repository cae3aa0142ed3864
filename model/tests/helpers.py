import numpy as np

from model.config import STRIPES, FrameConfig
from model.merge import merge_frame
from model.records import decode, split_records
from model.tracker import track_frame


def edge_map(rows, width, pixels, bin_=4):
    """Edge flags and bins from a list of (i, y) or (i, y, bin)."""
    edges = np.zeros((rows, width), dtype=bool)
    bins = np.zeros((rows, width), dtype=np.int32)
    for p in pixels:
        i, y = p[0], p[1]
        edges[y, i] = True
        bins[y, i] = p[2] if len(p) > 2 else bin_
    return edges, bins


def track(pixels, width=64, rows=40, config=None, stripe=0, short=False):
    config = config or FrameConfig(owned=width, height=rows, width=STRIPES * width)
    edges, bins = edge_map(rows, width, pixels)
    return track_frame(edges, bins, config, stripe, rows, short)


def decoded(tracker):
    return [decode(r) for r in tracker.records]


def of_kind(tracker, kind):
    return [r for r in decoded(tracker) if r["kind"] == kind]


def frame_output(stripe_pixels, width, rows, config=None):
    """Output records of a frame given each stripe's edge pixels in stripe coordinates."""
    config = config or FrameConfig(owned=width, height=rows, width=STRIPES * width)
    trackers = []
    for s in range(STRIPES):
        edges, bins = edge_map(rows, width, stripe_pixels.get(s, []))
        trackers.append(track_frame(edges, bins, config, s, rows, False))
    streams = [[beat for record in t.records for beat in record] for t in trackers]
    output, merge = merge_frame(streams, config, False)
    return output, merge, trackers


def track_until(pixels, last_row, width=64, rows=40, config=None, stripe=0):
    """A tracker stopped after row last_row, with the frame still open."""
    from model.tracker import Tracker
    config = config or FrameConfig(owned=width, height=rows, width=STRIPES * width)
    edges, bins = edge_map(rows, width, pixels)
    tracker = Tracker(config, stripe)
    for y in range(last_row + 1):
        tracker.row(y, edges[y], bins[y], False)
    return tracker
