The stripe origin loaded with its record: the top laid out again and its tree balanced against the copies (run 16)
===================================================================================================================

Run 16 is the build of commit 0eca8b9. It lays out the top again after the RTL change of 3ac715a, builds revision B
again from it, and runs sign-off on every level.

What changed
------------

- 3ac715a (rtl/frag_merge.sv): the merge converts a closing piece's sums to frame coordinates with the stripe's origin
  X = s·W (``offset``). That register was loaded on every merge clock edge from ``stripe``, which is itself loaded
  when a record is taken, so it followed the stripe one edge late. The multiplier takes the origin at the end of
  MERGE_FRAG_BEAT. Behind the root clock gate, a record offered while the gate is closed is taken one cycle after the
  gate opens, and seg_order meanwhile moves the fragment's second beat into its record register. The two beats then
  reach the merge in consecutive cycles, MERGE_FRAG_BEAT lasts one cycle, and the multiplier took the previous
  record's origin. A piece of stripe s after a record of stripe s − 1 entered its group with Sxx + 2X·Sx + n·X·(X − W)
  in place of Sxx + 2X·Sx + n·X², and the group failed its collinearity test. The origin is now loaded with the record.
  The other registers behind the top's root gates (seg_order, pix_ingress, seg_egress's read side, the closure and
  the rest of frag_merge) were read for registers that follow another on every edge or rely on the spacing of records
  or beats. None is read stale. The reading rests on two conditions that the RTL does not check: each reset is held
  for at least two cycles (the interface asks for four), and the closure's gate enable spans exactly its pipeline depth.
- 1e455d5 (bench): the case r9_merges gains three frames (tags 0x97 to 0x99, W = 138, H = 63, TAU 9, 16 and 24) of
  45-degree bands across every boundary, with random values in the middle third of every stripe so that the partitions
  end their rows at different times. On the RTL before 3ac715a its run fails at record 578 (the merged segment (114, 57)
  to (153, 20) of frame 0x97, first stripe 1, missing); on 3ac715a it passes. The case grows to 30,587 beats and 752
  records. The partition's bench plays the same runs through the top, so both levels run it.
- 0eca8b9 (flow): the top's tree is balanced against the partition copies and the port skew is judged after routing.

  - flow/views.tcl writes each corner's mean clock arrival and register count from the partition's clock port
    (clk_core 260.8 ps at SS and 157.1 ps at FF over 23,079 registers).
  - The routed ECO stages repair the West inputs' hold from the earlier of the top's own mean clock arrival and the
    whole block's mean at FF, which flat timing reads. The whole block's mean is estimated from the arrival at each
    copy's clock pin and those figures.
  - Revision B's tree stage delays each partition copy's clock, one buffer a round, until its registers stand within
    10 ps of the top's mean at SS (flow/copy_balance.tcl).
  - The port balance judges each port register midway between early and late at SS, as sign-off's port skew does,
    counts revision B's beat registers as port registers, and runs once more in the routed shift stage on extracted
    wires, with an aim of 36 ps, since the flow's extraction read the earliest leaf 9 ps further ahead than sign-off's.

Diagnosis of the flat timing misses
-----------------------------------

The layout tool's own reading of run 15's routed databases (a probe session, not committed) gave these means of the
clock arrival at clk_core's registers, midway between early and late:

.. list-table::
   :header-rows: 1

   * - run 15
     - top's own registers, SS
     - whole block, SS
     - top's own registers, FF
     - whole block, FF
     - copies' clock pins, SS
   * - revision A
     - 587.3 ps
     - 562.9 ps
     - 364.1 ps
     - 353.5 ps
     - 286.3 to 305.0 ps
   * - revision B
     - 588.6 ps
     - 538.3 ps
     - 374.5 ps
     - 339.1 ps
     - 264.8 to 275.1 ps

Sign-off times the top with the partitions as their views and counts the port budgets from the top's own registers.
Flat timing counts them from the register nearest the whole block's mean, which the copies' 138,474 registers decide.
The West inputs' minimum delay of 0 then reaches their registers 10.6 ps earlier at FF in revision A and 35.4 ps
earlier in revision B, and hold missed by those amounts less the margin that sign-off's reading left.

Two trials on run 15's revision B were not kept. A routed repair of the West inputs' hold from the whole block's
mean added 431 hold buffers in the shift stage, up to eight on one pixel input, and left func setup at -117.6 ps on
the same paths, so the window of revision B's West inputs cannot take up 35 ps by hold cells. The routed port balance
with an aim of 25 ps would have buffered 343 of the 360 port registers. Delaying the copies' clocks in the tree stage
instead brought the whole block's mean to the top's and left the West inputs' hold to the repair as before.

How it was built
----------------

