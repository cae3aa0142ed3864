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
level of both revisions. Run 14 (runs/hold_order_ef2313c.rst) is `make signoff RECORD=1` of commit 21abafd from a
clean checkout and an empty build folder, with the scan chains ordered by clock gate and the partition's SRAMs clocked
ahead of their registers, which took the block's hold cells from 29,569 (run 12) to 8,458. The partition gives
SIGNOFF PASS (28 checks passed). The top of revision A gives SIGNOFF FAIL with 27 checks passed: one port register,
`u_status.status_fields[18]`, is clocked 36.7 ps ahead of the mean of the top's port registers at SS, where 35.7 ps is
allowed, and mutants stay OPEN at 25 of 30 caught against 26, on the `tool:` row of `signoff/pending` (the five
survivors cannot change an output, and the command does not try survivors at this size). Revision B's whole run was
not made in run 14; its last one, in run 12, gave SIGNOFF OPEN on the same mutants row. No release run was made since
run 11 (runs/west_budgets_63321fd.rst).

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

Figures are from run 14 (runs/runs.rst, runs/hold_order_ef2313c.rst): `make -j3 signoff THREADS=8 RECORD=1` of
commit 21abafd from a clean checkout, whose routed partition and top are run 13's byte for byte. Flow slack is the
flow's own, at the slow corner on its extraction. Sign-off figures are from the whole `signoff run --record` of the
partition and the top in that run, which wrote `runs/signoff.csv`, and flat, clock, idle power and physical figures
from the project's own checks in it. Revision B's sign-off figures are run 12's, and its flow figures run 14's.

