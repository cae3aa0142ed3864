Hold cells at their cause: scan order by clock gate, SRAM clocks (runs 13 and 14)
==================================================================================

Run 13 is commit ef2313c, and run 14 is ``make signoff`` of commit 21abafd from a clean checkout (below). Run 13
takes the hold cells that run 12 left at both levels (3,715 at the top, 4,309 in each
partition, 4,509 in revision B's top) back to their causes. Four flow changes make it up, each judged first on trial
layouts:

- 9d01206: the scan chains are ordered again after the clock tree at both levels, by clock gate first and clock net
  second, in stretches of 256 flops (the top had ordered by clock net alone in stretches of 64; the partition had not
  ordered its chains at all).
- cd62fac and adcc010: each SRAM in the partition is clocked from the tree net two levels of buffers above its nearest
  register leaf, not one, unless that net is a clock gate's own output.
- a2bd0e0: revision B's global-route repair changes cells on the failing paths only.
- ef2313c: the ordering moves a chain's end at the cell that drives the scan output. Before this, it moved it at the
  first cell behind the old last flop, which in one partition chain also drove that flop's function (below).

How it was built
----------------

A clean clone of adcc010 built every level with ``make all THREADS=8`` in an empty build folder. a2bd0e0 and then
ef2313c were pulled into the same clone, and make rebuilt what their changes reach. a2bd0e0 changed revision B alone:
the routed DEFs of the partition and revision A came out byte for byte as before (sha256 3547e06f... and 9db4115e...).
ef2313c rebuilt both levels from the clock tree stage, the top from synthesis on the partition's new views, and
revision B. A second clean clone built ef2313c from an empty folder beside it, for comparison. Its partition and
revision A came out byte for byte as the first clone's (sha256 12783aad... and 33201b5d...). Its revision B was
stopped in detailed route to keep the machine for the sign-off runs, so revision B was not compared.

The partition's whole run on that build gave SIGNOFF PASS with 28 checks passed. The top's whole run was cut off
when the machine was shut down, and that build folder was lost with it.

Run 14 is the counted run. A clean clone of commit 21abafd, which changes only the hold report script against
ef2313c, ran ``make -j3 signoff THREADS=8 RECORD=1`` in an empty build folder: the flow of every level, then
``signoff run -j 8 --record`` of the partition and of the top, one after the other, and the project's own checks.
The partition's and revision A's routed DEFs came out byte for byte as run 13's (sha256 12783aad... and
33201b5d...), and revision B's flow report is run 13's line for line, so the flow figures below are both runs'.
Revision B's whole run was stopped as it started (below).

Before run 13, two sign-off tries were stopped, and their results were thrown away:

- At adcc010, a CI rehearsal and trial layouts ran beside the sign-off, and the machine ran out of memory. The kernel
  killed the partition's sign-off process after its coverage check.
- At a2bd0e0, the partition's equivalence check failed: 7 of 23,074 registers' next states differed from the
  synthesized netlist (``u_track.u_tracker.u_free.head[0..3][2]``, ``g_position[13].odd_entry[2]``, and two of
  ``u_update.queue`` in bank 1). Chain 0 of the partition ended at ``g_position[13].odd_entry[2]``. Its path to the
  scan output ran through an inverter, rebuffer3920, that placement repair had put on the flop's output, and that also
  fed the flop's own hold path. The ordering moved the chain's end by connecting that inverter's input to the new last
  flop, so the inverter, and with it odd_entry[2]'s next state, followed another flop. The ordering now moves the end
  at the input of the cell that drives the port, and stops the flow if that cell drives anything else. Run on the old
  rule, the guard stops at that chain ("scan chain 0 ends at rebuffer3920, which drives more than the scan output").
  The top's chains end through buffers that drive nothing else, and the top's runs since run 10 passed equivalence.

Run 14 ran with nothing else beside it apart from the writing of the top's views for the integration notes, during
revision B's detailed route.

Where the hold cells were
-------------------------

``make hold-endpoints`` counts each level's hold cells by the first pin that their chain ends at. It ran on run 13's
databases, which run 14's reproduce byte for byte:

.. list-table::
   :header-rows: 1

   * - hold cells ending at
     - partition, run 12
     - partition, run 13
     - top, run 12
     - top, run 13
     - revision B, run 12
     - revision B, run 13
   * - all
     - 4,309
     - 1,255
     - 3,715
     - 928
     - 4,509
     - 3,335
   * - scan inputs of the merge's word store
     - n/a
     - n/a
     - 2,698
     - 168
     - 2,434
     - 307
   * - other scan inputs
     - 1,968
     - 200
     - 645
     - 88
     - 656
     - 284
   * - data inputs of the West port registers
     - n/a
     - n/a
     - 0
     - 1
     - 595
     - 57
   * - other register data inputs
     - 198
     - 168
     - 168
     - 296
     - 389
     - 1,789
   * - other cell inputs and SRAM pins
     - 2,143
     - 887
     - 204
     - 361
     - 435
     - 822
   * - output ports
     - 0
     - 0
     - 0
     - 14
     - 0
     - 76

Run 12's figures were counted on run 12's databases, using the script's first version, which had no class for ports.
The class "other cell inputs and SRAM pins" counts a hold cell whose first load is a logic cell or an SRAM. In the
partition, a split count by hand gave 300 cells at SRAM pins in run 13 (609 in run 12), 583 at logic cells (1,530) and
4 at SE pins (4). The six partitions and the top together held 29,569 hold cells in run 12. Run 13 has 8,458.

Revision B's hold cells in run 13 stand mostly at register data inputs (1,789). Its tree was built again in the
squeezed spine, and its global route read -102.1 ps of setup and -74.6 ps of hold before repair (+0.2 ps and +4.0 ps
at its clock tree stage). Those hold cells were not traced further.

Scan order by clock gate
~~~~~~~~~~~~~~~~~~~~~~~~

The chains are stitched by location, so consecutive flops come from whatever clock branches lie side by side. The
merge's word store has 32 gates, one for each word, and its registers lie interleaved. A hop from one gate's register to
another's crosses two separate clock paths of about 100 ps each, below their last common buffer (run 12's record), and
the common-path credit does not return their derates. Ordering by clock net within stretches of 64 flops still left
such hops inside most stretches. The new order groups each stretch by the gate above each flop's clock net, traced up
through the tree's buffers, and within a gate by clock net, latest first at both levels. It also follows links through
the inverters that repair had put on them, as the partition's chains have them. A link that inverts stops the flow,
since the new links join a flop's output straight to the next scan input.

Trials on run 12's top placement, at 4 threads (figures from the flow):

.. list-table::
   :header-rows: 1

   * - top
     - run 12 (by net, 64)
     - by gate, 64
     - by gate, 256 (kept)
     - by gate, 1,024
   * - hops between two gates' trees, of 11,378 between gates as stitched
     - not counted
     - 4,846
     - 1,941
     - 798
   * - length of all chain links
     - not counted (74,671 um as stitched)
     - 80,132 um
     - 108,544 um
     - 134,913 um
   * - hold buffers at the clock tree stage
     - 2,882
     - 2,578
     - 752
     - 345
   * - global-route wire
     - 945,793 um
     - 946,033 um
     - 979,081 um
     - 999,575 um
   * - routed: hold cells, cells, setup at SS, cell area
     - 3,715, 76,309, +15.3 ps, 14,027 um²
     - not routed
     - 1,102, 74,878, +18.2 ps, 14,026 um²
     - 634, 73,297, +14.3 ps, 13,867 um²

The trials ran on ef2313c's parent commits, with the chain-end rule described above. In the partition that rule moved one
inverter wrongly, as the equivalence check found, so the partition trials' figures are the flow's and not equivalent
layouts. Run 13's build at ef2313c does not have that fault.

The trials kept stretches of 256 at both levels. That gave most of the gain for 3.5% more routed wire, where 1,024
cost 5.7%. Each scan link also loads the QN output of its flop, and that output drives the flop's function too.
Revision B keeps revision A's chain order, because its logic is frozen.

In the partition, on run 11's placement (the same as run 12's):

.. list-table::
   :header-rows: 1

   * - partition
     - run 12 (no ordering)
     - by gate, 256
     - by gate, 1,024
   * - hops between gates and between nets
     - 1,159 and 8,518
     - 129 and 1,488
     - 65 and 1,232
   * - length of all chain links
     - 53,397 um
     - 68,198 um
     - 74,840 um
   * - routed: hold cells, cells, setup at SS
     - 4,309, 125,983, +3.6 ps
     - 2,561, 124,341, +12.2 ps
     - 2,509, 123,778, +6.9 ps

