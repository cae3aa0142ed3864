from dataclasses import dataclass

from .config import COUNT_MAX


@dataclass(frozen=True)
class Closure:
    passed: bool
    long: bool
    collinear: bool
    cxx: int
    cyy: int
    cxy: int


def closure_test(n, sx, sy, sxx, sxy, syy, config):
    cxx = n * sxx - sx * sx
    cyy = n * syy - sy * sy
    cxy = n * sxy - sx * sy

    # shared exponent, so the products fit 15-bit operands
    k = max(0, max(cxx, cyy).bit_length() - 15)
    a = cxx >> k
    c = cyy >> k
    b = cxy >> k
    det = a * c - b * b
    trace = a + c

    long = 12 * (cxx + cyy) >= config.lmin * config.lmin * n * n
    collinear = 1024 * det <= config.tau * trace * trace
    passed = config.nmin <= n < COUNT_MAX and long and collinear
    return Closure(passed, long, collinear, cxx, cyy, cxy)


def endpoints(xmin, xmax, ymin, ymax, cxy):
    if cxy >= 0:
        return (xmin, ymin), (xmax, ymax)
    return (xmin, ymax), (xmax, ymin)
