import argparse
import sys
from collections import Counter
from pathlib import Path

import numpy as np

from . import draw
from .apron import check_frame
from .frontend import orientation, smooth, sobel
from .casefiles import write_case
from .config import (CONFIG, ENTRIES, MALFORMED, PIXEL, REG_CLOSE, REG_FLOOR, REG_FRAME, REG_GEOMETRY, REG_LENGTH,
                     REG_THRESH, SOF, FrameConfig, config_tdata, irq_write, register_writes)
from .stimulus import config_beats, frame_beats, mix, setup_beats
from .patterns import double_merges, summary
from .records import FRAGMENT, ROW
from .top import run

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
BEAT_AND_RECORD_LIMIT = 60000
CASES = {}
CHECKS = {}


def case(function):
    CASES[function.__name__] = function
    return function


def check(name):
    def register(function):
        CHECKS[name] = function
        return function
    return register


class Random:
    """Reproducible draws from the fixed integer hash."""

    def __init__(self, seed):
        self.seed = seed
        self.count = 0

    def next(self):
        self.count += 1
        return mix(self.seed, self.count)

    def integers(self, low, high):
        return low + self.next() % (high - low)

    def uniform(self, low, high):
        return low + (high - low) * self.next() / 2 ** 32

    def choice(self, values):
        return values[self.next() % len(values)]


class Stream:
    def __init__(self, config):
        self.beats = setup_beats(config)

    def configure(self, config):
        self.beats += setup_beats(config, irq=False)

    def frame(self, image, config, rows=None, seed=1):
        self.beats += frame_beats(image, config, seed=seed, rows=rows)


