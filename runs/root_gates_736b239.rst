Root clock gates at the top (run 12)
====================================

Run 12 is commit 736b239, which adds the root clock gates that the plan (Clock gating) asks for and that the top's
units lacked (runs/idle_top_7c38139.rst), built at 8 threads on run 11's partition, whose folder was copied unchanged:
its routed DEF is run 11's byte for byte (sha256 ee6841b0...). The top of revision A was synthesized, placed and routed
again, and revision B rebuilt from it as its ECO. Sign-off ran ``signoff run --record`` on the top of each revision, one
after the other, and the project's own checks ran on both, with the same commands as ``make signoff``. The partition's
sign-off is run 11's release run of the same layout.

The change
----------

The top's idle power came from registers on the root clock in four units, which the plan gives a root gate each
(runs/idle_top_7c38139.rst, Against the plan). Each new gate follows the partition's pattern: its enable is a register
on the gate's input clock, set in every cycle in which the unit is not at rest or an input offers it work, and the unit
takes no input while the gate is closed, since its ready outputs are ANDed with that register and its valid inputs are
seen only through it. A unit at rest and offered nothing keeps every register behind its gate, so closing the gate
changes nothing; an offer costs one cycle after a rest. doc/plan.rst, Clock gating, names what each gate covers:

- seg_order: all its registers, the 774 partition record port registers among them. It rests between frames; a record
  offered by a partition, a frame token or a merge result opens it. It also tells the merge one cycle ahead that a frame
  starts (frame_wake), since the frame start is a single-cycle pulse that the merge must not miss.
- pix_ingress: everything behind the West skid. The head and skid beats, their valid bits and pix_tready stay on the
  root clock, since they take the port in the cycle that pix_tvalid arrives and are clocked ahead of the tree for the
  port's hold (doc/plan.rst, Clock tree of the top).
- frag_merge: its control, operand, lookup, slot and issue registers. It rests between frames and between records.
- seg_egress: the stage and the East port's data registers on clk_noc. A fetch waits for the gate to be open.

The bench passes (16 of 16 in the sign-off bench, px_per_clock 11.753 as before, stall_pct 2.055 against 2.051), and
so do the long regression and the four-state run. Throughput is unchanged to the third decimal: the units rest only
where no work waits.

Nested or side by side
----------------------

A first build put frag_merge's existing store gates (words, slots, done list, keys, groups, read and write registers)
behind the new root gate, so that their registers passed two gates. The tree then balanced every register of the top to
the deeper branch: the mean clock arrival at SS rose from 596.1 ps (run 11) to 640.5 ps, and the West input paths, whose
registers are clocked ahead of the mean on buffers of their own, fell to +6.6 ps of setup in the flow, short of the 10
ps that sign-off is to keep. The store gates then stayed on the root clock beside the root gate, with their enable
registers, and the mean arrival came to 611.3 ps:

.. list-table::
   :header-rows: 1

   * - top of revision A, flow figures at 8 threads
     - run 11 (63321fd)
     - store gates behind the root gate (trial)
     - store gates beside it (736b239, run 12)
   * - mean clock arrival of clk_core's registers at SS
     - 596.1 ps
     - 640.5 ps
     - 611.3 ps
   * - setup at SS, worst path
     - +13.5 ps
     - +6.6 ps (``u_ingress.head_beat[39]``)
     - +15.3 ps
   * - hold, both corners
     - +4.1 ps
     - +4.1 ps
     - +4.1 ps
   * - cells, routed
     - 74,959
     - 74,654
     - 76,309
   * - hold cells
     - 2,894
     - 1,682
     - 3,715
   * - clock buffers
     - 1,195
     - 1,753
     - 1,676
   * - cell area
     - 13,794 um²
     - 13,885 um²
     - 14,027 um²

A second trial with the store gates behind the root gate and the West port registers aimed 50 ps ahead of the mean at
FF, not 60, read +4.5 ps (1,706 hold cells): the deeper tree, not the aim, sets the West window, since its derates
widen the hold shortfall at FF that the registers' lead must cover. Neither trial was kept or signed off.

Where the hold cells went
-------------------------

The hold cells were counted by the register pin they end at, on the routed databases (a script run by hand, not a make
target):

.. list-table::
   :header-rows: 1

   * - hold cells ending at
     - run 11
     - run 12
     - second trial (store gates behind the root gate, lead 50 ps)
   * - all
     - 2,894
     - 3,715
     - 1,706
   * - scan inputs of the merge's word store (``u_merge.g_word*/SI``)
     - 1,150
     - 2,698
     - 516
   * - data inputs of the West port registers (``u_ingress.skid_beat*/D``, ``head_beat*/D``)
     - 352
     - 0
     - 336

The word store's 8,160 registers lie behind 32 gates, one a word of 255 bits, and the chains, stitched by location, pass from one
word's register to another's about 4,000 times in both runs (4,037 and 4,012 such hops), and the buffers on these hops
rose from 1,102 to 2,355. Each word gate hangs on a leaf net of the root tree and drives three levels of its own, so a
hop between two words crosses two separate clock paths of about 100 ps each below their last common buffer. On one of the
tightest such hops of run 12 (4.1 ps), from word 22 to word 7, the launch clock arrives at the flop at 329.4 ps early and the
capture clock at 386.3 ps late at FF: the separate paths read 103.2 ps early and 128.1 ps late, since the capture
branch is a little deeper and the late path carries its derate, and the 31.9 ps of common-path credit returns only the
shared part. The hop meets hold at the 4.1 ps margin through its clock-to-output time alone. In the second trial, with
the word gates behind the root gate, 478 buffers served such hops; how far its branches part was not traced. Ordering
each 64-flop stretch of a chain by clock net, latest first, does not answer derates on separate paths; a partial trace
of run 12's chains (11,311 of the top's 21,423 flops) found 845 of 947 buffered hops inside stretches and 102 at their
starts.