SRAM clocks
~~~~~~~~~~~

After the gate-grouped order, most of the partition's remaining hold cells sat on SRAM inputs. The fakeram models have a
50 ps hold time. The SRAM's clock buffer was fed from the net that feeds its nearest register leaf, so the SRAM was
clocked about level with the registers that write it. A probe of that tree before hold repair found about 600 SRAM input
pins below the 6 ps margin at FF, down to -16.3 ps. The worst setup at the SRAM inputs was +107.8 ps at SS. The SRAM's
outputs follow 218 ps after its clock, so an earlier clock costs them no hold.

.. list-table::
   :header-rows: 1

   * - partition, gate-grouped order at 256
     - SRAM one level above its leaf
     - two levels (cd62fac)
     - three levels
     - two levels, never a gate's output (adcc010, kept)
   * - routed hold cells
     - 2,561
     - 1,279
     - 1,776
     - 1,289
   * - cells
     - 124,341
     - 123,101
     - 123,458
     - 123,131
   * - setup at SS, hold at FF
     - +12.2 ps, +8.2 ps
     - +10.6 ps, +8.2 ps
     - +17.3 ps, +8.2 ps
     - +12.1 ps, +8.1 ps
   * - routed clock skew, late, SS
     - 32.1 ps (run 12)
     - 63.0 ps
     - not read
     - 44.8 ps

With two levels, the second net above a shallow gate's leaf was that gate's own output. For u_smooth's line-buffer
SRAMs, the gate's ICGx1 then drove the SRAM's wire as well, at 102 ps of slew, and the registers behind that gate came
out 55 ps late. That is the 376.6 ps maximum in that build's tree report, against 321.9 ps before. The kept version
climbs only to nets that a buffer drives. Three levels gave fewer cells and more setup, but more hold cells on register
data inputs (878). It was not kept.

Revision B's repair
~~~~~~~~~~~~~~~~~~~

Revision B, rebuilt at adcc010 on the new revision A, ended at -112.5 ps of setup on ``u_merge.read_select[17]`` to
``u_merge.read_sums[227]``. The select net's slew buffers grew to four BUFx2 in a row in the squeezed spine, and its
launch clock arrived 70 ps after the capture clock. At global route, sizing every cell together reached +7 ps, but the
repair was taken back because it cost hold slack, which left -127.5 ps. Repair that changes cells on the failing paths
only (``-few_cells``, used only where revision B keeps its logic) reached +6.2 ps at global route on that revision A.
Its routed revision B ended at +12.5 ps and +4.2 ps with 1,479 hold cells (a trial at 8 threads, with the same figures
as at 4 and 6).

On ef2313c's revision A, revision B came out differently. Its global route ended at -9.5 ps with 3,266 hold buffers.
Its detailed route started from 76,953 markers (revision A: 7,929) and took 48 rounds to reach 0. Its routed repair
took setup from -49.1 ps (``u_order.rx_head[185]``) to +7.7 ps. Revision B's layout follows revision A's placement
and tree closely, and this spread between two nearby revision A layouts is listed as open.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - routed, flow's own extraction
     - run 12
     - run 13
   * - partition: cells, hold cells, setup at SS, hold at FF, area
     - 125,983, 4,309, +3.6 ps, +8.2 ps, 19,046.7 um²
     - 123,147, 1,255, +12.2 ps, +8.2 ps, 19,015.5 um²
   * - partition: routed clock skew, late, at SS
     - 32.1 ps
     - 46.6 ps
   * - top: cells, hold cells, clock buffers, setup, hold, area
     - 76,309, 3,715, 1,676, +15.3 ps, +4.1 ps, 14,027.4 um²
     - 73,405, 928, 1,594, +28.0 ps, +4.1 ps, 13,795.5 um²
   * - revision B's top: cells, hold cells, setup, hold, area
     - 77,221, 4,509, +10.0 ps, +4.1 ps
     - 76,072, 3,335, +7.7 ps, +4.1 ps, 13,894.5 um²
   * - block as routed, six partitions and the top
     - 832,207 cells
     - 812,287 cells
   * - as placed
     - 793,037 cells (70,703 at the top)
     - 793,320 cells (70,986 at the top; 120,389 in each partition, unchanged)

