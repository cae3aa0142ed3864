from dataclasses import dataclass, field, replace

from .closure import closure_test, endpoints
from .config import COUNT_MAX, STRIPES
from .records import (END, FRAGMENT, MERGE, ROW, SEGMENT, Contact, Segment, decode, split_records)
from .tracker import circular_difference, wrap

GROUPS = 32
OPEN_PIECES = 64
FSX_BITS, FSY_BITS, FSXX_BITS, FSXY_BITS, FSYY_BITS = 26, 26, 38, 38, 38


@dataclass
class Sums:
    count: int = 0
    sx: int = 0
    sy: int = 0
    sxx: int = 0
    sxy: int = 0
    syy: int = 0
    xmin: int = 0
    xmax: int = 0
    ymin: int = 0
    ymax: int = 0
    empty: bool = True

    def add(self, other):
        if other.empty:
            return
        if self.empty:
            self.xmin, self.xmax, self.ymin, self.ymax = other.xmin, other.xmax, other.ymin, other.ymax
        else:
            self.xmin = min(self.xmin, other.xmin)
            self.xmax = max(self.xmax, other.xmax)
            self.ymin = min(self.ymin, other.ymin)
            self.ymax = max(self.ymax, other.ymax)
        self.empty = False
        self.count = min(COUNT_MAX, self.count + other.count)
        self.sx = wrap(self.sx + other.sx, FSX_BITS)
        self.sy = wrap(self.sy + other.sy, FSY_BITS)
        self.sxx = wrap(self.sxx + other.sxx, FSXX_BITS)
        self.sxy = wrap(self.sxy + other.sxy, FSXY_BITS)
        self.syy = wrap(self.syy + other.syy, FSYY_BITS)


def frame_sums(piece, offset):
    """A fragment's sums and box in frame coordinates, offset = s * W."""
    n = piece.count
    return Sums(count=n,
                sx=wrap(piece.sx + n * offset, FSX_BITS),
                sy=wrap(piece.sy, FSY_BITS),
                sxx=wrap(piece.sxx + 2 * offset * piece.sx + n * offset * offset, FSXX_BITS),
                sxy=wrap(piece.sxy + offset * piece.sy, FSXY_BITS),
                syy=wrap(piece.syy, FSYY_BITS),
                xmin=piece.xmin + offset, xmax=piece.xmax + offset,
                ymin=piece.ymin, ymax=piece.ymax, empty=False)


@dataclass
class Group:
    pieces: set = field(default_factory=set)
    closed: Sums = field(default_factory=Sums)
    # first closed piece as (closing row, stripe, entry), with its bin
    first: tuple = None
    bin: int = 0
    # every closed piece as (closing row, stripe, entry), in the order closed
    closings: list = field(default_factory=list)


def tested_segment(sums, config, bin_, stripe, merged):
    result = closure_test(sums.count, sums.sx, sums.sy, sums.sxx, sums.sxy, sums.syy, config)
    if not result.passed:
        return None
    (x0, y0), (x1, y1) = endpoints(sums.xmin, sums.xmax, sums.ymin, sums.ymax, result.cxy)
    return Segment(x0, y0, x1, y1, sums.count, bin_, config.tag, stripe, merged)