def scene(config, rows, seed):
    """Lines at many angles over a textured background, across the whole frame width."""
    width = config.width
    image = draw.canvas(rows, width, level=90, seed=seed, amplitude=2)
    rng = Random(seed)
    for _ in range(width // 60):
        x0 = int(rng.integers(0, width))
        y0 = int(rng.integers(-rows, 2 * rows))
        angle = float(rng.uniform(0, np.pi))
        length = float(rng.uniform(20, 300))
        x1 = x0 + length * np.cos(angle)
        y1 = y0 + length * np.sin(angle)
        draw.stroke(image, x0, y0, x1, y1, rng.choice([-50, -35, 40, 60]), width=float(rng.uniform(1.5, 4)))
    # rough patches give short segments and open many entries
    for _ in range(width // 400):
        x0 = int(rng.integers(0, width - 60))
        patch = draw.texture(rows, 60, seed + 17, 24)
        image[:, x0:x0 + 60] += patch
    return draw.clip8(image)


@case
def workload():
    config = FrameConfig(owned=682, width=4092, height=40, tag=0x31)
    stream = Stream(config)
    stream.frame(scene(config, 40, 11), config)
    second = FrameConfig(owned=682, width=4092, height=40, tag=0x32)
    stream.configure(second)
    stream.frame(scene(second, 40, 12), second, seed=2)
    return stream.beats, """
Two frames of a scene of lines at many angles over a textured background at full width (W = 682,
FW = 4,092), 40 rows each, tags 0x31 and 0x32. Used for the throughput figures with pix_tvalid held high.
"""


@case
def r4_r5():
    w = 232
    config = FrameConfig(owned=w, width=6 * w, height=120, tag=0x45)
    image = draw.canvas(120, 6 * w, level=90, seed=45, amplitude=1)

    # the line from (10, 101) to (209, 100) as the top of a band, and its mirror x' = 2W + 9 - x in stripe 1
    left = draw.canvas(120, w, level=90, seed=46, amplitude=1)
    for x in range(10, 210):
        top = 102 if x < 110 else 101
        left[top - 1, x] += 30
        left[top:top + 8, x] += 60
        left[top + 8, x] += 30
    image[:, :w] = left
    image[:, w + 10:2 * w + 10] = left[:, ::-1]

    # a weak run across boundary 1 whose strong pixel is stripe 1's last owned column
    centre = 2 * w - 2
    image[39, centre - 30:centre + 30] += 10
    image[40:46, centre - 30:centre + 30] += 20
    image[46, centre - 30:centre + 30] += 10
    image[39, centre] += 15
    image[40:46, centre] += 30
    image[46, centre] += 15

    stream = Stream(config)
    stream.frame(draw.clip8(image), config)

    # the length and count tests at their thresholds, with LMIN and NMIN new in each frame
    for k, (lmin, nmin) in enumerate(LENGTH_LIMITS):
        limits = FrameConfig(owned=64, width=384, height=44, tag=0x46 + k, lmin=lmin, nmin=nmin)
        stream.configure(limits)
        stream.frame(threshold_bars(limits, 90 + k), limits, seed=k + 2)
    return stream.beats, """
The line from (10, 101) to (209, 100) in stripe 0, drawn as the top edge of a band, and its mirror
image x' = 473 - x in stripe 1 (W = 232). Each gives one segment record; the endpoints are mirrored
((10, 101)-(209, 100) against (264, 100)-(463, 101), less the column the smoothing trims at each end).
The counts differ by one pixel at the step, because NMS groups the odd bins unevenly (bin 3 compares
diagonally, its mirror bin 5 vertically). A weak horizontal run crosses boundary 1 at row 39 with a
strong pixel at stripe 1's last owned column, so stripe 2's first owned column is an edge only through
its apron (single-pass hysteresis).

Four more frames (W = 64, H = 44) test the length at its threshold. Bars four rows high have top and
bottom edges of one row each, LMIN - 1, LMIN, LMIN + 1 and LMIN + 2 pixels long, in every stripe; a
row of n pixels passes the length test only from n = LMIN + 1. LMIN is 12, 21, 42 and 51, so that the
counts at the threshold set and clear every bit from 0 to 5, and NMIN is 8, LMIN, 8 and LMIN - 1. A bar
across each boundary gives two pieces of LMIN or LMIN + 1 pixels together, tested at the top.
"""


LENGTH_LIMITS = ((12, 8), (21, 21), (42, 8), (51, 50))


def bar(image, x0, y0, length, delta):
    """A bar four rows high: its top and bottom edges are single rows of length - 2 pixels."""
    image[y0, x0:x0 + length] += delta // 2
    image[y0 + 1:y0 + 3, x0:x0 + length] += delta
    image[y0 + 3, x0:x0 + length] += delta // 2


def threshold_bars(config, seed):
    w = config.owned
    lmin = config.lmin
    image = draw.canvas(config.height, config.width, level=90, seed=seed, amplitude=0)
    for s in range(6):
        for k, count in enumerate((lmin - 1, lmin, lmin + 1, lmin + 2)):
            bar(image, s * w + 4 + (k + s) % 3, 5 + 7 * k, count + 2, 60 if (k + s) % 2 else -50)
    for b in range(5):
        count = lmin + b % 2
        left = count // 2 + b % 3 - 1
        bar(image, (b + 1) * w - left - 1, 33, count + 2, 60)
    return draw.clip8(image)


def v_valley(image, boundary, row, bottom_x, top_row, right_end, delta):
    """A bright region below a V-shaped edge: the left arm crosses the boundary column at row."""
    slope = 1 / 8
    bottom_row = row + (bottom_x - boundary) * slope
    right_top_x = bottom_x + (bottom_row - top_row) / slope

    def top_of(xs):
        left_arm = row + (xs - boundary) * slope
        right_arm = bottom_row - (xs - bottom_x) * slope
        edge = np.where(xs <= bottom_x, left_arm, np.maximum(right_arm, top_row))
        return np.maximum(edge, 5.0)

    def inside(xs, ys):
        cover = np.clip(ys - top_of(xs) + 0.5, 0.0, 1.0) * np.clip(top_of(xs) + 10 - ys + 0.5, 0.0, 1.0)
        return cover * (xs >= boundary - 60) * (xs <= right_end)

    draw.region(image, inside, delta)
    return right_top_x


@case
def r2_alias():
    w = 128
    config = FrameConfig(owned=w, width=6 * w, height=64, tag=0x22)
    image = draw.canvas(64, 6 * w, level=90, seed=22, amplitude=1)

    # two-pixel-thick step from a noise-free symmetric step that fades out at both ends; the darker pixel
    # above it leaves one gap in the first edge row
    xs = np.arange(20, 111)
    fade = np.clip((xs - 20) / 12, 0, 1) * np.clip((110 - xs) / 12, 0, 1)
    image[8:34, 20:111] = 90
    image[20:34, 20:111] += np.round(60 * fade).astype(np.int64)
    image[19, 60] -= 10

    # rough patches: the tracker meets chains of merges within one row there
    image[34:60, 150:230] += draw.texture(26, 80, 221, 30)
    image[34:60, 560:640] += draw.texture(26, 80, 222, 30)

    # a V whose left arm crosses boundary 1 at row 12; its entry in stripe 2 is absorbed at the bottom of
    # the V by the right arm, which started higher
    v_valley(image, 2 * w, 12, 2 * w + 40, 6, 2 * w + 120, 60)

    # a V whose arms cross boundaries 3 and 4 and meet inside stripe 4: the merge record there joins the
    # groups of both arms
    v_valley(image, 4 * w, 8, 4 * w + 64, 4, 5 * w + 40, 60)

    # two merges in one pixel pair, on noise-free ground
    for x, name in ((w + 4, "plain"), (3 * w + 4, "window"), (5 * w + 60, "chain")):
        image[:32, x:x + 32] = 90
        junction(image, x, 0, *JUNCTIONS[name])

    stream = Stream(config)
    stream.frame(draw.clip8(image), config)
    return stream.beats, """
Stale alias lookups and merge chains (W = 128, H = 64). A noise-free two-pixel-thick step edge at
rows 19 and 20, columns 20 to 109, has one gap at (60, 19), so row 19 opens two entries that row 20
merges at the gap; the later pixels of row 20 reach the absorbed entry through their upper neighbours.
Two rough patches give chains of two and three merges in one row. A V-shaped edge crosses boundary 1
at row 12: its entry in stripe 2 is linked across the boundary and later absorbed at the bottom of the
V by the older right arm, which sends a merge record that renames the linked piece. A second V has arms
that cross boundaries 3 and 4 and meet inside stripe 4, so that its merge record there names two pieces
already in different groups, which it joins. In stripes 1, 3 and 5, on noise-free ground, a diagonal
stroke meets the two-row top edge of a bright block: the pixel pair below the stroke's end merges at
both pixels, once with both absorbed entries above the next pair and once absorbing the first
survivor in the second merge.
"""


def full_scale(config):
    """Bands of 255 on a ground of 0, one rising and one falling in every stripe, at slopes 1/2 to 3."""
    w, rows = config.owned, config.height
    image = np.zeros((rows, config.width), dtype=np.int64)
    slopes = (1 / 2, 1, 2, 3, 2 / 3, 3 / 2)
    for s in range(6):
        for k, sign in enumerate((1, -1)):
            slope = sign * slopes[(s + k) % 6]
            x0 = s * w + 6 + k * (w // 2)
            x1 = x0 + w // 2 - 12
            y0 = rows / 2 - slope * (x1 - x0) / 2
            y1 = rows / 2 + slope * (x1 - x0) / 2
            if abs(slope) > 3 / 2:
                y0, y1 = max(4, y0), min(rows - 12, y1)
            draw.band(image, x0, y0, x1, y1, 255, thickness=6)
    return draw.clip8(image)


@case
def r3_slopes():
    w = 128
    config = FrameConfig(owned=w, width=6 * w, height=100, tag=0x33)
    image = draw.canvas(100, 6 * w, level=90, seed=33, amplitude=2)
    for k, slope in enumerate((1 / 2, 1 / 4, 1 / 8, 1 / 16)):
        length = min(36 / slope, 300)
        x0 = 20 + 190 * k
        # rising to the right
        draw.band(image, x0, 48, x0 + length * 0.5, 48 - slope * length * 0.5, 60, thickness=5)
        # falling to the right
        draw.band(image, x0, 56, x0 + length * 0.5, 56 + slope * length * 0.5, 60, thickness=5)
    stream = Stream(config)
    stream.frame(draw.clip8(image), config)

    # full-scale gradients
    full = FrameConfig(owned=64, width=384, height=40, tag=0x34)
    stream.configure(full)
    stream.frame(full_scale(full), full, seed=2)
    return stream.beats, """
Lines rising and falling to the right at slopes 1/2, 1/4, 1/8 and 1/16, drawn as the antialiased top
edges of bands (W = 128, H = 100). Shallow lines merge a newly opened entry into the entry above in
most rows, and several cross stripe boundaries. The records carry the sums' results.

The second frame (W = 64, H = 40, tag 0x34) holds bands of 255 on a ground of 0, one rising and one
falling to the right in every stripe, at slopes 1/2, 2/3, 1, 3/2, 2 and 3. Their edges bring the
gradients to full scale: each partition has edge pixels with Gx of 512 or more and of -513 or less, the
values at which bit 9 of the 11-bit Gx differs from its sign, in the second pixel of a pair as well as
the first, in orientations whose bin follows the sign of Gx.
"""


@case
def r7_frames():
    w = 64
    first = FrameConfig(owned=w, width=6 * w, height=24, tag=0x11, lmin=10)
    second = FrameConfig(owned=w, width=6 * w, height=24, tag=0x22, lmin=13)
    third = FrameConfig(owned=w, width=6 * w, height=24, tag=0x33, lmin=10)
    image = draw.canvas(24, 6 * w, level=90, seed=7, amplitude=2)
    # a segment on the last tracked row (19 = H - 5), and a short one that only LMIN = 10 passes
    draw.band(image, 70, 19, 100, 19, 60, thickness=3)
    draw.band(image, 150, 9, 163, 9, 60, thickness=3)
    draw.band(image, 300, 12, 330, 17, -50, thickness=4)
    image = draw.clip8(image)

    stream = Stream(first)
    stream.frame(image, first)
    stream.beats += config_beats(noisy_writes(second))
    # the third frame's configuration follows the second frame's SOF at once
    beats = frame_beats(image, second, seed=2)
    stream.beats += beats[:1] + setup_beats(third, irq=False) + beats[1:]
    stream.frame(image, third, seed=3)
    return stream.beats, """
Three frames of one image (W = 64, H = 24). The second frame's configuration beats follow the first
frame's last beat at once, with a new tag and LMIN = 13, and its SOF follows them: the first frame must
finish under its own tag and LMIN = 10. Those beats first write all ones to address 0, to every frame
register and to unknown addresses, then the frame's values with every ignored bit set, so that only the
listed bits and the last write to each address count. The third frame's configuration (LMIN = 10) comes
right after the second frame's SOF beat and must wait until that beat has reached every partition. A
segment lies on the last tracked row (19), and a 12-pixel one passes LMIN = 10 only. The third frame is
followed by an idle stream and must end by its height alone.
"""


# bits that each frame register uses
REGISTER_BITS = {REG_THRESH: 0x07FF07FF, REG_FLOOR: 0x000707FF, REG_CLOSE: 0x003FFFFF, REG_LENGTH: 0x000003FF,
                 REG_GEOMETRY: 0x03FF1FFF, REG_FRAME: 0x00FF1FFF}


def noisy_writes(config):
    """Writes of all ones to every address but REG_IRQ, then config's values with the unused bits set."""
    writes = [(address, 0xFFFFFFFF) for address in (0x00, *REGISTER_BITS, 0x08, 0x7F, 0x80, 0xFF)]
    unused = {address: ~bits & 0xFFFFFFFF for address, bits in REGISTER_BITS.items()}
    return writes + [(address, data | unused[address]) for address, data in register_writes(config)]


@case
def r8_ramp():
    ramp = FrameConfig(owned=64, width=384, height=300, tag=0x81, floor=1, low=1, high=2)
    ys, xs = np.mgrid[0:300, 0:384]
    ramp_image = 40 + xs // 2

    stream = Stream(ramp)
    stream.frame(ramp_image, ramp)
    return stream.beats, """
Saturation. A horizontal ramp (1 every 2 columns) over a 384-column frame of 300 rows with FLOOR = 1,
T_LOW = 1 and T_HIGH = 2 makes every valid pixel an edge of bin 0, so each stripe (W = 64) holds one
entry of more than 16,383 pixels: the count saturates, the sums wrap, and the joined group fails,
leaving only the empty end-of-frame record.
"""


@case
def r8_step():
    step = FrameConfig(owned=4, width=24, height=4096, tag=0x82)
    step_image = draw.canvas(4096, 24, level=80, seed=8, amplitude=1)
    step_image[:, 10:] += 60

    stream = Stream(step)
    stream.frame(draw.clip8(step_image), step, seed=2)
    return stream.beats, """
Full frame height. A vertical step edge over 4,096 rows (W = 4, step between frame columns 9 and 10,
inside stripe 2) must pass as one segment of about 8,000 pixels, with the largest row sums a frame
can give. This case is too long for the sign-off bench and runs in the project's long regression.
"""


@case
def reset_base():
    w = 64
    stream = None
    for k, tag in enumerate((0x51, 0x52, 0x53)):
        config = FrameConfig(owned=w, width=6 * w, height=40, tag=tag)
        if stream is None:
            stream = Stream(config)
        else:
            stream.configure(config)
        stream.frame(scene_dense(config, 40, 50 + k), config, seed=k + 1)
    return stream.beats, """
Three frames (W = 64, H = 40, tags 0x51 to 0x53), each with many short lines, so that every frame sends
more records than the output FIFO holds. The reset runs resend the stream from a frame's SOF.
"""


def scene_dense(config, rows, seed):
    rng = Random(seed)
    image = draw.canvas(rows, config.width, level=90, seed=seed, amplitude=2)
    for _ in range(config.width // 12):
        x0 = rng.integers(0, config.width)
        y0 = rng.integers(4, rows - 4)
        angle = rng.uniform(0, np.pi)
        length = rng.uniform(10, 30)
        draw.stroke(image, x0, y0, x0 + length * np.cos(angle), y0 + length * np.sin(angle),
                    rng.choice([-50, 50]), width=2.5)
    return draw.clip8(image)


@case
def r1_hatch():
    config = FrameConfig(owned=682, width=4092, height=48, tag=0x18)
    image = draw.canvas(48, 4092, level=100, seed=18, amplitude=2)
    draw.region(image, lambda xs, ys: 1.0 - np.clip(np.abs(((xs - ys) % 8) - 4) - 1.0, 0.0, 1.0), -50)
    stream = Stream(config)
    stream.frame(draw.clip8(image), config)
    return stream.beats, """
A 45-degree hatch every 8 pixels over the full width (W = 682, FW = 4,092, H = 48): dark stripes about
three pixels wide along x - y = 8k, each giving two edges that cross stripe boundaries. Many pieces wait
in the pending store at once; the record path must never wait for a later row.
"""


@case
def r1_boundary():
    w = 16
    rows = 2100
    config = FrameConfig(owned=w, width=6 * w, height=rows, tag=0x19)
    image = draw.canvas(rows, 6 * w, level=90, seed=19, amplitude=1)

    # a line ending on stripe 0's last owned column (15) at row 20 with nothing beyond: the top edge of a
    # region that fades in x and fades out downwards too slowly to give edges
    xs = np.arange(6 * w)
    fade_x = np.clip(xs / 6, 0, 1) * np.clip((23 - xs) / 18, 0, 1)
    ys = np.arange(rows)
    fade_y = (ys >= 21) * np.clip((100 - ys) / 40, 0, 1)
    image += np.round(60 * np.outer(fade_y, fade_x)).astype(np.int64)

    # short segments in stripes 1, 4 and 5 that close in the rows after it
    for k in range(36):
        stripe = (1, 4, 5)[k % 3]
        top = 24 + 4 * (k // 3)
        image[top:top + 2, stripe * w + 2:stripe * w + 14] -= 50

    # a line across boundary 2 at row 40 that turns down in stripe 3 and runs to the last row, so its
    # partner closes some 2,050 rows later
    corner_x = 3 * w + 8
    radius = 6.0

    def inside(xs, ys):
        cx = corner_x - radius
        cy = 41 + radius
        in_corner = (xs > cx) & (ys < cy)
        distance = np.where(in_corner, radius - np.hypot(xs - cx, ys - cy), np.minimum(corner_x - xs, ys - 41))
        fade = np.clip((xs - (2 * w - 4)) / 12.0, 0.0, 1.0)
        return np.clip(distance + 0.5, 0.0, 1.0) * fade

    draw.region(image, inside, 60)

    # level lines that meet at boundary 4 across two rows, each way round
    jog(image, 5 * w, 150, False)
    jog(image, 5 * w, 250, True)

    stream = Stream(config)
    stream.frame(draw.clip8(image), config)
    return stream.beats, """
Boundary fragments on narrow stripes (W = 16, H = 2,100). A line ends on stripe 0's last owned column
at row 20 with no partner (a lone fragment, tested at the top); the segments of 36 short bars close in
the rows after it and must not wait for it. A
line crosses boundary 2 at row 40 and turns down along frame column 56 in stripe 3 to the last row, so
the group of its two pieces completes about 2,050 rows after the stripe 2 piece closed. At rows 150 and
250, two level lines meet at boundary 4, one a row lower than the other, so that they are linked only
across rows y - 1 and y, each way round, and leave as two merged segments.
"""


def jog(image, boundary, row, left_lower, delta=60):
    """Two level lines that meet at a boundary column across rows row and row + 1: top edges of regions
    that fade in away from the boundary and fade out downwards."""
    # the column beside the step that joins the lower row lies on the boundary's other side
    step = boundary - 1 if left_lower else boundary + 1
    left_top, right_top = (row + 1.2, row + 0.2) if left_lower else (row + 0.2, row + 1.2)

    def inside(xs, ys):
        top = np.where(xs < step, left_top, right_top)
        fade_x = np.clip((xs - boundary + 16) / 10, 0, 1) * np.clip((boundary + 15 - xs) / 10, 0, 1)
        fade_y = np.clip((row + 40 - ys) / 30, 0, 1)
        return np.clip(ys - top + 0.5, 0, 1) * fade_x * fade_y

    draw.region(image, inside, delta)


@case
def errors():
    w = 600
    config = FrameConfig(owned=w, width=6 * w, height=12, tag=0xE1)
    image = draw.canvas(12, 6 * w, level=90, seed=91, amplitude=0)
    # a grating of period 4 in stripes 1 and 2: about 300 entries open in each
    grating = ((np.arange(6 * w) % 4) < 2) * 60
    image[:, w + 10:3 * w - 10] += grating[w + 10:3 * w - 10]
    draw.band(image, 3 * w + 100, 6, 3 * w + 160, 6, 60, thickness=3)
    image = draw.clip8(image)

    stream = Stream(config)
    beats = frame_beats(image, config)
    per_row = config.beats_per_row
    # a malformed beat inside the frame
    beats.insert(3 * per_row + 5, (0x1234, MALFORMED, 0))
    stream.beats += beats
    # a pixel beat with no frame open
    stream.beats.append((0x55, PIXEL, 0))

    # second frame: pix_tlast missing on row 2's last beat and set on a beat in the middle of row 3,
    # then cut short after 9 rows and half a row
    second = FrameConfig(owned=w, width=6 * w, height=12, tag=0xE2)
    stream.configure(second)
    beats = frame_beats(image, second, seed=2)
    tdata, tuser, _ = beats[3 * per_row - 1]
    beats[3 * per_row - 1] = (tdata, tuser, 0)
    tdata, tuser, _ = beats[3 * per_row + 7]
    beats[3 * per_row + 7] = (tdata, tuser, 1)
    stream.beats += beats[:9 * per_row + per_row // 2]

    # third frame ends the short one
    third = FrameConfig(owned=w, width=6 * w, height=12, tag=0xE3)
    stream.configure(third)
    stream.frame(image, third, seed=3)

    # the grating in stripe 1 for ten rows only: the overflow flag must hold through the rows after it
    fourth = FrameConfig(owned=w, width=6 * w, height=20, tag=0xE4)
    burst = draw.canvas(20, 6 * w, level=90, seed=92, amplitude=0)
    burst[:10, w + 10:2 * w - 10] += grating[w + 10:2 * w - 10]
    stream.configure(fourth)
    stream.frame(draw.clip8(burst), fourth, seed=4)

    # heights with bits 0, 1, 7 and 9 to 11 set; the three highest are cut short after 24 rows, more
    # than each would have without its highest bit
    for k, height in enumerate(TALL_HEIGHTS):
        tall = FrameConfig(owned=2, width=12, height=height, tag=0xE5 + k)
        rows = height if height < 0x200 else TALL_ROWS
        step = draw.canvas(rows, 12, level=80, seed=95 + k, amplitude=1)
        step[:, 6 + k % 2:] += 50
        stream.configure(tall)
        stream.frame(draw.clip8(step), tall, seed=k + 5)

    # frames cut before their first tracked row, so their final row is row 0, then the same image whole:
    # ten lone boundary fragments close in its final row
    for k, rows in enumerate(SHORT_ROWS):
        short = FrameConfig(owned=32, width=192, height=40, tag=0xEA + k)
        stream.configure(short)
        beats = frame_beats(lone_fragments(short), short, seed=k + 10)
        stream.beats += beats[:int(rows * short.beats_per_row)]
    whole = FrameConfig(owned=32, width=192, height=40, tag=0xED)
    stream.configure(whole)
    stream.frame(lone_fragments(whole), whole, seed=13)

    refill = FrameConfig(owned=w, width=6 * w, height=22, tag=0xE9)
    stream.configure(refill)
    stream.frame(full_release(refill), refill, seed=14)
    return stream.beats, """
Errors (W = 600, H = 12). The first frame has a grating of period 4 in stripes 1 and 2, which opens more
than 256 entries in each, so both partitions leave pixels untracked (table overflow counted twice), and
a malformed beat (pix_tuser = 2'b11) inside it. A pixel beat follows with no frame open. The second
frame misses pix_tlast on row 2's last beat, carries it on a beat in the middle of row 3, and is cut
after 9 rows and half a row by the third frame's SOF (short frame). A fourth frame (H = 20) has the
grating in stripe 1's first ten rows only, so its partition leaves pixels untracked in rows 4 to 9 and
must still report the overflow with the frame's end, ten rows of beats later. Four frames on the
narrowest stripes (W = 2, FW = 12) with a vertical step follow: heights 523, 1,035 and 2,059, each cut
short after 24 rows, then a whole frame of height 131. Together they set bits 0, 1, 7, 9, 10 and 11 of
the height, and a frame that lost its highest bit would end before the next SOF. Three frames (W = 32,
H = 40) are then cut after half a row, 3 rows and a half, and 4 rows, so that each final row is row 0
and the frame sends one empty end-of-frame record with the short flag. The same image follows whole: at
each boundary a vertical edge on the left stripe's last column and a slanted edge that leaves the right
stripe's first column after row 4 run to the last tracked row, so ten lone boundary fragments close in
the final row, under the run's burst back-pressure. Malformed beats and short frames: 11 in all.

The last frame (W = 600, H = 22) empties and refills the free list. In each stripe a grating in rows 0
to 5 opens and closes 235 entries, and a second one in rows 8 to 12 takes every entry and leaves pixels
untracked. Its entries all close in one row, so that the whole table returns at once to an empty list
whose next entry to hand out sits where the next append would write (position 235). The first two
entries opened after it, two level lines in rows 15 and 16, pass and close in one row in entry order.
In stripe 2 the first grating spans the stripe, so that its list runs out on beats that open two
entries each; two vertical lines to its left, opened before it, pass at the frame's end.
"""


TALL_HEIGHTS = (0x20B, 0x40B, 0x80B, 0x083)
REFILL_POSITION = 235
REFILL_WIDE_STRIPE = 2
TALL_ROWS = 24
SHORT_ROWS = (0.5, 3.5, 4)


def full_release(config):
    """Gratings that release 235 entries and then the whole table at once, and two level lines after them."""
    w = config.owned
    image = draw.canvas(config.height, config.width, level=90, seed=0, amplitude=0)
    grating = ((np.arange(w) % 4) < 2) * 60
    for s in range(6):
        x = s * w
        first_end = w - 12 if s == REFILL_WIDE_STRIPE else 475
        image[0:6, x + 12:x + first_end] += grating[12:first_end]
        # the step beside the second grating gives its first edge the rows of the others
        image[8:13, x + 10:x + 12] += 30
        image[8:13, x + 12:x + w - 12] += grating[12:w - 12]
        if s == REFILL_WIDE_STRIPE:
            image[:, x + 4:x + 6] += 60
        for start in (x + 100, x + 300):

            def inside(xs, ys, start=start):
                across = np.clip((xs - start) / 8, 0, 1) * np.clip((start + 40 - xs) / 8, 0, 1)
                return across * (ys >= 16) * (ys < 19)

            draw.region(image, inside, 60)
    return draw.clip8(image)


def lone_fragments(config):
    """At each boundary, a vertical edge on the left stripe's last column from row 10 down, and a slanted edge
    that leaves the right stripe's first column after row 4; all run to the frame's last row."""
    w = config.owned
    image = draw.canvas(config.height, config.width, level=90, seed=0, amplitude=0)
    for b in range(5):
        boundary = (b + 1) * w

        def left(xs, ys, boundary=boundary):
            across = np.clip(boundary - 0.5 - xs, 0, 1) * (xs >= boundary - 7)
            return across * np.clip((ys - 8) / 6, 0, 1)

        def right(xs, ys, boundary=boundary):
            edge = boundary + (ys - 4) / 4
            return np.clip(xs - edge + 0.5, 0, 1) * np.clip(edge + 7 - xs + 0.5, 0, 1)

        draw.region(image, left, 60)
        draw.region(image, right, 60)
    return draw.clip8(image)



def valleys(image, w, top_row):
    """A V-shaped edge in every stripe, with arms of slope 1/6 to 1/8."""
    for s in range(6):
        x0 = s * w + 6
        bottom = x0 + 16 + s % 3
        run_length = 6 + s % 3

        def inside(xs, ys, x0=x0, bottom=bottom, run_length=run_length):
            top = top_row + 10 - np.abs(xs - bottom) / run_length
            cover = np.clip(ys - top + 0.5, 0, 1) * np.clip(top + 8 - ys + 0.5, 0, 1)
            return cover * (xs >= x0) * (xs <= 2 * bottom - x0)

        draw.region(image, inside, 60 if s % 2 else -50)


def crossings(image, w, top_row):
    """Short lines across every boundary at slopes 1, -1, 2.5 and -0.4."""
    for b in range(5):
        xb = (b + 1) * w
        for k, (slope, delta) in enumerate(((1, 50), (-1, -50), (2.5, 60), (-0.4, -40))):
            y0 = top_row + 10 * k
            dx = 8 / max(1, abs(slope))
            draw.stroke(image, xb - dx, y0 - slope * dx / 2, xb + dx, y0 + slope * dx / 2, delta, width=2.5)


def gapped_step(image, x0, x1, row, gaps, delta=60, depth=24):
    """A noise-free step whose edge is two rows thick, with gaps in its upper row. It fades out at both
    ends and slowly downwards, so that it gives no other edge."""
    xs = np.arange(x0, x1)
    fade_x = np.clip((xs - x0) / 8, 0, 1) * np.clip((x1 - 1 - xs) / 8, 0, 1)
    ys = np.arange(row + 1, row + depth + 1)
    fade_y = np.clip((row + depth - ys) / (depth - 4), 0, 1)
    image[row - 6:row + depth + 1, x0:x1] = 90
    image[row + 1:row + depth + 1, x0:x1] += np.round(delta * np.outer(fade_y, fade_x)).astype(np.int64)
    for x in gaps:
        image[row, x] -= delta // 6


def diagonal_steps(image, w, rows):
    """Thin bands along x + y = c across every boundary."""
    for b in range(5):
        xb = (b + 1) * w
        for y0 in rows:
            c = xb + y0 + 6 + b % 2

            def inside(xs, ys, c=c, y0=y0):
                along = np.clip(xs + ys - c + 0.5, 0, 1) * np.clip(c + 5 - xs - ys + 0.5, 0, 1)
                return along * (ys >= y0) * (ys < y0 + 12)

            draw.region(image, inside, 60 if b % 2 else -50)


def merge_scene(config, seed):
    w = config.owned
    h = config.height
    image = draw.canvas(h, config.width, level=90, seed=seed, amplitude=1)
    valleys(image, w, 8)
    crossings(image, w, 34)

    # gaps at both column parities, at least nine columns apart
    for s in range(6):
        x = s * w
        gapped_step(image, x + 2, x + w - 2, 70, [x + 13 + s % 2, x + 25 + (s // 2) % 2, x + 36 + s % 2])
        gapped_step(image, x + 2, x + w - 2, 96, [x + 14 + (s + 1) % 2, x + 27 + s % 2])

    image[h - 68:h, :] += draw.texture(68, config.width, seed + 1, 100)
    return draw.clip8(image)


def short_bars(config, seed):
    """Rows of short bars, close enough to touch after smoothing."""
    image = draw.canvas(config.height, config.width, level=90, seed=seed, amplitude=1)
    for k, row in enumerate(range(5, config.height - 8, 5)):
        for x in range(4 + 3 * (k % 3), config.width - 10, 8):
            length = 6 + (x // 8 + k) % 2
            image[row:row + 3, x:x + length] += 50 if (x // 8 + k) % 3 else -50
    return draw.clip8(image)


def narrow_steps(config, seed):
    h = config.height
    image = draw.canvas(h, config.width, level=90, seed=seed, amplitude=0)
    for k, row in enumerate(range(8, h - 12, 24)):
        gaps = [x for x in range(4, config.width - 4) if (x + k) % 6 == 2]
        gapped_step(image, 0, config.width, row, gaps, 40, 5)
    image = draw.clip8(image)
    diagonal_steps(image, config.owned, range(18, h - 20, 24))
    return draw.clip8(image)


def close_steps(config):
    """Steps every ten rows whose upper edge row has a gap every nine columns, so that each lower row merges
    a piece every four or five pairs."""
    image = draw.canvas(config.height, config.width, level=90, seed=0, amplitude=0)
    for k, row in enumerate(range(8, config.height - 12, 10)):
        gaps = [x for x in range(4, config.width - 4) if (x + k) % 9 == 2]
        gapped_step(image, 0, config.width, row, gaps, 40, 5)
    return draw.clip8(image)


# owned width, height, TAU and the image's seed
BAND_FRAMES = ((138, 63, 9, 129), (138, 63, 16, 156), (138, 63, 24, 107))


def boundary_bands(config, seed):
    """Four 45-degree bands across each boundary over a dark ground, with noise in the middle third of every
    stripe."""
    w = config.owned
    rows = config.height
    third = w // 3
    rng = Random(seed)
    image = np.full((rows, config.width), 40, dtype=np.int64)
    for s in range(6):
        x = s * w + third
        image[:, x:x + third] = draw.texture(rows, third, seed + s + 1, 128) + 128

    # the bands at one boundary are parallel, falling to the right or to the left, and cross it at rows spread
    # over the frame
    spacing = (rows - 8) // 4
    for b in range(1, 6):
        xb = b * w
        sign = -1 if rng.integers(0, 2) else 1
        for k in range(4):
            length = rng.integers(8, third - 5)
            cross = 4 + spacing * k + rng.integers(0, spacing // 2 + 1)
            above = rng.integers(2, length - 1)
            value = rng.integers(160, 256)
            y0 = max(1, cross - above)
            y1 = min(rows - 1, y0 + length)
            c = xb - sign * cross

            def inside(xs, ys, c=c, sign=sign, y0=y0, y1=y1):
                along = xs - sign * ys - c
                return np.clip(along + 2.5, 0, 1) * np.clip(2.5 - along, 0, 1) * (ys >= y0) * (ys < y1)

            draw.region(image, inside, value - 40)
    return draw.clip8(image)


def junction(image, x, y, start, end, width, dark=()):
    """A bright block whose top edge is two rows thick (rows y + 15 and y + 16), met from above by a bright
    diagonal stroke from start to end, relative to (x, y); dark pixels as (column, row, amount)."""
    image[y + 16:y + 28, x + 3:x + 29] += 50
    draw.stroke(image, x + start[0], y + start[1], x + end[0], y + end[1], 30, width=width)
    for column, row, amount in dark:
        image[y + row, x + column] -= amount


# stroke start, end, width and dark pixels: the row under the stroke's end merges twice in one pair, the
# second time absorbing the first survivor (chain), or with both absorbed entries above the next pair
JUNCTIONS = {
    "window": ((7.5, 11.5), (16.5, 14), 3.5, ((13, 15, 8), (17, 16, 6))),
    "chain": ((6, 8), (16, 14.5), 2, ()),
    "plain": ((6, 8), (15.5, 14), 2.5, ()),
    "chain_left": ((6, 9), (15, 15), 2.5, ()),
}


def junctions(config):
    """Four junctions in every stripe, in two bands of two, each stripe starting one further in the list."""
    w = config.owned
    names = list(JUNCTIONS)
    image = draw.canvas(config.height, config.width, level=90, seed=0, amplitude=0)
    for s in range(6):
        for cell in range(4):
            name = names[(s + cell) % 4]
            junction(image, s * w + 4 + 38 * (cell % 2), 34 * (cell // 2), *JUNCTIONS[name])
    return draw.clip8(image)


def bottom_bands(config):
    """A 45-degree band of 200 on a ground of 40 across each boundary, falling to the left and crossing it at
    row H - 4, just under the last pixel row."""
    w, rows = config.owned, config.height
    image = np.full((rows, config.width), 40, dtype=np.int64)
    cross = rows - 4
    for b in range(1, 6):
        c = b * w + cross

        def inside(xs, ys, c=c):
            along = xs + ys - c
            return np.clip(along + 2.5, 0, 1) * np.clip(2.5 - along, 0, 1) * (ys >= cross - 24)

        draw.region(image, inside, 160)
    return draw.clip8(image)


def last_row_orders(frame):
    """Passed merged groups whose first piece closes in the last pixel row, in a stripe right of another of
    their pieces that closes at the frame's end, one row later in the records."""
    final = frame.complete_rows - 4
    found = []
    for closings, passed in frame.merge.completed:
        row, stripe, _ = min(closings)
        if passed and row == final - 1 and any(r == final and s < stripe for r, s, _ in closings):
            found.append(sorted(closings))
    return found


@case
def r9_merges():
    scene_config = FrameConfig(owned=50, width=300, height=180, tag=0x91)
    stream = Stream(scene_config)
    stream.frame(merge_scene(scene_config, 24), scene_config)
    bars = FrameConfig(owned=50, width=300, height=120, tag=0x92, lmin=3, nmin=4)
    stream.configure(bars)
    stream.frame(short_bars(bars, 26), bars, seed=2)
    narrow = FrameConfig(owned=8, width=48, height=120, tag=0x93)
    stream.configure(narrow)
    stream.frame(narrow_steps(narrow, 27), narrow, seed=3)

    # rough texture in which stripe 4 absorbs entry 255 and meets its label again
    last = FrameConfig(owned=50, width=300, height=72, tag=0x94)
    rough = draw.canvas(72, 300, level=90, seed=401, amplitude=1)
    rough[4:, :] += draw.texture(68, 300, 402, 100)
    stream.configure(last)
    stream.frame(draw.clip8(rough), last, seed=4)

    # two merges in one pixel pair
    pairs = FrameConfig(owned=80, width=480, height=72, tag=0x95)
    stream.configure(pairs)
    stream.frame(junctions(pairs), pairs, seed=5)

    # merges close together, the last ones absorbing entries 32 and above
    steps = FrameConfig(owned=50, width=300, height=64, tag=0x96)
    stream.configure(steps)
    stream.frame(close_steps(steps), steps, seed=6)

    # bands across every boundary, with noise in the middle thirds
    for k, (w, rows, tau, seed) in enumerate(BAND_FRAMES):
        bands = FrameConfig(owned=w, width=6 * w, height=rows, tag=0x97 + k, low=30, high=60, floor=0, tau=tau,
                            nmin=4, lmin=4)
        stream.configure(bands)
        stream.frame(boundary_bands(bands, seed), bands, seed=7 + k)

    # bands that cross each boundary under the last pixel row
    bottom = FrameConfig(owned=40, width=240, height=40, tag=0x9A, low=30, high=60, floor=0, nmin=4, lmin=4)
    stream.configure(bottom)
    stream.frame(bottom_bands(bottom), bottom, seed=10)
    return stream.beats, """
Merges in every stripe (run with pix_tvalid high, so that the tracker's pipeline is full). The first
frame (W = 50, H = 180) holds a V-shaped edge in each stripe, short lines across every boundary at four
slopes, and two steps per stripe whose edges are two rows thick, with gaps in the upper row: the lower
row merges the pieces at each gap while the later upper labels of the absorbed piece are still on their
way through the alias lookup. Rough texture fills the last 68 rows. The second frame (H = 120, LMIN = 3,
NMIN = 4) is rows of short bars: every stripe opens more than 600 entries, so the free list wraps twice,
and many segments pass and close in the same row, in entry order. The third frame has the narrowest
stripes of the case (W = 8): steps with gaps across the whole width, whose merges absorb pieces that
touch a boundary, and thin diagonal bands across every boundary. In the fourth frame, rough texture
(W = 50, H = 72), stripe 4 merges away entry 255, the last of the free list's first pass, and later
pixels reach it through their upper labels. The fifth frame (W = 80, H = 72) holds four junctions in
each stripe, each a diagonal stroke ending on the two-row top edge of a bright block: in every stripe,
the pixel pair below a stroke's end merges at both pixels, in one junction with both absorbed entries
in the next pair's upper window, and in two others with the second merge absorbing the first survivor.
The sixth frame (W = 50, H = 64) holds five steps, ten rows apart, whose upper edge row has a gap every
nine columns. Each lower row merges a piece every four or five pairs, often enough that the tracker
waits for its bank commands right after a merge, while the pair after the next holds upper labels of
the absorbed piece. By the fifth step the pieces of stripe 0 have entries of 32 and above, and the one
absorbed at column 44 of row 49 is entry 33.

The last three frames (W = 138, H = 63, T_LOW = 30, T_HIGH = 60, FLOOR = 0, NMIN = 4, LMIN = 4 and
TAU = 9, 16 and 24, each configured before it is sent) hold four straight bands at 45 degrees across
each boundary over a ground of 40. The bands are 4 pixels wide, 8 to 40 rows long and of values 160 to
255. The middle third of every stripe holds random values in every row, so that the partitions end
their rows at different times. A band's piece in stripe s can then close after stripe s - 1 has sent
its end record and the merge has gone idle, and the two beats of its record reach the merge in
consecutive cycles. Each merged segment across a boundary must pass or fail the closure test as it
does in the model, which tests the sums in frame coordinates.

The last frame (W = 40, H = 40, T_LOW = 30, T_HIGH = 60, FLOOR = 0, NMIN = 4, LMIN = 4, tag 0x9A) holds
a 45-degree band of 200 on a ground of 40 across each boundary b, falling to the left and crossing it
at row 36, under the last pixel row (35). The piece in stripe b has no pixel in row 35 and closes with
it, while the piece in stripe b - 1 reaches row 35 and closes at the frame's end, whose records carry
row 36. A merged segment takes its bin and first stripe from the piece that closed first, the least (row,
stripe, entry) of its pieces: here stripe b's piece, one row ahead of the piece in the lower stripe.
The frame has five such segments, one at each boundary.
"""

# what each case is drawn to reach, checked on every generation

@check("r4_r5")
def _(block):
    frame = block.frames[0]
    w = frame.config.owned
    edges1, _ = frame.edges[1]
    edges2, _ = frame.edges[2]
    assert edges1[39, w - 1] and edges2[39, 0], "the weak run does not cross boundary 1 at row 39"
    lines = [s for s in frame.output if s.count > 150 and s.bin in (3, 4)]
    first, mirror = lines
    assert {(s.x0, s.y0, s.x1, s.y1) for s in (first, mirror)} == {(11, 101, 208, 100), (265, 100, 462, 101)}
    assert abs(first.count - mirror.count) <= 1

    for frame, (lmin, nmin) in zip(block.frames[1:], LENGTH_LIMITS):
        assert (frame.config.lmin, frame.config.nmin) == (lmin, nmin)
        for tracker in frame.trackers:
            counts = {entry: e.count for _, entry, e in tracker.closed}
            tested = {(counts[event[2]], event[3]) for event in tracker.events if event[0] == "close"}
            assert {(lmin, False), (lmin + 1, True), (lmin + 2, True)} <= tested, (lmin, tracker.stripe)
            assert (lmin - 1, False) in tested
        merged = {s.count for s in frame.output if s.merged}
        assert lmin + 1 in merged and lmin not in merged, (lmin, merged)
        groups = [e for e in frame.merge.log if e[0] == "new"]
        assert len(groups) == 10, "a threshold bar does not link across its boundary"


@check("r2_alias")
def _(block):
    counts = summary(block)
    tracker = block.frames[0].trackers[0]
    gap_merges = [e for e in tracker.events if e[0] == "merge" and e[1] == 20]
    stale = [e for e in tracker.events if e[0] == "redirect" and e[1] == 20]
    assert gap_merges and stale, "the step edge does not merge at its gap"
    assert counts["chain2"] >= 1 and counts["chain3"] >= 1, counts
    assert counts["renamed_pieces"] >= 1, counts
    assert counts["double_chains"] >= 1 and counts["double_windows"] >= 1, counts

    # the V's arms are linked across boundaries 3 and 4, and the merge record in stripe 4 joins their groups
    merge = block.frames[0].merge
    across_3 = {r for _, b, _, _, r in merge.links if b == 3}
    across_4 = {l for _, b, _, l, _ in merge.links if b == 4}
    assert any(s == 4 and joined and {a, v} & across_3 and {a, v} & across_4
               for s, a, v, joined in merge.renames), merge.renames


def full_scale_pixels(frame, stripe):
    """Edge pixels of a stripe with Gx of 512 or more, or -513 or less, whose bin follows the sign of Gx, as
    counts by (pixel of the pair, sign)."""
    window = frame.windows[stripe]
    gx, gy = sobel(smooth(window))
    w = frame.config.owned
    gx = gx[:, 4:4 + w]
    gy = gy[:, 4:4 + w]
    edges, _ = frame.edges[stripe]
    turns = orientation(gx, gy) != orientation(-gx, gy)
    counts = Counter()
    for sign, large in ((1, gx >= 512), (-1, gx <= -513)):
        for pixel in (0, 1):
            mask = edges & large & turns
            counts[pixel, sign] = int(mask[:, pixel::2].sum())
    return counts


@check("r3_slopes")
def _(block):
    assert summary(block)["merges"] >= 50
    assert len(block.output) >= 12
    full = block.frames[1]
    assert full.config.tag == 0x34
    for s in range(6):
        counts = full_scale_pixels(full, s)
        assert min(counts[p, sign] for p in (0, 1) for sign in (1, -1)) >= 4, (s, counts)


@check("r7_frames")
def _(block):
    tags = [f.config.tag for f in block.frames]
    assert tags == [0x11, 0x22, 0x33]
    short = [[s for s in f.output if s.count == 12] for f in block.frames]
    assert short[0] and not short[1] and short[2], "LMIN does not follow its frame"
    assert all(any(max(s.y0, s.y1) == 19 for s in f.output) for f in block.frames)
    assert block.frames[1].config == FrameConfig(owned=64, width=384, height=24, tag=0x22, lmin=13)
    writes = noisy_writes(block.frames[1].config)
    assert {a for a, _ in writes} >= {0, 8, 0xFF} | set(REGISTER_BITS) and all(d >> 31 for _, d in writes)


@check("r8_ramp")
def _(block):
    ramp, = block.frames
    fragments = [r for t in ramp.trackers for r in t.records if r[0] >> 125 == 4]
    assert all((r[0] >> 47) & 0x3FFF == 16383 for r in fragments[1:5]), "middle stripes do not saturate"
    assert ramp.output[0].empty


@check("r8_step")
def _(block):
    step, = block.frames
    assert len(step.output) == 1 and step.output[0].count > 4000


@check("r1_hatch")
def _(block):
    counts = summary(block)
    assert counts["groups"] >= 30 and counts["merged_out"] >= 20, counts


@check("r1_boundary")
def _(block):
    output = block.frames[0].output
    lone = [k for k, s in enumerate(output) if s.stripe == 0 and not s.merged and max(s.x0, s.x1) == 15]
    assert lone and len(output) - lone[0] - 1 > 16, "no lone fragment followed by more than 16 records"
    assert any(s.merged and abs(s.y1 - s.y0) >= 2000 for s in output)

    # level lines that meet at boundary 4, linked only across rows y - 1 and y, each way round
    orders = {}
    for y, b, order, _, _ in block.frames[0].merge.links:
        if b == 4:
            orders.setdefault(y, set()).add(order)
    assert {1} in orders.values() and {2} in orders.values(), orders
    assert sum(1 for s in output if s.merged and min(s.y0, s.y1) >= 150) == 2


@check("errors")
def _(block):
    first = block.frames[0]
    assert first.trackers[1].overflow and first.trackers[2].overflow
    assert block.frames[1].short and block.frames[1].output[-1].short
    assert block.status >> 28 == 11
    burst = block.frames[3].trackers[1]
    untracked = {e[1] for e in burst.events if e[0] == "untracked"}
    assert burst.overflow and untracked and max(untracked) < block.frames[3].config.height - 8
    assert sum(t.overflow for t in block.frames[3].trackers) == 1
    for frame, height in zip(block.frames[4:], TALL_HEIGHTS):
        assert frame.config.height == height
        rows = height if height < 0x200 else TALL_ROWS
        assert frame.complete_rows == rows and frame.short == (rows < height)
        # without its highest bit, the height would have ended the frame within the rows sent
        assert height - (1 << (height.bit_length() - 1)) < rows
        assert frame.output and not frame.output[0].empty
    bits = 0
    for frame in block.frames:
        bits |= frame.config.height
    assert bits & 0xE83 == 0xE83

    # short frames whose final row is row 0
    for frame, rows in zip(block.frames[8:11], SHORT_ROWS):
        assert frame.short and frame.complete_rows == int(rows) < 5
        assert all(r[0] >> 113 & 0xFFF == 0 for t in frame.trackers for r in t.records)
        assert len(frame.output) == 1 and frame.output[0].empty and frame.output[0].short
    lone = Counter(y for y, _, _, passed in block.frames[11].merge.lone if passed)
    assert max(lone.values()) > 8, lone

    # the whole table released into an empty free list at position 235, then the next two entries
    refill = block.frames[12]
    assert refill.config.tag == 0xE9
    for tracker in refill.trackers:
        if tracker.stripe == REFILL_WIDE_STRIPE:
            continue
        releases = [e for e in tracker.events if e[0] == "release"]
        full = [k for k, e in enumerate(releases) if e[2] == 0 and len(e[3]) == ENTRIES]
        assert len(full) == 1, tracker.stripe
        before = sum(len(e[3]) for e in releases[:full[0]])
        assert before % ENTRIES == REFILL_POSITION, (tracker.stripe, before)
        after = tracker.events.index(releases[full[0]])
        opened = [e for e in tracker.events[after:] if e[0] == "open"][:2]
        closes = {e[2]: e for e in tracker.events[after:] if e[0] == "close"}
        assert [e[3] for e in opened] == [0, 1]
        assert all(closes[e[3]][3] for e in opened) and closes[0][1] == closes[1][1], tracker.stripe

    # stripe 2's list runs out on a beat that opens two entries
    tracker = refill.trackers[REFILL_WIDE_STRIPE]
    free = ENTRIES
    free_before = {}
    for e in tracker.events:
        if e[0] == "open":
            free_before[e[1], e[2]] = free
            free -= 1
        elif e[0] == "release":
            free += len(e[3])
    assert any(i % 2 == 0 and (y, i + 1) in free_before and free_before[y, i] <= 5 for y, i in free_before)
    assert any(e[0] == "untracked" for e in tracker.events)
    closes = {e[2]: e for e in tracker.events if e[0] == "close"}
    assert closes[0][3] and closes[1][3]


@check("r9_merges")
def _(block):
    scene, bars, narrow, last, pairs, steps, *bands, bottom = block.frames
    for tracker in scene.trackers:
        # an absorbed entry still met through the upper row nine or more columns after its merge
        merges = {(e[1], e[2]) for e in tracker.events if e[0] == "merge" and e[1] in (71, 97)}
        columns = {}
        for e in tracker.events:
            if e[0] == "redirect" and (e[1], e[3]) in merges:
                columns.setdefault((e[1], e[3]), []).append(e[2])
        assert any(max(c) - min(c) >= 8 for c in columns.values()), tracker.stripe
    for tracker in bars.trackers:
        assert sum(1 for e in tracker.events if e[0] == "open") > 2 * ENTRIES, tracker.stripe
        passing = Counter(e[1] for e in tracker.events if e[0] == "close" and e[3])
        assert sum(1 for n in passing.values() if n >= 2) >= 10, tracker.stripe
    for tracker in narrow.trackers[1:5]:
        assert sum(1 for r in tracker.records if r[0] >> 125 == 2) >= 3, tracker.stripe
    assert sum(1 for e in narrow.merge.log if e[0] == "new") >= 30
    assert len(narrow.output) >= 30
    tracker = last.trackers[4]
    absorbed = [e for e in tracker.events if e[0] == "merge" and e[2] == ENTRIES - 1]
    assert absorbed and any(e[0] == "redirect" and e[3] == ENTRIES - 1 and e[4] == absorbed[0][3]
                            for e in tracker.events[tracker.events.index(absorbed[0]):])
    for tracker in pairs.trackers:
        doubles = double_merges(tracker)
        assert len(doubles) == 4, (tracker.stripe, doubles)
        assert any(chain for *_, chain, _ in doubles) and any(window for *_, window in doubles), doubles

    # stripe 0 merges away an entry with bit 5 set, then pixels i + 4 and i + 5 meet it through their upper labels
    tracker = steps.trackers[0]
    met = {(e[1], e[2], e[3]) for e in tracker.events if e[0] == "redirect"}
    merged = [e[1:] for e in tracker.events if e[0] == "pair"]
    absorbed = [(y, i, merges[0][0]) for y, i, merges in merged
                if merges[0][0] & 32 and {(y, i + 4, merges[0][0]), (y, i + 5, merges[0][0])} <= met]
    assert (49, 44, 33) in absorbed, absorbed

    assert [f.config.tau for f in bands] == [9, 16, 24]
    for frame in bands:
        assert not any(t.overflow for t in frame.trackers)

        # merged 45-degree segments across every boundary
        w = frame.config.owned
        crossings = Counter()
        for s in frame.output:
            if s.merged and abs(abs(s.x1 - s.x0) - abs(s.y1 - s.y0)) <= 2:
                crossings.update(b for b in range(1, 6) if min(s.x0, s.x1) < b * w <= max(s.x0, s.x1))
        assert min(crossings[b] for b in range(1, 6)) >= 3, (frame.config.tag, crossings)

        # pieces of stripes 1 to 5 whose records come first among their stripe's closing records of a row
        leading = 0
        for tracker in frame.trackers[1:]:
            kinds = [r[0] >> 125 for r in tracker.records]
            leading += sum(1 for a, b in zip(kinds, kinds[1:]) if a == ROW and b == FRAGMENT)
        assert leading >= 40, (frame.config.tag, leading)

    # first pieces one row ahead of a piece of a lower stripe at the frame's end
    assert bottom.config.tag == 0x9A
    assert len(last_row_orders(bottom)) == 5, last_row_orders(bottom)


@check("reset_base")
def _(block):
    assert all(len(f.output) > 16 for f in block.frames)


def generate(name, folder):
    beats, description = CASES[name]()
    block = run(beats)
    for index, frame in enumerate(block.frames):
        mismatches = check_frame(frame)
        if mismatches:
            raise AssertionError(f"{name}: frame {index}: striped edge map differs at {mismatches[:5]}")
    if name in CHECKS:
        CHECKS[name](block)
    size = len(beats) + len(block.output)
    if size > BEAT_AND_RECORD_LIMIT:
        raise AssertionError(f"{name}: {size} beats and records, over {BEAT_AND_RECORD_LIMIT}")
    write_case(folder / name, beats, block, description)
    return block, len(beats)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.gen_cases", description="Write the test cases.")
    parser.add_argument("names", nargs="*", help=f"cases to write (default: all of {', '.join(CASES)})")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    args = parser.parse_args(argv)
    for name in args.names or CASES:
        block, beats = generate(name, args.out)
        frames = len(block.frames)
        print(f"{name:12s} {beats:6d} beats {len(block.output):5d} records {frames} frames "
              f"status {block.status:08x} irq {block.irq}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
