import numpy as np

from .config import (CONFIG, PIXEL, PIXELS_PER_CLOCK, SOF, STRIPES, config_tdata, irq_write,
                     register_writes)

MASK32 = 0xFFFFFFFF


def mix(*values):
    """Fixed integer hash of a few integers, 32 bits."""
    h = 0x9E3779B9
    for v in values:
        h = (h ^ (v & MASK32)) * 0x85EBCA6B & MASK32
        h ^= h >> 13
        h = h * 0xC2B2AE35 & MASK32
        h ^= h >> 16
    return h


def padding(x, y, seed):
    return mix(seed, x, y) & 0xFF


def window_of(image, config, stripe, seed=1):
    """Columns that stripe receives, with outside-frame columns filled by the fetcher's arbitrary values."""
    rows = image.shape[0]
    n = config.columns
    window = np.zeros((rows, n), dtype=np.int64)
    for c in range(n):
        x = stripe * config.owned + c - 4
        if 0 <= x < config.width and x < image.shape[1]:
            window[:, c] = image[:, x]
        else:
            window[:, c] = [padding(x, y, seed) for y in range(rows)]
    return window


def frame_beats(image, config, seed=1, rows=None, windows=None):
    """Pixel beats (tdata, tuser, tlast) of one frame; rows cuts the frame short."""
    if windows is None:
        windows = [window_of(image, config, s, seed) for s in range(STRIPES)]
    rows = image.shape[0] if rows is None else rows
    per_row = config.beats_per_row
    beats = []
    for y in range(rows):
        for j in range(per_row):
            tdata = 0
            for s in range(STRIPES):
                for k in range(PIXELS_PER_CLOCK):
                    tdata |= int(windows[s][y, PIXELS_PER_CLOCK * j + k]) << (8 * (PIXELS_PER_CLOCK * s + k))
            # bits 159:96 are ignored, so they carry a hash
            tdata |= (mix(seed, y, j, 7) | mix(seed, y, j, 8) << 32) << 96
            tuser = SOF if y == 0 and j == 0 else PIXEL
            beats.append((tdata, tuser, int(j == per_row - 1)))
    return beats


def config_beats(writes):
    return [(config_tdata(writes[i:i + 4]), CONFIG, 0) for i in range(0, len(writes), 4)]


def setup_beats(config, irq=True):
    writes = register_writes(config)
    if irq:
        writes = [irq_write(enable=3, clear=3, count_clear=1)] + writes
    return config_beats(writes)
