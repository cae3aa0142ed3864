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
level of both revisions. Run 15 (runs/seg_egress_c7ae5b9.rst) is the build of commit c7ae5b9, which lays out the top
again after the seg_egress fix of ef53b22 (a core reset while a frame's first record waited on the East port sent no
aborted end-of-frame record) and builds revision B again from it. The partition's layout is unchanged, byte for byte,
and its whole run gives SIGNOFF PASS (28 checks passed). The top of revision A gives SIGNOFF FAIL in its whole run with
27 checks passed: it started before the partition's run existed on this build, so levels failed ("no run of its own
has judged this GDS") and its power and IR drop counted the partitions as drawing nothing. Once the partition's run had
passed, power, ir and levels ran again with `--only` and passed (640.2 mW, drop 1.26% and 1.15%), so every check of the
top passed in run 15 but mutants, which stay OPEN at 25 of 30 caught against 26 on the `tool:` row of
`signoff/pending` (the five survivors cannot change an output, and the command does not try survivors at this size);
no whole run of the top in one piece after the partition's was made. Revision B's whole run gives SIGNOFF FAIL with 28 checks passed: six port registers (u_ingress.lane_enable the earliest) are clocked up to 36.1 ps ahead of the mean at SS, where 35.7 ps is allowed, and mutants stay OPEN on the same `tool:` row. No release run was made
since run 11 (runs/west_budgets_63321fd.rst).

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

Figures are from run 15 (runs/runs.rst, runs/seg_egress_c7ae5b9.rst), the build of commit c7ae5b9, whose routed
partition is run 13's and run 14's byte for byte. Flow slack is the flow's own, at the slow corner on its extraction.
Sign-off figures are from the `signoff run --record` runs of run 15 (the partition's whole run, the top's whole run with
power, ir and levels again after the partition's, and revision B's whole run), which wrote `runs/signoff.csv`, and
flat, clock, idle power and physical figures from the project's own checks on that build.

