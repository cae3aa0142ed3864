Alonissos-LSD interface specification
======================================

The line segment detector takes 8-bit luma frames as six column stripes, finds edges, grows line segments row by row and
sends one 128-bit record for each segment that passes the collinearity and length tests. This document gives what is seen
at the ports of ``lsd_top`` and ``lsd_stripe`` and the function that the records follow, exactly enough to build a
reference model and a testbench from. The structure behind it is in the plan (Alonissos-LSD plan).

All arithmetic below is on integers. ``a >> k`` is an arithmetic shift (floor division by 2^k). Widths given for a field
are exact, and a sum that exceeds its width wraps modulo 2^width.

Ports of lsd_top
----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - clk_core
     - in
     -
     - core clock, 1.4 GHz
   * - clk_noc
     - in
     -
     - NoC clock, 1.0 GHz, asynchronous to clk_core
   * - rst_core_n
     - in
     - async
     - core reset, active low, at least 4 clk_core cycles
   * - rst_noc_n
     - in
     - async
     - NoC reset, active low, at least 4 clk_noc cycles
   * - scan_en, scan_mode
     - in
     - shift
     - scan shift enable and test mode; 0 in functional operation
   * - scan_in[111:0], scan_out[111:0]
     - in, out
     - shift
     - scan chains: bits 16s to 16s+15 belong to partition u_stripe<s>, bits 96 to 110 are the top's clk_core chains and
       bit 111 its clk_noc chain
   * - pix_tdata[159:0], pix_tuser[1:0], pix_tlast, pix_tvalid
     - in
     - clk_core
     - pixel and configuration stream, AXI4-Stream
   * - pix_tready
     - out
     - clk_core
     - pixel stream ready
   * - seg_tdata[127:0], seg_tlast, seg_tvalid
     - out
     - clk_noc
     - segment records, AXI4-Stream
   * - seg_tready
     - in
     - clk_noc
     - segment stream ready
   * - vc_irq[1:0]
     - out
     - clk_core
     - interrupts, levels: bit 0 frame finished, bit 1 error
   * - vc_status[31:0]
     - out
     - clk_core
     - status word

The scan port count is 112: six partitions of 16 chains, 15 chains on clk_core and 1 on clk_noc at the top, each chain
at most 1,600 flops. In functional
operation scan_out carries no defined value.

Pixel stream
------------

A beat is transferred on a rising edge of clk_core where pix_tvalid and pix_tready are both 1. pix_tuser selects its kind.

.. list-table::
   :header-rows: 1

   * - pix_tuser
     - kind
   * - 2'b00
     - pixel beat
   * - 2'b01
     - pixel beat that starts a frame (SOF)
   * - 2'b10
     - configuration beat
   * - 2'b11
     - malformed: dropped and counted

A pixel beat carries one column group of all six stripes. With P pixels a clock per stripe (P = 2), pixel k of stripe s is
pix_tdata[8(Ps+k) +: 8], at stripe-local column c = 2j + k for the j-th beat of the row. Bits 159:96 are ignored. pix_tlast
marks the last beat of a row.

Geometry. The configuration gives the frame height H, the frame width FW and the owned width W of every stripe (even).
Stripe s owns frame columns s·W to s·W + W − 1 and receives N = W + 8 columns a row: frame column x = s·W + c − 4 for local
column c = 0 .. N − 1. A row is N/2 beats, and a frame is H rows. The fetcher sends columns outside the frame (x < 0 or
x ≥ FW) with any value. pix_tlast is checked but not needed: the block counts N/2 beats a row itself, and a row whose last
beat does not carry pix_tlast, or a beat with pix_tlast that is not the last of its row, counts one malformed beat and
changes nothing else. pix_tlast is ignored on configuration beats and on beats dropped as malformed.

Frames. An SOF beat starts a frame and is its first pixel beat. The frame ends after H rows. A pixel beat without SOF while
no frame is open is dropped and counted as malformed. An SOF that arrives before H rows are complete ends the open frame at
once as a short frame (its incomplete row is discarded, and the short-frame error is counted), and then starts the new one.

