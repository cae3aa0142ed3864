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

**The design is not signed off.** The partition is: its second whole sign-off run on the build of 7c38139 gave
SIGNOFF PASS (runs/signoff_7c38139.rst). The top's second whole run on that build ended SIGNOFF OPEN, with 27 checks
passed: open are mutants (25 of 30 against 26, on a `tool:` row) and power and IR drop (stopped on the locked SRAM
powers; the project's own check reads the top's drop as 0.80% against 1.5%), all listed in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 96ae85b. Every later change to `rtl/` names its reason (a report, a review finding or a
failing test) in its commit message. The floorplan derives the outline from 62% starting utilization of the partition
and the spine plan (doc/plan.rst, Floorplan):

| figure | revision A | revision B |
|---|---|---|
| die | 669.520 x 526.500 um, 0.3525 mm² | 669.520 x 494.910 um, 0.3314 mm² |
| partition | 213.840 x 216.000 um, six copies | unchanged |
| spine between the partition rows | 86.5 um | 54.9 um |

## Targets and results

Layout figures are from run 8 (runs/runs.rst), built from an empty build folder at commit 61f71f5 with the RTL of the
freeze, and at 7c38139 for the top's shift constraints, which left its layout unchanged; the partition is that of run 7
(runs/route_4601314.rst) byte for byte. Flow slack is the flow's own, at the slow corner on its extraction. Sign-off
figures are from the whole `signoff run` of each level on that build (runs/signoff_7c38139.rst), and flat, clock, idle
power and top IR drop figures from the project's own checks on it.

| target | specification | result |
|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 714 ps, setup uncertainty 20 ps, hold 8 ps | sign-off: partition +4.2 ps setup at SS and +8.0 ps hold at FF, top +1.1 ps and +7.2 ps; flow: partition +3.6 ps and +8.2 ps, top +3.4 ps and +7.4 ps; flat: -4.1 ps setup at SS on West input ports alone (pending), +17.7 ps hold at SS and +7.4 ps at FF |
| clk_noc | 1,000 ps, asynchronous | met at the top (sign-off and flat timing) |
| throughput, pixels a clock | at least 11.64 (97% of 12) | 11.753 |
| stalled cycles | under 3% | 2.05% |
| cells as placed | about 320,000 (48,000 a partition, 30,000 top) | 792,884: 120,389 in each partition and 70,550 at the top (doc/plan.rst, Size) |
| SRAMs as placed | 60 | 60 (ten in each partition, none at the top) |
| partition utilization at the start | 62% | 61.74% at the floorplan, 62.77% placed, 64.18% routed |
| plain channels between partitions | at most 12 um | 9.984 um |
| routing layers | partitions M1 to M6, top M1 to M7, M8 and M9 for power | as built |
| SLVT share at each level | at most 25% | 13.51% in the partition, 6.95% at the top, routed |
| static IR drop | 2.5% a rail (1.0% partition, 1.5% top) | partition 0.75% (sign-off); top 0.80% on VDD and 0.76% on VSS by the project's own check (`make top-ir`), which sign-off could not judge at the top (pending) |
| idle power | at most 15% of the workload's | 6.8% in the partition (19.47 of 286.20 mW), 10.4% for the block (31.98 of 306.21 mW) |
| coverage | 90% of lines and branches | 99.62% of lines and 99.01% of branches in the partition, 99.57% and 98.76% at the top (sign-off bench) |
| mutants | 26 of 30, and 14 of 20 in control logic | partition 26 of 30 and 17 of 20; top 24 of 30 in the whole run and 25 of 30 at 7b2e2fa (pending), 16 of 20 |
| sign-off | SIGNOFF PASS at every level | partition SIGNOFF PASS (28 checks passed); top SIGNOFF OPEN (27 checks passed; mutants, power and IR drop open, all pending) |

## What is closed and what is open