| target | specification | result |
|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 714 ps, setup uncertainty 20 ps, hold 8 ps | sign-off: partition +16.0 ps setup at SS and +7.9 ps hold at FF, top +15.8 ps and +0.9 ps, revision B +21.1 ps and +2.2 ps; flow: partition +12.2 ps and +8.2 ps, top +15.9 ps and +4.2 ps, revision B +11.1 ps and +4.1 ps; flat: revision A +12.2 ps setup and +14.1 ps hold at SS, hold -3.7 ps at FF on 2 West input paths (pending: flat timing counts the ports from the whole block's mean clock arrival, which lies 10.2 ps ahead of the top's own at FF); revision B +11.1 ps setup, and hold -9.9 ps at SS and -19.5 ps at FF on the West inputs (pending) |
| clk_noc | 1,000 ps, asynchronous | met at the top (sign-off and flat timing) |
| West input paths | budget 320 ps, minimum 0 | skid and head beat registers clocked ahead of the tree (doc/plan.rst, Clock tree of the top); each port timed from its own corner's mean clock arrival in the routed repair (runs/west_budgets_63321fd.rst); setup +15.8 ps at SS in sign-off, pix_tvalid to u_ingress.ready, the top's worst setup path (10 ps aimed at; run 14 +28.8 ps) |
| throughput, received pixels a clock (12 for each accepted pixel beat, the columns that the stripes receive, aprons included) | at least 11.64 (97% of 12) | 11.753 on the workload case (two 40-row frames at W = 682, lines over a textured background, pix_tvalid held high), which is 11.62 frame pixels a clock (12·W/(W + 8) a beat) |
| stalled cycles | under 3% | 2.055% on the workload case. Denser content stalls more |
| cells as placed | about 320,000 (48,000 a partition, 30,000 top) | 793,066: 120,389 in each partition and 70,732 at the top; routed, the partition holds 123,147 cells, 1,255 of them hold cells, the top 73,645, 973 of them hold cells, and revision B's top 76,705, 3,813 of them hold cells. The planned size by unit, and what one pixel a clock would save, are in doc/plan.rst, Size |
| SRAMs as placed | 60 | 60 (ten in each partition, none at the top) |
| partition utilization at the start | 62% | 61.74% at the floorplan, 62.77% placed, 64.11% routed |
| outline | partition at most 46,200 um², top at most 352,600 um² (revision B 331,353 um²) | 46,189, 352,502 and 331,352 um² (sign-off goals) |
| plain channels between partitions | at most 12 um | 9.984 um, both revisions |
| routing layers | partitions M1 to M6, top M1 to M7, M8 and M9 for power | as built |
| SLVT share at each level | at most 25% | 20.43% in the partition, 9.20% at the top, 9.28% in revision B's top, routed |
| static IR drop | 2.5% a rail (1.0% partition, 1.5% top) | partition 0.82% on VDD and 0.86% on VSS; top 1.26% and 1.15%, each partition copy at its run's 104.2 mW (sign-off, with --only after the partition's run); revision B 1.26% and 1.14% (sign-off) |
| idle power | at most 15% of the workload's | the six partitions together 7.1% (20.50 of 289.97 mW, 3.42 mW idle in each copy), the block 8.5% (26.19 of 307.31 mW), revision B 8.4% (25.70 of 307.09 mW), standard cells only; the top's own cells 5.69 of 17.34 mW (32.8%), revision B's 5.19 of 17.12 mW, against 12.98 of 19.96 mW (65%) before the root clock gates in run 11 (runs/root_gates_736b239.rst, runs/idle_top_7c38139.rst). 864 of the top's 21,423 registers (the ingress lane store) are not in the simulation's dump, and the layout tool propagates their activity |
| coverage | 90% of lines and branches | 99.62% of lines and 99.01% of branches in the partition, 99.57% and 98.85% at the top (sign-off bench) |
| mutants | 26 of 30, and 14 of 20 in control logic | partition 26 of 30 and 17 of 20; top 25 of 30 and 16 of 20 in run 15's whole run, the same five survivors as in runs 11 to 14, unable to change an output (pending, `tool:`, which a release does not take) |
| sign-off | SIGNOFF PASS at every level | run 15: partition SIGNOFF PASS (28 checks passed); top SIGNOFF FAIL in its whole run (27 checks passed; levels failed since the partition's run did not exist yet, mutants open), then power, ir and levels passed with --only; revision B SIGNOFF FAIL (28 checks passed; clocks failed on six port registers up to 36.1 ps ahead of the mean at SS, against 35.7 ps; mutants open); release run 11 of the design before the root gates: partition PASS, both tops FAIL on mutants alone |

## What is closed and what is open

Closed: the specification and its review; a bit-exact reference model with its tests; the whole RTL at full size,
frozen; a self-checking testbench of twelve runs, which passes in the sign-off bench at both levels; constraints for
both modes, each exception covering only what its reason names (doc/plan.rst, Clocks, resets and modes), with the test
clocking of shift stated in doc/integration.rst; the flow of both levels from synthesis to routed databases, GDS and
views, which a clean build reproduces byte for byte; the top's clock tree with a bound on skew, the West port
registers ahead of it and the scan chains ordered after it by clock gate, and the partition's SRAMs clocked two tree
levels above their nearest register leaf, which took the top's hold cells from 14,976 (run 8) to 928 and each
partition's from 4,309 (run 12) to 1,255 in runs 14 and 15, each level's hold cells counted by where they end
(`make hold-endpoints`);
the West input paths, timed in the routed repair from each corner's own mean clock arrival, at +15.8 ps of setup in
sign-off in run 15 (flat timing's hold is open, below); the root clock gates of the top's units as the plan
describes them (run 12), which took the top's own idle power from 65% to 33% of its workload power (runs 14 and 15);
the core reset's drain when a frame's first record waits on the East port (ef53b22), with its bench case;
revision A's top port registers within the sign-off's port skew bound (run 15);
revision B as a scripted ECO on revision A's routed top, with the same logic, its pins compared pin by pin, and its own
sign-off configuration; the hand-off views of every level (`make handoff`); scan chains shifted through in simulation at
every level; the equivalence proof of each level's routed netlist against its RTL; `make signoff RELEASE=1` in one piece
from a clean checkout (run 11), with `signoff run --release` at every level, SIGNOFF PASS for the partition under the
release bars, and the figures of every level within 2% of those recorded in `runs/signoff.csv`; the project's own
checks (flat timing, clock tree, idle power, SLVT share, utilization and channels, routed integrity, scan shift, pin
comparison) on both revisions, each seen to fail on a bad input; on run 15's build all of them pass but flat timing,
whose misses are open below.

Open (each is listed in `signoff/pending` or in the run records):

- No single whole run of revision A's top passes: run 15's whole run started before the partition's run of that build
  existed, and failed levels; power, ir and levels then passed with `--only`. A whole run of the top in one piece after
  the partition's was not made for time.
- Revision B's clocks check fails on port skew: six ingress port registers, u_ingress.lane_enable the earliest at
  562.6 ps against a mean of 598.7 ps at SS, lie up to 36.1 ps ahead where 35.7 ps is allowed. The tree stage's port
  balance judges on its own wire estimate, saw them within 11 ps of the mean and added nothing; a balance judged on
  extracted wires after routing was not made. The item is on `signoff/pending` as a miss. Revision A passes it.
- Flat timing of the whole block misses hold on West input paths into `u_ingress.skid_beat` and `head_beat`: revision A
  by 3.7 ps at FF (TNS -6.9 ps, 2 endpoints), revision B by 9.9 ps at SS and 19.5 ps at FF (TNS -1.54 ns), in both
  modes. Flat timing counts the port budgets from the register nearest the whole block's mean clock arrival (379.6 ps
  at FF in revision A), while the top's own registers average 389.8 ps and the partition copies 368.5 to 382.3 ps; the
  routed repair and sign-off time the West inputs from the top's own mean, where they pass. The fix is the top tree's
  balance against the partition copies. The items are on `signoff/pending` as misses.
- Mutants at the top, in both revisions: 25 of 30 against 26. The five survivors (track_pair.sv:236, seg_close.sv:72,
  stripe_track.sv:82, lsd_sram_64x256.sv:10, lsd_top.sv:149) cannot change an output, as `signoff/pending` states for
  each, and the command does not try survivors for such differences at this size (tried again in run 15: the same).
  The rows start with `tool:`, and a release takes no pending row, so a release run fails at the top of each revision
  on this check alone.
- Revision B packs the spine's cells in proportion to its narrower height, up to 159% of the tracks near (363.7, 242.8)
  um: its detailed route needs two further calls and its routed repair two calls, and it keeps 3,813 hold cells
  against revision A's 973. Its placement was not spread.
- No `--release` run was made since run 11: `runs/signoff.csv` holds run 15's figures, with which a release would
  compare.
- Size: about 793,000 cells as placed against the requirement's 320,000 (doc/plan.rst, Size, gives the count by unit
  and what one pixel a clock would save; no synthesis at one pixel a clock was run).
