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
level of both revisions. Run 16 (runs/frag_offset_0eca8b9.rst) is the build of commit 0eca8b9, with the frag_merge fix
of 3ac715a and the top laid out again. The partition gives SIGNOFF PASS (28 checks passed). Revision A's top gives
SIGNOFF OPEN with 28 checks passed, and revision B's SIGNOFF OPEN with 29 checks passed. The one open check of each top is mutants, at 25
of 30 caught against 26, on the `tool:` rows of `signoff/pending`. The five survivors cannot change an output, and the
command does not try survivors at this size. The project's own checks pass on both revisions, flat timing included. No
release run was made since run 11 (runs/west_budgets_63321fd.rst). Commits ebafeb7 and later add two frames to the test
cases and the fault runs (runs/fault_cases_ebafeb7.rst); they change no RTL, constraint or flow script, so run 16's
layout and sign-off figures stand, and the bench's figures of those commits come from `make bench-top` and
`make bench-stripe`.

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

Figures are from run 16 (runs/runs.rst, runs/frag_offset_0eca8b9.rst), the build of commit 0eca8b9, whose routed
partition is run 13's byte for byte. Flow slack is the flow's own, at the slow corner on its extraction. Sign-off
figures are from the whole `signoff run --record` runs of run 16 at every level, one after the other, which wrote
`runs/signoff.csv`, and flat, clock, idle power and physical figures from the project's own checks on that build.

| target | specification | result |
|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 714 ps, setup uncertainty 20 ps, hold 8 ps | sign-off: partition +16.0 ps setup at SS and +7.9 ps hold at FF, top +21.1 ps and +3.4 ps, revision B +9.4 ps and +2.8 ps; flow: partition +12.2 ps and +8.2 ps, top +15.9 ps and +4.1 ps, revision B +10.6 ps and +4.2 ps; flat timing, both modes: revision A +12.2 ps setup and +7.6 ps hold at SS, +4.1 ps hold at FF; revision B +0.2 ps setup (pix_tdata[98] to u_ingress.skid_beat[98]) and +17.5 ps hold at SS, +4.2 ps hold at FF |
| clk_noc | 1,000 ps, asynchronous | met at the top (sign-off and flat timing) |
| West input paths | budget 320 ps, minimum 0 | revision A's skid and head beat registers clocked ahead of the tree (doc/plan.rst, Clock tree of the top); each port timed in the routed repair from its own corner's mean clock arrival, and its hold also from the whole block's mean, which flat timing reads; setup +28.3 ps at SS in sign-off (pix_tdata[115] to u_ingress.head_beat[115]), revision B +9.4 ps (pix_tdata[98] to u_ingress.skid_beat[98], its worst setup path) |
| throughput, received pixels a clock (12 for each accepted pixel beat, the columns that the stripes receive, aprons included) | at least 11.64 (97% of 12) | 11.753 on the workload case (two 40-row frames at W = 682, lines over a textured background, pix_tvalid held high), which is 11.62 frame pixels a clock (12·W/(W + 8) a beat) |
| stalled cycles | under 3% | 2.055% on the workload case. Denser content stalls more |
| cells as placed | about 320,000 (48,000 a partition, 30,000 top) | 792,520: 120,389 in each partition and 70,186 at the top; routed, the partition holds 123,147 cells, 1,255 of them hold cells, the top 73,374, 670 of them hold cells, and revision B's top 74,866, 2,189 of them hold cells. The planned size by unit, and what one pixel a clock would save, are in doc/plan.rst, Size |
| SRAMs as placed | 60 | 60 (ten in each partition, none at the top) |
| partition utilization at the start | 62% | 61.74% at the floorplan, 62.77% placed, 64.11% routed |
| outline | partition at most 46,200 um², top at most 352,600 um² (revision B 331,353 um²) | 46,189, 352,502 and 331,352 um² (sign-off goals) |
| plain channels between partitions | at most 12 um | 9.984 um, both revisions |
| routing layers | partitions M1 to M6, top M1 to M7, M8 and M9 for power | as built |
| SLVT share at each level | at most 25% | 20.43% in the partition, 6.64% at the top, 11.60% in revision B's top, routed |
| static IR drop | 2.5% a rail (1.0% partition, 1.5% top) | partition 0.82% on VDD and 0.86% on VSS; top 1.26% and 1.15%, each partition copy at its run's 104.2 mW; revision B 1.26% on VDD and 1.14% on VSS (sign-off) |
| idle power | at most 15% of the workload's | the six partitions together 7.1% (20.50 of 289.97 mW, 3.42 mW idle in each copy), the block 8.5% (25.99 of 306.93 mW), revision B 8.4% (25.89 of 307.17 mW), standard cells only; the top's own cells 5.49 of 16.96 mW (32.4%), revision B's 5.38 of 17.20 mW, against 12.98 of 19.96 mW (65%) before the root clock gates in run 11 (runs/root_gates_736b239.rst, runs/idle_top_7c38139.rst). 864 of the top's 21,423 registers (the ingress lane store) are not in the simulation's dump, and the layout tool propagates their activity |
| coverage | 90% of lines and branches | 99.62% of lines and 99.01% of branches in the partition, 99.57% and 98.85% at the top (sign-off bench) |
| mutants | 26 of 30, and 14 of 20 in control logic | partition 26 of 30 and 17 of 20; top 25 of 30 and 16 of 20 in both revisions' whole runs of run 16, the same five survivors as in runs 11 to 15, unable to change an output (pending, `tool:`, which a release does not take) |
| sign-off | SIGNOFF PASS at every level | run 16: partition SIGNOFF PASS (28 checks passed); top SIGNOFF OPEN (28 checks passed, mutants open); revision B SIGNOFF OPEN (29 checks passed, mutants open); release run 11 of the design before the root gates: partition PASS, both tops FAIL on mutants alone |

