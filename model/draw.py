import numpy as np

from .stimulus import mix


def hash_array(seed, xs, ys):
    """mix(seed, x, y) over arrays of x and y."""
    mask = np.uint64(0xFFFFFFFF)
    h = np.full(np.broadcast(xs, ys).shape, 0x9E3779B9, dtype=np.uint64)
    for v in (np.uint64(seed), np.asarray(xs, dtype=np.int64).astype(np.uint64) & mask,
              np.asarray(ys, dtype=np.int64).astype(np.uint64) & mask):
        h = ((h ^ v) * np.uint64(0x85EBCA6B)) & mask
        h ^= h >> np.uint64(13)
        h = (h * np.uint64(0xC2B2AE35)) & mask
        h ^= h >> np.uint64(16)
    return h


def texture(height, width, seed, amplitude):
    """Noise from a fixed integer hash, values in -amplitude .. amplitude."""
    ys, xs = np.mgrid[0:height, 0:width]
    return (hash_array(seed, xs, ys) % np.uint64(2 * amplitude + 1)).astype(np.int64) - amplitude


def canvas(height, width, level=96, seed=3, amplitude=2):
    return level + texture(height, width, seed, amplitude)


def half_plane(image, x0, y0, x1, y1, delta, clip=None):
    """Add delta on the right side of the directed line (x0, y0) -> (x1, y1), inside clip (ymin, ymax, xmin, xmax)."""
    h, w = image.shape
    ys, xs = np.mgrid[0:h, 0:w]
    side = (x1 - x0) * (ys - y0) - (y1 - y0) * (xs - x0)
    mask = side > 0
    if clip:
        ymin, ymax, xmin, xmax = clip
        mask &= (ys >= ymin) & (ys <= ymax) & (xs >= xmin) & (xs <= xmax)
    image[mask] += delta


def stroke(image, x0, y0, x1, y1, delta, width=1.0):
    """Add delta within width/2 of the segment (x0, y0) - (x1, y1)."""
    h, w = image.shape
    ys, xs = np.mgrid[0:h, 0:w]
    dx, dy = x1 - x0, y1 - y0
    length2 = dx * dx + dy * dy
    t = np.clip(((xs - x0) * dx + (ys - y0) * dy) / max(length2, 1e-9), 0.0, 1.0)
    distance2 = (xs - x0 - t * dx) ** 2 + (ys - y0 - t * dy) ** 2
    image[distance2 <= (width / 2) ** 2] += delta


def pixels(image, coordinates, delta):
    for x, y in coordinates:
        image[y, x] += delta


def clip8(image):
    return np.clip(image, 0, 255).astype(np.int64)


def band(image, x0, y0, x1, y1, delta, thickness=6.0):
    """Add delta to a band whose top edge runs from (x0, y0) to (x1, y1), antialiased in y."""
    h, w = image.shape
    for x in range(max(0, int(np.ceil(x0))), min(w, int(np.floor(x1)) + 1)):
        top = y0 + (y1 - y0) * (x - x0) / (x1 - x0) if x1 != x0 else y0
        y = np.arange(h)
        cover = np.clip(y - top + 0.5, 0.0, 1.0) * np.clip(top + thickness - y + 0.5, 0.0, 1.0)
        image[:, x] += np.round(delta * cover).astype(np.int64)


def region(image, inside, delta):
    """Add delta where inside(xs, ys) gives the covered fraction of each pixel."""
    h, w = image.shape
    ys, xs = np.mgrid[0:h, 0:w]
    image += np.round(delta * np.clip(inside(xs.astype(float), ys.astype(float)), 0.0, 1.0)).astype(np.int64)