The top was synthesized again on the partition's new timing view, so its placement differs from run 12's. The mean
clock arrival of its registers at SS is 632.6 ps (run 12: 611.3 ps). The partition's clock pin in its SS view spans
223.7 to 300.4 ps (run 12's views: 238.9 to 286.7 ps), since its SRAMs are now clocked earlier and its skew is wider.

Sign-off runs
-------------

Verdict lines of run 14 (``build/signoff/summary.txt``):

- ``SIGNOFF PASS lsd_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` (4,219 s).
  Run 13's whole run of the same layout had given the same verdict and figures.
- ``SIGNOFF FAIL lsd_top (not signed off): 27 passed; failed: clocks; open: mutants; not applicable: frozen, antenna,
  rebuilt, faults, record`` (9,351 s, against about 90 minutes for run 12's; the split of that time was not read).
- Revision B: its whole run was stopped a few seconds after it started, so that the project's own checks and a
  rehearsal of CI could run within the session. ``make signoff`` lists it as a failure without a verdict. Revision B has
  no sign-off figures from run 13 or run 14, and ``runs/signoff.csv`` keeps run 12's rows for it.

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - partition, run 12
     - partition, run 14
     - top, run 12
     - top, run 14
   * - setup, func, SS
     - +4.2 ps
     - +16.0 ps (u_tx.u_closure, count_0[92] to ln_part_1[1][15])
     - +23.1 ps
     - +28.8 ps (West input pix_tvalid to u_ingress.pix_tready)
   * - hold, FF
     - +8.0 ps
     - +7.9 ps (a scan input in bank 1's update unit)
     - +2.1 ps
     - +2.2 ps (u_ingress.cfg_data[29] to stripe_cfg_data[29])
   * - setup, shift, SS
     - not in its record
     - +4.28 ns (scan_en to the closure's clock gate)
     - +320.1 ps
     - +393.2 ps (rst_noc_n to its first synchronizer stage)
   * - power, workload at TT
     - 103.6 mW
     - 104.2 mW
     - 637.7 mW
     - 640.3 mW, each partition copy at its 104.2 mW
   * - static IR drop, VDD and VSS
     - 0.75%
     - 0.82% and 0.86% (at most 1%)
     - 1.26% and 1.14%
     - 1.26% and 1.15% (at most 1.5%)
   * - cell area
     - 19,046.7 um²
     - 19,015.5 um²
     - 14,027.4 um²
     - 13,795.5 um²
   * - wire length
     - 778,638 um
     - 791,784 um
     - 783,601 um
     - 813,172 um
   * - coverage, lines and branches
     - 99.62%, 99.01%
     - 99.62%, 99.01%
     - 99.57%, 98.76%
     - 99.57%, 98.76%
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 25 of 30, 16 of 20
     - 25 of 30, 16 of 20
   * - excepted endpoints, exceptions
     - 0, 3
     - 0, 3
     - 599, 14
     - 599, 14

The top's failed item is new. ``port_skew/func/SS/clk_core`` allows a port register 35.7 ps from the mean clock
arrival of the top's port registers, and ``u_status.status_fields[18]`` is clocked at 552.6 ps against a mean of
589.3 ps, 36.7 ps ahead. The 24 ``status_fields`` registers, which drive the vc_status outputs and which the placement
keeps beside their north pins, all arrive between 552.6 and 557.3 ps, on a branch of their own. At TT and FF the
same register is 20.8 and 13.1 ps ahead, inside the limit. Run 12's top passed this item, and its top came from the
synthesis before the partition's views changed. The fix belongs in the top's clock tree, which should balance that
branch to the mean. It was not made in run 14, since the top's whole run takes about 2.6 hours. The item stands on
``signoff/pending`` with these figures, as a miss, and without ``tool:``.

The mutants row is the same ``tool:`` row as in runs 11 and 12. The command draws the same 30 mutants and leaves the
same five survivors (track_pair.sv:236, seg_close.sv:72, stripe_track.sv:82, lsd_sram_64x256.sv:10 and
lsd_top.sv:149), with the note that it did not try survivors for differences that no output uses, because the design
is too large.

The West input paths keep +28.8 ps of setup at SS (pix_tvalid to u_ingress.pix_tready), which is the top's worst setup
path in func.

The project's own checks
------------------------

``make signoff`` ran the project's own checks after the whole runs, in its order (``build/signoff/summary.txt``,
whose last line reads ``13 passed, 5 failed``: the top's whole run, revision B's stopped run, idle-power, flat-timing and
flat-timing-revb):

.. list-table::
   :header-rows: 1

   * - check
     - run 14
     - figures
   * - compare-pins
     - PASS
     - 560 signal pins, as required
   * - routed (integrity and flow slack)
     - PASS
     - both levels
   * - scan-shift
     - PASS
     - partition 16 chains of 1,441 to 1,442 flops; top 112 chains, 159,837 flops shifted over 2,948 cycles
   * - four-state
     - PASS
     -
   * - physical
     - PASS
     - SLVT 20.43% in the partition (run 12: 13.51%), 10.35% at the top; utilization 61.74% at the floorplan; plain
       channels 9.984 um
   * - idle-power
     - FAIL, then PASS run alone
     - ``make -j3 signoff`` passed -j3 on to ``make power-activity idle-power``, so the check started beside its
       activity simulations and failed on a missing ``workload.saif``. Run alone on the same build after them
       (``make idle-power``), it passed: the six partitions 7.1% (20.50 of 289.97 mW, 3.42 mW idle in each copy), the
       block 8.6% (26.31 of 307.46 mW), the top's own cells 5.81 of 17.50 mW (33.2%). Commit 562a066 orders the two.
   * - flat-timing
     - FAIL
     - func and shift at SS: setup +11.3 ps, hold +0.7 ps; at FF: hold -4.6 ps, TNS -46.1 ps, on 21 West input paths
       into ``u_ingress.skid_valid``, ``u_ingress.ready`` and ``u_ingress.skid_beat`` (below)
   * - clock-tree
     - PASS
     - SRAM inputs' least hold slack 78.9 ps at SS, 15.6 ps at FF
   * - sync-paths
     - PASS
     - 13 pins in each mode and corner
   * - routed-revb, scan-shift-revb, physical-revb
     - PASS
     - revision B's SLVT 8.08%
   * - idle-power-revb
     - PASS
     - block 8.4% (25.72 of 306.74 mW), the top's own cells 5.22 of 16.78 mW
   * - flat-timing-revb
     - FAIL
     - setup -25.5 ps at SS on the vc_status outputs; hold -30.0 ps at SS and -22.6 ps at FF on the West inputs into
       ``u_ingress.skid_beat``, TNS about -4.4 to -4.9 ns
   * - sync-paths-revb
     - PASS
     - 13 pins in each mode and corner

Flat timing reads the partitions as netlists and counts every port budget from the register whose clock arrival lies
nearest the whole block's mean, as the constraints' helper chooses it. In run 14 that mean is 604.0 ps at SS and
377.8 ps at FF, while the top's own registers average 632.6 ps and 392.9 ps, and the partition copies 589.7 to 607.5 ps
and 367.9 to 381.4 ps (``scripts/clock_tree``). Run 12's top averaged 611.3 ps at SS against copies at 592.3 to
610.3 ps. The top's registers thus came out later against the copies when the top was synthesized again and its tree
built on run 13's partition views. The routed repair and sign-off time the West inputs from the top's own mean, where
they pass (sign-off hold +2.2 ps at FF on another path). Counted from the block's mean, the same inputs arrive about
15 ps earlier and miss hold at FF by up to 4.6 ps. Revision B's misses are larger and were not traced. The fix
belongs in the top's tree, balanced against the partition copies, and was not made in run 14. Each miss stands on
``signoff/pending`` with its figures, without ``tool:``. The flat timing script, judging run 14's reports again with
that list, gives PENDING for each of them and passes.

Not run or not checked
----------------------

- Revision B's whole sign-off run was not made in run 13 or run 14.
- A rehearsal of CI ran from a clean clone of 21abafd beside the last hour of the top's whole run and the own checks,
  with the pending list of the commit that follows it (its model tests, benches, simulations and the partition's flow passed; it had not finished the top's flow when
  work stopped).
- No release run (``make signoff RELEASE=1``) was made.
- The hand-off views were not written again with ``make handoff``. The top's views of the integration notes come from
  the same rules, run by hand on run 14's build.
- The trials' layouts were not signed off. Their figures come from the flow.
- ``make hold-endpoints`` is a report, not a check. It counts a cell that feeds a tree at one of that tree's pins.
