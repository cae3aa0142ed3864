West input budgets at each corner's mean, and the whole run of the release
==========================================================================

Run 11 is the build of commit 63321fd from an empty build folder in a clean clone, followed by ``make signoff
RELEASE=1 RECORD=1 THREADS=8``: the whole ``signoff run --release --record`` of the partition, the top of revision A and
the top of revision B, one after the other, and then the project's own checks. The partition's routed DEF is run 10's
byte for byte (sha256 ee6841b0...); only the top's routed ECO stages and final report changed.

The West input paths
--------------------

Run 10's whole sign-off run gave the top +4.0 ps of setup at SS, on the path from pix_tvalid through four gates and two
hold cells into ``u_ingress.ready``, a register that stays on the tree; the flow's own report of the same layout read
+15.9 ps. The difference lay in the port budgets, not in the wires:

- The SDC counts each port budget from a reference register (``at_mean_arrival``, the register whose clock arrival lies
  nearest the mean). Sign-off times one corner in each run and so picks the register nearest that corner's mean; the
  flow's repair stages load the slow and the fast corner together, and the register they shared stood 10.8 ps ahead of
  the mean at SS and 8.0 ps ahead at FF.
- With an early reference, an input arrives early: the flow read every West input 10.8 ps better in setup than sign-off
  did, and 8.0 ps worse in hold, for which it kept the two hold cells on the ready path.

The fix (``flow/port_budgets.tcl``, set for the top alone in ``flow/settings/lsd_top.tcl``) re-issues after extraction,
in the routed ECO stages of both modes and in the final report, each port delay of the SDC that counts from a reference
register, moved by the difference between the corner's mean clock arrival and the reference register's arrival at that
corner: the late value by the slow corner's, the early value by the fast corner's. The SDC that sign-off reads is
unchanged. A port delay line that the script cannot read stops the stage. On run 11's routed top it reports:

.. code-block:: text

   port budgets: clk_core at SS counted from its mean, +10.8 ps from the shared reference
   port budgets: clk_core at FF counted from its mean, +8.0 ps from the shared reference
   port budgets: clk_noc at SS counted from its mean, -0.5 ps from the shared reference
   port budgets: clk_noc at FF counted from its mean, -0.6 ps from the shared reference
   port budgets: 18 port delays re-issued

The routed ECO stage then sees the West paths as sign-off does and repairs them against its 10 ps setup margin.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - top of revision A
     - run 10 (8604db4)
     - run 11 (63321fd)
   * - cells, routed, and hold cells
     - 74,959 and 2,894
     - 74,959 and 2,894
   * - flow setup at SS and hold, both corners
     - +15.9 ps and +4.1 ps
     - +13.5 ps and +4.1 ps
   * - sign-off setup at SS and hold at FF
     - +4.0 ps (pix_tvalid to ``u_ingress.ready``) and +3.1 ps
     - +12.5 ps (the same path) and +3.1 ps
   * - sign-off setup at TT and FF
     - not kept
     - +111.9 ps and +164.5 ps (pix_tuser[0] to ``u_ingress.head_beat[160]``)
   * - flat timing, func setup and hold at SS, hold at FF
     - +11.7 ps, +11.5 ps and +4.1 ps
     - +11.7 ps, +11.5 ps and +4.1 ps
   * - IR drop in sign-off, VDD and VSS
     - 1.26% and 1.14%
     - 1.26% and 1.14%

.. list-table::
   :header-rows: 1

   * - top of revision B
     - run 10 (2846f6a)
     - run 11 (63321fd)
   * - cells, routed, and hold cells
     - 75,388 and 3,270
     - 74,991 and 2,858
   * - flow setup at SS and hold, both corners
     - +12.2 ps and +4.0 ps
     - +11.7 ps and +3.3 ps
   * - sign-off setup at SS and hold at FF
     - +13.7 ps and +2.6 ps
     - +20.1 ps and +2.5 ps
   * - flat timing, func setup and hold at SS, hold at FF
     - +11.7 ps, +8.7 ps and +4.0 ps
     - +11.7 ps, +6.0 ps and +3.3 ps

The release run
---------------

Each level ran ``signoff run --release``, which holds every check to the release bars, lets nothing stand open on the
pending list and compares the main figures with ``runs/signoff.csv``, the record of run 10 (within 2%, or 2% of the
period for a slack). A first try with ``RELEASE=1 RECORD=1`` stopped at once with SIGNOFF ERROR at every level, since
the command takes a record and a release in runs of their own; ``make signoff`` now refuses the pair. The project's own
checks ran after the release run's three levels and passed, 13 of 13, with the same figures as in that first try on
the same build (below).

.. list-table::
   :header-rows: 1

   * - level
     - verdict line
     - figures
   * - lsd_stripe, 53 min at 8 threads
     - ``SIGNOFF PASS lsd_stripe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
     - die 46,189 um², setup +4.2 ps at SS, hold +8.0 ps at FF, power 103.6 mW, IR drop 0.75%, mutants 26 of 30 and 17 of
       20, record 17 of 17 within 2%
   * - lsd_top, 100 min at 8 threads
     - ``SIGNOFF FAIL lsd_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults``
     - setup +12.5 ps at SS (pix_tvalid to ``u_ingress.ready``), hold +3.1 ps at FF (a scan input of the merge store), shift
       setup +370.0 ps at SS, 599 excepted endpoints under 14 exceptions, IR drop 1.26% on VDD and 1.14% on VSS, block
       power 639.4 mW, record 18 of 18 within 2%; mutants 25 of 30 (16 of 20 in control logic), on the ``tool:`` row,
       which a release does not take
   * - lsd_top_revb, 65 min at 8 threads
     - ``SIGNOFF FAIL lsd_top_revb (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults``
     - setup +20.1 ps at SS (``u_merge.operand[237]`` to ``u_merge.write_word[249]``), hold +2.5 ps at FF, shift setup
       +387.1 ps at SS, IR drop 1.26% on VDD and 1.13% on VSS, block power 640.2 mW, die 3.3135e+05 um² within its goal of at
       most 3.3135e+05 um² (as the command prints both), frozen ports, logic and pin order against revision A with 0 changes, record within 2%; mutants 25 of
       30 (16 of 20 in control logic), the same five survivors on the same ``tool:`` row

The top's mutants check reads the same five survivors as in run 10 (``rtl/track_pair.sv:236``,
``rtl/seg_close.sv:72``, ``rtl/stripe_track.sv:82``, ``rtl/lsd_sram_64x256.sv:10``, ``rtl/lsd_top.sv:148``), and the
command notes again that it did not try them for differences that no output uses because the design is too large;
``signoff/pending`` gives for each why it cannot change an output. Without ``--release`` that row would leave the top
SIGNOFF OPEN, as in run 10; under the release bars it fails, and so the block is not signed off.

