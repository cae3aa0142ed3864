Runs
====

Each row is one run of the flow at full size, from synthesis at the slow corner to the stage reached. Up to
placement, slack is setup at the slow corner with ideal clocks and placement parasitics, and hold is not judged. From
the clock tree on, clocks are propagated, hold is the worst at the slow and fast corners, and slack after detailed
route comes from extracted wires; in run 3 the extraction did not reach the timer, so its figures after the route
are on pin loads alone. Overflow is the global router's final count of tracks short after its extra rounds.
DRC is the count of markers that the detailed router leaves. Area is cell area without taps, fillers and macros, in
um².

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area
     - record
   * - 1
     - lsd_stripe
     - detailed placement
     - -604.6
     - -2,326.9
     - not timed
     - not routed
     - not routed
     - 27,146
     - ``first_full_size.rst``
   * - 2
     - lsd_stripe
     - global route
     - -76.2
     - -44.9
     - not timed
     - 0
     - not routed
     - 21,779
     - ``placement_01b3f5c.rst``
   * - 2
     - lsd_top
     - global route
     - -131.4
     - -22.4
     - not timed
     - 0
     - not routed
     - 8,884
     - ``placement_01b3f5c.rst``
   * - 2
     - lsd_top, revision B
     - global route
     - not reported
     - not reported
     - not timed
     - 0
     - not routed
     - not reported
     - ``placement_01b3f5c.rst``
   * - 3
     - lsd_stripe
     - routed, GDS and views
     - -68.2
     - -9.8
     - -18.1 ps
     - 0
     - 0
     - 19,251
     - ``route_e04b5b4.rst``
   * - 3
     - lsd_top
     - detailed route stopped after six iterations
     - -53.4 at global route
     - -1.9 at global route
     - +4.8 ps at global route
     - 0
     - 6,419
     - 14,023
     - ``route_e04b5b4.rst``
   * - 4
     - lsd_stripe
     - routed, GDS and views
     - -75.6
     - -50.8
     - +6.0 ps
     - 1
     - 0
     - 19,038
     - ``route_d5284d8.rst``
   * - 4
     - lsd_top
     - routed and GDS
     - -7.0
     - -0.04
     - +4.2 ps
     - 1
     - 0
     - 15,855
     - ``route_d5284d8.rst``
   * - 5
     - lsd_stripe
     - routed, GDS and views
     - -20.0
     - -2.17
     - +7.9 ps
     - 0
     - 0
     - 19,753
     - ``route_6942a1b.rst``
   * - 5
     - lsd_top
     - global route
     - +2.4 at global route
     - 0 at global route
     - +4.0 ps at global route
     - 0
     - not routed
     - 14,907
     - ``route_6942a1b.rst``
   * - 6
     - lsd_stripe
     - routed, GDS and views
     - +11.7
     - 0
     - +6.3 ps
     - 0
     - 0
     - 19,260
     - ``route_36b5272.rst``
   * - 6
     - lsd_top
     - routed and GDS, revision B to global route (no overflow)
     - +0.6
     - 0
     - +7.9 ps
     - 0
     - 0
     - 14,921
     - ``route_36b5272.rst``
   * - 7
     - lsd_stripe
     - routed, GDS, views; whole sign-off run
     - +3.6 (sign-off +4.2)
     - 0
     - +8.2 ps (sign-off +8.0)
     - 0
     - 0
     - 19,047
     - ``route_4601314.rst``, ``signoff_4601314.rst``
   * - 7
     - lsd_top
     - routed, GDS, revision B to global route (no overflow); whole sign-off run
     - +0.4 (sign-off -3.5)
     - 0 (sign-off -0.03)
     - +7.4 ps
     - 0
     - 0
     - 14,687
     - ``route_4601314.rst``, ``signoff_4601314.rst``
   * - 8
     - lsd_stripe
     - routed, GDS, views; whole sign-off runs, the second SIGNOFF PASS
     - +3.6 (sign-off +4.2)
     - 0
     - +8.2 ps (sign-off +8.0)
     - 0
     - 0
     - 19,047
     - ``signoff_7c38139.rst``
   * - 8
     - lsd_top
     - routed with 10 ps of setup in hand, GDS; whole sign-off runs, the second SIGNOFF OPEN on pending rows
     - +3.4 (sign-off +1.1)
     - 0
     - +7.4 ps (sign-off +7.2)
     - 0
     - 0
     - 14,689
     - ``signoff_7c38139.rst``
   * - 9
     - lsd_top, revision B
     - routed ECO on run 8's routed top, GDS and integrity report
     - +12.9
     - 0
     - +5.6 ps
     - 0
     - 0
     - 15,489
     - ``revb_83a1c6e.rst``
   * - 10
     - lsd_stripe
     - run 8's database; whole sign-off run with the die-area goal
     - +3.6 (sign-off +4.2)
     - 0
     - +8.2 ps (sign-off +8.0)
     - 0
     - 0
     - 19,047
     - ``closure_8604db4.rst``
   * - 10
     - lsd_top
     - skew bound, West port registers ahead of the tree, chains ordered after the tree, no hold padding, 10.8 um upper grid; routed, GDS, whole sign-off run
     - +15.9 (sign-off +4.0)
     - 0
     - +4.1 ps (sign-off +3.1 ps)
     - 0
     - 0
     - 13,794
     - ``closure_8604db4.rst``
   * - 10
     - lsd_top, revision B
     - ECO on run 10's routed top keeping its places and logic, West port registers on the tree; routed, GDS, whole sign-off run, SIGNOFF FAIL on mutants alone
     - +12.2 (sign-off +13.7)
     - 0
     - +4.0 ps (sign-off +2.6)
     - 0
     - 0
     - 13,771
     - ``closure_8604db4.rst``
   * - 11
     - lsd_stripe
     - run 10's layout, rebuilt from an empty folder (DEF byte for byte); whole release run, SIGNOFF PASS
     - +3.6 (sign-off +4.2)
     - 0
     - +8.2 ps (sign-off +8.0)
     - 0
     - 0
     - 19,047
     - ``west_budgets_63321fd.rst``
   * - 11
     - lsd_top
     - port budgets at each corner's own mean clock arrival in the routed repair; rebuilt from an empty folder, whole release run, SIGNOFF FAIL on mutants alone
     - +13.5 (sign-off +12.5)
     - 0
     - +4.1 ps (sign-off +3.1 ps)
     - 0
     - 0
     - 13,794
     - ``west_budgets_63321fd.rst``
   * - 11
     - lsd_top, revision B
     - ECO on run 11's routed top; whole release run, SIGNOFF FAIL on mutants alone
     - +11.7 (sign-off +20.1)
     - 0
     - +3.3 ps (sign-off +2.5 ps)
     - 0
     - 0
     - 13,823
     - ``west_budgets_63321fd.rst``
   * - 12
     - lsd_stripe
     - run 11's layout (DEF byte for byte); whole sign-off run with --record, SIGNOFF PASS
     - +3.6 (sign-off +4.2)
     - 0
     - +8.2 ps (sign-off +8.0)
     - 0
     - 0
     - 19,047
     - ``root_gates_736b239.rst``
   * - 12
     - lsd_top
     - root clock gates of the top's units; routed, GDS, whole sign-off run with --record, SIGNOFF FAIL on levels (the partition's report predated the change) with mutants open
     - +15.3 (sign-off +23.1)
     - 0
     - +4.1 ps (sign-off +2.1 ps)
     - 0
     - 0
     - 14,027
     - ``root_gates_736b239.rst``
   * - 12
     - lsd_top, revision B
     - ECO on run 12's routed top; whole sign-off run with --record, SIGNOFF OPEN on the mutants row alone
     - +10.0 (sign-off +11.3)
     - 0
     - +4.1 ps (sign-off +2.9 ps)
     - 0
     - 0
     - 14,027
     - ``root_gates_736b239.rst``
   * - 13
     - lsd_stripe
     - scan chains ordered by clock gate, SRAM clocks two levels above their leaf; routed, GDS, whole sign-off run SIGNOFF PASS (figures not kept: the build was lost)
     - +12.2
     - 0
     - +8.2 ps
     - 0
     - 0
     - 19,016
     - ``hold_order_ef2313c.rst``
   * - 13
     - lsd_top
     - scan chains ordered by clock gate in stretches of 256; routed, GDS; its whole run was cut off
     - +28.0
     - 0
     - +4.1 ps
     - 0
     - 0
     - 13,796
     - ``hold_order_ef2313c.rst``
   * - 13
     - lsd_top, revision B
     - ECO on run 13's routed top, repair on the failing paths' cells alone
     - +7.7
     - 0
     - +4.1 ps
     - 0
     - 0
     - 13,895
     - ``hold_order_ef2313c.rst``
   * - 14
     - lsd_stripe
     - ``make signoff RECORD=1`` from a clean checkout; run 13's DEF byte for byte; SIGNOFF PASS
     - +12.2 (sign-off +16.0)
     - 0
     - +8.2 ps (sign-off +7.9)
     - 0
     - 0
     - 19,016
     - ``hold_order_ef2313c.rst``
   * - 14
     - lsd_top
     - the same run; run 13's DEF byte for byte; SIGNOFF FAIL on one status register's port skew (36.7 against 35.7 ps), mutants open
     - +28.0 (sign-off +28.8)
     - 0
     - +4.1 ps (sign-off +2.2 ps)
     - 0
     - 0
     - 13,796
     - ``hold_order_ef2313c.rst``
   * - 14
     - lsd_top, revision B
     - the same run; run 13's flow report line for line; its whole run stopped as it started, for time
     - +7.7
     - 0
     - +4.1 ps
     - 0
     - 0
     - 13,895
     - ``hold_order_ef2313c.rst``
   * - 15
     - lsd_stripe
     - the build of c7ae5b9 from an empty folder; run 13's DEF byte for byte; whole sign-off run SIGNOFF PASS
     - +12.2 (sign-off +16.0)
     - 0
     - +8.2 ps (sign-off +7.9)
     - 0
     - 0
     - 19,016
     - ``seg_egress_c7ae5b9.rst``
   * - 15
     - lsd_top
     - synthesized and laid out again after ef53b22; whole run SIGNOFF FAIL on levels alone (run before the partition's), mutants open; power, ir and levels then passed
     - +15.9 (sign-off +15.8)
     - 0
     - +4.2 ps (sign-off +0.9 ps)
     - 0
     - 0
     - 13,831
     - ``seg_egress_c7ae5b9.rst``
   * - 15
     - lsd_top, revision B
     - ECO on run 15's routed top, two further detailed-route calls and two routed repair calls; whole sign-off run SIGNOFF FAIL on the port skew of six ingress registers (36.1 against 35.7 ps), mutants open
     - +11.1 (sign-off +21.1)
     - 0
     - +4.1 ps (sign-off +2.2 ps)
     - 0
     - 0
     - 14,032
     - ``seg_egress_c7ae5b9.rst``
   * - 16
     - lsd_stripe
     - run 15's layout (DEF byte for byte run 13's), views written again; whole sign-off run SIGNOFF PASS
     - +12.2 (sign-off +16.0)
     - 0
     - +8.2 ps (sign-off +7.9)
     - 0
     - 0
     - 19,016
     - ``frag_offset_0eca8b9.rst``
   * - 16
     - lsd_top
     - synthesized and laid out again after 3ac715a, West inputs' hold repaired from the whole block's mean too; whole sign-off run SIGNOFF OPEN, mutants alone open
     - +15.9 (sign-off +21.1)
     - 0
     - +4.1 ps (sign-off +3.4 ps)
     - 0
     - 0
     - 13,624
     - ``frag_offset_0eca8b9.rst``
   * - 16
     - lsd_top, revision B
     - ECO on run 16's routed top, copies' clocks delayed to the top's mean (13 buffers), two routed repair calls; whole sign-off run SIGNOFF OPEN, mutants alone open
     - +10.6 (sign-off +9.4)
     - 0
     - +4.2 ps (sign-off +2.8 ps)
     - 0
     - 0
     - 13,749
     - ``frag_offset_0eca8b9.rst``

