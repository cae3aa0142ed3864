import numpy as np

from .config import STRIPES
from .frontend import frame_edges


def frame_image(windows, config):
    """The frame rebuilt from the stripes' owned columns (stripe 5's right apron beyond them)."""
    w = config.owned
    rows = windows[0].shape[0]
    image = np.zeros((rows, config.width), dtype=np.int64)
    for x in range(min(config.width, STRIPES * w + 4)):
        s = min(x // w, STRIPES - 1)
        image[:, x] = windows[s][:, x - s * w + 4]
    return image


def apron_mismatches(windows, stripe_maps, config):
    """Positions (x, y) where the striped edge map or its bins differ from the whole frame's."""
    w = config.owned
    edges, bins = frame_edges(frame_image(windows, config), config)
    covered = min(config.width, STRIPES * w)
    striped_edges = np.concatenate([e for e, _ in stripe_maps], axis=1)[:, :covered]
    striped_bins = np.concatenate([b for _, b in stripe_maps], axis=1)[:, :covered]
    differ = (edges[:, :covered] != striped_edges) | (bins[:, :covered] != striped_bins)
    ys, xs = np.nonzero(differ)
    return list(zip(xs.tolist(), ys.tolist()))


def check_frame(frame):
    if not frame.complete_rows:
        return []
    return apron_mismatches(frame.windows, frame.edges, frame.config)