``make signoff`` at 63321fd summed each level's verdict line by an exact match on ``SIGNOFF PASS``, while signoff 1.6
writes the level's name and counts after it, so its summary listed the partition's pass as a failure; the commands'
own verdict lines above are the ones that count, and the summary reads them since 994ffef.

The project's own checks
------------------------

The summary that ``make signoff`` wrote (``build/signoff/summary.txt``), of which the first three lines read the
verdicts wrongly, as said above:

.. code-block:: text

   FAIL lsd_stripe: SIGNOFF PASS lsd_stripe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL lsd_top: SIGNOFF FAIL lsd_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults
   FAIL lsd_top_revb: SIGNOFF FAIL lsd_top_revb (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults
   PASS compare-pins
   PASS routed
   PASS scan-shift
   PASS four-state
   PASS physical
   PASS idle-power
   PASS flat-timing
   PASS clock-tree
   PASS routed-revb
   PASS scan-shift-revb
   PASS physical-revb
   PASS idle-power-revb
   PASS flat-timing-revb
   13 passed, 3 failed

.. list-table::
   :header-rows: 1

   * - check
     - revision A
     - revision B
   * - flat timing, func and shift at SS and FF
     - PASS: func setup +11.7 ps and hold +11.5 ps at SS, hold +4.1 ps at FF; shift setup +377.9 ps at SS
     - PASS: func setup +11.7 ps and hold +6.0 ps at SS, hold +3.3 ps at FF; shift setup +390.3 ps at SS
   * - idle power, limit 15%
     - PASS: block 10.6% (32.44 of 306.16 mW); the six partitions 6.8%; the top's own cells 12.98 of 19.96 mW
     - PASS: block 10.7% (32.78 of 307.13 mW); the top's own cells 13.31 of 20.93 mW
   * - SLVT share, limit 25%
     - PASS: 13.51% in the partition, 9.91% at the top
     - PASS: 14.12% at the top
   * - utilization and channels
     - PASS: 61.74% at the floorplan; plain channels 9.984 um; spine 86.500 um
     - PASS: plain channels 9.984 um; spine 54.910 um
   * - routed integrity
     - PASS: 0 router markers, 0 unconstrained endpoints, 0 unmatched constraints
     - PASS
   * - scan shift
     - PASS: 112 chains, 159,833 flops shifted over 2,948 cycles
     - PASS
   * - four-state simulation
     - PASS
     - (same RTL)
   * - pin comparison
     - PASS: 560 signal pins (165 west, 230 south, 131 east, 34 north), north order kept
     -
   * - clock tree (reported, not judged)
     - clk_core at FF, late: insertion 280.7 to 404.6 ps, mean 366.4 ps
     -

Exceptions inside one clock
---------------------------

The exceptions check of the top's release run passed and noted that the exceptions at line 12 of each mode's
constraints, written -to the synchronizers' first stages, were not proved by the command and need the project's proof
or assertion. They reach paths inside one clock: each first stage has a synchronous reset, fed from the reset
distribution register of its own clock. ``make sync-paths`` times those paths with every exception that names the
first stages taken away, on the routed top of each revision (run 11's build, after the release run's top level):

.. code-block:: text

   revision A   func SS  13 pins, 13 with in-clock paths, failed 0   worst setup +214.0 ps, hold +166.7 ps
                func FF                                               worst setup +399.2 ps, hold +76.2 ps
                shift SS                                              worst setup +9500.0 ps, hold +166.7 ps
                shift FF                                              worst setup +9685.2 ps, hold +76.2 ps
   revision B   func SS  13 pins, 13 with in-clock paths, failed 0   worst setup +198.2 ps, hold +166.2 ps
                func FF                                               worst setup +398.6 ps, hold +75.5 ps
   bad input    func with clk_core cut to 100 ps: 7 of 13 pins fail setup (-400.0 ps), the check fails

So these exceptions relax no in-clock path that would otherwise miss.

What failed or went unchecked
-----------------------------

- Mutants at the top, both revisions: 25 of 30 against 26, on a ``tool:`` row that a release does not take, so the
  release fails at the top and the block is not signed off.
- No whole ``--record`` run was made of this layout: a record and a release each take a whole run of every level, about
  four hours in a row, and one of them fitted. ``runs/signoff.csv`` keeps run 10's figures, which the release compared
  within its 2%, except the setup and hold slack of both tops: after the release, ``signoff run --only slack --record``
  on run 11's build wrote them again (revision A +12.5 ps and +3.1 ps, revision B +20.1 ps and +2.5 ps, SIGNOFF
  PARTIAL as an --only run is).
- The top's idle power is unchanged (its own cells at 65% of their workload power), as in run 10.
