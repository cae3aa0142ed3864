from model.closure import closure_test
from model.config import FrameConfig
from model.records import END, FRAGMENT, MERGE, ROW, SEGMENT

from .helpers import decoded, of_kind, track, track_until


def sums_of(points):
    n = len(points)
    return (n, sum(x for x, _ in points), sum(y for _, y in points), sum(x * x for x, _ in points),
            sum(x * y for x, y in points), sum(y * y for _, y in points))


def test_single_line_sums_and_record():
    t = track([(i, 5) for i in range(2, 13)])
    entry_events = [e for e in t.events if e[0] == "open"]
    assert entry_events == [("open", 5, 2, 0)]
    segments = of_kind(t, SEGMENT)
    # 11 pixels: 12 Cxx = n^2 (n^2 - 1) = 121 * 120 >= 100 * 121
    assert segments == [{"kind": SEGMENT, "row": 6, "x0": 2, "y0": 5, "x1": 12, "y1": 5, "count": 11, "bin": 4}]


def test_single_line_closure_values():
    n, sx, sy, sxx, sxy, syy = sums_of([(i, 5) for i in range(2, 12)])
    assert (n, sx, sy, sxx, sxy, syy) == (10, 65, 50, 505, 325, 250)
    result = closure_test(n, sx, sy, sxx, sxy, syy, FrameConfig())
    assert (result.cxx, result.cyy, result.cxy) == (825, 0, 0)
    # 12 * 825 = 9900 < 10^2 * 10^2, so a 10-pixel line is short of LMIN = 10
    assert result.collinear and not result.long and not result.passed
    assert closure_test(n, sx, sy, sxx, sxy, syy, FrameConfig(lmin=9)).passed
    assert not closure_test(n, sx, sy, sxx, sxy, syy, FrameConfig(lmin=9, nmin=11)).passed


def test_closure_square_is_not_collinear():
    n, sx, sy, sxx, sxy, syy = sums_of([(x, y) for x in range(4) for y in range(4)])
    result = closure_test(n, sx, sy, sxx, sxy, syy, FrameConfig(lmin=1))
    # Cxx = Cyy = 320, Cxy = 0: 1024 * 320^2 > 26 * 640^2
    assert (result.cxx, result.cyy, result.cxy) == (320, 320, 0)
    assert result.long and not result.collinear


def test_closure_normalization():
    # two points (0, 0) and (300, 7): Cxx = 90000 has 17 bits, so k = 2
    result = closure_test(2, 300, 7, 90000, 2100, 49, FrameConfig(nmin=2, lmin=1, tau=0))
    assert (result.cxx, result.cyy, result.cxy) == (90000, 49, 2100)
    # cxx = 22500, cyy = 12, cxy = 525: D = 270000 - 275625 < 0
    assert result.collinear and result.passed


def test_saturated_count_fails():
    result = closure_test(16383, 0, 0, 0, 0, 0, FrameConfig(lmin=0, nmin=0))
    assert not result.passed


def r4_line(offset=5, mirror=False):
    left_row, right_row = (101, 100) if not mirror else (100, 101)
    return [(offset + x, left_row) for x in range(100)] + [(offset + x, right_row) for x in range(100, 200)]


def test_r4_line_and_mirror():
    t = track(r4_line(), width=210, rows=110)
    merges = [e for e in t.events if e[0] == "merge"]
    # the entry opened at (5, 101) merges into the older entry from (105, 100) at pixel (104, 101)
    assert merges == [("merge", 101, 1, 0)]
    segments = of_kind(t, SEGMENT)
    assert segments == [{"kind": SEGMENT, "row": 102, "x0": 5, "y0": 101, "x1": 204, "y1": 100,
                         "count": 200, "bin": 4}]
    mirrored = of_kind(track(r4_line(mirror=True), width=210, rows=110), SEGMENT)
    assert mirrored == [{"kind": SEGMENT, "row": 102, "x0": 5, "y0": 100, "x1": 204, "y1": 101,
                         "count": 200, "bin": 4}]
    # x -> 209 - x maps one record onto the other
    s, m = segments[0], mirrored[0]
    assert {(209 - s["x0"], s["y0"]), (209 - s["x1"], s["y1"])} == {(m["x0"], m["y0"]), (m["x1"], m["y1"])}


