Two faults that the bench missed, and the frames that now show them
==================================================================

Commits ebafeb7 (cases), f9cf026 (tools) and the fault runs' commit after them change the test cases, the model's
record of a merge group's pieces and the project's checks. They change no RTL, constraint or flow script: the layout
and sign-off figures of run 16 (frag_offset_0eca8b9.rst) stand, and no layout or whole sign-off run was made.

The faults
----------

Each is a one-line change of the RTL, made only in a copy under ``build/faults`` by ``scripts/apply_fault``. On the RTL
of 899e794, every run of the bench and the long regression's run of r8_step passed with either fault, in a two-state
build of the simulator.

- grad_orient.sv, line 79: ``o1_negative_x[k] <= in_gx[10*k+10];`` for ``in_gx[11*k+10]``. The second pixel of a pair
  takes the sign of Gx from bit 9, which differs from the sign only where Gx is 512 or more or -513 or less. Then the
  pixel's bin is mirrored across the vertical axis. No case had an edge pixel with such a Gx in the second pixel of a
  pair: the largest |Gx| there was 547, at ten pixels of r9_merges that were not edges.
- tracker.sv, line 537: ``if (fire || l_beat.col == '0) begin`` for ``fire && l_beat.col == '0``. The row register
  ``active_row`` also loads while the loop stage holds the first beat of the next row, or the end marker, before the
  row end has been taken. A row end that waits for the post stage then gives the next row's number to its closing
  records. The top reads that row only in fragment records, where the least (row, stripe, entry) of a group's pieces
  gives the merged segment its bin and first stripe. A fault that moves every row of a partition alike keeps that
  order, except at a frame's end, where the last pixel row's closings and the final closings then carry the same row.

The frames
----------

- r3_slopes, frame 0x34 (W = 64, H = 40): bands of 255 on a ground of 0 at slopes 1/2 to 3, one rising and one falling
  in every stripe. Each partition has at least 13 edge pixels with Gx of 512 or more and as many with -513 or less in
  each pixel of the pair, in bins that follow the sign of Gx (the generator asks for 4; with slopes from 1/8 it fails
  at stripe 0).
- r9_merges, frame 0x9A (W = 40, H = 40, T_LOW 30, T_HIGH 60, FLOOR 0, NMIN and LMIN 4): a 45-degree band across each
  boundary b, falling to the left and crossing it at row 36, under the last pixel row. Stripe b's piece closes with
  row 35 and stripe b - 1's at the frame's end (row 36). The generator asks for five merged segments of that kind (it
  finds none when the bands cross one row higher).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - the bench's r3_slopes run (``+gaps=2 +backpressure=random +seed=14 +phase_ps=612``) with the Gx fault
     - fails at record 16: a segment of stripe 0, (39, 28) to (57, 11), bin 2, where (7, 15) to (27, 30), bin 5, is
       expected
   * - the bench's r9_merges run (``+backpressure=random +seed=19 +phase_ps=271``) with the row fault
     - fails at record 757: the merged segment (38, 35) to (65, 11) of frame 0x9A with first stripe 0 and bin 2,
       where stripe 1 and bin 4 are expected
   * - frame 0x9A alone with the row fault, under no gaps and random back-pressure, gaps of 1, 3 (with burst
       back-pressure) and 5, and slow back-pressure
     - fails at its record 5 in all five; passes in all five on the RTL as written
   * - the other eleven runs of the bench with each fault
     - pass
   * - ``make fault-runs``
     - both runs end on a differing record (10 s)
   * - ``make fault-runs-clean``
     - fails, as it must: the r3_slopes run passes on the RTL as written
   * - ``make bench-top`` at ebafeb7
     - lock, design and bench (16 of 16) pass; coverage 99.574% of lines and 98.845% of branches; mutants 25 of 30
       and 16 of 20 in control logic, the same five survivors as in run 16 (the ``tool:`` row); the runs took 109 s
   * - ``make bench-stripe`` at ebafeb7
     - lock, design, bench (15 of 15), coverage (99.622% and 99.01%) and mutants (26 of 30, 17 of 20 in control logic)
       pass; the runs took 106 s
   * - ``python3 -m pytest -q model/tests``
     - 113 passed

The bench's runs took 58 s, 50 s and 49 s at the three levels in run 16's whole runs. The two frames add 962 beats
and 10 records to r9_merges' run (54,825 cycles) and 1,442 beats and 24 records to r3_slopes' (17,122 cycles); the
r9_merges run alone took 16.7 s of the simulator's wall time on this machine. Why the twelve runs took twice as long
as in run 16 was not found.

Sign-off excerpt (``make bench-top``)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 9 s
  PASS  bench        16 of 16 items passed, 93 s
          note: the runs took 109 s in all; over 40 s makes gatesim and mutants slow
  PASS  coverage     3 of 3 items passed, 146 s
  OPEN  mutants      1 of 2 items passed, 851 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  SIGNOFF PARTIAL lsd_top (not signed off): 4 passed; open: mutants

Sign-off excerpt (``make bench-stripe``)::

  PASS  bench        15 of 15 items passed, 102 s
          note: the runs took 106 s in all; over 40 s makes gatesim and mutants slow
  PASS  coverage     3 of 3 items passed, 108 s
  PASS  mutants      2 of 2 items passed, 575 s
  SIGNOFF PARTIAL lsd_stripe (not signed off): 5 passed

CI rehearsal: ``bash .ci/run`` in a clean clone of b70df1e with an empty HOME and build folder passed 40 of 40 steps
in 32 minutes (fault-runs and fault-runs-rejects-clean-rtl among them; the bench's runs took 84 s at the partition and
79 s at the top there). Its routed DEFs of the partition, the top and revision B equal run 16's byte for byte (sha256
12783aad, 86f0441c and 283c808d).

Not run: a whole sign-off run and a release run, since no input of the layout changed.
