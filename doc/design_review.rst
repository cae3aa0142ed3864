Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the plan.
They worked concrete cases through it and reported the faults that they could show. A second reading of the plan against
the requirements added the cases S1 to S6. D1 is a later change of the plan, made for area during the first synthesis. Each fault below is fixed in the specification (Alonissos-LSD interface
specification) and the plan (Alonissos-LSD plan), and the last column names the test case or run that covers it. Case
names are the folders of the testbench's cases.

Severity: critical stops the block or corrupts its output on a legal input; high gives wrong results or misses a target;
medium costs a redesign if found late.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A fragment on a boundary column waits for a partner that closes thousands of rows later, so held records fill the
       top and the block hangs.
     - critical
     - Each partition sends a row record with its boundary contacts in every row. The top pairs contacts while entries
       are open, keeps closed pieces in a pending store of 32 groups, and sends a piece unmerged and counted when the store
       is full. Nothing waits for a future row.
     - r1_boundary, r1_hatch; pix_tready watchdog in every run
   * - R2
     - Lookups made before a merge still name the absorbed entry, so its sums are added again and it is freed twice.
     - critical
     - Upper entries in flight are compared with the entries absorbed since their lookup and replaced by the survivor.
     - r2_alias; tracker assertions on merges and the free list
   * - R3
     - A line at slope 1/4 merges a new entry into an old one every row, and a slow merge costs about 8 cycles a row.
     - high
     - A merge of an entry opened in the current row renames its sums in the combiner. Older merges go through the close
       path with both entries interlocked.
     - r3_slopes; stall_pct of the workload run
   * - R4
     - The length of a 200-pixel line measured between its first and last pixels in raster order is 1.4 pixels.
     - high
     - Length comes from the sums, and endpoints are the corners of the bounding box chosen by the sign of Cxy.
     - r4_r5
   * - R5
     - Propagating hysteresis cannot be split into stripes, so lines are cut at every boundary.
     - high
     - A weak pixel is an edge when one of its eight neighbours is strong. With four apron columns each stripe's edges
       equal the whole frame's.
     - r4_r5; the model's striped-against-whole-frame check on every case
   * - R6
     - A short core reset is missed by the NoC side, which then sends stale records; a cut frame has no seg_tlast.
     - high
     - Resets last at least 4 cycles. The FIFO is flushed by a request and acknowledge, and a cut frame ends with an
       aborted end-of-frame record.
     - reset runs of the testbench; East port stability assertion
   * - R7
     - Without a frame height the last frame never ends, and a new frame's configuration applies to the old frame's
       segments.
     - high
     - A frame height register ends every frame. The configuration is copied at each start of frame and applies to that
       frame alone.
     - r7_frames
   * - R8
     - A ramp gives one entry of 2.8 million pixels, whose sums wrap and pass as a segment.
     - high
     - The count saturates at 16,383, and a saturated entry fails the test.
     - r8_ramp
   * - R9
     - A registered scan_en at the partition edge becomes a scan flop that mixes shift with capture.
     - medium
     - Clock, scan_en, scan_mode and the scan chains are not registered at the partition edge.
     - scan shift simulation; func timing with SE constant
   * - R10
     - The spine after the strip change is too narrow for the signals east of the merge unit.
     - high
     - The merge and order units sit over the eastern channel, and the spine after the change is at least 45 um.
     - top placement in the revision B outline with its global-route overflow
   * - R11
     - The bank group does not fit the east half of the partition, and SRAM hold buffers would crowd the bank channel.
     - medium
     - Banks at the east edge, row buffers at the west edge, outline derived from the first synthesis, SRAM clock pins
       scheduled early.
     - floorplan check; hold slack at the bank pins
   * - S1
     - The order unit waits for a stripe's row record that sits behind 256 closing records, so its buffer fills and the
       block hangs.
     - critical
     - A partition sends its row record first, then its closing records, then an end record. The order unit takes the
       six row records first and then each stripe's closing records up to its end record, so it buffers nothing.
     - r1_hatch, workload; pix_tready watchdog
   * - S2
     - Two merges in one row leave an alias that points to an entry absorbed a row earlier.
     - high
     - Every alias that points to an absorbed entry is re-pointed to the survivor at each merge.
     - r2_alias (chains of two and three merges)
   * - S3
     - A linked boundary entry is absorbed inside its stripe, and the top is never told.
     - high
     - A merge record names the absorbed boundary entry and its survivor, and the top renames the piece or joins groups.
     - r2_alias (boundary entry absorbed after linking)
   * - S4
     - A core reset clears the write pointer before the NoC side sees the flush, so a stale record leaves.
     - high
     - A core reset only raises the flush request and blocks writes. Both pointers clear after the NoC side has stopped.
     - reset runs of the testbench
   * - S5
     - With a full table, whether a pixel gets an entry depends on record back-pressure.
     - high
     - Closed entries return to the free list only at the end of the row after they close, and the tracker waits there
       for the sweep.
     - errors (full table), with and without back-pressure
   * - S6
     - An interrupt clear written to a shadow register waits for a frame that never comes.
     - medium
     - Interrupt enables and clears act when their configuration beat is accepted, and an event in the same cycle wins.
     - errors; r7_frames (frame followed by an idle stream)
   * - D1
     - The age key of every entry (first row and column, 22 bits, two lookups a cycle) costs about 23,000 cells in each
       partition and lengthens the pair loop, while the plan sized the whole partition at 48,000.
     - medium
     - Changed rule: of two merging entries, one opened in an earlier row survives one opened in the current row, which
       keeps the cheap rename of new entries; otherwise the lower number survives. Upper neighbours always belong to
       entries of earlier rows, so only the left neighbour and the pair's own results carry a new-entry flag, and the
       key table goes. Entry numbers still depend on the image alone.
     - model tests of both clauses; the tracker's own bench against the model
