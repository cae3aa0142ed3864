from model.config import FrameConfig

from .helpers import frame_output


def test_pairing_across_a_boundary():
    # horizontal line from frame column 20 to 50 at row 10 across boundary 0 (W = 32)
    stripes = {0: [(i, 10) for i in range(20, 32)], 1: [(i, 10) for i in range(0, 19)]}
    output, merge, _ = frame_output(stripes, 32, 30)
    assert len(output) == 1
    s = output[0]
    assert (s.x0, s.y0, s.x1, s.y1, s.count, s.bin, s.stripe, s.merged) == (20, 10, 50, 10, 31, 4, 0, True)
    assert [e[0] for e in merge.log] == ["new", "complete"]


def test_diagonal_contacts_pair():
    # 45-degree line falling to the right: (31, 9) in stripe 0 meets (0, 10) in stripe 1 (L(y-1) with R(y))
    stripes = {0: [(31 - k, 9 - k, 6) for k in range(6)], 1: [(k, 10 + k, 6) for k in range(6)]}
    output, merge, _ = frame_output(stripes, 32, 30, FrameConfig(owned=32, height=30, width=192, lmin=5))
    assert len(output) == 1
    s = output[0]
    assert (s.x0, s.y0, s.x1, s.y1, s.count, s.bin, s.merged) == (26, 4, 37, 15, 12, 6, True)
    assert merge.log[0] == ("new", 0, (0, 0), (1, 0))


def test_lone_fragment_is_sent_in_place():
    # a line that ends on stripe 0's last owned column with nothing beyond, and an ordinary segment in stripe 1
    stripes = {0: [(i, 10) for i in range(10, 32)], 1: [(i, 6) for i in range(5, 20)]}
    output, merge, _ = frame_output(stripes, 32, 30)
    # stripe 1's segment closes at row 7, the fragment at row 11
    assert [(s.stripe, s.merged, s.x0, s.x1, s.count) for s in output] == [(1, False, 37, 51, 15),
                                                                            (0, False, 10, 31, 22)]
    assert merge.log == []


def test_entry_absorbed_after_link_sends_merge_record():
    # stripe 1: Z down column 10 from row 5; the boundary line links at row 8, and at row 9 its entry E
    # reaches Z through (10, 8) and is absorbed into the older Z
    z = [(10, y) for y in range(5, 11)]
    line1 = [(i, 8) for i in range(0, 6)] + [(i, 9) for i in range(6, 10)]
    stripes = {0: [(i, 8) for i in range(25, 32)], 1: z + line1}
    config = FrameConfig(owned=32, height=30, width=192, tau=255, lmin=1)
    output, merge, trackers = frame_output(stripes, 32, 30, config)
    merges = [e for e in trackers[1].events if e[0] == "merge"]
    assert merges == [("merge", 9, 1, 0)]
    assert [e[0] for e in merge.log] == ["new", "rename", "complete"]
    assert merge.log[1] == ("rename", 0, (1, 1), (1, 0))
    assert len(output) == 1
    s = output[0]
    assert s.merged and s.count == 7 + 6 + 10 and s.stripe == 0
    assert (min(s.x0, s.x1), max(s.x0, s.x1), min(s.y0, s.y1), max(s.y0, s.y1)) == (25, 42, 5, 10)


def test_merge_record_joins_two_groups():
    # two boundary lines at rows 8 and 12 link in separate groups; in stripe 1 the upper line runs down
    # diagonally and meets the lower one at (7, 13), so the merge record joins the two groups
    stripe0 = [(i, 8) for i in range(24, 32)] + [(i, 12) for i in range(24, 32)]
    upper = [(i, 8) for i in range(0, 4)] + [(4 + k, 9 + k) for k in range(5)]
    lower = [(i, 12) for i in range(0, 4)] + [(i, 13) for i in range(4, 8)]
    config = FrameConfig(owned=32, height=30, width=192, tau=255, lmin=1)
    output, merge, trackers = frame_output({0: stripe0, 1: upper + lower}, 32, 30, config)
    assert [e for e in trackers[1].events if e[0] == "merge"] == [("merge", 13, 1, 0)]
    assert merge.log[:4] == [("new", 0, (0, 0), (1, 0)), ("new", 1, (0, 1), (1, 1)), ("join", 0, 1),
                             ("rename", 0, (1, 1), (1, 0))]
    assert len(output) == 1 and output[0].merged and output[0].count == 8 + 8 + 9 + 8
    # stripe 0's upper piece closes first, at row 9
    assert output[0].stripe == 0


def test_store_overflow_counts_links():
    # 40 lines cross boundary 0 at rows 4, 6, .. 82 and run down to the last row on both sides, so every
    # group stays open: 32 groups of two open pieces fill the store and the last 8 links are counted
    stripe0 = []
    stripe1 = []
    for k in range(40):
        row = 4 + 2 * k
        stripe0 += [(i, row) for i in range(2 * k + 2, 128)] + [(2 * k + 2, y) for y in range(row + 1, 86)]
        stripe1 += [(i, row) for i in range(0, 101 - 2 * k)] + [(100 - 2 * k, y) for y in range(row + 1, 86)]
    config = FrameConfig(owned=128, height=90, width=768, lmin=1, tau=255)
    output, merge, _ = frame_output({0: stripe0, 1: stripe1}, 128, 90, config)
    kinds = [e[0] for e in merge.log]
    assert kinds.count("new") == 32 and kinds.count("overflow") == 8
    assert merge.store_overflows == 8
    assert kinds.count("complete") == 32
    lone = [s for s in output if not s.merged]
    assert all(s.stripe in (0, 1) for s in lone)


def test_previous_row_contact_follows_a_merge_record():
    # stripe 0: A touches the last owned column at row 10 and is absorbed into the older V at row 11;
    # stripe 1 starts at column 0 in row 11, so the link L(10) with R(11) must name V, not A
    v = [(28, y) for y in range(5, 12)]
    a = [(30, 10), (31, 10), (29, 11)]
    stripes = {0: v + a, 1: [(i, 11) for i in range(0, 6)]}
    config = FrameConfig(owned=32, height=30, width=192, tau=255, lmin=1)
    output, merge, trackers = frame_output(stripes, 32, 30, config)
    assert [e for e in trackers[0].events if e[0] == "merge"] == [("merge", 11, 1, 0)]
    assert merge.log[0] == ("new", 0, (0, 0), (1, 0))
    assert len(output) == 1 and output[0].merged and output[0].count == 7 + 3 + 6