## What is closed and what is open

Closed: the specification and its review; a bit-exact reference model with its tests; the whole RTL at full size,
frozen; a self-checking testbench of twelve runs, which passes in the sign-off bench at both levels, and whose runs
of r3_slopes and r9_merges end on a differing record for each of two one-line faults that the bench had missed
(`make fault-runs`, in CI, with its bad-input run on the RTL as written); constraints for
both modes, each exception covering only what its reason names (doc/plan.rst, Clocks, resets and modes), with the test
clocking of shift stated in doc/integration.rst; the flow of both levels from synthesis to routed databases, GDS and
views, which a clean build reproduces byte for byte; the top's clock tree with a bound on skew, the West port
registers ahead of it, the scan chains ordered after it by clock gate, and the partition's SRAMs clocked two tree
levels above their nearest register leaf, which took the top's hold cells from 14,976 (run 8) to 670 and each
partition's from 4,309 (run 12) to 1,255 (runs 14 to 16), each level's hold cells counted by where they end
(`make hold-endpoints`); the root clock gates of the top's units as the plan describes them, which hold the top's own
idle power at 32% of its workload power, against 65% without them; the top's port registers within the sign-off's
port skew bound in both revisions, judged again on extracted wires after routing; flat timing of the whole block in
both modes and both revisions, with the West inputs' hold repaired from the whole block's mean clock arrival as well
as the top's and revision B's partition copies clocked with the top's registers (run 16); a whole run of each level in
one piece, the partition's first (run 16); revision B as a scripted ECO on revision A's routed top, with the same
logic, its pins compared pin by pin, and its own sign-off configuration; the hand-off views of every level
(`make handoff`); scan chains shifted through in simulation at every level; the equivalence proof of each level's
routed netlist against its RTL; `make signoff RELEASE=1` in one piece from a clean checkout (run 11), with
`signoff run --release` at every level, SIGNOFF PASS for the partition under the release bars, and the figures of
every level within 2% of those recorded in `runs/signoff.csv`; the project's own checks (flat timing, clock tree, idle
power, SLVT share, utilization and channels, routed integrity, scan shift, pin comparison, synchronizer paths) on both
revisions, each seen to fail on a bad input, all passing on run 16's build. `bash .ci/run` in a clean clone of b70df1e with an
empty HOME and build folder passed all 40 steps in 32 minutes, and its routed DEFs of every level equal run 16's byte
for byte.

