Both levels routed at commit 4601314, with the shift-mode stages
================================================================

Both levels were built by ``make all`` on six threads into an empty build folder at commit 55d3edf (16 minutes), and
then again from the shift stage on at commit 4601314 (13 minutes), which only reorders the two routed ECO stages. The RTL
is that of the freeze (96ae85b). This is the build that the whole sign-off runs judge. It differs from
run 6 in three changes that the partition's whole sign-off run on the build of 0e0e00b called for.

Findings of the partition's sign-off run at 0e0e00b
---------------------------------------------------

The run was stopped after its timing, power, IR, routing, macro, clock and constraint checks, once the two failures
below were clear. Everything else it had reached passed: lock, size, structure, design, placement, crossings, grid,
equiv, rtl, coverage, lvs, bench, power, ir, macros, routing, parasitics, corners, clocks and sdc. Func setup and hold
passed at every corner.

::

    FAIL  electrical   12 of 13 items passed, 3331 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  slack        33 of 36 items passed, 3340 s
            fail hold/shift/SS: -0.043345 ns (at least 0), scan_en to
                 u_track.u_tracker.u_alias.g_entry[166].target[1]$_DFFE_PP_/SE; 2 of 70397 endpoints miss

The func constraints hold scan_en at 0 by case analysis, so the flow's port buffering passed it by, and no stage timed
its paths: the port drove seven scan enables near the root of the clock tree directly, which the late branches of the
tree reached 50 ps after the data. The flow now buffers each port under case analysis at its pin during placement, and
a routed stage repairs hold in shift mode before the func ECO stage. In a first order (func, then shift) the shift
stage's rerouting cost func setup 8 ps in the partition and left the top at -1.7 ps, so the func stage now comes last.

Figures by stage
----------------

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
     - 120,389
     - 0
     - +14.5
     - 0
     - not timed
     - 62.77%
   * - lsd_stripe, clock tree
     - 123,785
     - 2,796
     - +4.8
     - 0
     - +6.2
     - 63.64%
   * - lsd_stripe, global route
     - 125,654
     - 3,980
     - +8.4
     - 0
     - +6.6
     - 64.13%
   * - lsd_stripe, shift stage (shift mode)
     - 125,983
     - 4,309
     - +4,921.9
     - 0
     - -39.1 before, +8.2 after
     - 64.18%
   * - lsd_stripe, routed
     - 125,983
     - 4,309
     - +3.6
     - 0
     - +8.2
     - 64.18%
   * - lsd_top, placement
     - 70,550
     - 0
     - +29.9
     - 0
     - not timed
     - 82.47%
   * - lsd_top, clock tree
     - 78,977
     - 7,096
     - +0.4
     - 0
     - +2.3
     - 82.73%
   * - lsd_top, global route
     - 86,189
     - 14,078
     - +2.1
     - 0
     - +2.7
     - 82.92%
   * - lsd_top, after the shift stage
     - 86,965
     - 14,854
     - -3.9
     - -0.03
     - +7.4
     - 82.93%
   * - lsd_top, routed after the func ECO stage
     - 87,090
     - 14,979
     - +0.4
     - 0
     - +7.4
     - 82.94%

Slack is the flow's, at the slow corner on its own extraction, which prices only the nets that can decide timing
exactly. Neither level's global route has overflow after its last round, revision B's neither, and neither detailed
route leaves a marker. The routed integrity report finds no unconstrained endpoint, unmatched constraint, illegal
macro, unconnected supply or unrouted net at either level. The synthesized netlists have 115,108 cells in the
partition and 64,728 at the top, the six partitions counted once each.
