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

**The design is not signed off.** The partition's whole sign-off run passes every check but `record`, which found no
row of figures to compare with. The top's whole run missed setup at SS by 3.5 ps on its West input paths, which the
flow at commit aca6dfb mends (+1.1 ps in a sign-off timing run on that build), and its shift-mode constraints on scan_en
are open (see below).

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

Layout figures are from run 7 (runs/route_4601314.rst), built at commit 4601314 with the RTL of the freeze; flow slack
is the flow's own, at the slow corner on its extraction, and flat figures come from the project's flat timing of that
build. Sign-off figures are from the whole `signoff run` of each level on that build (runs/signoff_4601314.rst). From commit
aca6dfb on, the top's routed ECO stage keeps 10 ps of setup in hand, which changes only the top's last stages (+3.4 ps
by the flow). Bench figures are from the sign-off bench at commit 96ae85b.

| target | specification | result |
|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 714 ps, setup uncertainty 20 ps, hold 8 ps | flow: partition +3.6 ps setup and +8.2 ps hold after routing, top +0.4 ps and +7.4 ps; flat: -6.7 ps setup at SS on West input ports alone (pending), +11.7 ps inside the partitions and +43.4 ps across their edge, +7.4 ps hold at FF; sign-off: partition +4.2 ps setup at SS and +8.0 ps hold at FF, top -3.5 ps setup at SS in the whole run of 4601314 and +1.1 ps in the timing run of aca6dfb, hold +7.2 ps at FF in the whole run |
| clk_noc | 1,000 ps, asynchronous | met at the top (flat shift and func timing) |
| throughput, pixels a clock | at least 11.64 (97% of 12) | 11.753 |
| stalled cycles | under 3% | 2.05% |
| cells as placed | about 320,000 (48,000 a partition, 30,000 top) | 792,884: 120,389 in each partition and 70,550 at the top (doc/plan.rst, Size) |
| SRAMs as placed | 60 | 60 (ten in each partition, none at the top) |
| partition utilization at the start | 62% | 61.74% at the floorplan, 62.77% placed, 64.18% routed |
| plain channels between partitions | at most 12 um | 9.984 um |
| routing layers | partitions M1 to M6, top M1 to M7, M8 and M9 for power | as built |
| SLVT share at each level | at most 25% | 13.51% in the partition, 6.89% at the top, routed |
| static IR drop | 2.5% a rail (1.0% partition, 1.5% top) | partition 0.75% (sign-off); the top's is unmeasured, since its whole run stopped on the locked limits' SRAM powers (pending) |
| idle power | at most 15% of the workload's | 6.8% in the partition (19.47 of 286.20 mW), 10.4% for the block (31.96 of 306.15 mW) |
| coverage | 90% of lines and branches | 99.62% of lines and 99.01% of branches in the partition, 99.57% and 98.76% at the top (sign-off bench in CI) |
| mutants | 26 of 30, and 14 of 20 in control logic | partition 26 of 30 and 17 of 20; top 24 of 30 and 16 of 20 |
| sign-off | SIGNOFF PASS at every level | partition SIGNOFF FAIL on `record` alone (27 checks passed); top: no verdict at the hand-off, its whole run still in DRC; of the checks reached, 20 passed, slack failed on setup at SS (-3.5 ps, mended at aca6dfb), exceptions and constrained on the shift-mode scan_en items (pending), power and IR drop stopped on the locked SRAM powers (pending), mutants open (pending) |

## What is closed and what is open

Closed: the specification and its review; a bit-exact reference model with its tests; the whole RTL at full size,
frozen; a self-checking testbench of twelve runs, which passes in the sign-off bench at both levels; constraints for
both modes; the flow of both levels from synthesis to routed databases, GDS, the partition's views for each corner and
revision B's placement and global route; scan chains stitched by location and shifted through in simulation at both
levels; the equivalence proof of each level's routed netlist against its RTL; the project's own checks (flat timing,
clock tree, idle power, SLVT share, utilization and channels, routed integrity, scan shift), each seen to fail on a bad
input.

Open (each is listed in `signoff/pending` or in the run records):

- Sign-off of the partition: the whole run at 4601314 passes 27 checks and fails only `record`, since
  `runs/signoff.csv` held no row for it; a whole run with `--record` is still to be made.
- Setup of the top at SS: -3.5 ps in its whole run on the West input paths (pix_tdata into the ingress skid and head
  registers, 18 endpoints), where the flow read +0.4 ps. The routed ECO stage now keeps 10 ps in hand at the top
  (commit aca6dfb, +3.4 ps by the flow), and a sign-off timing run on that build reads +1.1 ps at SS; the
  top's whole run on that build is still to be made.
- The top's shift-mode constraints on scan_en: one port feeds the scan flops of both clocks, and the two false paths
  that drop each clock's arrival at the other clock's flops are reported as matching no path while they take the
  crossing bound off those paths (`signoff/pending`, exceptions and constrained). A test-clocking decision is open.
- Power and IR drop of the top: the locked limits of the top give powers for the two SRAMs, which lie inside the
  partition and are not macros of the top's layout, so the whole run stops on both checks. The limit misstates the top
  level; both items stand in `signoff/pending`.
- Flat timing at SS reads -6.7 ps on the same West input paths, because the flat netlist's mean clock arrival, taken
  over the partitions' registers too, falls 7.1 ps later than the top's own; paths inside the partitions and across
  their edge meet.
- The bench's twelve runs took 92 to 103 s together in the sign-off runs, on a machine loaded with other runs, against
  the 40 s that the requirements give; about 34 s was measured on an idle machine before the errors case grew by a
  frame. The figure on an idle machine is still to be taken.
- Size: about 793,000 cells as placed against the requirement's 320,000. The partition, at 115,098 synthesized cells, is
  also above the 110,000 that one whole sign-off run of a level is known to fit on this machine; its run fitted with
  four jobs.
- Mutants at the top: 24 of 30, against 26. The sign-off command could not try the survivors for differences that no
  output uses, since the design is too large for it; that row of `signoff/pending` starts with `tool:`, and the
  survivors were read by hand instead (each is named there).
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
| `make scan-shift`, `make flat-timing`, `make idle-power`, `make physical-checks`, `make integrity` | the project's own checks on the routed levels |
| `python3 -m pytest -q model/tests` | the reference model's tests |
| `python3 -m model.gen_cases` | writes the test cases in `tests/cases` again |

`build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Tools

The project needs the sign-off command `signoff` (version 1.6d), the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and the GDS merge, Verilator (which the
sign-off bench uses), Python 3 with NumPy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
Everything that names a particular tool stands in `tools/`.