Run 8 rebuilt both levels from an empty build folder at commit 61f71f5, and the top's last stages again at 7c38139 for
its shift constraints, which left its routed DEF unchanged. The partition is run 7's, byte for byte in its DEF.

Run 9 is revision B alone, built as an ECO on run 8's routed top at commit 83a1c6e without synthesis, and its
hold buffers number 22,041 against run 8's 14,976.

Run 10 keeps run 8's partition byte for byte and rebuilds the top of revision A at 8604db4 and revision B from it at
2846f6a, with 2,894 and 3,270 hold cells.

The CI run of commit a05e2b6 from a clean clone (69 minutes on six threads, with sign-off runs beside it) rebuilt both
levels to GDS with the figures of run 7 exactly, the top's routed DEF byte for byte, and passed 29 of its 31 steps: the
early run of the top and the flat timing failed on the items that ``signoff/pending`` has listed since (the top's
shift-mode scan_en exceptions and the West input paths in flat timing), and both steps passed again on that clone
with the later pending list.

Run 11 is commit 63321fd built from an empty folder in a clean clone and ``make signoff RELEASE=1 THREADS=8`` on it:
the release run of every level, one after the other, and the project's own checks.

Run 12 is commit 736b239, the top's root clock gates, built at 8 threads on run 11's partition folder: the top of
revision A synthesized, placed and routed again and revision B rebuilt from it, then ``signoff run --record`` of the
top, the partition and revision B, one after the other, and the project's own checks. Two trials with frag_merge's store
gates behind its root gate were placed and routed and not kept; their flow figures are in the record.