def test_r2_stale_alias_step():
    # two-pixel-thick step edge, row 20 with a gap at column 50, row 21 complete
    pixels = [(i, 20) for i in range(40, 61) if i != 50] + [(i, 21) for i in range(40, 61)]
    t = track(pixels, width=80)
    merges = [e for e in t.events if e[0] == "merge"]
    # (49, 21) reaches B through its upper-right neighbour; later pixels see B through the alias table
    assert merges == [("merge", 21, 1, 0)]
    assert of_kind(t, MERGE) == []
    segments = of_kind(t, SEGMENT)
    assert len(segments) == 1 and segments[0]["count"] == 41
    assert (segments[0]["x0"], segments[0]["y0"], segments[0]["x1"], segments[0]["y1"]) == (40, 20, 60, 21)
    free = list(t.free)
    assert len(free) == len(set(free))


def test_chain_of_two_merges_in_one_row():
    # A at columns 14-20 from row 18, B at 10-11 from row 19, row 20 at 5-13
    pixels = ([(i, 18) for i in range(14, 21)] + [(i, 19) for i in range(14, 21)] + [(10, 19), (11, 19)]
              + [(i, 20) for i in range(5, 14)])
    t = track(pixels, width=40)
    opens = [e for e in t.events if e[0] == "open"]
    assert opens == [("open", 18, 14, 0), ("open", 19, 10, 1), ("open", 20, 5, 2)]
    merges = [e for e in t.events if e[0] == "merge"]
    # C (2) into B (1) at column 9, then B into A (0) at column 13
    assert merges == [("merge", 20, 2, 1), ("merge", 20, 1, 0)]
    assert track_until(pixels, 20, width=40).alias[:3] == [0, 0, 0]
    # released at the end of row 21
    assert track_until(pixels, 21, width=40).alias[:3] == [0, 1, 2]
    segment = of_kind(t, SEGMENT)
    assert len(segment) == 1 and segment[0]["count"] == 7 + 7 + 2 + 9
    rows = {r["row"]: r for r in of_kind(t, ROW)}
    assert not rows[20]["first"].tracked


def test_chain_of_three_merges_in_one_row():
    # Z from row 16 at 22-24, A from row 17 at 16-18, B from row 18 at 10-12, row 19 at 5-21
    pixels = ([(i, y) for y in (16, 17, 18) for i in range(22, 25)]
              + [(i, y) for y in (17, 18) for i in range(16, 19)]
              + [(i, 18) for i in range(10, 13)]
              + [(i, 19) for i in range(5, 22)])
    t = track(pixels, width=40)
    merges = [e for e in t.events if e[0] == "merge"]
    # C opens at 5; C into B at 9, B into A at 15, A into Z at 21
    assert merges == [("merge", 19, 3, 2), ("merge", 19, 2, 1), ("merge", 19, 1, 0)]
    assert track_until(pixels, 19, width=40).alias[:4] == [0, 0, 0, 0]
    segment = of_kind(t, SEGMENT)
    # Cxy < 0: the record runs from (xmin, ymax) to (xmax, ymin)
    assert segment == [{"kind": SEGMENT, "row": 20, "x0": 5, "y0": 19, "x1": 24, "y1": 16, "count": 9 + 6 + 3 + 17,
                        "bin": 4}]
    closes = [e for e in t.events if e[0] == "close"]
    assert [e[2] for e in closes] == [0]
    # the absorbed entries go back to the free list at the end of the next row, in ascending order
    assert list(track_until(pixels, 19, width=40).free)[-3:] == [253, 254, 255]
    assert list(track_until(pixels, 20, width=40).free)[-3:] == [1, 2, 3]