Closed: the specification and its review; a bit-exact reference model with its tests; the whole RTL at full size,
frozen; a self-checking testbench of twelve runs, which passes in the sign-off bench at both levels; constraints for
both modes, with the test clocking of shift (both clocks in phase from one timing generator) stated in
doc/integration.rst; the flow of both levels from synthesis to routed databases, GDS, the partition's views for each
corner (one session a corner, from constraints without driving cells) and revision B's placement and global route;
scan chains stitched by location and shifted through in simulation at both levels; the equivalence proof of each
level's routed netlist against its RTL; a whole sign-off run of each level with its figures in `runs/signoff.csv`, and
SIGNOFF PASS for the partition and SIGNOFF OPEN for the top; the
project's own checks (flat timing, clock tree, idle power, the top's IR drop, SLVT share, utilization and channels,
routed integrity, scan shift), each seen to fail on a bad input.

Open (each is listed in `signoff/pending` or in the run records):

- Power and IR drop of the top in sign-off: the locked limits of the top give powers for the two SRAMs, which lie
  inside the partition and are not macros of the top's layout, so sign-off stops on both checks. The limit misstates
  the top level; both items stand in `signoff/pending`. The project's own check of the top's drop, with each partition
  copy drawing the 103.6 mW of the partition's own run, reads 0.80% on VDD against 1.5% (642 mW for the whole block).
- Flat timing at SS reads -4.1 ps on the West input paths, because the flat netlist's mean clock arrival, taken over
  the partitions' registers too, falls 7.5 ps later than the top's own (572.5 against 565.0 ps); the top alone meets
  them by 1.1 ps in sign-off, and paths inside the partitions and across their edge meet.
- Mutants at the top: 24 of 30 in the whole run, against 26, and 25 of 30 in a mutants run at 7b2e2fa, where the
  r9_merges case reaches the survivor `track_pkg.sv:131`. The sign-off command could not try the other five survivors
  for differences that no output uses, since the design is too large for it; that row of `signoff/pending` starts with
  `tool:`, and the five were read by hand instead (each is named there).
- The bench's twelve runs took 66 to 82 s together in the sign-off runs of this build, on a machine loaded with other
  runs. The sign-off command notes that over 40 s slows its gate-level and mutant runs; about 34 s was
  measured on an idle machine before the errors case grew by a frame, and the figure on an idle machine is still to be
  taken.
- Size: about 793,000 cells as placed against the requirement's 320,000. The partition, at 115,098 synthesized cells, is
  also above the 110,000 that one whole sign-off run of a level is known to fit on this machine; its run fitted with
  four jobs.
- The top's hold repair adds about 15,000 buffers, most of them at the fragment merge's store.
- Revision B is placed and routed globally only, without its ECO flow and sign-off.
- The testbench sees the second clause of the merge survivor rule only where the two entries' bins differ, and it
  cannot reproduce a skew between the output FIFO's pointer and flush synchronizers; both are covered by the model's
  tests and by the structure of the flush handshake.
- The scan shift simulation has no delays, so it checks the chains' connections, order, length, polarity and clocks,
  not shift timing, which the shift mode's timing covers.

## Running

The test command is `bash .ci/run`, which CI runs on every landing. It installs what it needs, runs the model's tests,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the project's own simulations, the flow of both
levels at full size through detailed routing and GDS, the equivalence proofs, the scan shift, `signoff run --early` at
both levels, the floorplan and scan check, the routed integrity check and the project's other checks, each with its
bad-input run, and ends with a line `N passed, N failed`.

| command | what it does |
|---|---|
| `make all` | both levels from RTL to their routed databases, GDS, partition views, revision B and pictures, in `build/flow` |
| `make signoff` | `make all`, then a whole `signoff run` of the partition and then of the top, and the project's own checks |
| `make bench-top`, `make bench-stripe` | the sign-off bench, coverage and mutants at each level |
| `make sim-long`, `make sim-four-state` | the long regression and the four-state run of the bench |
| `make scan-shift`, `make flat-timing`, `make idle-power`, `make top-ir`, `make physical-checks`, `make integrity` | the project's own checks on the routed levels (`make top-ir` needs the partition's whole sign-off run) |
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
