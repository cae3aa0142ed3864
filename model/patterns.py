from collections import Counter


def merge_chains(tracker):
    """Lengths of the chains of merges within one row, where each merge takes the previous survivor."""
    by_row = {}
    for event in tracker.events:
        if event[0] == "merge":
            by_row.setdefault(event[1], []).append(event[2:])
    chains = []
    for merges in by_row.values():
        length = 1
        for (_, survivor), following in zip(merges, merges[1:]):
            if survivor in following:
                length += 1
            else:
                chains.append(length)
                length = 1
        chains.append(length)
    return chains


def stale_redirects(tracker, window=4):
    """Upper or left labels that named an entry absorbed earlier in the same row, within window pixels."""
    absorbed_at = {}
    count = 0
    for event in tracker.events:
        if event[0] == "merge":
            absorbed_at[(event[1], event[2])] = None
        if event[0] == "redirect":
            if (event[1], event[3]) in absorbed_at:
                count += 1
    return count


def summary(block):
    counts = Counter()
    for frame in block.frames:
        for tracker in frame.trackers:
            chains = merge_chains(tracker)
            counts["merges"] += sum(1 for e in tracker.events if e[0] == "merge")
            counts["chain2"] += sum(1 for c in chains if c >= 2)
            counts["chain3"] += sum(1 for c in chains if c >= 3)
            counts["same_row_redirects"] += stale_redirects(tracker)
            counts["merge_records"] += sum(1 for r in tracker.records if r[0] >> 125 == 2)
            counts["untracked"] += sum(1 for e in tracker.events if e[0] == "untracked")
            doubles = double_merges(tracker)
            counts["double_merges"] += len(doubles)
            counts["double_chains"] += sum(1 for d in doubles if d[3])
            counts["double_windows"] += sum(1 for d in doubles if d[4])
        log = frame.merge.log
        counts["groups"] += sum(1 for e in log if e[0] == "new")
        counts["group_joins"] += sum(1 for e in log if e[0] == "join")
        counts["renamed_pieces"] += sum(1 for e in log if e[0] == "rename")
        counts["store_overflows"] += frame.merge.store_overflows
        counts["merged_out"] += sum(1 for s in frame.output if s.merged)
        counts["lone_fragments_out"] += sum(1 for s in frame.output if not s.merged and not s.empty) - \
            sum(1 for t in frame.trackers for r in t.records if r[0] >> 125 == 3)
    return counts


def double_merges(tracker):
    """Pairs with a merge at each pixel, as (row, column, merges, chain, window): chain when the second merge
    absorbs the first one's survivor, window when the next pair's upper lookups meet both absorbed entries."""
    redirected = {}
    for event in tracker.events:
        if event[0] == "redirect":
            redirected.setdefault((event[1], event[2]), set()).add(event[3])
    found = []
    for event in tracker.events:
        if event[0] == "pair" and len(event[3]) == 2:
            y, i, merges = event[1:]
            (first_absorbed, first_survivor), (second_absorbed, _) = merges
            looked_up = redirected.get((y, i + 2), set()) | redirected.get((y, i + 3), set())
            window = {first_absorbed, second_absorbed} <= looked_up
            found.append((y, i, merges, second_absorbed == first_survivor, window))
    return found