Run 13 is commit ef2313c, built at 8 threads in a clean clone (from adcc010, then make on a2bd0e0 and ef2313c): the
scan chains ordered by clock gate at both levels and the partition's SRAMs clocked two tree levels above their nearest
register leaf. Its partition gave SIGNOFF PASS; the top's whole run was cut off with the machine, and the build folder
was lost. A second clean clone reproduced its partition and top byte for byte.

Run 14 is ``make -j3 signoff THREADS=8 RECORD=1`` of commit 21abafd in a clean clone and an empty build folder. Its
partition and top are run 13's byte for byte in their routed DEFs. Revision B's whole run was stopped as it started, to leave time for the project's own checks, so its
sign-off figures stay run 12's. The flat timing of both revisions fails on port paths (the record).

Run 15 is the build of commit c7ae5b9 from an empty build folder at 8 threads: the top synthesized and laid out again
after the seg_egress fix of ef53b22, revision B built again from it, then ``signoff run --record`` of the top, the
partition, the top again for power, ir and levels, and revision B, one after the other. Its partition is run 13's byte
for byte in its routed DEF.

Run 16 is the build of commit 0eca8b9 on run 15's build folder: the top synthesized and laid out again after the
frag_merge fix of 3ac715a, revision B built again from it, then a whole ``signoff run --record`` of the partition, the
top and revision B, one after the other. The partition's stage results were marked up to date with ``make -t``, since
nothing that they read changed in what it does for them, and its routed DEF is run 13's byte for byte.
