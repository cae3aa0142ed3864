import numpy as np


def _at(a, dy, dx):
    """Array b with b[y, x] = a[y + dy, x + dx], the border repeated outside."""
    h, w = a.shape
    padded = np.pad(a, 1, mode="edge")
    return padded[1 + dy:1 + dy + h, 1 + dx:1 + dx + w]


def smooth(p):
    p = p.astype(np.int32)
    total = (_at(p, -1, -1) + 2 * _at(p, -1, 0) + _at(p, -1, 1)
             + 2 * _at(p, 0, -1) + 4 * p + 2 * _at(p, 0, 1)
             + _at(p, 1, -1) + 2 * _at(p, 1, 0) + _at(p, 1, 1) + 8)
    return total >> 4


def sobel(s):
    gx = (_at(s, -1, 1) + 2 * _at(s, 0, 1) + _at(s, 1, 1)
          - _at(s, -1, -1) - 2 * _at(s, 0, -1) - _at(s, 1, -1))
    gy = (_at(s, 1, -1) + 2 * _at(s, 1, 0) + _at(s, 1, 1)
          - _at(s, -1, -1) - 2 * _at(s, -1, 0) - _at(s, -1, 1))
    return gx, gy


def magnitude(gx, gy, floor):
    m = np.abs(gx) + np.abs(gy)
    return np.where(m < floor, 0, m)


def orientation(gx, gy):
    gx = np.asarray(gx)
    gy = np.asarray(gy)
    ax = np.abs(gx)
    ay = np.abs(gy)
    t1 = 64 * ay < 13 * ax
    t2 = 64 * ay < 43 * ax
    t3 = 64 * ax < 43 * ay
    t4 = 64 * ax < 13 * ay
    k = np.where(t1, 0, np.where(t2, 1, np.where(t4, 4, np.where(t3, 3, 2))))
    bin_ = np.where(gx >= 0,
                    np.where(gy >= 0, k, (16 - k) % 16),
                    np.where(gy >= 0, 8 - k, 8 + k))
    return bin_.astype(np.int32)


# neighbours along the gradient for each direction d, as (dy, dx)
# bin mod 8 to direction: ties at 22.5 and 67.5 degrees go to the axis, so mirrored images give mirrored edges
NMS_DIRECTION = np.array([0, 0, 1, 2, 2, 2, 3, 0])

NMS_NEIGHBOURS = (
    ((0, -1), (0, 1)),
    ((-1, -1), (1, 1)),
    ((-1, 0), (1, 0)),
    ((-1, 1), (1, -1)),
)


def suppress(m, bins):
    d = NMS_DIRECTION[bins % 8]
    n = np.zeros_like(m)
    for direction, ((dy0, dx0), (dy1, dx1)) in enumerate(NMS_NEIGHBOURS):
        keep = (d == direction) & (m > 0) & (m >= _at(m, dy0, dx0)) & (m >= _at(m, dy1, dx1))
        n = np.where(keep, m, n)
    return n


def hysteresis(n, low, high):
    strong = n > high
    weak = n > low
    padded = np.pad(strong, 1, mode="constant")
    h, w = n.shape
    near = np.zeros_like(strong)
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            if dy or dx:
                near |= padded[1 + dy:1 + dy + h, 1 + dx:1 + dx + w]
    return strong | (weak & near)


def detect(pixels, config):
    """Edge flags and bins of every position of an image, before the valid region is applied."""
    s = smooth(pixels)
    gx, gy = sobel(s)
    m = magnitude(gx, gy, config.floor)
    bins = orientation(gx, gy)
    n = suppress(m, bins)
    edges = hysteresis(n, config.low, config.high)
    return edges, bins


def valid_rows(config, rows):
    """Row mask of the valid region for a frame with `rows` received rows."""
    y = np.arange(rows)
    return (y >= 4) & (y <= config.height - 5)


def valid_columns(config, x):
    return (x >= 4) & (x <= config.width - 5)


def stripe_edges(window, config, stripe):
    """Edge map of one stripe over its owned columns: (edges[rows, W], bins[rows, W]).

    window holds the received columns (N = W + 8) of every complete row.
    """
    w = config.owned
    edges, bins = detect(window, config)
    edges = edges[:, 4:4 + w]
    bins = bins[:, 4:4 + w]
    x = stripe * w + np.arange(w)
    mask = valid_rows(config, window.shape[0])[:, None] & valid_columns(config, x)[None, :]
    edges = edges & mask
    return edges, np.where(edges, bins, 0)


def frame_edges(image, config):
    """Edge map of a whole frame image computed without stripes, over its columns."""
    edges, bins = detect(image, config)
    x = np.arange(image.shape[1])
    mask = valid_rows(config, image.shape[0])[:, None] & valid_columns(config, x)[None, :]
    edges = edges & mask
    return edges, np.where(edges, bins, 0)