Open (each is listed in `signoff/pending` or in the run records):

- Mutants at the top, in both revisions: 25 of 30 against 26. The five survivors (track_pair.sv:236, seg_close.sv:72,
  stripe_track.sv:82, lsd_sram_64x256.sv:10, lsd_top.sv:149) cannot change an output, as `signoff/pending` states for
  each, and the command does not try survivors for such differences at this size (tried again in run 16: the same).
  The rows start with `tool:`, and a release takes no pending row, so a release run fails at the top of each revision
  on this check alone.
- No `--release` run was made since run 11: `runs/signoff.csv` holds run 16's figures, with which a release would
  compare.
- Revision B's West inputs keep little setup in the flat reading: +0.2 ps at SS on pix_tdata[98] into
  u_ingress.skid_beat[98], behind four hold cells, where its beat registers stay on the tree (+9.4 ps in sign-off).
- Revision B packs the spine's cells in proportion to its narrower height: its routed repair needs two calls, and it
  keeps 2,189 hold cells against revision A's 670. Its placement was not spread.
- The last frame of r9_merges (0x9A) shows a partition's closing records with the wrong row at the top's ports only
  where stripe b's last row end waits for its last pair, as it did in every timing tried (gaps of 0 to 5, each kind of
  back-pressure); the top uses the rows of these records only to order a merged group's pieces, so a fault that moves
  every row of a partition alike shows at its ports only at a frame's end. A partition's segment, row and end records
  carry rows that the top does not read: a fault confined to those rows changes no output of `lsd_top`.
- The directed case of the merge's stripe origin (r9_merges, frames 0x97 to 0x99) depends on the timing of today's
  RTL: it reaches the failing condition, a fragment's two beats taken in consecutive cycles by an idle merge, in eight
  rows, which the bench does not count, so a later timing change could move them away unnoticed.
- Size: about 793,000 cells as placed against the requirement's 320,000 (doc/plan.rst, Size, gives the count by unit
  and what one pixel a clock would save; no synthesis at one pixel a clock was run).
- The bench's twelve runs took 58 s (partition), 50 s (top) and 49 s (revision B) in run 16's whole runs, and with
  the two frames of ebafeb7 106 s (partition) and 109 s (top) in `make bench-stripe` and `make bench-top`, and 84 s
  and 79 s in the CI rehearsal of b70df1e, against
  the command's note of 40 s, over which it calls the gate-level simulation and mutants slow.
- The idle power check maps the simulation's activity onto the routed netlist by register name; 864 of the top's
  registers, the ingress lane store, are not in the dump, and their activity is the layout tool's propagation.
- The testbench sees the second clause of the merge survivor rule only where the two entries' bins differ, and it
  cannot reproduce a skew between the output FIFO's pointer and flush synchronizers; both are covered by the model's
  tests and by the structure of the flush handshake.
- The scan shift simulation has no delays, so it checks the chains' connections, order, length, polarity and clocks,
  not shift timing, which the shift mode's timing covers.
- The gated units rely on two conditions that the RTL does not check: each reset is held for at least two cycles of
  its clock (the interface asks for four), and the closure's gate enable spans exactly its pipeline depth.

## Running

The test command is `bash .ci/run`, which CI runs on every landing. It installs what it needs, runs the model's tests,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the project's own simulations and fault runs, the flow of both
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
| `make fault-runs` | the bench's runs of r3_slopes and r9_merges on RTL copies with one-line faults, each of which must end on a record that differs (`make fault-runs-clean` tries the check on the RTL as written, where it must fail) |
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
