Both levels routed at commit 36b5272
====================================

Both levels were built by ``make all`` from a clean checkout of commit 36b5272 on six threads, in 17 minutes: the
partition from synthesis to its routed database, GDS and views, and the top on those views to its routed database,
GDS and revision B. The RTL is that of commit 6942a1b. The run differs from the previous one in the flow alone:
repair prices period higher in area and may change a cell's threshold, and a routed ECO stage repairs setup and hold
on extracted wires ahead of the fillers.

Cause and fix
-------------

In the previous run each repair stopped once a further step cost more area than it gained, with a fifth of the core
free, and every cell kept the threshold that synthesis had chosen. With both freed, the partition's placement went
from -27.1 ps to +15.3 ps and the top's from -28.4 ps to +31.8 ps, with fewer cells in the partition (120,458 against
124,272), because faster cells took the place of buffering. SLVT rose from 3.0% to 10.1% of the partition's cells at
placement and 18.9% after routing, under the limit of 25%. The top's ECO stage took its setup from -6.7 ps after the
detailed route to +0.6 ps in one round:

::

    [INFO RCX-0958] Setup misses its target by under 2 % of the period: rounds are also made for small gains.
    [INFO RCX-0911] Round 1 kept: setup slack 0.551, total 0.000, hold slack 7.869, pins at or over limits 0.

Figures by stage
----------------

Slack is setup at the slow corner; from the clock tree on, hold is the worst of the slow and fast corners, and after
the detailed route both come from extracted wires.

.. list-table::
   :header-rows: 1

   * - level and stage
     - cells
     - hold buffers
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - utilization
   * - lsd_stripe, placement
     - 120,458
     - 0
     - +15.3
     - 0
     - not timed
     - 62.79%
   * - lsd_stripe, clock tree
     - 124,977
     - 2,725
     - +19.7
     - 0
     - +6.0
     - 64.51%
   * - lsd_stripe, global route
     - 126,866
     - 4,210
     - +8.6
     - 0
     - +6.0
     - 64.64%
   * - lsd_stripe, routed
     - 126,866
     - 4,210
     - +11.7
     - 0
     - +6.3
     - 64.64%
   * - lsd_top, placement
     - 70,239
     - 0
     - +31.8
     - 0
     - not timed
     - 82.47%
   * - lsd_top, clock tree
     - 80,082
     - 8,552
     - +2.0
     - 0
     - +2.1
     - 82.75%
   * - lsd_top, global route
     - 87,544
     - 15,732
     - 0.0
     - 0
     - +2.8
     - 82.97%
   * - lsd_top, detailed route
     - 88,900
     - 17,088
     - -6.7
     - -0.07
     - +7.9
     - 83.00%
   * - lsd_top, after the ECO stage
     - 88,993
     - 17,181
     - +0.6
     - 0
     - +7.9
     - 83.00%

Neither level's global route has overflow after its last round, and neither detailed route leaves a marker. The
routed integrity report finds no unconstrained endpoint, unmatched constraint, illegal macro, unconnected supply or
unrouted net at either level. Revision B's global route of the top has no overflow either. The die is
669.520 x 526.500 um (0.3525 mm²), with partitions of 213.840 x 216.000 um and a spine of 86.5 um; revision B is
669.520 x 494.910 um.

The project's own checks on this build
--------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func at SS
     - setup +5.5 ps at the top, +11.7 ps in each copy
   * - flat timing, func at FF
     - hold +6.3 ps (in each copy), +7.9 ps at the top
   * - flat timing, shift
     - setup +270.4 ps at SS, hold +6.3 ps at FF
   * - clock tree, flat clk_core at SS
     - insertion 524.1 to 579.0 ps, skew 54.9 ps; the copies' means 540.4 to 558.1 ps against 553.3 ps at the top
   * - clock tree, clk_noc at SS
     - insertion 181.8 to 185.4 ps, skew 3.6 ps
   * - SRAM clocks
     - 0.3 to 7.1 ps after their feeding registers, least hold at their inputs +14.6 ps at FF
   * - idle power
     - partition 21.10 of 289.09 mW (7.3%), block 33.40 of 308.79 mW (10.8%), limit 15%
   * - SLVT share, routed
     - 18.85% in the partition, 4.44% at the top
   * - utilization at the floorplan
     - 61.74% against 62%
   * - plain channels
     - 9.984 um against at most 12 um

The top was built again at commit 0e0e00b, whose scan stitch no longer ends chain 97 on the reset synchronizer's
first stage (the stitch of 92d4bce still missed it, since the database escapes the brackets in the stage's name). With
the new chain order the top's placement, tree and repairs took another course, and that build is the one signed off:

.. list-table::
   :header-rows: 1

   * - lsd_top at 0e0e00b, stage
     - cells
     - hold buffers
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - utilization
   * - placement
     - 70,191
     - 0
     - +29.1
     - 0
     - not timed
     - 82.47%
   * - clock tree
     - 74,992
     - 3,549
     - +0.1
     - 0
     - +1.9
     - 82.66%
   * - global route
     - 79,704
     - 7,920
     - -2.9
     - -0.003
     - +1.8
     - 82.78%
   * - detailed route
     - 79,704
     - 7,920
     - -9.0
     - -0.11
     - +2.5
     - 82.78%
   * - after the ECO stage
     - 82,860
     - 11,076
     - +0.5
     - 0
     - +6.2
     - 82.84%

Its route leaves no marker and its integrity report is clean, as before. The top's hold repair adds about 11,100
buffers in this build, most of them at the fragment merge's store, as in the previous runs.
