Whole sign-off runs on the build of commit 7c38139
==================================================

Both levels were built again from a clean build folder at commit 61f71f5 (run 8 in ``runs.rst``), and the top's last
stages once more at 7c38139 for its new shift constraints. The partition's routed DEF is byte for byte that of run 7
(4601314), and so is its GDS but for the date stamps; the top's routed DEF is the same at 61f71f5 and at 7c38139, and
differs from run 7's only by the routed ECO stage's 10 ps of setup in hand (aca6dfb). Each level was run whole with
``signoff run --record`` (version 1.6d), the partition with ``-j 4`` and then the top with ``-j 6``, one at a time. The
RTL is that of the freeze (96ae85b).

Partition
---------

The partition passes every check that it runs but ``record``. The run was the partition's first with ``--record``: it
wrote its 15 figures to ``runs/signoff.csv`` and compared none, so the pending row that stood for the missing record
(read when the run started) had nothing under it, and the check failed on that row alone. The figures are now committed,
and the partition's next whole run compares them. The verdict is SIGNOFF FAIL, with 27 checks passed and 6 not
applicable, and every figure equals that of the run on the build of 4601314.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 64 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 89 s
    PASS  structure    7 of 7 items passed, 106 s
    PASS  placement    4 of 4 items passed, 162 s
    PASS  crossings    4 of 4 items passed, 406 s
    PASS  coverage     3 of 3 items passed, 507 s
    PASS  bench        15 of 15 items passed, 514 s
    PASS  lvs          7 of 7 items passed, 572 s
    PASS  equiv        6 of 6 items passed, 816 s
    PASS  grid         7 of 7 items passed, 1513 s
    PASS  rtl          7 of 7 items passed, 2384 s
    PASS  power        3 of 3 items passed, 3003 s
    PASS  electrical   13 of 13 items passed, 3090 s
    PASS  parasitics   3 of 3 items passed, 3093 s
    PASS  slack        36 of 36 items passed, 3097 s
    PASS  corners      11 of 11 items passed, 3097 s
    PASS  macros       11 of 11 items passed, 3341 s
    PASS  ir           2 of 2 items passed, 3430 s
    PASS  routing      6 of 6 items passed, 4140 s
    PASS  gatesim      24 of 24 items passed, 4438 s
    PASS  exceptions   3 of 3 items passed, 4517 s
    PASS  constrained  19 of 19 items passed, 4518 s
    PASS  sdc          20 of 20 items passed, 4518 s
    PASS  clocks       10 of 10 items passed, 4518 s
    PASS  drc          3 of 3 items passed, 4761 s
    PASS  mutants      2 of 2 items passed, 5193 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/run: nothing fails under the pending row lsd_stripe:record:run: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lsd_stripe (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func at SS, TT and FF
     - +4.2, +93.8 and +139.6 ps
   * - hold slack, func at SS, TT and FF
     - +22.8, +13.4 and +8.0 ps
   * - setup and hold slack, shift
     - +4,942.9 ps at SS and +8.0 ps at FF
   * - clock latency and skew, clk_core at SS
     - 268.4 ps and 28.5 ps, clock slew 29.6 ps
   * - static IR drop
     - 5.27 mV, 0.75% against 1.0%
   * - power on the workload
     - 103.6 mW, of which the SRAMs 57.5 mW (their Liberty and the plan's figures, so an estimate)
   * - coverage
     - 99.62% of lines and 99.01% of branches
   * - mutants
     - 26 of 30 (86.7%) and 17 of 20 in control logic (85%)
   * - DRC
     - no violation on the 97 of the die's 484 windows that the deck ran on; 49,979 markers in 13 rules that stock
       blocks also break are not judged
   * - bench
     - 11.753 pixels a clock, 2.05% stalled cycles; the twelve runs took 82 s together on a machine loaded with
       about eight other jobs, against the 40 s above which the command's gate-level and mutant runs slow down
   * - cells
     - 115,098 synthesized, 125,983 placed with the tree and repairs, 23,069 registers

Partition, second run
---------------------

With its figures committed (972153e) and the r9_merges case of 7b2e2fa in the bench, the partition was run whole again
on the same build, with ``-j 8`` and without ``--record``. It passed every check, ``record`` included, in 49 minutes:

::

    PASS  bench        15 of 15 items passed, 120 s
            note: the runs took 73 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        36 of 36 items passed, 1233 s
    PASS  drc          3 of 3 items passed, 2362 s
    PASS  mutants      2 of 2 items passed, 2614 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lsd_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures equal those of the first run.

Top
---

The top's run ended SIGNOFF OPEN: 25 checks passed, and what failed is all on ``signoff/pending``. It was the top's
first run with ``--record``, so it wrote its 15 figures to ``runs/signoff.csv`` and compared none. It took 88 minutes
on six jobs, most of them in timing, power and DRC.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 49 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 61 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 131 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 287 s
    PASS  crossings    9 of 9 items passed, 305 s
    PASS  placement    4 of 4 items passed, 360 s
    PASS  rtl          6 of 6 items passed, 385 s
    PASS  gatesim      24 of 24 items passed, 807 s
    PASS  lvs          7 of 7 items passed, 1161 s
    OPEN  mutants      1 of 2 items passed, 1569 s
    PASS  grid         7 of 7 items passed, 1598 s
    PASS  macros       7 of 7 items passed, 1915 s
    PASS  parasitics   3 of 3 items passed, 3140 s
    PASS  electrical   13 of 13 items passed, 3140 s
    PASS  slack        36 of 36 items passed, 3143 s
    PASS  corners      11 of 11 items passed, 3143 s
    OPEN  power        0 of 1 items passed, 4118 s
    OPEN  ir           0 of 1 items passed, 4118 s
    PASS  exceptions   3 of 3 items passed, 4786 s
    PASS  constrained  19 of 19 items passed, 4786 s
    PASS  clocks       16 of 16 items passed, 4786 s
    PASS  sdc          23 of 23 items passed, 4786 s
    PASS  routing      6 of 6 items passed, 5128 s
    PASS  drc          3 of 3 items passed, 5301 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lsd_top (not signed off): 25 passed; open: mutants, power, ir, levels; not applicable: frozen,
    antenna, rebuilt, faults, record

The open items by class:

- mutants (1 item): 24 of 30 caught, against 26; 16 of 20 in control logic passes. The command again did not try the
  survivors for differences that no output uses, since the design is too large for it (the row starts with ``tool:``).
- power and ir (1 item each): both stop on the top's locked SRAM powers, ``fakeram_256x64 must be a macro of the
  layout``. The project's own check reads the top's drop as 0.80% (below).
- levels (1 item): the partition's run that it read said FAIL, on its record row alone.

The shift constraints now time scan_en against both clocks, which run in phase from one timing generator, so
``exceptions`` and ``constrained`` pass where the false paths through scan_en had failed them in the run of 4601314.
The West input paths that failed setup there now meet by 1.1 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func at SS, TT and FF
     - +1.1, +115.1 and +175.1 ps
   * - hold slack, func at SS, TT and FF
     - +17.3, +13.0 and +7.2 ps
   * - setup and hold slack, shift
     - +425.7 ps at SS and +7.2 ps at FF
   * - clock latency and skew at SS
     - clk_core 547.2 ps and 49.7 ps over the top's own registers, clk_noc 180.1 ps; clock slew 31.0 ps, port skew
       28.7 ps
   * - coverage
     - 99.57% of lines and 98.76% of branches
   * - mutants
     - 24 of 30 (80%) and 16 of 20 in control logic (80%)
   * - DRC
     - no violation on the 711 of the die's 3,551 windows that the deck ran on; 390,557 markers in 15 rules that stock
       blocks also break are not judged
   * - bench
     - 11.753 pixels a clock, 2.05% stalled cycles; the runs took 66 s together
   * - cells
     - 64,722 synthesized, 87,093 placed with the tree and repairs, 21,419 registers; 751,573 at all levels

After this run the r9_merges case gained a frame that reaches the survivor ``track_pkg.sv:131`` (commit 7b2e2fa). A
mutants run of the top at that commit (``signoff run --only mutants``, same draw) caught it, and reached 25 of 30:

::

    OPEN  mutants      1 of 2 items passed, 1560 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for differences that no output uses: the design is too large

The project's own checks
------------------------

These ran on the same build (``make flat-timing clock-tree``, ``make power-activity idle-power``, ``make top-ir``), and
the rest in the CI run of 74ed50c from a clean clone, which rebuilt both levels with the same layouts.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func at SS
     - setup -4.1 ps (TNS -12.0 ps) on West input ports alone, pending; +11.7 ps inside the partitions, +43.4 ps
       across their edge; hold +17.7 ps
   * - flat timing, func at FF
     - setup +172.0 ps, hold +7.4 ps at the top and +8.2 ps inside the partitions
   * - flat timing, shift
     - setup +271.8 ps at SS, hold +7.4 ps at FF
   * - clock tree, clk_core at SS
     - partition 280.2 to 312.3 ps, skew 32.1 ps; flat 536.3 to 598.6 ps over 159,539 registers, skew 62.3 ps
   * - clock tree, clk_noc at SS
     - 182.4 to 187.5 ps over 294 registers, skew 5.1 ps
   * - SRAM clocks
     - 2.4 to 11.7 ps after the mean of their feeding registers at SS; least hold slack at their inputs 16.7 ps at FF
   * - idle power
     - partition 19.47 of 286.20 mW (6.8%), block 31.98 of 306.21 mW (10.4%), against 15%
   * - the top's IR drop
     - 5.61 mV (0.80%) on VDD and 5.34 mV (0.76%) on VSS against 1.5%, with 642 mW for the whole block, each
       partition copy drawing the 103.6 mW of the partition's run; a copy without the M8 straps fails
   * - SLVT share
     - 13.51% in the partition, 6.95% at the top
   * - utilization and channels
     - 61.74% at the partition's floorplan, channels of 9.984 um
   * - scan shift
     - 16 chains in the partition and 112 at the top, 159,833 flops in all

The flat timing's West input miss comes from its reference: the mean clock arrival of the flat netlist, which counts
the partitions' registers, is 572.5 ps at SS against 565.0 ps over the top's own registers, and the input delay counts
from it. The skid and head registers are clocked at 478.7 ps on the early side in both analyses, and the path in front
of them holds about 200 ps of hold buffers that the fast corner needs against the port's minimum delay of 0. The flow's
report of the top alone, and the flat report, for pix_tdata[100]:

::

    565.0  565.0   clock network delay (propagated)
    320.0  885.0 v input external delay
           1156.3   data arrival time
           1159.7   data required time
              3.4   slack (MET)

     1.8  572.5 ^ u_stripe3/u_track.u_tracker.a1_low[1][0][7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   320.0  892.5 v input external delay
          1163.8   data arrival time
          1159.7   data required time
            -4.1   slack (VIOLATED)

Top, second run
---------------

With the partition's second run saying PASS and the bench of 7b2e2fa, the top was run whole again on the same build,
with ``-j 10`` and without ``--record``. It ended SIGNOFF OPEN with 27 checks passed: ``levels`` and ``record`` now pass,
and what is open is all on ``signoff/pending``. Its figures equal those of the first run, and mutants read 25 of 30:

::

    OPEN  mutants      1 of 2 items passed, 996 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  slack        36 of 36 items passed, 3060 s
    PASS  drc          3 of 3 items passed, 3489 s
    PASS  exceptions   3 of 3 items passed, 4347 s
    PASS  constrained  19 of 19 items passed, 4348 s
    PASS  routing      6 of 6 items passed, 4610 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN lsd_top (not signed off): 27 passed; open: mutants, power, ir; not applicable: frozen, antenna,
    rebuilt, faults
