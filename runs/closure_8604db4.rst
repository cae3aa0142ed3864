Closure of revision A's top: hold, West inputs, exceptions and grid
====================================================================

Run 10 rebuilt the top of revision A with the scripts of commit 8604db4 on the partition of run 8 (its database byte
for byte), and revision B from it as its ECO with those of 2846f6a. A build of 6c1fc1d from an empty folder gave the same
routed DEF at every level, byte for byte (revision B as of that commit). This record gives the diagnosis of the top's hold repair, the fix of the West input
paths, the narrowed exceptions and the top grid, with figures before (run 8) and after (run 10).

Hold repair at the top
----------------------

Run 8's top ended with 14,976 hold cells out of 87,093 cells. Traced from each hold cell to the pin that it delays,
12,630 end at scan inputs (SI), 11,630 of them in u_merge, and 1,073 at the West port registers
(``u_ingress.skid_beat``, ``head_beat``). The tree was timed before repair on run 8's placement, at the clock-tree stage
with placement parasitics:

::

    corner FF hold endpoints below 0: 1354
       357    -10.8  u_merge.g_word[].word[]/SI <- u_merge.g_word[].word[]/QN
       152    -47.9  u_ingress.skid_beat[]/D <- pix_tdata[]
       152    -39.5  u_ingress.head_beat[]/D <- pix_tdata[]
       101    -18.7  u_merge.write_word[]/SI <- u_merge.g_word[].word[]/QN
        78     -9.4  u_merge.read_sums[]/SI <- u_merge.g_word[].word[]/QN

A typical scan-input miss runs from ``u_merge.g_word[8].word[169]`` to ``g_word[10].word[169]``, a direct QN to SI hop
between two words of the store. The two registers hang on different clock gates (``g_word[8].u_word_gate`` behind
``clkbuf_leaf_12``, ``g_word[10].u_word_gate`` behind ``clkbuf_leaf_16``): at FF the launch clock arrives at 331.6 ps
(early) and the capture clock at 393.8 ps (late), 29.4 ps of which the common path takes back, so the hop misses by
10.8 ps with 37 ps of clock-to-output. The tree builder, without a bound on skew, spends skew on setup paths, and the
store's gated branches came out 20 to 40 ps apart. The stitch, made by location before the tree, crosses such branches
at hundreds of hops.

In func these misses are only timed: scan_en is 0 by case analysis, so no SI is selected, but the SDFH cells' SI
checks do not depend on SE. They are real in shift, where the same tree and the same hops serve and hold does not
depend on the period, so they must be met in either mode. The fix is at the tree and the chain order, not at the mode.

