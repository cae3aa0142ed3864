import argparse
import signal
import sys

from .casefiles import describe_output, read_expect, read_stim
from .records import describe, split_records
from .top import run


def edge_text(edges, bins):
    lines = []
    for y in range(edges.shape[0]):
        lines.append(f"{y:4d} " + "".join(f"{bins[y, i]:x}" if edges[y, i] else "." for i in range(edges.shape[1])))
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model",
                                     description="Run the reference model on a case and dump its views.")
    parser.add_argument("case", help="case folder holding stim.hex, such as tests/cases/r4_r5")
    parser.add_argument("--frame", type=int, default=0, help="frame index for --edges and --records")
    parser.add_argument("--stripe", type=int, default=0, help="stripe for --edges and --records")
    parser.add_argument("--edges", action="store_true", help="edge map of the stripe: bin in hex, '.' no edge")
    parser.add_argument("--records", action="store_true", help="partition record stream of the stripe")
    parser.add_argument("--expect", action="store_true", help="expected output records and status")
    parser.add_argument("--check", action="store_true", help="compare with the case's expect.hex")
    args = parser.parse_args(argv)
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)

    block = run(read_stim(args.case))
    if not (args.edges or args.records or args.expect or args.check):
        args.expect = True
    frame = block.frames[args.frame] if (args.edges or args.records) else None

    if args.edges:
        print("\n".join(edge_text(*frame.edges[args.stripe])))
    if args.records:
        beats = [beat for record in frame.trackers[args.stripe].records for beat in record]
        for record in split_records(beats):
            print(" ".join(f"{beat:032x}" for beat in record), describe(record))
    if args.expect:
        print("\n".join(describe_output(block.output)))
        print(f"status {block.status:08x} irq {block.irq}")
    if args.check:
        expected = read_expect(args.case)
        if expected != block.output:
            print(f"MISMATCH: model gives {len(block.output)} records, expect.hex holds {len(expected)}")
            return 1
        print(f"{len(expected)} records match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