The cost is 821 hold cells more at the top than run 11 (3,715 against 2,894) and 1,651 more in revision B (4,509 against
2,858), about 1% of the top's cells each. It is listed as open below.

Idle power
----------

``make power-activity idle-power`` on run 12's routed layouts, against run 11's:

.. list-table::
   :header-rows: 1

   * - idle run, typical corner
     - run 11
     - run 12
   * - top's own cells, revision A
     - 12.98 of 19.96 mW (65%)
     - 6.64 of 18.30 mW (36.3%): clock tree 70.7%, registers 26.3%, leakage 2.7%
   * - block, revision A
     - 32.44 of 306.16 mW (10.6%)
     - 26.10 of 304.45 mW (8.6%)
   * - top's own cells, revision B
     - not printed in the record
     - 5.51 of 17.07 mW (32.3%)
   * - block, revision B
     - 10.7%
     - 24.97 of 303.21 mW (8.2%)
   * - six partitions together
     - 19.47 of 286.20 mW (6.8%)
     - 19.47 of 286.14 mW (6.8%)

What stays on the root clock at the top is named in doc/plan.rst, Clock gating: the enable registers of all gates, the
synchronizers and reset registers, the West skid, the read side's control in seg_egress, the partition port registers
of lsd_top and vc_status. Most of the top's remaining idle power is its clock tree, which carries the clock to the 6
partitions and to the gates.

Sign-off runs
-------------

Each level ran ``signoff run -j 8 --record`` on run 12's build, one after the other, which wrote its figures to
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - level
     - verdict line
     - figures
   * - lsd_top, 90 min
     - ``SIGNOFF FAIL lsd_top (not signed off): 27 passed; failed: levels; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record``
     - setup +23.1 ps at SS (``u_merge.u_closure.count_0[12]`` into the closure's moment sums), West inputs +29.7 ps at
       SS (pix_tlast to ``u_ingress.head_beat[162]``), hold +2.1 ps at FF (``u_merge.g_slot[5].entry[55]`` to a word's
       scan input), shift setup +320.1 ps at SS, 599 excepted endpoints under 14 exceptions, IR drop 1.26% on VDD and
       1.14% on VSS, block power 637.7 mW, crossings 9 of 9; mutants 25 of 30 (16 of 20 in control logic), the same
       five survivors, on the ``tool:`` row
   * - lsd_stripe, 41 min
     - ``SIGNOFF PASS lsd_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
     - setup +4.2 ps at SS, hold +8.0 ps at FF, power 103.6 mW
   * - lsd_top_revb, 72 min
     - ``SIGNOFF OPEN lsd_top_revb (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record``
     - setup +11.3 ps at SS (pix_tdata[138] to ``u_ingress.head_beat[138]``, its West port registers being on the tree),
       hold +2.9 ps at FF (a word's scan input), shift setup +295.8 ps at SS, IR drop 1.26% on VDD and 1.13% on VSS,
       block power 636.4 mW, frozen ports, logic and pin order against revision A with 0 changes, goals 7 of 7, levels
       passing on the partition's new run; mutants 25 of 30 on the ``tool:`` row

The top's levels check failed because the partition's report on hand was run 11's, whose recorded inputs include the
top's RTL files that run 12 changed. The partition was therefore run again whole on its unchanged layout, and passes;
``signoff run signoff/lsd_top.toml --only levels`` then passes (1 of 1). The top's whole run was not repeated after it.
The mutants row is the same ``tool:`` row as before: its five survivors are run 11's, and one
survivor's line in ``rtl/lsd_top.sv`` moved from 148 to 149 with the new wire.

A CI run of 736b239 from a clean clone with an empty HOME, beside the sign-off runs, passed 37 of 37 steps.

The project's own checks
------------------------

Run by hand with the commands of ``make signoff``'s own part, on run 12's build:

.. code-block:: text

   PASS routed
   PASS scan-shift
   PASS four-state
   PASS physical
   PASS idle-power
   PASS flat-timing
   PASS compare-pins
   PASS clock-tree
   PASS sync-paths
   PASS routed-revb
   PASS scan-shift-revb
   PASS physical-revb
   PASS idle-power-revb
   PASS flat-timing-revb
   PASS sync-paths-revb

A first run of compare-pins failed (331 of 562 pins differ): it compared run 12's revision A with revision B built from
the first trial, since revision B was still being rebuilt; run again on the finished revision B, it passed (560 pins).

- Flat timing, revision A: func setup +11.7 ps and hold +14.2 ps at SS, hold +4.1 ps at FF; shift setup +318.0 ps at SS
  and hold +4.1 ps at FF. Revision B: +11.7, +13.9 and +4.1 ps; shift +291.5 and +4.1 ps.
- SLVT share: 13.51% in the partition, 9.57% at the top, 10.02% in revision B's top.
- Exceptions into the synchronizers' first stages (make sync-paths): 13 pins with in-clock paths, none failed, in func
  and shift at SS and FF, both revisions.
- Scan shift: 112 chains at the top, 159,837 flops shifted over 2,948 cycles.
- The equivalence proof of the top's routed netlist against its RTL (``make equivalence-top``): equivalent.

Not run or not checked
----------------------

- The partition was not signed off again; its layout is run 11's byte for byte, and run 11's release run of it stands.
- No ``--release`` run was made of run 12: the record of this run is its first, and a release compares with it.
- The trials' layouts were not signed off; their figures are the flow's.
- The hold cells by endpoint and the chain trace were counted by hand-run scripts on the build, not kept as make
  targets.
