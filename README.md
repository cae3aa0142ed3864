# Alonissos-LSD

Alonissos-LSD is the streaming line segment detector of a vision processor, built on ASAP7 for 1.4 GHz. It takes 8-bit
frames of up to 4,096 pixels a row as six column stripes, finds edges with a smoothed Sobel gradient, non-maximum
suppression and single-pass hysteresis, grows line segments row by row in a table of fit sums, and sends one 128-bit
record for each segment that passes its collinearity and length tests. One stripe partition, `lsd_stripe`, is hardened
once and placed six times under the top level `lsd_top`, which distributes the stripes, joins segments across stripe
boundaries, orders the records and carries them to the NoC clock.

![routed partition](runs/lsd_stripe_routed.png)

The specification is [doc/interface.rst](doc/interface.rst), the plan with its floorplan and clocking
[doc/plan.rst](doc/plan.rst), the review of the plan [doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration [doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/runs.rst).

**The design is not signed off.** No whole sign-off run has been made yet, the top's detailed route does not close, and
the partition misses setup and hold after routing. The RTL is not frozen.

## Targets and results

Layout figures are from the run of both levels at commit d5284d8 (runs/route_d5284d8.rst), timed by the flow with
extracted wires at the slow corner, not by the sign-off command; bench figures are from the sign-off bench at commit
b0f1809.

| target | specification | result |
|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 714 ps, setup 20 ps, hold 8 ps | partition −75.6 ps setup, +6.0 ps hold after routing; top −7.0 ps and +4.2 ps |
| clk_noc | 1,000 ps, asynchronous | top +124.5 ps setup after routing |
| throughput, pixels a clock | at least 11.64 (97% of 12) | 11.753 |
| stalled cycles | under 3% | 2.05% |
| cells as placed | about 320,000 (48,000 a partition, 30,000 top) | about 778,000: 117,893 in each partition and 70,771 at the top, at placement (doc/plan.rst, Size) |
| SRAMs as placed | 60 | 60 (ten in each partition, none at the top) |
| partition utilization at the start | 62% | outline set at 62%, 63.4% at placement, 64.9% after routing |
| plain channels between partitions | at most 12 um | 10 um |
| routing layers | partitions M1 to M6, top M1 to M7, M8 and M9 for power | as built |
| SLVT share at each level | at most 25% | 3.8% in the partition, 2.0% at the top, at placement |
| static IR drop | 2.5% a rail (1.0% partition, 1.5% top) | not measured yet |
| idle power | at most 15% of the workload's | not measured yet |
| sign-off | SIGNOFF PASS at every level | not run yet |

## What is closed and what is open

Closed: the specification and its review; a bit-exact reference model with its tests; the whole RTL at full size; a
self-checking testbench of twelve runs, which passes in the sign-off bench at both levels; constraints for both modes;
synthesis, floorplan, power grid, scan swap and stitch, placement, clock tree and routing scripts for both levels; the
partition routed with no router violations and streamed to GDS.

Open (each is listed in `signoff/pending` or in the run records):

- Timing: the partition misses setup by 75.6 ps after routing (86.2 ps at placement), in the tracker's alias lookup,
  a 256-way select in one cycle, and in the closure unit's products; the top misses by 7.0 ps after routing (42.0 ps at
  placement). The trial target of no worse than 36 ps at placement is met by neither level yet.
- Size: about 778,000 cells as placed against the requirement's 320,000. The partition, at about 118,000 cells, is
  also above the 110,000 that one whole sign-off run of a level fits on this machine.
- Mutants: the bench catches 83% at the top and 80% in the partition, against 85%. At the top the sign-off command
  could not try the survivors for differences that no output uses, since the design is too large for it; that row of
  `signoff/pending` starts with `tool:`, and the survivors were read by hand instead (each is named there).
- Sign-off: no whole run yet, so equivalence, crossings, gate-level simulation, coverage, power, IR drop, DRC and LVS
  are unjudged. The equivalence check is not in CI yet.
- The project's own scripts for the scan shift simulation through every chain, flat timing across the levels, idle
  power and the pin-position comparison are not written yet; the SLVT share and clock skew are read from the flow's
  reports only.
- The top's hold repair added about 25,700 buffers, 14,000 of them at the fragment merge's store.
- Revision B is placed and routed globally only (one track of overflow), without its ECO flow and sign-off.
- The testbench sees the second clause of the merge survivor rule only where the two entries' bins differ, and it
  cannot reproduce a skew between the output FIFO's pointer and flush synchronizers; both are covered by the model's
  tests and by the structure of the flush handshake.

## Running

The test command is `bash .ci/run`, which CI runs on every landing. It installs what it needs, runs
`signoff run --only lock,design,bench` (and the mutant check) at both levels, the flow at full size, `signoff run --early`
at both levels, the floorplan and scan check, the model's tests and the project's own simulations, and ends with a line
`N passed, N failed`.

| command | what it does |
|---|---|
| `make all` | both levels from RTL to their routed databases, GDS, partition views and pictures, in `build/flow` |
| `make bench-top`, `make bench-stripe` | the sign-off bench at each level |
| `make sim-long`, `make sim-four-state` | the long regression and the four-state run of the bench |
| `python3 -m pytest -q model/tests` | the reference model's tests |
| `python3 -m model.gen_cases` | writes the test cases in `tests/cases` again |

`build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Tools

The project needs the sign-off command `signoff` (version 1.6d), the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and the GDS merge, Verilator (which the
sign-off bench uses), Python 3 with NumPy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
Everything that names a particular tool stands in `tools/`.
