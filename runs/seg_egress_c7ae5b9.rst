The core reset's drain with a frame's first record on offer: the top laid out again (run 15)
============================================================================================

Run 15 is the build of commit c7ae5b9. It lays out the top again after the RTL change of ef53b22, builds revision B
again from it, and runs sign-off on every level.

What changed
------------

- ef53b22 (rtl/seg_egress.sv): the NoC side's drain at a core reset decided whether a frame was open on the East port
  from ``frame_open && !(present_valid && present_last)``. ``frame_open`` changes only on a handshake, so in the cycle
  in which the presented beat was completed it still held the state before that beat. When that beat was a frame's
  first record, the drain read "no frame open" and ended without the aborted end-of-frame record, and the next
  frame's records joined the aborted frame's AXI4-Stream packet. The drain and the load of the aborted record now
  decide from the state after the completed beat, ``present_valid ? !present_last : frame_open``. No other decision in
  the unit reads ``frame_open`` or another handshake-driven register in the cycle of the handshake that changes it.
- f07378c and 8134104 (bench): the ``reset_core`` run opens with a core reset taken while the first record of a frame
  waits on the stopped East port after the previous frame's seg_tlast (``+first_record=1``). The East port must give
  the waiting record, one aborted end-of-frame record and then the resent case. On the RTL before ef53b22 the run
  fails ("the record waiting on the East port at the core reset left without seg_tlast, but no aborted end-of-frame
  record followed it before the flush ended"); on ef53b22 it passes. A thirteenth bench run was tried first and the
  sign-off's design check refused it (at most 12 runs), so the case went into the existing core reset run.
- c608abf (flow/port_balance.tcl): after the port registers' lead, any top port register that the tree clocks more
  than 25 ps ahead of the mean of the top's registers at SS gets a leaf buffer in front of its clock pin. On this
  layout it found none (34 port registers at 677.9 to 701.5 ps against a mean of 683.0 ps, in the tree stage's
  estimate) and added no cell. The tree stage's estimate is not sign-off's measure, so sign-off's port skew check is
  what decides (below).
- 31d5b52 (flow/detail_route.tcl): a detailed route that stops with markers left goes on in a further call, up to
  twice. Revision B's route stopped with 5 markers at the middle of its spine and one at u_stripe5's west edge; the
  first further call left 1 and the second closed it. The partition and revision A close in the first call.
- c7ae5b9 (revision B's settings): revision B's routed repair is called twice. One call ended at -7.3 ps of setup on
  u_merge's write_word and operand registers, where revision B's spine is packed up to 159% of its tracks near
  (363.7, 242.8) um and the repaired nets' new wires went round the crowding. The second call, from the first one's
  routed result, reached +10.1 ps.
- e83f514: the layout tool's thread count is pinned at 8, the count of runs 13 to 15.

How it was built
----------------

The build folder started empty. ``make -j3 gds-top revb pictures-top THREADS=8`` built every level. The partition's
routed DEF came out byte for byte as runs 13 and 14 (sha256 12783aad...), since its RTL and flow did not change. The
top was synthesized again with the new seg_egress and laid out from there (routed DEF sha256 b3cf1309...). After
31d5b52 the partition and revision A were routed again by make, since the route script had changed. Both came out
byte for byte as before, and the top's whole run below judged that DEF. Revision B was laid out with 31d5b52 and
c7ae5b9 (routed DEF sha256 6ccd8411...). The later commits change records and documents only. Timestamps of results
whose inputs changed only in settings that they do not read were brought up to date with ``make -t``.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - routed, flow's own extraction
     - run 14
     - run 15
   * - partition: cells, hold cells, setup at SS, hold at FF, area
     - 123,147, 1,255, +12.2 ps, +8.2 ps, 19,015.5 um²
     - the same layout
   * - top: cells, hold cells, clock buffers, setup, hold, area
     - 73,405, 928, 1,594, +28.0 ps, +4.1 ps, 13,795.5 um²
     - 73,645, 973, 1,627, +15.9 ps, +4.2 ps, 13,830.8 um²
   * - top: setup at placement, at global route
     - not in run 14's record
     - +22.4 ps, +6.2 ps
   * - revision B's top: cells, hold cells, clock buffers, setup, hold, area
     - 76,072, 3,335, not in run 14's record, +7.7 ps, +4.1 ps, 13,894.5 um²
     - 76,705, 3,813, 1,532, +11.1 ps, +4.1 ps, 14,032.2 um²
   * - revision B: setup before the routed repair, after its first call
     - not in run 14's record
     - -17.1 ps, -7.3 ps
   * - as placed, six partitions and the top
     - 793,320 cells (70,986 at the top)
     - 793,066 cells (70,732 at the top; 120,389 in each partition)
   * - as routed
     - 812,287 cells
     - 812,527 cells

Sign-off runs
-------------

Each level ran ``signoff run --record`` (build/signoff), one whole run at a time, in this order:

- The top of revision A, ``-j 8``, whole: ``SIGNOFF FAIL lsd_top (not signed off): 27 passed; failed: levels; open:
  mutants; not applicable: frozen, antenna, rebuilt, faults, record`` (5,265 s). levels failed with "lsd_stripe: no run
  of its own has judged this GDS": the partition's run of this build did not exist yet, since the build folder had
  started empty. For the same reason its power and IR drop counted the partitions as drawing nothing (15.15 mW, drop
  0.46% and 0.45%); those figures are not used. Its clocks check passed every item, port skew included, so the pending
  row of ``u_status.status_fields[18]`` was removed before the run.
- The partition, ``-j 12``, whole: ``SIGNOFF PASS lsd_stripe: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record`` (2,184 s). Every figure equals run 14's, as its layout does.
- The top of revision A again, ``-j 4``, with ``--only power,ir,levels``: all three passed (``SIGNOFF PARTIAL``, as
  for any run with ``--only``); each partition copy counted with the 104.2 mW of its own run, and levels read
  "build/signoff/lsd_stripe/report.json says PASS". This ran beside the first half hour of revision B's whole run.
- Revision B, ``-j 8``, whole: ``SIGNOFF FAIL lsd_top_revb (not signed off): 28 passed; failed: clocks; open:
  mutants; not applicable: antenna, rebuilt, faults, record`` (about 5,100 s, with the top's ``--only`` run beside its
  first half hour). clocks failed on ``port_skew/func/SS/clk_core``: u_ingress.lane_enable is clocked at 562.6 ps
  against a mean of 598.7 ps, 36.1 ps where 35.7 ps is allowed, and 6 of 360 port registers are over. The tree
  stage's port balance had seen revision B's judged port registers within 11 ps of the mean on its own wire estimate
  and added nothing. The item is on ``signoff/pending`` as a miss since the run; its fix, a balance judged on extracted
  wires after routing, was not made. levels passed on the partition's run.

A partial run of the partition's bench, coverage and mutants with ``--record`` was started before the top's failure on
levels was read, and was stopped for the partition's whole run; it wrote nothing.

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - partition, run 15
     - top, run 14
     - top, run 15
     - revision B, run 15
   * - setup, func, SS
     - +16.0 ps (u_tx.u_closure, count_0[92] to ln_part_1[1][15])
     - +28.8 ps
     - +15.8 ps (West input pix_tvalid to u_ingress.ready)
     - +21.1 ps
   * - hold, FF
     - +7.9 ps (bank 1's update unit, read_out_close to transfer_dest[7])
     - +2.2 ps
     - +0.9 ps (u_ingress.head_beat[24] to shadow_owned[8])
     - +2.2 ps (u_merge.g_word[7].word[50] to g_word[5].word[59])
   * - setup, shift, SS
     - not read
     - +393.2 ps
     - +416.7 ps (rst_noc_n to its first synchronizer stage)
     - +412.8 ps
   * - power, workload at TT
     - 104.2 mW
     - 640.3 mW
     - 640.2 mW, each partition copy at its 104.2 mW (the --only run)
     - 640.0 mW
   * - static IR drop, VDD and VSS
     - 0.82% and 0.86% (at most 1%)
     - 1.26% and 1.15%
     - 1.26% and 1.15% (at most 1.5%; the --only run)
     - 1.26% and 1.14%
   * - cell area
     - 19,015.5 um²
     - 13,795.5 um²
     - 13,830.8 um²
     - 14,032.2 um²
   * - wire length
     - 791,784 um
     - 813,172 um
     - 814,756 um
     - 794,661 um
   * - coverage, lines and branches
     - 99.62%, 99.01%
     - 99.57%, 98.76%
     - 99.57%, 98.85%
     - 99.57%, 98.85%
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 25 of 30, 16 of 20
     - 25 of 30, 16 of 20
     - 25 of 30, 16 of 20

The top's mutants are the same five survivors as in runs 11 to 14 (``signoff/pending``, ``tool:``): the command again
left them untried for differences that no output uses, since the design is too large for it. The top's hold at FF is
thinner than run 14's (+0.9 against +2.2 ps), on a path inside u_ingress; the flow's own extraction read +4.2 ps.

The project's own checks
------------------------

Every step of CI but the flows ran on this build before the records were written, as CI runs them: the equivalence
proofs of both routed netlists and the bad-netlist run, scan shift and its broken-chain run, the early runs and the
floorplan checks, routed integrity and its bad inputs, the physical checks, idle power and its two bad inputs, flat
timing and its two bad inputs, the clock tree report and its bad input, the synchronizer path proof and its cut-period
run, the pin comparison and its two other runs, and revision B's routed check. All passed but
``flat-timing-rejects-negative-slack``. That run makes the fast corner's hold -1.0 ps and must fail, but it judged the
made-up figure against ``signoff/pending``, whose row ``flat/lsd_top/func_ff_hold_ps`` accepted it. The same row stood
in the state that 6de7598 holds, whose CI run failed one step without naming it in its excerpt. The run is now judged against no pending
list (0464792), and it fails as it should ("FAIL lsd_top func_FF hold: WNS -1.0 ps ... not pending"). The model's
tests (113 passed), both benches with coverage and mutants, the long regression and the four-state run passed too.

.. list-table::
   :header-rows: 1

   * - check
     - revision A
     - revision B
   * - routed (integrity and flow slack)
     - PASS
     - PASS
   * - scan shift
     - PASS: partition 16 chains of 1,441 to 1,442 flops; top 112 chains, 159,837 flops over 2,948 cycles
     - PASS
   * - physical
     - PASS: SLVT 20.43% in the partition, 9.20% at the top; plain channels 9.984 um
     - PASS: SLVT 9.28%
   * - idle power
     - PASS: the six partitions 7.1% (20.50 of 289.97 mW), the block 8.5% (26.19 of 307.31 mW), the top's own cells
       5.69 of 17.34 mW (32.8%)
     - PASS: the block 8.4% (25.70 of 307.09 mW), the top's own cells 5.19 of 17.12 mW
   * - flat timing
     - PENDING, as listed: func and shift at SS setup +12.2 ps, hold +14.1 ps; at FF hold -3.7 ps (TNS -6.9 ps) on
       u_ingress.skid_beat[29] and [115]
     - PENDING, as listed: setup +11.1 ps at SS; hold -9.9 ps at SS (TNS -38.6 ps, u_ingress.head_beat[64] the
       worst) and -19.5 ps at FF (TNS -1.54 ns, u_ingress.skid_beat[122] the worst)
   * - clock tree
     - PASS: SRAM inputs' least hold slack 78.9 ps at SS
     - not run (the check reads revision A's flat timing)
   * - sync paths
     - PASS: 13 pins in each mode and corner
     - PASS
   * - compare pins
     - PASS: 560 signal pins as required, north order kept
     - (the same comparison)

Flat timing reads the partitions as netlists and counts every port budget from the register whose clock arrival lies
nearest the whole block's mean. In revision A that mean is 608.3 ps at SS and 379.6 ps at FF, while the top's own
registers average 631.8 ps and 389.8 ps and the partition copies 591.6 to 611.8 ps and 368.5 to 382.3 ps. Counted
from the block's mean, the West inputs arrive about 10 ps earlier at FF than the routed repair and sign-off count them
from the top's own mean. Revision B's misses are larger; its clock arrivals by level were not read. The fix belongs in
the top's tree, balanced against the partition copies, and was not made. Each miss stands on ``signoff/pending`` with
its figures, without ``tool:``; revision B's setup row of run 14 was removed, since both revisions now pass it.

Not run or not checked
----------------------

- No whole run of revision A's top in one piece after the partition's run: its whole run failed levels, and power, ir
  and levels passed in a run of their own. No release run was made.
- No rehearsal of CI from a clean clone: the flows of CI were not run from an empty folder with the committed scripts
  at their final state, only the rest of its steps, on this build.
- The partition and revision A were routed again by make after 31d5b52 and compared by their routed DEFs only; the
  routed repair script of c7ae5b9 was not rerun on them, since its change reads a setting that only revision B sets
  (their results' timestamps were brought up to date with ``make -t``).
- The idle power check leaves the activity of 864 of the top's registers (the ingress lane store, which the
  simulation's dump does not hold by register name) to the layout tool's propagation.
- ``make hold-endpoints`` was not run on this build.