- The bench's twelve runs took 82 s (partition), 53 s (top) and 70 s (revision B) in run 15's whole runs, with other
  work beside them, against the command's note of 40 s, over which it calls the gate-level simulation and mutants slow.
- The idle power check maps the simulation's activity onto the routed netlist by register name; 864 of the top's
  registers, the ingress lane store, are not in the dump, and their activity is the layout tool's propagation.
- The testbench sees the second clause of the merge survivor rule only where the two entries' bins differ, and it
  cannot reproduce a skew between the output FIFO's pointer and flush synchronizers; both are covered by the model's
  tests and by the structure of the flush handshake.
- The scan shift simulation has no delays, so it checks the chains' connections, order, length, polarity and clocks,
  not shift timing, which the shift mode's timing covers.
- CI: the last CI run, of the state that 6de7598 holds, failed one step of 37, which its excerpt does not name. Run on
  this build with that state's pending list, the flat timing bad-input run fails: a pending row of the same item
  accepted its made-up figure. It is now judged against no pending list (0464792). Every CI step but
  the flows ran on run 15's build and passed (runs/seg_egress_c7ae5b9.rst); no rehearsal from a clean clone was made.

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
| `make hold-endpoints` | each level's hold cells counted by the pin that their chain ends at, a report and not a check |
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
