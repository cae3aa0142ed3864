Revision B as an ECO on the routed top, commit 83a1c6e
======================================================

Revision B was built by ``make revb pictures-top`` on four threads at commit 83a1c6e (7 minutes 40 seconds), in a
build folder that held revision A's built top and partition with their targets kept as they were (``make -o``). That
revision A is run 8's: setup +3.4 ps at SS on the flow's extraction, hold +7.4 ps, 87,093 cells and 14,976 hold buffers
at the top. Nothing of revision A was rebuilt or changed.

The ECO
-------

``flow/revb_place.tcl`` reads revision A's ``final.odb``, the database whose DEF sign-off judged. ``6_3_eco.odb``
differs from it in fillers alone, which the ECO takes out in any case. The script removes 1,701,697 fillers, 17,904 taps
and end caps, the wires and route guides of 92,704 nets and the power grid. It takes out the 1,288 clock buffers of
revision A's tree (1,247 tree buffers and the 41 leaf buffers of clock gates) and its 14,976 hold buffers, each with
one of its two nets, so that every load is back on the net that drove the buffer. The north-row partitions u_stripe0 to
u_stripe2 move down by the strip of 31.59 um (117 rows) to y = 274.910 um, and the 34 north pins move down by the same
amount with their x, layer and shape kept. The die becomes 669.520 x 494.910 um with new rows, tracks, taps and the
grid of ``flow/grid_top.tcl``. The top's 70,470 cells are then placed again as revision A's placement stages place
them, with the status outputs' registers and the 84 cells from them to their north pins held beside the pins during
global placement. The script stops if any pin is not where revision A had it, the north pins moved down by the strip. This
guard was seen to fail on a copy of the script that moved pix_tdata[0] up by 48 nm (``1 pins differ from revision A's
places``). From the clock tree on, ``make revb`` runs revision A's own stage scripts in ``lsd_top/revb``.

The narrower spine at global route
----------------------------------

The spine was judged at the global route stage before the detailed route. The route has no overflow after six extra
rounds, as in revision A, and the incremental route after repair reported none. Demand is higher in the smaller spine,
and the tightest area is fuller.

.. list-table::
   :header-rows: 1

   * - global route after the clock tree
     - revision A (run 8)
     - revision B
   * - overflow of the first routes
     - 3,331 tracks on 2,350 edges
     - 3,415 tracks on 2,359 edges
   * - overflow after the extra rounds
     - 0
     - 0
   * - usage of M4 and M6
     - 16.33% and 15.59%
     - 23.62% and 22.67%
   * - total usage, M2 to M7
     - 6.54%
     - 8.17%
   * - tightest area, as a share of what detailed routing can fill
     - 102%, 0.0% of the die above 100%
     - 116% at (412.7, 246.2) um, 0.2% of the die above 100%
   * - wire length
     - 924,619 um
     - 935,571 um

A picture of the placed clock-tree stage (``flow/picture.tcl`` on ``revb/5_cts.def``, kept in the build folder) shows
the top's cells over the whole height of the spine between x = 70 and 560 um, with room left at both ends. The route
went on to the detailed route.

Figures by stage
----------------

Slack is the flow's own, at the slow corner, and hold the worst at SS and FF. The shift rows are in shift mode and the
others in func. DRC is the count of markers that the detailed router left.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - hold buffers
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
   * - placement
     - 70,470
     - 0
     - +20.4
     - 0
     - not timed
     - not routed
     - not routed
   * - clock tree
     - 81,049
     - 9,176
     - -0.0
     - 0
     - +7.0
     - not routed
     - not routed
   * - global route, before repair
     - 81,049
     - 9,176
     - -35.6
     - -2.68
     - -12.5
     - 0
     - not routed
   * - global route
     - 91,594
     - 19,269
     - +15.9
     - 0
     - +5.8
     - 0
     - not routed
   * - detailed route, shift mode
     - 94,104
     - 21,779
     - +419.6
     - 0
     - +6.7
     - 0
     - 0
   * - after the shift stage, shift mode
     - 94,341
     - 22,015
     - +419.6
     - 0
     - +6.7
     - 0
     - 0
   * - before the func ECO stage
     - 94,341
     - 22,015
     - -0.4
     - -0.0004
     - +5.6
     - 0
     - 0
   * - routed after the func ECO stage
     - 94,367
     - 22,041
     - +12.9
     - 0
     - +5.6
     - 0
     - 0

The detailed route's hold rounds read -7.7 ps and then +5.6 ps on extracted wires. The ECO stages' reroutes left
10 and 6 markers in their first iterations and none at their ends, and the router's check of the filled database found
none. Utilization is 88.46% against revision A's 82.94%. A timing session on the routed database with its SPEF at each
corner gave these slacks for clk_core, and clk_noc and the bounded paths have more:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup (ps)
     - hold (ps)
   * - func, SS
     - +12.9
     - +14.9
   * - func, FF
     - +181.2
     - +5.6
   * - shift, SS
     - +4,154.6
     - +14.9
   * - shift, FF
     - +5,582.4
     - +6.7

The routed integrity report finds no unconstrained endpoint, unmatched constraint, illegal macro, unconnected supply or
unrouted net in either mode. The GDS merge wrote 1,197 cells. The routed netlist was proved equal to the RTL with
``tools/equivalence``, given the same options as ``make equivalence-top`` and revision B's ``final.v`` (17 s). A
comparison of the two routed DEFs found the 526 west, east and south signal pins unchanged and the 34 north pins 31.59
um lower with nothing else changed; the M9 supply pins are redrawn with the smaller grid.

Not run, and open
-----------------

Revision B has no sign-off configuration yet, so no sign-off run, flat timing, IR drop, idle power or scan shift was
run on it. CI was not run. The ECO ran on run 8's revision A; the changes to the clock tree and constraints that
revision A is taking have still to be followed by a run of ``make revb`` on its new routed top.

Revision B ends with 22,041 hold buffers against revision A's 14,976. Its clock tree has more skew at clk_core (48.1 ps
late and 35.7 ps early after the tree, against 37.2 ps and 27.7 ps), and its hold repair pays for it. The stage reports
count 1,261 clock buffers, because their count leaves out the clock gates' leaf buffers, whose names end in a number
after ``_leaf``.