def test_release_order_and_reuse():
    # entry 0 closes at the end of row 7 and returns to the free list at the end of row 8
    pixels = [(3, 5), (4, 6), (20, 7), (21, 8), (30, 9)]
    assert list(track_until(pixels, 7, width=40).free)[-1] == 255
    assert list(track_until(pixels, 8, width=40).free)[-1] == 0
    assert list(track_until(pixels, 9, width=40).free)[-1] == 0
    assert list(track_until(pixels, 10, width=40).free)[-2:] == [0, 1]
    t = track(pixels, width=40)
    opens = [e for e in t.events if e[0] == "open"]
    assert opens == [("open", 5, 3, 0), ("open", 7, 20, 1), ("open", 9, 30, 2)]
    closes = [e[1:3] for e in t.events if e[0] == "close"]
    assert closes == [(7, 0), (9, 1), (10, 2)]


def test_table_overflow_and_touch():
    # 300 pixels in one row with unaligned alternating bins open 256 entries; the rest stay untracked
    pixels = [(i, 4, 0 if i % 2 else 8) for i in range(300)]
    t = track(pixels, width=300, rows=12)
    assert t.overflow
    untracked = [e for e in t.events if e[0] == "untracked"]
    assert len(untracked) == 44 and untracked[0] == ("untracked", 4, 256)
    ends = of_kind(t, END)
    assert [e["overflow"] for e in ends] == [False] * 4 + [True] * 5
    assert ends[-1]["frame_end"]
    # the pixel at owned column 0 makes a fragment; the one at column 299 is untracked
    fragments = of_kind(t, FRAGMENT)
    assert [f["piece"].entry for f in fragments] == [0]
    row4 = [r for r in of_kind(t, ROW) if r["row"] == 4][0]
    assert row4["first"].tracked and row4["first"].bin == 8 and not row4["last"].tracked


def test_record_order_of_a_row():
    # merge record first, then the row record, closing records in ascending entry order, end record
    pixels = [(0, 10), (1, 10), (3, 9), (2, 10), (30, 8), (31, 8), (32, 8)]
    t = track(pixels, width=40, rows=20)
    kinds = [(r["kind"], r["row"]) for r in decoded(t) if r["row"] in (10, 11)]
    assert kinds == [(MERGE, 10), (ROW, 10), (END, 10), (ROW, 11), (FRAGMENT, 11), (END, 11)]
    merge = of_kind(t, MERGE)[0]
    # entry 1 opened at (0, 10) is absorbed by entry 0 from (3, 9)
    assert (merge["absorbed"], merge["survivor"]) == (2, 1)


def test_frame_without_rows():
    t = track([], rows=4)
    assert [r["kind"] for r in decoded(t)] == [ROW, END]
    assert decoded(t)[1] == {"kind": END, "row": 0, "overflow": False, "short": False, "frame_end": True}


def test_survivor_of_two_older_entries_is_the_lower_number():
    # entry 0 closes at once and comes back from the free list after 254 openings, so the younger line B gets 0
    line_a = [(200, 4), (200, 5), (200, 6), (200, 7), (199, 8)]
    line_b = [(196, 7), (197, 8)]
    crowd = [(300 + 2 * k, 6) for k in range(254)]
    t = track([(100, 4)] + line_a + crowd + line_b + [(198, 9)], width=1016, rows=20)
    opens = {e[3]: (e[1], e[2]) for e in t.events if e[0] == "open" and e[2] in (196, 200)}
    assert opens == {1: (4, 200), 0: (7, 196)}
    assert ("merge", 9, 1, 0) in t.events



def test_survivor_is_the_older_when_one_opened_in_this_row():
    # the line opened at (196, 7) gets the recycled number 0 and meets the older entry 1 in the same row
    line_a = [(200, 4), (200, 5), (200, 6), (200, 7)]
    line_b = [(196, 7), (197, 7), (198, 7), (199, 7)]
    crowd = [(300 + 2 * k, 6) for k in range(254)]
    t = track([(100, 4)] + line_a + crowd + line_b, width=1016, rows=20)
    assert ("open", 7, 196, 0) in t.events
    assert ("merge", 7, 0, 1) in t.events