Configuration beat. It carries four register writes: write i has address pix_tdata[40i+39 : 40i+32] and data
pix_tdata[40i+31 : 40i], i = 0 .. 3, applied in order 0 to 3. Address 0 and unknown addresses write nothing. A
configuration beat is taken at the West port like any beat, but its writes are applied only when every pixel beat taken
before it has reached its partition, so that it never overtakes pixel data, and the West port stalls meanwhile. Below,
"when the beat is accepted" means when its writes are applied. Writes to frame registers go to shadow registers. When an SOF beat is accepted, the shadow
registers are copied into the frame's configuration, which every unit uses for all of that frame's work. Interrupt
registers act when their beat is accepted.

Throughput. Back-pressure (pix_tready = 0) may occur at any beat. The order of accepted beats fully defines the output.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - address
     - bits
     - name
     - reset
     - kind
     - function
   * - 0x01
     - 10:0, 26:16
     - T_LOW, T_HIGH
     - 40, 100
     - frame
     - hysteresis thresholds
   * - 0x02
     - 10:0, 18:16
     - FLOOR, TOL
     - 16, 1
     - frame
     - gradient floor; orientation tolerance in bins
   * - 0x03
     - 7:0, 21:8
     - TAU, NMIN
     - 26, 8
     - frame
     - collinearity limit in units of 1/256; least pixel count
   * - 0x04
     - 9:0
     - LMIN
     - 10
     - frame
     - least length in pixels
   * - 0x05
     - 12:0, 25:16
     - HEIGHT, OWNED
     - 2160, 640
     - frame
     - frame height H (9 to 4,096); stripe owned width W (even, 2 to 1,016)
   * - 0x06
     - 12:0, 23:16
     - WIDTH, TAG
     - 3840, 0
     - frame
     - frame width FW; frame tag
   * - 0x07
     - 1:0, 9:8, 16
     - IRQ_ENABLE, IRQ_CLEAR, COUNT_CLEAR
     - 3, 0, 0
     - immediate
     - interrupt enables; write 1 to clear an interrupt; write 1 to clear the error counters

Bits not listed are ignored. HEIGHT and OWNED outside their ranges are not supported. IRQ_CLEAR and COUNT_CLEAR are actions, not stored bits. An interrupt or counter event in the
same cycle as a clear wins over the clear, and a counter then holds that cycle's count alone.

Edge detection
--------------

The detector works on each stripe's received window. p(c, y) is the pixel at local column c, row y. Positions outside the
window or the frame never influence an edge at a valid position (below), so no border rule is needed.

Smoothing, 8 bits::

  s(c,y) = ( p(c-1,y-1) + 2p(c,y-1) + p(c+1,y-1)
           + 2p(c-1,y)  + 4p(c,y)   + 2p(c+1,y)
           + p(c-1,y+1) + 2p(c,y+1) + p(c+1,y+1) + 8 ) >> 4

Gradients, 11 bits signed::

  Gx = s(c+1,y-1) + 2s(c+1,y) + s(c+1,y+1) - s(c-1,y-1) - 2s(c-1,y) - s(c-1,y+1)
  Gy = s(c-1,y+1) + 2s(c,y+1) + s(c+1,y+1) - s(c-1,y-1) - 2s(c,y-1) - s(c+1,y-1)

Magnitude, 11 bits: m = |Gx| + |Gy|, and m = 0 where |Gx| + |Gy| < FLOOR.

Orientation, 16 bins over the full circle, each about 22.5 degrees wide and defined exactly by the tests below, with y
growing downwards. With ax = |Gx| and ay = |Gy|::

  t1 = 64·ay < 13·ax        t2 = 64·ay < 43·ax
  t3 = 64·ax < 43·ay        t4 = 64·ax < 13·ay
  k  = t1 ? 0 : t2 ? 1 : t4 ? 4 : t3 ? 3 : 2

  Gx ≥ 0, Gy ≥ 0: bin = k          Gx < 0, Gy ≥ 0: bin = 8 − k
  Gx < 0, Gy < 0: bin = 8 + k      Gx ≥ 0, Gy < 0: bin = (16 − k) mod 16