| target | specification | result |
|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 714 ps, setup uncertainty 20 ps, hold 8 ps | sign-off: partition +16.0 ps setup at SS and +7.9 ps hold at FF, top +28.8 ps setup at SS and +2.2 ps hold at FF; flow: partition +12.2 ps and +8.2 ps, top +28.0 ps and +4.1 ps, revision B +7.7 ps and +4.1 ps; flat: +11.3 ps setup and +0.7 ps hold at SS, hold -4.6 ps at FF on 21 West input paths (pending: the block's mean clock arrival, from which flat timing counts the ports, lies 15.1 ps ahead of the top's own at FF); revision B's flat timing fails at -25.5 ps setup on vc_status and -30.0 ps hold on the West inputs at SS (pending; run 12's passed) |
| clk_noc | 1,000 ps, asynchronous | met at the top (sign-off and flat timing) |
| West input paths | budget 320 ps, minimum 0 | skid and head beat registers clocked ahead of the tree (doc/plan.rst, Clock tree of the top); each port timed from its own corner's mean clock arrival in the routed repair (runs/west_budgets_63321fd.rst); setup +28.8 ps at SS in sign-off, pix_tvalid to u_ingress.pix_tready, the top's worst setup path (10 ps aimed at; run 12 +29.7 ps) |
| throughput, received pixels a clock (12 for each accepted pixel beat, the columns that the stripes receive, aprons included) | at least 11.64 (97% of 12) | 11.753 on the workload case (two 40-row frames at W = 682, lines over a textured background, pix_tvalid held high), which is 11.62 frame pixels a clock (12·W/(W + 8) a beat) |
| stalled cycles | under 3% | 2.055% on the workload case. Denser content stalls more |
| cells as placed | about 320,000 (48,000 a partition, 30,000 top) | 793,320: 120,389 in each partition and 70,986 at the top; routed, the partition holds 123,147 cells, 1,255 of them hold cells, and the top 73,405, 928 of them hold cells (run 12: 4,309 and 3,715; run 8's top: 14,976). The planned size by unit, and what one pixel a clock would save, are in doc/plan.rst, Size |
| SRAMs as placed | 60 | 60 (ten in each partition, none at the top) |
| partition utilization at the start | 62% | 61.74% at the floorplan, 62.77% placed, 64.11% routed |
| outline | partition at most 46,200 um², top at most 352,600 um² (revision B 331,353 um²) | 46,189, 352,502 and 331,352 um² (sign-off goals; revision B's from run 12) |
| plain channels between partitions | at most 12 um | 9.984 um, both revisions |
| routing layers | partitions M1 to M6, top M1 to M7, M8 and M9 for power | as built |
| SLVT share at each level | at most 25% | 20.43% in the partition, 10.35% at the top, 8.08% in revision B's top, routed (run 12: 13.51%, 9.57% and 10.02%) |
| static IR drop | 2.5% a rail (1.0% partition, 1.5% top) | partition 0.82% on VDD and 0.86% on VSS; top 1.26% and 1.15%, each partition copy at its run's 104.2 mW (sign-off); revision B 1.26% and 1.13% in run 12 |
| idle power | at most 15% of the workload's | the six partitions together 7.1% (20.50 of 289.97 mW, 3.42 mW idle in each copy), the block 8.6% (26.31 of 307.46 mW), revision B 8.4%, standard cells only; the top's own cells 5.81 of 17.50 mW (33.2%), revision B's 5.22 of 16.78 mW, against 12.98 of 19.96 mW (65%) before the root clock gates in run 11 (runs/root_gates_736b239.rst, runs/idle_top_7c38139.rst). In run 14 `make signoff` started the check beside its activity simulations (make -j3) and it failed on a missing activity file; it passed when run alone on the same build, and the Makefile orders the two since 562a066 |
| coverage | 90% of lines and branches | 99.62% of lines and 99.01% of branches in the partition, 99.57% and 98.76% at the top (sign-off bench) |
| mutants | 26 of 30, and 14 of 20 in control logic | partition 26 of 30 and 17 of 20; top 25 of 30 and 16 of 20 in run 14's whole run, the same five survivors as in runs 11 and 12, unable to change an output (pending, `tool:`, which a release does not take) |
| sign-off | SIGNOFF PASS at every level | run 14 (`make signoff RECORD=1`): partition SIGNOFF PASS (28 checks passed); top SIGNOFF FAIL (27 checks passed; clocks failed on one status register's port skew, 36.7 against 35.7 ps; mutants open); revision B's whole run not made (run 12: SIGNOFF OPEN, 29 checks passed, mutants open); release run 11 of the design before the root gates: partition PASS, both tops FAIL on mutants alone |

## What is closed and what is open

Closed: the specification and its review; a bit-exact reference model with its tests; the whole RTL at full size,
frozen; a self-checking testbench of twelve runs, which passes in the sign-off bench at both levels; constraints for
both modes, each exception covering only what its reason names (doc/plan.rst, Clocks, resets and modes), with the test
clocking of shift stated in doc/integration.rst; the flow of both levels from synthesis to routed databases, GDS and
views, which a clean build reproduces byte for byte; the top's clock tree with a bound on skew, the West port
registers ahead of it and the scan chains ordered after it by clock gate, and the partition's SRAMs clocked two tree
levels above their nearest register leaf, which took the top's hold cells from 14,976 (run 8) to 928 and each
partition's from 4,309 (run 12) to 1,255 in run 14, each level's hold cells counted by where they end
(`make hold-endpoints`);
the West input paths, timed in the routed repair from each corner's own mean clock arrival, at +28.8 ps of setup in
sign-off in run 14 (flat timing's hold at FF is open, below); the root clock gates of the top's units that the plan
asks for (run 12), which took the top's own idle power from 65% to 33% of its workload power (run 14);
revision B as a scripted ECO on revision A's routed top, with the same logic, its pins compared pin by pin, and its own
sign-off configuration; the hand-off views of every level (`make handoff`); scan chains shifted through in simulation at
every level; the equivalence proof of each level's routed netlist against its RTL; `make signoff RELEASE=1` in one piece
from a clean checkout (run 11), with `signoff run --release` at every level, SIGNOFF PASS for the partition under the
release bars, and the figures of every level within 2% of those recorded in `runs/signoff.csv`; the project's own
checks (flat timing, clock tree, idle power, SLVT share, utilization and channels, routed integrity, scan shift, pin
comparison) on both revisions, each seen to fail on a bad input; in run 14 all of them pass but flat timing, whose
misses are open below.

Open (each is listed in `signoff/pending` or in the run records):

- The top's clock tree puts its 24 status registers (`u_status.status_fields`, beside the north pins) on a branch 32 to
  37 ps ahead of the mean clock arrival of the top's port registers at SS, and one of them, 36.7 ps ahead, is 1.0 ps
  over the 35.7 ps that the sign-off allows, so the top's run 14 fails its clocks check. The fix is to balance that
  branch to the mean in the tree; it was not made, since the top's whole run takes over two hours. The item is on
  `signoff/pending` as a miss.
- Flat timing of the whole block fails hold at FF by 4.6 ps (TNS -46.1 ps) on 21 West input paths in revision A, in
  both modes. Flat timing counts the port budgets from the register nearest the whole block's mean clock arrival, 377.8
  ps at FF, and the top's own registers average 392.9 ps, since the top came out later against the partition copies
  when it was synthesized and its tree built again on run 13's partition views (632.6 against 589.7 to 607.5 ps at
  SS); the routed repair and sign-off time the West inputs from the top's own mean, where they pass. Revision B's flat
  timing fails more widely: -25.5 ps of setup on the vc_status outputs and -30.0 ps of hold on the West inputs at SS,
  not traced further (run 12's passed). The fix for both is the top tree's balance against the partition copies. The
  items are on `signoff/pending` as misses.
- Mutants at the top, in both revisions: 25 of 30 against 26. The five survivors (track_pair.sv:236, seg_close.sv:72,
  stripe_track.sv:82, lsd_sram_64x256.sv:10, lsd_top.sv:149) cannot change an output, as `signoff/pending` states for
  each, and the command does not try survivors for such differences at this size. The rows start with `tool:`, and a
  release takes no pending row, so a release run fails at the top of each revision on this check alone.
- Revision B's whole run was not made in run 14 (it was stopped as it started, for time); its last one is run 12's.
  Revision B follows revision A's placement and tree closely, yet on run 13's revision A its detailed route started
  from 76,953 markers and its routed repair from -49.1 ps, and it keeps 3,335 hold cells against revision A's 928;
  those were not traced further.
- No `--release` run was made since run 11: `runs/signoff.csv` holds run 14's figures of the partition and the top and
  run 12's of revision B, with which a release would compare.
- Size: about 793,000 cells as placed against the requirement's 320,000 (doc/plan.rst, Size, gives the count by unit
  and what one pixel a clock would save; no synthesis at one pixel a clock was run).
- The bench's twelve runs took 82 s (partition) and 94 s (top) in run 14's sign-off runs against the command's note of
  40 s, over which it calls the gate-level simulation and mutants slow.
- The testbench sees the second clause of the merge survivor rule only where the two entries' bins differ, and it
  cannot reproduce a skew between the output FIFO's pointer and flush synchronizers; both are covered by the model's
  tests and by the structure of the flush handshake.
- The scan shift simulation has no delays, so it checks the chains' connections, order, length, polarity and clocks,
  not shift timing, which the shift mode's timing covers.
- CI's rehearsal of this state, from a clean clone of 21abafd with the pending list that followed it, passed its model
  tests, benches, simulations and the partition's flow, and had not finished the top's flow when work stopped; the
  later commits change documents, the pending list and the order of two make goals.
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
