import numpy as np
import pytest

from model.config import FrameConfig
from model.frontend import hysteresis, magnitude, orientation, smooth, sobel, suppress


@pytest.mark.parametrize("gx, gy, expected", [
    # t1 boundary, 64 ay < 13 ax
    (64, 12, 0), (64, 13, 1), (-64, 12, 8), (-64, 13, 7), (-64, -12, 8), (-64, -13, 9), (64, -12, 0), (64, -13, 15),
    # t2 boundary, 64 ay < 43 ax
    (64, 42, 1), (64, 43, 2), (-64, 42, 7), (-64, -43, 10), (64, -42, 15), (64, -43, 14),
    # t3 boundary, 64 ax < 43 ay
    (42, 64, 3), (43, 64, 2), (-42, 64, 5), (-42, -64, 11), (42, -64, 13), (43, -64, 14),
    # t4 boundary, 64 ax < 13 ay
    (12, 64, 4), (13, 64, 3), (-12, 64, 4), (-13, 64, 5), (-12, -64, 12), (-13, -64, 11), (13, -64, 13),
    # axes and diagonals
    (5, 0, 0), (0, 5, 4), (-5, 0, 8), (0, -5, 12), (7, 7, 2), (-7, 7, 6), (-7, -7, 10), (7, -7, 14), (0, 0, 2),
])
def test_orientation_bins(gx, gy, expected):
    assert int(orientation(np.array([gx]), np.array([gy]))[0]) == expected


def test_smoothing_rounds_half_up():
    p = np.zeros((5, 5), dtype=np.int64)
    p[2, 2] = 8
    s = smooth(p)
    # (4*8 + 8) >> 4 = 2, (2*8 + 8) >> 4 = 1, (8 + 8) >> 4 = 1
    assert s[2, 2] == 2
    assert s[2, 1] == 1 and s[1, 2] == 1
    assert s[1, 1] == 1
    p[2, 2] = 7
    # (7 + 8) >> 4 = 0 at a corner
    assert smooth(p)[1, 1] == 0
    assert smooth(np.full((4, 4), 255))[1, 1] == 255


def test_sobel_and_floor():
    s = np.zeros((5, 5), dtype=np.int64)
    s[:, 3:] = 10
    gx, gy = sobel(s)
    assert gx[2, 2] == 40 and gy[2, 2] == 0
    assert gx[2, 1] == 0
    m = magnitude(gx, gy, 40)
    assert m[2, 2] == 40
    assert magnitude(gx, gy, 41)[2, 2] == 0


# bins and the neighbour pair each compares; 1, 7, 9 and 15 go to the horizontal axis, 3, 5, 11 and 13 to the vertical
NMS_CASES = [
    (0, (2, 1), (2, 3)), (9, (2, 1), (2, 3)), (7, (2, 1), (2, 3)), (15, (2, 1), (2, 3)),
    (2, (1, 1), (3, 3)), (10, (1, 1), (3, 3)),
    (4, (1, 2), (3, 2)), (13, (1, 2), (3, 2)), (3, (1, 2), (3, 2)), (11, (1, 2), (3, 2)),
    (6, (1, 3), (3, 1)), (14, (1, 3), (3, 1)),
]


@pytest.mark.parametrize("bin_, first, second", NMS_CASES)
def test_nms_directions(bin_, first, second):
    bins = np.full((5, 5), bin_)
    m = np.zeros((5, 5), dtype=np.int64)
    m[2, 2] = 50
    # larger values off the gradient line do not suppress
    for y, x in [(1, 1), (1, 2), (1, 3), (2, 1), (2, 3), (3, 1), (3, 2), (3, 3)]:
        if (y, x) not in (first, second):
            m[y, x] = 90
    assert suppress(m, bins)[2, 2] == 50
    m[first] = 50
    m[second] = 50
    assert suppress(m, bins)[2, 2] == 50, "equal neighbours keep the pixel"
    m[second] = 51
    assert suppress(m, bins)[2, 2] == 0
    m[second] = 0
    m[first] = 51
    assert suppress(m, bins)[2, 2] == 0


def test_nms_drops_zero():
    assert suppress(np.zeros((3, 3), dtype=np.int64), np.zeros((3, 3), dtype=np.int64))[1, 1] == 0


def test_hysteresis_single_pass():
    n = np.zeros((5, 7), dtype=np.int64)
    n[2, 1] = 101   # strong
    n[2, 2] = 41    # weak beside strong
    n[3, 2] = 41    # weak diagonal to strong
    n[2, 3] = 41    # weak, two away from strong: the reference's chain would keep it
    n[2, 5] = 100   # at T_HIGH: weak only
    n[1, 5] = 40    # at T_LOW: nothing
    edges = hysteresis(n, 40, 100)
    assert edges[2, 1] and edges[2, 2] and edges[3, 2]
    assert not edges[2, 3]
    assert not edges[2, 5]
    assert not edges[1, 5]
    assert edges.sum() == 3


def test_config_writes_decode():
    c = FrameConfig().with_write(0x01, 7 | 300 << 16 | 1 << 31)
    assert (c.low, c.high) == (7, 300)
    c = c.with_write(0x02, 5 | 9 << 16)
    assert (c.floor, c.tolerance) == (5, 1)
    c = c.with_write(0x05, 100 | 0x3FE << 16)
    assert (c.height, c.owned) == (100, 1022)
    c = c.with_write(0x00, 0xFFFFFFFF).with_write(0x08, 0)
    assert c.height == 100