class FragmentMerge:
    """The top's fragment merge and output order for one frame."""

    def __init__(self, config):
        self.config = config
        self.groups = [None] * GROUPS
        self.group_of = {}
        self.previous_left = [Contact()] * (STRIPES - 1)
        self.previous_right = [Contact()] * (STRIPES - 1)
        self.store_overflows = 0
        self.table_overflows = 0
        self.log = []
        # (row, boundary, order, left entry, right entry) of each aligned contact pair, order 0 for L(y)-R(y),
        # 1 for L(y)-R(y-1), 2 for L(y-1)-R(y); (stripe, absorbed, survivor, groups joined) of each merge
        # record; (row, stripe, entry, passed) of each fragment tested alone
        self.links = []
        self.renames = []
        self.lone = []
        # (closings, passed) of each completed group
        self.completed = []

    # pending store

    def open_pieces(self):
        return sum(len(g.pieces) for g in self.groups if g)

    def join(self, a, b):
        low, high = min(a, b), max(a, b)
        keep = self.groups[low]
        gone = self.groups[high]
        for piece in gone.pieces:
            self.group_of[piece] = low
        keep.pieces |= gone.pieces
        keep.closed.add(gone.closed)
        keep.closings += gone.closings
        if gone.first is not None and (keep.first is None or gone.first < keep.first):
            keep.first = gone.first
            keep.bin = gone.bin
        self.groups[high] = None
        self.log.append(("join", low, high))
        return low

    def link(self, left, right):
        ga = self.group_of.get(left)
        gb = self.group_of.get(right)
        if ga is None and gb is None:
            free = [g for g in range(GROUPS) if self.groups[g] is None]
            if not free or self.open_pieces() + 2 > OPEN_PIECES:
                self.store_overflows += 1
                self.log.append(("overflow", left, right))
                return
            self.groups[free[0]] = Group(pieces={left, right})
            self.group_of[left] = self.group_of[right] = free[0]
            self.log.append(("new", free[0], left, right))
        elif ga is None or gb is None:
            if self.open_pieces() + 1 > OPEN_PIECES:
                self.store_overflows += 1
                self.log.append(("overflow", left, right))
                return
            group = ga if gb is None else gb
            piece = left if ga is None else right
            self.groups[group].pieces.add(piece)
            self.group_of[piece] = group
            self.log.append(("add", group, piece))
        elif ga != gb:
            self.join(ga, gb)

    def rename(self, stripe, absorbed, survivor):
        for contacts, s in ((self.previous_left, stripe), (self.previous_right, stripe - 1)):
            if 0 <= s < STRIPES - 1 and contacts[s].tracked and contacts[s].entry == absorbed:
                contacts[s] = Contact(True, contacts[s].bin, survivor)
        old = (stripe, absorbed)
        new = (stripe, survivor)
        ga = self.group_of.get(old)
        if ga is None:
            return
        gv = self.group_of.get(new)
        self.renames.append((stripe, absorbed, survivor, gv is not None and gv != ga))
        if gv is not None and gv != ga:
            ga = self.join(ga, gv)
        group = self.groups[ga]
        group.pieces.discard(old)
        del self.group_of[old]
        if new not in self.group_of:
            group.pieces.add(new)
            self.group_of[new] = ga
        self.log.append(("rename", ga, old, new))

    def pair(self, rows):
        """Links of one row; rows[s] is stripe s's row record fields."""
        tolerance = self.config.tolerance
        for b in range(STRIPES - 1):
            left = rows[b]["last"]
            right = rows[b + 1]["first"]
            for order, (l, r) in enumerate(((left, right), (left, self.previous_right[b]),
                                             (self.previous_left[b], right))):
                if l.tracked and r.tracked and circular_difference(l.bin, r.bin) <= tolerance:
                    self.links.append((rows[b]["row"], b, order, l.entry, r.entry))
                    self.link((b, l.entry), (b + 1, r.entry))
            self.previous_left[b] = left
            self.previous_right[b] = right

    def close_piece(self, stripe, row, piece, placed, completed):
        sums = frame_sums(piece, stripe * self.config.owned)
        key = (stripe, piece.entry)
        g = self.group_of.pop(key, None)
        if g is None:
            segment = tested_segment(sums, self.config, piece.bin, stripe, False)
            self.lone.append((row, stripe, piece.entry, segment is not None))
            if segment:
                placed.append(segment)
            return
        group = self.groups[g]
        group.pieces.discard(key)
        group.closed.add(sums)
        group.closings.append((row, stripe, piece.entry))
        if group.first is None:
            group.first = (row, stripe, piece.entry)
            group.bin = piece.bin
        if not group.pieces:
            self.groups[g] = None
            segment = tested_segment(group.closed, self.config, group.bin, group.first[1], True)
            self.log.append(("complete", g, bool(segment)))
            self.completed.append((group.closings, bool(segment)))
            if segment:
                completed.append(segment)


def merge_frame(streams, config, short):
    """Output records of one frame from the six partitions' beat streams, plus the merge state."""
    merge = FragmentMerge(config)
    queues = [[decode(r) for r in split_records(beats)] for beats in streams]
    cursor = [0] * STRIPES
    output = []

    def take(s):
        record = queues[s][cursor[s]]
        cursor[s] += 1
        return record

    done = False
    while not done:
        # pass one: merge records, then the row record
        rows = []
        for s in range(STRIPES):
            while True:
                record = take(s)
                if record["kind"] == MERGE:
                    merge.rename(s, record["absorbed"], record["survivor"])
                    continue
                if record["kind"] == ROW:
                    rows.append(record)
                    break
                if record["kind"] == END and record["frame_end"]:
                    # a frame without rows sends its end record alone
                    rows.append(None)
                    break
                raise ValueError(f"stripe {s}: unexpected record before the row record: {record}")
        if all(r is None for r in rows):
            for s in range(STRIPES):
                merge.table_overflows += int(queues[s][cursor[s] - 1]["overflow"])
            break
        if any(r is None for r in rows) or len({r["row"] for r in rows}) != 1:
            raise ValueError("row records of the stripes disagree")
        merge.pair(rows)

        # pass two: closing records, then the end record
        placed = []
        completed = []
        for s in range(STRIPES):
            while True:
                record = take(s)
                if record["kind"] == SEGMENT:
                    placed.append(Segment(record["x0"], record["y0"], record["x1"], record["y1"],
                                          record["count"], record["bin"], config.tag, s, False))
                elif record["kind"] == FRAGMENT:
                    merge.close_piece(s, record["row"], record["piece"], placed, completed)
                elif record["kind"] == END:
                    if record["frame_end"]:
                        done = True
                        merge.table_overflows += int(record["overflow"])
                    break
                else:
                    raise ValueError(f"stripe {s}: unexpected record after the row record: {record}")
        output.extend(placed)
        output.extend(completed)

    if any(g is not None for g in merge.groups):
        raise ValueError("groups left open at the end of the frame")
    if not output:
        output.append(Segment(tag=config.tag, empty=True))
    if short:
        output[-1] = replace(output[-1], short=True)
    return output, merge