The build folder held run 15's results. The partition's RTL, settings and stage scripts did not change in what they
do for it (the new steps are guarded by settings of the top alone), so its stage results were marked up to date with
``make -t`` and its views were written again for the clock figures. ``make -j2 gds-top`` then synthesized the top with
3ac715a and laid it out, and ``make revb`` built revision B from it, at 8 threads. Routed DEFs: partition sha256
12783aad (run 13's), revision A 86f0441c, revision B 283c808d.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - routed, flow's own extraction
     - run 15
     - run 16
   * - top: cells placed, routed, hold cells, clock buffers
     - 70,732, 73,645, 973, 1,627
     - 70,186, 73,374, 670, 1,647
   * - top: setup at placement, at global route, final; hold; cell area
     - +22.4 ps, +6.2 ps, +15.9 ps, +4.2 ps, 13,830.8 um²
     - +25.0 ps, +8.7 ps, +15.9 ps, +4.1 ps, 13,624.0 um²
   * - revision B's top: cells routed, hold cells, clock buffers
     - 76,705, 3,813, 1,532
     - 74,866, 2,189, 1,512
   * - revision B: setup at global route, before the routed repair, after its calls; hold; cell area
     - not in run 15's record, -17.1 ps, -7.3 ps and +11.1 ps, +4.1 ps, 14,032.2 um²
     - -33.6 ps, -12.0 ps, +10.6 ps after the first call and unchanged by the second, +4.2 ps, 13,749.0 um²
   * - revision B: copy balance buffers, port registers' spread in the routed shift stage
     - none, not judged
     - 13 (copies at 573.2 to 586.3 ps against 583.0 ps), 527.3 to 545.0 ps against 548.9 ps, none buffered
   * - as placed, six partitions and the top
     - 793,066 cells
     - 792,520 cells

Before the sign-off runs, the project's own checks ran on this build and passed on both revisions: flat timing, clock
tree, idle power, physical checks, routed integrity, scan shift, synchronizer paths, pin comparison and hold endpoints.
The top's equivalence proof, its early sign-off and its floorplan check passed too. A ``signoff run --only
clocks,slack`` of revision B passed every clocks item (port skew 17.1 ps at SS) and failed only on the pending row of
run 15's port skew miss, which had nothing left under it and was then removed.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - flat timing, worst slack
     - run 15
     - run 16
   * - revision A: setup SS, hold SS, hold FF (func and shift)
     - +12.2 ps, +14.1 ps, -3.7 ps (2 endpoints)
     - +12.2 ps, +7.6 ps, +4.1 ps
   * - revision B: setup SS, hold SS, hold FF (func and shift)
     - +11.1 ps, -9.9 ps, -19.5 ps (TNS -1.54 ns)
     - +0.2 ps, +17.5 ps, +4.2 ps

Revision B's flat setup of +0.2 ps lies on pix_tdata[98] into u_ingress.skid_beat[98], behind four hold cells of the
top's own repair, where sign-off reads +9.4 ps. The pending rows of flat timing are removed.

Sign-off runs
-------------

Each level ran ``signoff run --record`` in a whole run of its own (build/signoff), in this order:

- The partition, ``-j 6``: ``SIGNOFF PASS lsd_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults, record`` (3,170 s, beside revision B's layout and the top's checks). Its figures equal run 15's. Its bench
  plays the top's runs, r9_merges with the new frames among them, and took 58 s.
- The top of revision A, ``-j 10``: ``SIGNOFF OPEN lsd_top (not signed off): 28 passed; open: mutants; not applicable:
  frozen, antenna, rebuilt, faults, record`` (about 4,200 s). levels read the partition's run of this build, and power
  and IR drop counted each copy at its 104.2 mW.
- Revision B, ``-j 10``: ``SIGNOFF OPEN lsd_top_revb (not signed off): 29 passed; open: mutants; not applicable:
  antenna, rebuilt, faults, record`` (about 2,950 s).

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - partition
     - top, run 15
     - top, run 16
     - revision B, run 15
     - revision B, run 16
   * - setup, func, SS
     - +16.0 ps
     - +15.8 ps
     - +21.1 ps (u_merge.u_closure, moment_sum to moment_part_1)
     - +21.1 ps
     - +9.4 ps (pix_tdata[98] to u_ingress.skid_beat[98])
   * - hold, FF
     - +7.9 ps
     - +0.9 ps
     - +3.4 ps (u_merge word store, a scan hop)
     - +2.2 ps
     - +2.8 ps (u_merge word store, a scan hop)
   * - worst West input setup, SS
     - none
     - +15.8 ps (pix_tvalid to u_ingress.ready)
     - +28.3 ps (pix_tdata[115] to u_ingress.head_beat[115])
     - not read
     - +9.4 ps
   * - port skew, func, SS, clk_core
     - not judged at this level
     - passed
     - 19.0 ps (u_status.vc_irq[0]), 34 port registers
     - 36.1 ps, 6 of 360 over 35.7 ps
     - 17.1 ps (u_status.status_fields[2]), 360 port registers
   * - power at TT, IR drop VDD and VSS
     - 104.2 mW, 0.82%, 0.86%
     - 640.2 mW, 1.26%, 1.15%
     - 639.8 mW, 1.26%, 1.15%
     - 640.0 mW, 1.26%, 1.14%
     - 640.0 mW, 1.26%, 1.14%
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 25 of 30, 16 of 20
     - 25 of 30, 16 of 20
     - 25 of 30, 16 of 20
     - 25 of 30, 16 of 20
   * - bench, the twelve runs
     - 58 s
     - 53 s
     - 50 s
     - 70 s
     - 49 s

Mutants stay open at both tops on the ``tool:`` rows, with the same five survivors, which the command again did not
try. No release run was made.

What was not checked
--------------------

- The directed case reaches the failing condition in eight rows of the current RTL's timing. The bench does not count
  such rows, so a later change of timing could move them away unnoticed.
- The reading of the gated units rests on two conditions that the RTL does not check: each reset is held for at least
  two cycles, and the closure's gate enable spans exactly its pipeline depth.

CI rehearsal
------------

``bash .ci/run`` in a clean clone of bbdc2b8, with an empty HOME and an empty build folder, ended ``38 passed, 0
failed`` in about 35 minutes. Its routed DEFs equal run 16's byte for byte (partition 12783aad, revision A 86f0441c,
revision B 283c808d).
