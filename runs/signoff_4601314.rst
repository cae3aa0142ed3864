Whole sign-off runs on the build of commit 4601314
==================================================

Each level was run whole with ``signoff run -j 4`` (version 1.6d) on the build of run 7 (``route_4601314.rst``), the
partition first and then the top, one at a time but for the last hour of the partition's run, which overlapped the
top's first hour. The RTL is that of the freeze (96ae85b).

Partition
---------

The partition passes every check that it runs but one: ``record`` could not compare its figures, because
``runs/signoff.csv`` had no row for the partition yet; the run was made without ``--record``. The verdict is therefore
SIGNOFF FAIL, with 27 checks passed and 6 not applicable. The lines that the run printed for each check:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  design       14 of 14 items passed, 71 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 145 s
    PASS  placement    4 of 4 items passed, 277 s
    PASS  grid         7 of 7 items passed, 325 s
    PASS  crossings    4 of 4 items passed, 407 s
    PASS  coverage     3 of 3 items passed, 407 s
    PASS  equiv        6 of 6 items passed, 986 s
    PASS  bench        15 of 15 items passed, 1057 s
    PASS  lvs          7 of 7 items passed, 1611 s
    PASS  electrical   13 of 13 items passed, 2254 s
    PASS  parasitics   3 of 3 items passed, 2256 s
    PASS  slack        36 of 36 items passed, 2262 s
    PASS  corners      11 of 11 items passed, 2262 s
    PASS  rtl          7 of 7 items passed, 3596 s
    PASS  power        3 of 3 items passed, 3648 s
    PASS  exceptions   3 of 3 items passed, 4188 s
    PASS  constrained  19 of 19 items passed, 4189 s
    PASS  clocks       10 of 10 items passed, 4189 s
    PASS  sdc          20 of 20 items passed, 4189 s
    PASS  macros       11 of 11 items passed, 4302 s
    PASS  ir           2 of 2 items passed, 4428 s
    PASS  routing      6 of 6 items passed, 5154 s
    PASS  gatesim      24 of 24 items passed, 5611 s
    PASS  drc          3 of 3 items passed, 6269 s
    PASS  mutants      2 of 2 items passed, 6661 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for lsd_stripe: run once with --record, and commit it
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
     - no violation on 97 of the die's 484 windows; 49,979 markers in 13 rules that stock blocks also break are not judged
   * - cells
     - 115,098 synthesized, 125,983 placed with the tree and repairs, 23,069 registers

The four surviving mutants are those that the run notes name: ``nms.sv:155`` (a tail copy of columns that reach only the
apron), ``lsd_sram_256x64.sv:10`` (a bin bit written to a buffer whose reads use only the magnitude),
``seg_free_list.sv:156`` (a head position that a head of four never takes) and ``tracker.sv:497`` (a bin used only
where its candidate is masked). Three control-logic survivors remain as well, within the bar.

The partition's figures were then written to ``runs/signoff.csv`` by a short run with ``--only lock,size --record``,
which records only the synthesized cell count; the whole run with ``--record`` is still to be made.

Top
---

The top's run was started with ``--record`` while the partition's was in its last hour. At the time of this record it
had reached the checks below, and DRC, levels and record were still running; its DRC had covered about 225 of
the windows that it had cut from the die. Power and IR drop stopped at
once, because the top's locked limits give powers for the two SRAMs, which are not macros of the top's layout but lie
inside the partition; ``signoff/pending`` lists both.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 77 s
    PASS  structure    7 of 7 items passed, 81 s
    PASS  design       14 of 14 items passed, 86 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 425 s
    PASS  equiv        6 of 6 items passed, 609 s
    PASS  rtl          6 of 6 items passed, 638 s
    PASS  bench        16 of 16 items passed, 710 s
    PASS  gatesim      24 of 24 items passed, 1216 s
    OPEN  mutants      1 of 2 items passed, 1967 s
    PASS  crossings    9 of 9 items passed, 2300 s
    PASS  placement    4 of 4 items passed, 2879 s
    PASS  grid         7 of 7 items passed, 3019 s
    PASS  lvs          7 of 7 items passed, 3342 s
    PASS  parasitics   3 of 3 items passed, 3728 s
    PASS  electrical   13 of 13 items passed, 3728 s
    FAIL  slack        35 of 36 items passed, 3731 s
    PASS  corners      11 of 11 items passed, 3731 s
    PASS  macros       7 of 7 items passed, 3767 s
    FAIL  exceptions   2 of 3 items passed, 5611 s
    FAIL  constrained  18 of 19 items passed, 5612 s
    PASS  clocks       16 of 16 items passed, 5612 s
    PASS  sdc          23 of 23 items passed, 5612 s
    ERROR power        0 of 1 items passed, 6222 s
    ERROR ir           0 of 1 items passed, 6222 s
    PASS  routing      6 of 6 items passed, 7010 s

The one timing miss is setup at SS on the West input paths, which the flow had read 3.9 ps better:

::

    FAIL  slack        35 of 36 items passed, 3731 s
            fail setup/func/SS: -0.003476 ns (at least 0), pix_tdata[50] to u_ingress.skid_beat[50]$_DFFE_PP_/D;
                 18 of 43119 endpoints miss, by 0.02506 ns in all

Each input there passes a chain of hold buffers, which the fast corner needs against the port's minimum delay of 0 from
the mean clock arrival, so setup has only a few picoseconds. The routed ECO stage of the top now keeps 10 ps of setup
in hand (commit aca6dfb); the repair reached +3.4 ps by the flow's reading before its rounds ended for too little gain.
A timing run (``signoff run --only slack``, on a scratch copy of the top's configuration that points at that build) of
the top built at aca6dfb then passed all 36 items, with +1.1 ps of setup at SS and +7.2 ps of hold at FF:

::

    PASS  slack        36 of 36 items passed, 1997 s
    figures: period_ns=0.714 setup_slack_ns=0.001098 hold_slack_ns=0.007188

The top's whole run on that build is still to be made.

The shift-mode failures of ``exceptions`` and ``constrained`` are the scan_en items that ``signoff/pending`` now lists
(the run read the pending list of 4601314, which did not have them yet):

::

    FAIL  exceptions   2 of 3 items passed, 5611 s
            fail paths: 2 of 19 exceptions match no path in any mode: set_false_path at
                 constraints/lsd_top.shift.sdc:43, set_false_path at constraints/lsd_top.shift.sdc:44
    FAIL  constrained  18 of 19 items passed, 5612 s
            fail crossings/shift: clk_core to clk_noc: no bound on the paths to u_egress.clear_count[0]$_DFFE_PP_/SE,
                 u_egress.clear_count[1]$_DFFE_PP_/SE and 292 more; clk_noc to clk_core: no bound on the paths to
                 stripe_busy[0]$_DFF_P_/SE, stripe_busy[1]$_DFF_P_/SE and 21329 more

The mutants check is open on its pending row (24 of 30, 16 of 20 in control logic), as in CI. Since the partition's run
did not say PASS, the top's ``levels`` check cannot pass in this run either.