Non-maximum suppression. The bin selects the two neighbours along the gradient:

.. list-table::
   :header-rows: 1

   * - bin mod 8
     - neighbours
   * - 0, 1, 7
     - (c−1, y) and (c+1, y)
   * - 2
     - (c−1, y−1) and (c+1, y+1)
   * - 3, 4, 5
     - (c, y−1) and (c, y+1)
   * - 6
     - (c+1, y−1) and (c−1, y+1)

Bins on a tie between two directions (22.5 and 67.5 degrees from an axis) take the axis, so a mirrored image gives mirrored
edges. The output is n(c, y) = m(c, y) when m(c, y) > 0 and m(c, y) is at least the magnitude m of both neighbours,
else 0.

Hysteresis, single pass. A position is strong when n > T_HIGH and weak when n > T_LOW. It is an edge when it is strong,
or when it is weak and at least one of its eight neighbours is strong.

Valid positions. An edge is reported only at frame positions 4 ≤ x ≤ FW − 5 and 4 ≤ y ≤ H − 5, and only in the stripe
that owns column x. Every other position is not an edge. The support of the whole chain is 9 × 9 pixels, so the four apron
columns make each stripe's edges equal to those of the whole frame. An edge pixel's orientation is its bin.

Tracking
--------

Each stripe tracks its own edge pixels in raster order: rows in order, and within a row its owned columns i = 0 .. W − 1
(local owned column i is frame column s·W + i). Coordinates in the table are stripe coordinates (i, y). The pair of pixels
in one beat is processed as if one after the other.

Segment table. 256 entries, numbered 0 to 255. An open entry holds:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - content
   * - xmin, xmax
     - 10, 10
     - bounding box, owned columns
   * - ymin, ymax
     - 12, 12
     - bounding box, rows
   * - count
     - 14
     - pixels, saturating at 16,383
   * - bin
     - 4
     - orientation bin of the first pixel
   * - touch
     - 2
     - bit 0: a pixel lay in owned column 0; bit 1: a pixel lay in owned column W − 1
   * - Sx, Sy, Sxx, Sxy, Syy
     - 24, 26, 34, 36, 38
     - sums of i, y, i², i·y and y², each wrapping at its width

Neighbours. For an edge pixel at (i, y) with bin o, the candidate neighbours in priority order are left (i−1, y),
upper (i, y−1), upper-left (i−1, y−1) and upper-right (i+1, y−1); a neighbour outside the owned columns does not exist. A
neighbour is aligned when it is a tracked edge pixel (it was given an entry) and the circular difference
min((o − b) mod 16, (b − o) mod 16) of its bin b is at most TOL. The entry of an aligned neighbour is its label resolved
through the alias table.

Decision. Take the resolved entries of the aligned neighbours in priority order and drop repeats.

- None: the pixel opens the entry at the head of the free list, with count 1, its own bin, and its own coordinates in the
  box and sums. If the free list is empty, the pixel is left untracked (it is then no neighbour to
  anyone) and the frame's overflow flag is set.
- One: the pixel joins it: count + 1 (saturating), sums and box updated.
- Two or more: the first two, A and B, are merged, and the pixel joins the survivor. When one of them was opened in the
  current row and the other was not, the older one survives; otherwise the lower-numbered one survives. The other is
  absorbed. A third distinct entry is ignored.

Opening and joining set the touch bits for columns 0 and W − 1.

Merge. The survivor takes count = min(16,383, count_s + count_a), each sum added (wrapping), the union of the boxes and the
OR of the touch bits; its bin stays. Every alias that pointed to the absorbed entry, the absorbed entry's own
included, now points to the survivor. The absorbed entry leaves the open set without closing. When its touch bits are not
zero, a merge record is sent (Records, below).

Labels. Every tracked edge pixel is labelled with the entry that it joined or opened (the survivor after a merge), and its
bin. The labels of the previous row are the upper neighbours; labels written before a later merge in the same row are
resolved through the alias table like the upper ones.

End of row y. After the last pixel of row y:

1. The entries closed at the end of row y − 1 and the entries absorbed during row y − 1 are appended to the free list in
   ascending entry order. Each appended entry's alias points to itself again.
2. The entries closing now, C_y, are the open entries that no pixel of row y joined, opened or merged into. In the final
   row of a frame, C_y is every open entry.
3. The row record of row y is sent, then one closing record for each entry of C_y in ascending order, then the row's end
   record.

The free list holds entries 0, 1, .., 255 in that order when a frame starts, and the alias table maps every entry to
itself. A frame's pixel rows are rows 0 to H − 5 (rows 0 to 3 have no edges but are rows all the same), or, for a short
frame with R complete rows, rows 0 to R − 5. They are followed by the final row F = H − 4 (R − 4 for a short frame; 0 when
that is negative), which has no pixels and closes every open entry. The final row is needed because a partition learns
that a short frame has ended only when the next start of frame arrives.

Closure test
------------

For an entry or a merged group with count n and sums Sx, Sy, Sxx, Sxy, Syy (exact values, before any wrap)::

  Cxx = n·Sxx − Sx²      Cyy = n·Syy − Sy²      Cxy = n·Sxy − Sx·Sy
  M   = max(Cxx, Cyy),  k = max(0, bitlength(M) − 15)
  cxx = Cxx >> k,  cyy = Cyy >> k,  cxy = Cxy >> k
  D   = cxx·cyy − cxy²,  T = cxx + cyy

  long      = 12·(Cxx + Cyy) ≥ LMIN²·n²
  collinear = 1024·D ≤ TAU·T²
  pass      = NMIN ≤ n < 16,383 and long and collinear

bitlength(0) is 0. The test is the same in any coordinate origin, so stripe and frame coordinates give the same result.
The endpoints of a passing segment are (xmin, ymin) and (xmax, ymax) when Cxy ≥ 0, else (xmin, ymax) and (xmax, ymin), in
frame coordinates.

Records of lsd_stripe
---------------------

A partition sends 128-bit records on frag_data. frag_valid and frag_ready form a valid/ready handshake, and frag_valid and
the data stay unchanged until taken. frag_last is 1 on the last beat of a record. Bits 127:125 give the kind. Fields not
listed are 0.

.. list-table::
   :header-rows: 1

   * - kind
     - beats
     - fields
   * - 1, row
     - 1
     - 124:113 row y; first owned column: 112 tracked, 111:108 bin, 107:100 entry; last owned column: 99 tracked,
       98:95 bin, 94:87 entry
   * - 2, merge
     - 1
     - 124:113 row; 107:100 absorbed entry; 94:87 survivor
   * - 3, segment
     - 1
     - 124:113 closing row; 111:100 x0; 99:88 y0; 87:76 x1; 75:64 y1; 63:50 count; 49:46 bin (frame coordinates)
   * - 4, fragment
     - 2
     - beat 0: 124:113 closing row; 112:105 entry; 104:95 xmin; 94:85 xmax; 84:73 ymin; 72:61 ymax; 60:47 count;
       46:43 bin; 42:19 Sx; 18:0 Sy bits 18:0. Beat 1: 127:121 Sy bits 25:19; 120:87 Sxx; 86:51 Sxy; 50:13 Syy
   * - 5, end
     - 1
     - 124:113 row; 2 a pixel of this frame was left untracked so far; 1 short frame (final row only); 0 end of frame
       (final row only)

Entries in row records are resolved through the alias table at the end of the row, so they name open entries. A contact
that is not tracked has bin and entry 0. A closing
entry with touch = 0 is tested, sent as a segment record if it passes and dropped if it fails. A closing entry with
touch ≠ 0 is a fragment and is sent with its sums, in stripe coordinates. A merge record is sent during the row of the
merge, before that row's row record. Merge records of row y may come before or after the closing and end records of row
y − 1: the result at the top is the same either way, because an entry that closes at the end of row y − 1 takes part in
no merge of row y. Every other order in the stream is as listed under End of row.

