# Alonissos-LSD

Alonissos-LSD is the streaming line segment detector of a vision processor, built on ASAP7 for 1.4 GHz. It takes 8-bit
frames of up to 4,096 pixels a row as six column stripes, finds edges with a smoothed Sobel gradient, non-maximum
suppression and single-pass hysteresis, grows line segments row by row in a table of fit sums, and sends one 128-bit
record for each segment that passes its collinearity and length tests. One stripe partition, `lsd_stripe`, is hardened
once and placed six times under the top level `lsd_top`, which distributes the stripes, joins segments across stripe
boundaries, orders the records and carries them to the NoC clock.

![routed top](runs/lsd_top_routed.png)

The specification is [doc/interface.rst](doc/interface.rst), the plan with its floorplan and clocking
[doc/plan.rst](doc/plan.rst), the review of the plan [doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration [doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/runs.rst).

This is version 1.0 of the block. **The design is not signed off:** it would be only if one run gave SIGNOFF PASS at every
level of both revisions. In run 11, the release run (`make signoff RELEASE=1` from a clean checkout of 63321fd, each
level with `signoff run --release`), the partition gives SIGNOFF PASS (29 checks passed). The top of revision A gives
SIGNOFF FAIL with 29 checks passed and one failed, mutants, at 25 of 30 caught against 26: the five survivors cannot
change an output, the command does not try survivors at this size, and the `tool:` row of `signoff/pending` that holds
them, which leaves a run without `--release` OPEN, does not count in a release. Revision B's top gives SIGNOFF FAIL with 30 checks passed, frozen ports, logic and pin order against revision A
among them, and one failed, mutants, on the same five survivors and the same `tool:` row.

## RTL freeze

The RTL is frozen at commit 96ae85b. Every later change to `rtl/` names its reason (a report, a review finding or a
failing test) in its commit message. The floorplan derives the outline from 62% starting utilization of the partition
and the spine plan (doc/plan.rst, Floorplan); both outlines are goals of the sign-off configurations.

| figure | revision A | revision B |
|---|---|---|
| die | 669.520 x 526.500 um, 0.3525 mm² | 669.520 x 494.910 um, 0.3314 mm² |
| partition | 213.840 x 216.000 um, six copies | unchanged |
| spine between the partition rows | 86.5 um | 54.9 um |

## Targets and results

Figures are from run 11 (runs/runs.rst, runs/west_budgets_63321fd.rst): commit 63321fd built from an empty folder in a
clean clone, the partition's routed DEF byte for byte run 8's, the top of revision A and revision B from it as its ECO.
Flow slack is the flow's own, at the slow corner on its extraction. Sign-off figures are from the whole
`signoff run --release` of each level on that build, and flat, clock, idle power and physical figures from the
project's own checks on it. `runs/signoff.csv` holds run 10's recorded figures (runs/closure_8604db4.rst), with which
run 11's release compared its own within 2%, and, after the release, the setup and hold slack of both tops recorded
again from run 11's build (`signoff run --only slack --record`).

| target | specification | result |
|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 714 ps, setup uncertainty 20 ps, hold 8 ps | sign-off: partition +4.2 ps setup at SS and +8.0 ps hold at FF, top +12.5 ps setup at SS and +3.1 ps hold at FF, revision B +20.1 ps and +2.5 ps; flow: partition +3.6 ps and +8.2 ps, top +13.5 ps and +4.1 ps, revision B +11.7 ps and +3.3 ps; flat: +11.7 ps setup and +11.5 ps hold at SS, +4.1 ps hold at FF (revision B +11.7, +6.0 and +3.3 ps) |
| clk_noc | 1,000 ps, asynchronous | met at the top (sign-off and flat timing) |
| West input paths | budget 320 ps, minimum 0 | skid and head beat registers clocked ahead of the tree (doc/plan.rst, Clock tree of the top); each port timed from its own corner's mean clock arrival in the routed repair (runs/west_budgets_63321fd.rst); setup +12.5 ps at SS in sign-off on the worst of them, pix_tvalid to u_ingress.ready (10 ps aimed at) |
| throughput, pixels a clock | at least 11.64 (97% of 12) | 11.753 |
| stalled cycles | under 3% | 2.05% |
| cells as placed | about 320,000 (48,000 a partition, 30,000 top) | 792,524: 120,389 in each partition and 70,190 at the top; routed, the top holds 74,959 cells, 2,894 of them hold cells (run 8: 87,093 and 14,976). The planned size by unit, and what one pixel a clock would save, are in doc/plan.rst, Size |
| SRAMs as placed | 60 | 60 (ten in each partition, none at the top) |
| partition utilization at the start | 62% | 61.74% at the floorplan, 62.77% placed, 64.18% routed |
| outline | partition at most 46,200 um², top at most 352,600 um² (revision B 331,353 um²) | 46,189, 352,500 and 331,352 um² (sign-off goals) |
| plain channels between partitions | at most 12 um | 9.984 um, both revisions |
| routing layers | partitions M1 to M6, top M1 to M7, M8 and M9 for power | as built |
| SLVT share at each level | at most 25% | 13.51% in the partition, 9.91% at the top, 14.12% in revision B's top, routed |
| static IR drop | 2.5% a rail (1.0% partition, 1.5% top) | partition 0.75%; top 1.26% on VDD and 1.14% on VSS, revision B 1.26% and 1.13% (sign-off, each partition copy at its run's 103.6 mW) |
| idle power | at most 15% of the workload's | the six partitions together 6.8% (19.47 of 286.20 mW, 3.24 mW idle in each copy), the block 10.6% (32.44 of 306.16 mW), revision B 10.7%, standard cells only; the top's own cells 12.98 of 19.96 mW (65%; where it goes: runs/idle_top_7c38139.rst) |
| coverage | 90% of lines and branches | 99.62% of lines and 99.01% of branches in the partition, 99.57% and 98.76% at the top (sign-off bench) |
| mutants | 26 of 30, and 14 of 20 in control logic | partition 26 of 30 and 17 of 20; top 25 of 30 and 16 of 20 in the release run, the five survivors unable to change an output (pending, `tool:`, which a release does not take) |
| sign-off | SIGNOFF PASS at every level | release run 11: partition SIGNOFF PASS (29 checks passed); top SIGNOFF FAIL (29 checks passed, mutants failed); revision B SIGNOFF FAIL (30 checks passed, mutants failed) |

## What is closed and what is open

Closed: the specification and its review; a bit-exact reference model with its tests; the whole RTL at full size,
frozen; a self-checking testbench of twelve runs, which passes in the sign-off bench at both levels; constraints for
both modes, each exception covering only what its reason names (doc/plan.rst, Clocks, resets and modes), with the test
clocking of shift stated in doc/integration.rst; the flow of both levels from synthesis to routed databases, GDS and
views, which a clean build reproduces byte for byte; the top's clock tree with a bound on skew, the West port
registers ahead of it and the scan chains ordered after it, which took the top's hold cells from 14,976 to 2,894;
the West input paths, timed in the routed repair from each corner's own mean clock arrival, at +12.5 ps of setup in
sign-off;
revision B as a scripted ECO on revision A's routed top, with the same logic, its pins compared pin by pin, and its own
sign-off configuration; the hand-off views of every level (`make handoff`); scan chains shifted through in simulation at
every level; the equivalence proof of each level's routed netlist against its RTL; `make signoff RELEASE=1` in one piece
from a clean checkout (run 11), with `signoff run --release` at every level, SIGNOFF PASS for the partition under the
release bars, and the figures of every level within 2% of those recorded in `runs/signoff.csv`; the project's own
checks (flat timing, clock tree, idle power, SLVT share, utilization and channels, routed integrity, scan shift, pin
comparison) on both revisions, each seen to fail on a bad input.

Open (each is listed in `signoff/pending` or in the run records):

- Mutants at the top, in both revisions: 25 of 30 against 26. The five survivors (track_pair.sv:236, seg_close.sv:72, stripe_track.sv:82,
  lsd_sram_64x256.sv:10, lsd_top.sv:148) cannot change an output, as `signoff/pending` states for each, and the command
  does not try survivors for such differences at this size. The rows start with `tool:`, and a release takes no pending
  row, so the release run fails at the top of each revision on this check alone and the block is not signed off.
- Idle power of the top's own cells: 12.98 of 19.96 mW (65%), because seg_order has no clock gate and pix_ingress,
  frag_merge and seg_egress gate only their stores, against the plan's root gate for each unit with an idle state
  (runs/idle_top_7c38139.rst). The block meets its limit at 10.6%; the RTL is frozen and no gate was added.
- No whole `--record` run was made of run 11's layout: `runs/signoff.csv` keeps run 10's figures, which run 11's
  release compared within its 2%, except the setup and hold slack of both tops, recorded again from run 11's build with
  `--only slack`. A whole record and a release each take about four hours of runs in a row, and the command takes
  them in runs of their own.
- In run 11, `make signoff` at 63321fd listed the partition's SIGNOFF PASS as a failure in its summary, since it
  matched the verdict line exactly and signoff 1.6 adds the level's name and counts; the summary reads the line since
  994ffef, and the command's own verdict lines are the ones given here.
- Size: about 793,000 cells as placed against the requirement's 320,000 (doc/plan.rst, Size, gives the count by unit
  and what one pixel a clock would save; no synthesis at one pixel a clock was run).
- The bench's twelve runs took 65 to 78 s in the sign-off runs against the command's note of 40 s, over which it calls
  the gate-level simulation and mutants slow.
- The testbench sees the second clause of the merge survivor rule only where the two entries' bins differ, and it
  cannot reproduce a skew between the output FIFO's pointer and flush synchronizers; both are covered by the model's
  tests and by the structure of the flush handshake.
- The scan shift simulation has no delays, so it checks the chains' connections, order, length, polarity and clocks,
  not shift timing, which the shift mode's timing covers.

## Running

The test command is `bash .ci/run`, which CI runs on every landing. It installs what it needs, runs the model's tests,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the project's own simulations, the flow of both
levels and of revision B at full size through detailed routing and GDS, the pin comparison of the two revisions, the
equivalence proofs, the scan shift, `signoff run --early` at both levels, the floorplan and scan check, the routed
integrity check of every level and the project's other checks, each with its bad-input run, and ends with a line
`N passed, N failed`.

| command | what it does |
|---|---|
| `make all` | both levels from RTL to their routed databases, GDS, partition views, revision B's ECO and pictures, in `build/flow` |
| `make signoff` | `make all`, then a whole `signoff run` of the partition, the top and revision B, and the project's own checks; `RECORD=1` writes each level's figures to `runs/signoff.csv`, and `RELEASE=1` runs each level with `--release`, which compares them with that committed record (the two go in runs of their own) |
| `make revb` | revision B from revision A's routed top: its ECO stages, GDS and integrity report, in `build/flow/lsd_top/revb` |
| `make compare-pins` | every pin of revision B against revision A (`make compare-pins-bad` and `compare-pins-strip` try it) |
| `make bench-top`, `make bench-stripe` | the sign-off bench, coverage and mutants at each level |
| `make sim-long`, `make sim-four-state` | the long regression and the four-state run of the bench |
| `make scan-shift`, `make flat-timing`, `make idle-power`, `make physical-checks`, `make integrity` | the project's own checks on the routed levels of revision A |
| `make sync-paths`, `make sync-paths-revb` | the proof of the exceptions into the synchronizers' first stages: the in-clock reset paths that they reach, timed without them (`make sync-paths-bad` tries it on a cut period) |
| `make scan-shift-revb`, `make flat-timing-revb`, `make idle-power-revb`, `make physical-checks-revb` | the same on revision B |
| `make handoff` | the hand-off views of every level (below) |
| `python3 -m pytest -q model/tests` | the reference model's tests |
| `python3 -m model.gen_cases` | writes the test cases in `tests/cases` again |

`build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Hand-off views

`make handoff` writes the views of each level from its routed database into `build/handoff/<level>/`: `lsd_stripe` for
the partition, `lsd_top` for revision A of the top and `lsd_top_revb` for revision B. `make handoff-stripe`,
`make handoff-top` and `make handoff-revb` write one level each, and revision B's views need its routed database and GDS
in `build/flow/lsd_top/revb`.

| file | view |
|---|---|
| `<design>.gds` | layout, the top's with each partition copy's layout merged in |
| `<design>.lef` | abstract, with a corridor from the edge into each signal pin |
| `<design>_SS.lib`, `_TT.lib`, `_FF.lib` | the level as one cell, each corner written in a layout session of its own (`flow/views.tcl`) |
| `<design>.v` | gate-level netlist |
| `<design>_SS.spef`, `_TT.spef`, `_FF.spef` | parasitics, from the session of the corner's Liberty |
| `<design>.func.sdc`, `<design>.shift.sdc` | constraints of each mode written out whole (`flow/mode_sdc.tcl`) |
| `sha256.txt` | checksums |

What the views contain and what chip integration needs besides them is in the
[integration notes](doc/integration.rst), under Views.

## Tools

The project needs the sign-off command `signoff` (version 1.6d), the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and the GDS merge, Verilator (which the
sign-off bench uses), Python 3 with NumPy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
Everything that names a particular tool stands in `tools/`.