The second half of the hold cells came from padding, not from misses: at global route the repair found 7 endpoints
under its 2 ps margin and added 6,511 cells ("padded for up to 0.6 % of the area, 3 % under skew on purpose", the
repair's own message in the routed stages), for coupling that no limit asks for.

Fixes, each in ``flow/cts.tcl`` and the stage scripts, set by ``flow/settings/lsd_top.tcl``:

- the tree's skew is bounded at 20 ps (``clock_max_skew``), so it skews no register on purpose;
- the scan chains are ordered again after the tree (``flow/scan_order.tcl``): each chain keeps its flops, and in each
  stretch of 64 flops the flops of one clock net stay together, the latest first, so that a hop into another branch
  launches no earlier than it captures; the port registers, clocked ahead of the rest, end their chains;
- hold repair aims at its 2 ps margin without padding (``hold_padding 0``) at every stage;
- the West port registers are moved ahead of the tree (next section).

West input paths
----------------

The pixel inputs have a minimum delay of 0 from the mean clock arrival of the top's registers. Run 8 repaired their
hold with about 200 ps of buffers in front of the skid and head registers (1,073 hold cells), after which setup kept
+1.1 ps in sign-off and flat timing read -4.1 ps once its mean arrival moved by 7.5 ps. Before repair the worst of
these paths missed hold by 47.9 ps at FF (``pix_tdata[113]`` to ``u_ingress.skid_beat[113]``), with the register
clocked at 611 ps late at SS against a reference register at 523 ps early: the tree had put the West registers late,
and the 5% derates on a tree of about 560 ps cost some 40 ps at FF even at the mean, since the reference register of a
port delay shares no path that the timer could credit.

The fix clocks the 326 skid and head beat registers ahead of the tree (``flow/port_registers.tcl``): after the tree is
built, each cluster of 16 gets a buffer of its own, fed from the tree net within 150 um whose arrival brings the cluster
nearest to 60 ps ahead of the mean at FF. The sign-off configuration lists them under ``[[timing.offset]]``. Nets that
early do not lie near the West edge for every cluster, so some clusters end nearer the mean and hold repair covers
them with a few cells each.

Exceptions
----------

Run 8 reported 22,388 excepted endpoints under 15 exceptions at the top. The checker's audit of that run counts them
per exception; 21,338 came from one line, the shift mode's hold false path from clk_noc to clk_core, which covered every
scan enable pin of clk_core because scan_en's delay was given against clk_noc too. The func bounds between the clocks
covered the output FIFO's words as well as the synchronizers that their reason named.

The exceptions of the top are narrowed to what their reasons name. In func, the bound of 714 ps without clock latency and
the dropped hold check apply to the paths into the first stage of each ``lsd_sync`` and, under a reason of their own, to
the output FIFO's words read on clk_noc; in shift, only the paths from clk_noc into the first stages drop their hold
check. The checker's audit of run 10 counts the endpoints under each:

.. list-table:: Endpoints under each exception, from the audit of the timing check (run 8: 7c38139, run 10: 8604db4)
   :header-rows: 1

   * - mode
     - exception
     - run 8
     - run 10
   * - func
     - bound between the clocks, clk_core to clk_noc (run 10: into the synchronizers' first stages)
     - 170
     - 13
   * - func
     - bound between the clocks, clk_noc to clk_core (run 10: the FIFO words to clk_noc)
     - 7
     - 164
   * - func
     - hold dropped between the clocks, clk_core to clk_noc (run 10: into the first stages)
     - 170
     - 13
   * - func
     - hold dropped between the clocks, clk_noc to clk_core (run 10: the FIFO words to clk_noc)
     - 7
     - 164
   * - func
     - bound and hold dropped on the resets
     - 2 and 2
     - 2 and 2
   * - func
     - false path from scan_in, and to scan_out
     - 112 and 112
     - 112 and 112
   * - shift
     - hold dropped, clk_core to clk_noc (run 10: gone)
     - 464
     - none
   * - shift
     - hold dropped, clk_noc to clk_core (run 10: into the synchronizers' first stages)
     - 21,338
     - 13
   * - shift
     - bound and hold dropped on the resets
     - 2 and 2
     - 2 and 2
   * - both
     - excepted endpoints in all
     - 22,388
     - 599

The scan ports' false paths in func stay as they were: they cover the 96 scan inputs of the partitions and the 16 first
flops of the top's own chains, and the 112 scan outputs, which is what their reason names (scan_en is 0, so no SI is
selected and scan_out carries no defined value). In shift, scan_en's setup is given against both clocks and its hold
against clk_core alone, whose registers see the edge later, so its paths into clk_noc's registers keep their hold check
(+350 ps) and none into clk_core's is excepted.

Power grid of the top
---------------------

With the limits copied again, the top's sign-off IR check runs with each partition copy drawing the 103.6 mW of its own
run. On the grid of run 8 (M8 and M9 straps at a 21.6 um pitch, 31 pins a net) it read 1.74% on VDD and 1.58% on VSS
against 1.5%, worst at the partitions' supply nodes (``u_stripe5`` at 574.4, 160.5 um). The project's own check had read
0.80%, because it gave M8 and M9 the upper layers' extracted resistance where sign-off gives them 0.401 ohm a square;
that check is gone now that sign-off measures the top. M8 and M9 now run at a 10.8 um pitch (62 pins a net), which no
signal uses, and the top's drop reads 1.26% on VDD and 1.14% on VSS in the whole run.

Revision B
----------

Revision B is made from revision A's routed top by ``flow/revb_place.tcl`` and revision A's own stage scripts. A first
version placed the top's cells again from nothing and let repair rebuild logic; sign-off's frozen-logic check against
revision A's routed netlist then found 10,613 changes, from the scan chains ordered again for the new tree and from
rebuilt cones. With repair that only sizes and buffers and chains in revision A's order, a new global placement missed
setup by 84 ps (``u_merge.write_word``), so revision B now keeps revision A's places: cells north of the spine move
down with the north row, cells in the spine move in proportion to its new height (86.5 to 54.9 um), and all are
legalized (0.8 um average displacement). One cluster of West port registers then took its clock from behind the lane
store's clock gate, which the frozen-logic check found as 16 changed registers; port registers now take their clock from
clk_core's ungated tree only (revision A's 21 clusters all did). Its routed repair may spend 2 ps of the 4 ps hold
margin, since its rounds that closed setup took a little hold; at 4 ps they were undone and left -12.9 ps.

Revision B's first whole sign-off run (at 58c40ad) failed its slack check: setup at SS read -3.1 ps from
``pix_tdata[0]`` into ``u_ingress.head_beat[0]``, 2 endpoints missing by 4.4 ps in all. In the narrower spine the tree
nets early enough for the port registers lie far from the West edge, so their clusters came out 108 ps ahead of the
mean at SS while they stayed later than aimed at FF, and the path carried 150 ps of hold cells too. Revision B now
leaves these registers on the tree (2846f6a): its routed top ends at +12.2 ps setup and +4.0 ps hold in the flow, with
75,388 cells and 3,270 hold cells, and flat timing reads +11.7 ps setup at SS and +4.0 ps hold at FF.

Global route of revision B has no overflow (7.66% of the routing resources used, against 6.64% in revision A), and
detailed routing leaves no marker. The pin comparison passes (``make compare-pins``), excerpt:

::

    # revision A die 0.000 0.000 669.520 526.500 um
    # revision B die 0.000 0.000 669.520 494.910 um
    # north edge moved by -31.590 um; north order kept
    pin             side   revision A             revision B             result
    pix_tready      west   M4 (0.042, 252.108)    M4 (0.042, 252.108)    same
    seg_tready      east   M4 (669.478, 238.860)  M4 (669.478, 238.860)  same
    rst_core_n      south  M5 (218.364, 0.042)    M5 (218.364, 0.042)    same
    vc_status[2]    north  M5 (225.420, 526.458)  M5 (225.420, 494.868)  same x, on the new north edge
    PASS pins: 560 signal pins (165 west, 230 south, 131 east, 34 north) as required, north order kept, 2 supply pins
    not compared

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - top of revision A
     - run 8 (7c38139)
     - run 10 (8604db4)
   * - cells, routed
     - 87,093
     - 74,959
   * - hold cells
     - 14,976
     - 2,894
   * - of them at scan inputs, at the West port registers
     - 12,630 and 1,073
     - 1,502 and 220
   * - cell area
     - 14,689 um²
     - 13,794 um²
   * - workload power of the top's own cells (sign-off, TT)
     - 17.9 mW
     - 17.8 mW
   * - clock buffers
     - 1,247
     - 1,216
   * - flow setup and hold, SS and both corners
     - +3.4 ps and +7.4 ps
     - +15.9 ps and +4.1 ps
   * - sign-off setup at SS and hold at FF
     - +1.1 ps and +7.2 ps
     - +4.0 ps and +3.1 ps
   * - flat timing, setup at SS, hold at FF
     - -4.1 ps and +7.4 ps
     - +11.7 ps and +4.1 ps
   * - excepted endpoints
     - 22,388
     - 599
   * - IR drop in sign-off, VDD and VSS
     - 1.74% and 1.58%
     - 1.26% and 1.14%

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - lsd_stripe, whole run on run 8's database with the locked limits of 97a950d
     - SIGNOFF PASS, 29 checks passed
     - die 46,189 um² (goal at most 46,200), setup +4.2 ps at SS, hold +8.0 ps at FF, record compared
   * - lsd_top, whole run at 8604db4 with ``--record``
     - SIGNOFF OPEN, 28 checks passed; open: mutants (25 of 30 against 26, on its ``tool:`` row)
     - setup +4.0 ps at SS (pix_tvalid to u_ingress.ready), hold +3.1 ps at FF (a scan input of the merge store), shift
       setup +370.0 ps, 599 excepted endpoints under 14 exceptions, IR drop 1.26% and 1.14%, block power 639.4 mW
   * - lsd_top_revb, whole run at 58c40ad
     - stopped after its slack check failed (setup -3.1 ps at SS, above)
     - frozen ports, logic and pin order passed
   * - lsd_top_revb, whole run at 2846f6a with ``--record``
     - SIGNOFF FAIL, 29 checks passed; failed: mutants
     - setup +13.7 ps at SS (pix_tdata[117] into u_ingress.head_beat[117]), hold +2.6 ps at FF, shift setup
       +403.2 ps, IR drop 1.26% and 1.13%, frozen ports, logic and pin order pass; mutants 25 of 30, the top's five
       survivors, failed for want of the pending row that the top has, now added

The top's mutants check reads 25 of 30, the same five survivors as before; each is read in ``signoff/pending`` and none
can change an output, and the command does not try survivors at this size. Not run: ``signoff run --release`` at any
level, since each is a whole run and the machine takes one whole run at a time.

What failed or went unchecked
-----------------------------

- The West input paths were to keep 10 ps of setup at SS in sign-off. The beat registers keep 21.0 ps or more, but the
  control path from pix_tvalid through four gates and two hold cells into ``u_ingress.ready`` keeps +4.0 ps, because
  that register stays on the tree and its hold needs the cells.
- The port registers reach the lead only where an early tree net lies near them: clusters end between 63 ps ahead of the
  mean and 11 ps behind it at FF.
- The top's idle power is unchanged in kind: its own cells draw 12.98 of 19.96 mW when idle (65%), because seg_order has
  no clock gate and pix_ingress, frag_merge and seg_egress gate only their stores (runs/idle_top_7c38139.rst). The block
  meets the limit at 10.6%, and the RTL is frozen, so no gate was added.