Status. stat_busy is 1 from the acceptance of a frame's SOF until its end record has been taken. stat_overflow is the
frame's overflow flag, cleared when a frame starts. stat_frame_done is a one-cycle pulse when a frame's end record is
taken.

Fragment merge at the top
-------------------------

The top joins the pieces of segments that cross the five stripe boundaries. Boundary b lies between stripe b's last owned
column and stripe b + 1's first owned column. A contact is a row record's tracked pixel at one of these columns.

Row processing. The top takes the records of row y in two passes. Pass one takes from each stripe, in stripe order, every
record up to and including its row record for row y (merge records, then the row record). Pass two takes from each stripe,
in stripe order, every record up to and including its end record for row y.

Pairing. In pass one, once all six row records of row y are in, each boundary links the left contact L(y) with the right
contact R(y), L(y) with R(y − 1), and L(y − 1) with R(y), in that order, boundaries in order 0 to 4. A link is made when
both contacts are tracked and the circular difference of their bins is at most TOL. A link joins the groups of its two
pieces, a piece being (stripe, entry).

Groups. The pending store holds 32 groups and 64 open pieces. A link between two pieces in no group takes the lowest free
group. A piece in no group joins its partner's group. Pieces in two groups join them into the lower-numbered group, whose
closed sums then include the other's. When a link needs a new group or a new open piece and the store has none, the link
is not made and the merge-store overflow counter counts it.

Merge records. A merge record (s, absorbed a, survivor v) renames piece (s, a) to (s, v), in the groups and in the stored
contacts of the previous row. When (s, v) is in another group, the two groups join as above and (s, a) then leaves the
joined group. When (s, v) is in the same group, (s, a) leaves it.

Closing pieces. A fragment record of a piece in a group adds the piece's sums, converted to frame coordinates, to the
group's closed sums, adds its box, adds its count (saturating at 16,383) and removes the piece. The group's bin and first
stripe are those of its first closed piece in the order in which records are taken (closing row, stripe, entry); when
groups join, the one whose first closed piece came earlier gives them. A group with no open piece left is complete. A fragment record of a piece in no group is tested
alone, and sent in place if it passes.

Capacity. Dense diagonal texture can hold more groups open than the store has: a 45-degree hatch every 8 pixels keeps
about 85 groups open at each boundary. Links beyond the store are counted, and their pieces leave as separate segments.

Frame coordinates. With X = s·W for stripe s: Sx' = Sx + n·X, Sxx' = Sxx + 2X·Sx + n·X², Sxy' = Sxy + X·Sy, and Sy, Syy as
they are; x' = x + X for box columns. The top's sums have 26, 26, 38, 38 and 38 bits.

Segment records
---------------

