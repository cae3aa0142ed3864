from dataclasses import dataclass

ROW = 1
MERGE = 2
SEGMENT = 3
FRAGMENT = 4
END = 5

KIND_NAMES = {ROW: "row", MERGE: "merge", SEGMENT: "segment", FRAGMENT: "fragment", END: "end"}


def put(value, high, low):
    width = high - low + 1
    return (value & ((1 << width) - 1)) << low


def get(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


@dataclass(frozen=True)
class Contact:
    tracked: bool = False
    bin: int = 0
    entry: int = 0


@dataclass(frozen=True)
class Piece:
    """Fields of a fragment record, in stripe coordinates."""
    entry: int
    xmin: int
    xmax: int
    ymin: int
    ymax: int
    count: int
    bin: int
    sx: int
    sy: int
    sxx: int
    sxy: int
    syy: int


# partition records

def row_record(row, first, last):
    word = put(ROW, 127, 125) | put(row, 124, 113)
    if first.tracked:
        word |= put(1, 112, 112) | put(first.bin, 111, 108) | put(first.entry, 107, 100)
    if last.tracked:
        word |= put(1, 99, 99) | put(last.bin, 98, 95) | put(last.entry, 94, 87)
    return [word]


def merge_record(row, absorbed, survivor):
    return [put(MERGE, 127, 125) | put(row, 124, 113) | put(absorbed, 107, 100) | put(survivor, 94, 87)]


def segment_record(row, x0, y0, x1, y1, count, bin_):
    return [put(SEGMENT, 127, 125) | put(row, 124, 113) | put(x0, 111, 100) | put(y0, 99, 88)
            | put(x1, 87, 76) | put(y1, 75, 64) | put(count, 63, 50) | put(bin_, 49, 46)]


def fragment_record(row, piece):
    beat0 = (put(FRAGMENT, 127, 125) | put(row, 124, 113) | put(piece.entry, 112, 105)
             | put(piece.xmin, 104, 95) | put(piece.xmax, 94, 85) | put(piece.ymin, 84, 73)
             | put(piece.ymax, 72, 61) | put(piece.count, 60, 47) | put(piece.bin, 46, 43)
             | put(piece.sx, 42, 19) | put(piece.sy, 18, 0))
    beat1 = (put(piece.sy >> 19, 127, 121) | put(piece.sxx, 120, 87) | put(piece.sxy, 86, 51)
             | put(piece.syy, 50, 13))
    return [beat0, beat1]


def end_record(row, overflow, short, frame_end):
    return [put(END, 127, 125) | put(row, 124, 113) | put(int(overflow), 2, 2)
            | put(int(short), 1, 1) | put(int(frame_end), 0, 0)]


def split_records(beats):
    """Group a partition's beat stream into records: lists of one or two beats."""
    records = []
    i = 0
    while i < len(beats):
        length = 2 if get(beats[i], 127, 125) == FRAGMENT else 1
        records.append(beats[i:i + length])
        i += length
    return records


def decode(record):
    word = record[0]
    kind = get(word, 127, 125)
    row = get(word, 124, 113)
    if kind == ROW:
        first = Contact(bool(get(word, 112, 112)), get(word, 111, 108), get(word, 107, 100))
        last = Contact(bool(get(word, 99, 99)), get(word, 98, 95), get(word, 94, 87))
        return {"kind": kind, "row": row, "first": first, "last": last}
    if kind == MERGE:
        return {"kind": kind, "row": row, "absorbed": get(word, 107, 100), "survivor": get(word, 94, 87)}
    if kind == SEGMENT:
        return {"kind": kind, "row": row, "x0": get(word, 111, 100), "y0": get(word, 99, 88),
                "x1": get(word, 87, 76), "y1": get(word, 75, 64), "count": get(word, 63, 50),
                "bin": get(word, 49, 46)}
    if kind == FRAGMENT:
        beat1 = record[1]
        piece = Piece(entry=get(word, 112, 105), xmin=get(word, 104, 95), xmax=get(word, 94, 85),
                      ymin=get(word, 84, 73), ymax=get(word, 72, 61), count=get(word, 60, 47),
                      bin=get(word, 46, 43), sx=get(word, 42, 19),
                      sy=get(word, 18, 0) | get(beat1, 127, 121) << 19,
                      sxx=get(beat1, 120, 87), sxy=get(beat1, 86, 51), syy=get(beat1, 50, 13))
        return {"kind": kind, "row": row, "piece": piece}
    if kind == END:
        return {"kind": kind, "row": row, "overflow": bool(get(word, 2, 2)), "short": bool(get(word, 1, 1)),
                "frame_end": bool(get(word, 0, 0))}
    raise ValueError(f"unknown record kind {kind}")


def describe(record):
    fields = decode(record)
    kind = fields.pop("kind")
    if kind == ROW:
        def contact(c):
            return f"{c.entry}/bin{c.bin}" if c.tracked else "-"
        return f"row      {fields['row']:4d} first {contact(fields['first'])} last {contact(fields['last'])}"
    if kind == MERGE:
        return f"merge    {fields['row']:4d} absorbed {fields['absorbed']} survivor {fields['survivor']}"
    if kind == SEGMENT:
        return (f"segment  {fields['row']:4d} ({fields['x0']},{fields['y0']})-({fields['x1']},{fields['y1']}) "
                f"count {fields['count']} bin {fields['bin']}")
    if kind == FRAGMENT:
        p = fields["piece"]
        return (f"fragment {fields['row']:4d} entry {p.entry} x {p.xmin}..{p.xmax} y {p.ymin}..{p.ymax} "
                f"count {p.count} bin {p.bin} sums {p.sx} {p.sy} {p.sxx} {p.sxy} {p.syy}")
    flags = [name for name in ("overflow", "short", "frame_end") if fields[name]]
    return f"end      {fields['row']:4d} {' '.join(flags)}"


# segment records at the East port

@dataclass(frozen=True)
class Segment:
    x0: int = 0
    y0: int = 0
    x1: int = 0
    y1: int = 0
    count: int = 0
    bin: int = 0
    tag: int = 0
    stripe: int = 0
    merged: bool = False
    empty: bool = False
    aborted: bool = False
    short: bool = False

    def encode(self):
        return (put(self.x0, 11, 0) | put(self.y0, 23, 12) | put(self.x1, 35, 24) | put(self.y1, 47, 36)
                | put(self.count, 61, 48) | put(self.bin, 65, 62) | put(self.tag, 73, 66)
                | put(self.stripe, 76, 74) | put(int(self.merged), 77, 77) | put(int(self.empty), 78, 78)
                | put(int(self.aborted), 79, 79) | put(int(self.short), 80, 80))

    @classmethod
    def decode(cls, word):
        return cls(get(word, 11, 0), get(word, 23, 12), get(word, 35, 24), get(word, 47, 36),
                   get(word, 61, 48), get(word, 65, 62), get(word, 73, 66), get(word, 76, 74),
                   bool(get(word, 77, 77)), bool(get(word, 78, 78)), bool(get(word, 79, 79)),
                   bool(get(word, 80, 80)))

    def describe(self):
        flags = [name for name in ("merged", "empty", "aborted", "short") if getattr(self, name)]
        return (f"({self.x0},{self.y0})-({self.x1},{self.y1}) count {self.count} bin {self.bin} "
                f"tag {self.tag} stripe {self.stripe} {' '.join(flags)}").rstrip()