seg_tdata carries one record a beat:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 11:0, 23:12
     - x0, y0
   * - 35:24, 47:36
     - x1, y1
   * - 61:48
     - count
   * - 65:62
     - bin
   * - 73:66
     - frame tag
   * - 76:74
     - first stripe: the stripe of the segment, or of the group's first closed piece
   * - 77
     - merged across stripes
   * - 78
     - end-of-frame record without a segment
   * - 79
     - aborted frame
   * - 80
     - short frame (on the frame's last record only)
   * - 127:81
     - 0

Order. A frame's records leave after all records of the previous frame. Within a frame, row by row: the passing segments of
stripe 0 in that stripe's closing order (segment records and lone fragments), then those of stripes 1 to 5, then the
groups completed in that row, in the order in which they completed. seg_tlast is 1 on the last record of a frame. When a
frame has no passing segment, its only record is an end-of-frame record with flag 78, the tag and the short flag set. Its
other fields are 0. The order depends on the image and configuration alone.

The East port follows AXI4-Stream: once seg_tvalid is 1, seg_tvalid and seg_tdata hold until seg_tready is 1, except
while clk_noc's own reset is applied.

Interrupts and status
---------------------

vc_irq[0] is set when a frame's last record is written toward the East port, if IRQ_ENABLE[0]. vc_irq[1] is set by any
event that a counter of bits 31:16 counts, saturated or not, if IRQ_ENABLE[1]. Both stay set until cleared with
IRQ_CLEAR. Apart from a core reset, vc_irq and vc_status change three clk_core cycles after the edge at which an event or
a clear takes place (a record is written toward the East port, a beat is found malformed, a write to IRQ_CLEAR or
COUNT_CLEAR is applied), two cycles after a record is dropped at the FIFO, and status bit 0 four cycles after a frame's
start or last record.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - busy: a frame has been started and its last record is not yet written, or a partition is still in a frame
   * - 1
     - output flush in progress
   * - 15:8
     - tag of the last finished frame
   * - 19:16
     - table overflows: frames in which a partition left a pixel untracked, counted once per partition and frame
   * - 23:20
     - merge-store overflows
   * - 27:24
     - records that reach the FIFO during a NoC reset's flush
   * - 31:28
     - malformed beats and short frames
   * - 7:2
     - 0

Each counter saturates at 15 and clears with COUNT_CLEAR.

Resets
------

rst_core_n and rst_noc_n are asynchronous and active low, asserted for at least 4 cycles of their own clock. Each passes a
two-stage synchronizer and one distribution register in its domain. Number the domain's rising edges from edge 1, the
first that samples the input low, and let edge r be the first that samples it high again. The distributed reset is 1
after edge 3, the domain's registers take their reset values at edge 4, and the logic is active again from edge r + 3.
The partitions' rst_n is low from edge 4 to edge r + 3, and each partition registers it once more.

.. list-table::
   :header-rows: 1

   * - signal
     - during and after a reset of its domain
   * - pix_tready
     - 0 after edge 3 until edge r + 10 and 1 after it, whether or not a beat is offered, until the block stalls. A
       beat offered across the reset is accepted at edge r + 11.
   * - vc_irq, vc_status
     - 0 from edge 4, bit 1 included, although the flush request stands from then. From edge r + 5 bit 1 shows the
       flush that follows.
   * - seg_tvalid
     - 0 after edge 3 of clk_noc until the flush has ended

Core reset alone. The partitions, the top's core logic and the write side of the output FIFO clear. The first beat offered after
pix_tready rises is accepted normally. The write side raises a flush request to the NoC side and writes nothing until the
flush completes. The NoC side completes the beat it presents, drops the FIFO's contents, and, when a frame was open on the
East port (records sent since the last seg_tlast), sends one end-of-frame record flagged aborted, with seg_tlast = 1 and
bits 78 and 79 set. Its other fields are 0, tag and count included. Then both pointers clear, and the flush ends.

NoC reset alone. The read side and the East port clear, and seg_tvalid is 0 during the reset. Records in the FIFO and on
the East port when the NoC reset is applied are lost and not counted, and so are records written to the FIFO before the
reset reaches the write side through its synchronizer, at most 17 records in all. The write side is then held by the
flush: records that reach the FIFO meanwhile are dropped and counted, and the pixel pipeline keeps running. Records of a
frame whose records were partly dropped are not resent.

Resets that overlap. A NoC reset closes any frame open on the East port and drops an aborted record not yet taken, so no
aborted record leaves after a NoC reset that meets a core reset or its flush.

Both pointers are cleared only while neither side uses them, so no stale or repeated record leaves after either reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - where
     - outcome
   * - two pixels of a beat on one entry
     - processed as if one after the other
   * - back-to-back updates of one entry
     - every update is applied once, in raster order
   * - merge of an entry that was updated in the same beat
     - the merge sees every earlier pixel's update
   * - alias table: a merge while lookups are in flight
     - every lookup returns the entry as after all earlier pixels
   * - free list: releases and opens at the end of a row
     - releases of the row end come before the next row's opens
   * - two opens in one beat
     - pixel 0 takes the head, pixel 1 the next
   * - bank queues full
     - the tracker waits; no update is lost or reordered
   * - configuration writes in one beat
     - applied in order 0 to 3; the last write to an address wins
   * - configuration beat and pixel beats
     - the configuration waits until earlier pixel beats are taken
   * - interrupt clear and event in one cycle
     - the event wins
   * - NoC reset's flush and a write
     - the write is dropped and counted
