Alonissos-LSD plan
==================

Alonissos-LSD is the line segment detector of the vision processor. It takes 8-bit luma frames of up to 4,096 pixels a row
as six column stripes, finds edges with a smoothed Sobel gradient, non-maximum suppression and single-pass hysteresis,
grows line segments row by row in a table of fit sums, and sends one 128-bit record for each segment that passes the
collinearity and length tests. The function at the ports is specified in the Alonissos-LSD interface specification. This
document gives the structure, clocking, floorplan and budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - macros
   * - partition
     - lsd_stripe
     - u_stripe0 to u_stripe5
     - six fakeram_256x64 row buffers, four fakeram7_64x256 banks
   * - top
     - lsd_top
     - one
     - the six partitions

The partition is hardened once and placed six times without parameter overrides. Pixels per clock and stripe,
``PIXELS_PER_CLOCK`` in ``lsd_pkg``, is 2. The throughput goal of 11.64 pixels a clock cannot be met at 1, so 2 is the only
value that meets the specification.

Data flow
---------

Partition. A beat of two pixels enters ``stripe_rx``, which counts columns and rows and copies the configuration into the
frame's settings at the start of a frame. ``smooth3``, ``sobel``, ``grad_orient``, ``nms`` and ``hysteresis`` each look one
row up and down through a row buffer, so edge row y is produced while input row y + 4 streams in. Only owned columns reach
the tracker. The tracker joins each edge pixel to an entry of the segment table, and each bank's update unit adds the
pixel to the entry's fit sums. At the end of each row ``seg_close`` sweeps the entries that no pixel extended, ``closure``
tests them, and ``frag_tx`` sends the records.

Top. ``pix_ingress`` splits the West stream into six lanes through 8-beat skid FIFOs and decodes configuration beats.
``seg_order`` takes the partitions' records row by row in two passes, ``frag_merge`` pairs boundary contacts and joins the
pieces of segments that cross stripes, and ``seg_egress`` carries the records to clk_noc through a 16-entry asynchronous
FIFO.

Row buffers
~~~~~~~~~~~

Each row buffer is a single-port 256 x 64 SRAM holding one row stream of 16 bits a column, four columns a word, so 1,024
received columns fit. With two pixels a clock a word covers two beats: the even beat reads the word and the odd beat
writes the word before it. Read data is registered in the cycle after the read.

.. list-table::
   :header-rows: 1

   * - buffer
     - content of each column
   * - u_rb_raw
     - raw pixels of rows y − 1 and y − 2
   * - u_rb_smooth
     - smoothed pixels of two rows
   * - u_rb_grad0, u_rb_grad1
     - magnitude and bin of two gradient rows
   * - u_rb_edge
     - hysteresis state of the previous rows
   * - u_rb_seg
     - entry, tracked bit and bin of the previous row's labels

Segment table
~~~~~~~~~~~~~

Entry e lies in bank e[1:0] at word e[7:2]. Each bank has an update unit beside its pins that takes small commands
(entry, column, row, kind) from the tracker, forms the products and writes the entry back, so the 256-bit buses stay
between a bank and its own unit. The read-modify-write forwards the sums of an entry still in its pipeline, and
consecutive updates of one entry are combined before the read, so each single-port bank sees at most one access a cycle.

Pipelining for 714 ps
~~~~~~~~~~~~~~~~~~~~~

Paths that missed the clock at placement were cut in the RTL. The changes that shape the units are listed here. None of
them changes a record or the order of records.

.. list-table::
   :header-rows: 1

   * - unit
     - structure
   * - tracker, alias lookup
     - two cycles. The table is read by one-hot nibbles decoded a cycle ahead, the raw read is registered with the
       merges that the table has not yet taken, and those merges are applied with the next cycle's in parallel compares.
   * - tracker, free list
     - the pointer, the visible count and the written flags are formed for each step of 0, 1 or 2 entries in parallel,
       and the take count only selects among them.
   * - tracker, command queue
     - slot selects are formed for each issue count, and the slot is chosen by the count.
   * - closure
     - 10 cycles in each partition and 13 in the top's merge, whose stage 6 reduces the four products of the
       determinant to one carry-save pair over two cycles.
   * - record sender
     - the stripe's column origin takes two register stages (partial products, then their sum), because the partition
       sees its stripe_id only as a port.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty, setup and hold
     - logic
   * - clk_core
     - 714 ps at SS, 0.63 V, 100 C
     - 20 ps, 8 ps
     - everything but the NoC side of the output FIFO
   * - clk_noc
     - 1,000 ps, asynchronous to clk_core
     - 30 ps, 8 ps
     - read side of the output FIFO and the East port

In mode ``func`` scan_en and scan_mode are 0 by case analysis. In mode ``shift`` both clocks run at 10 ns from one tester
timing generator, in phase, so they are timed together. scan_mode is 1 by case analysis and scan_en is a timed input. Its
setup is given against both clocks, and its hold against clk_core, whose registers see the shift edge later than those
of clk_noc. The paths from clk_noc into the synchronizers' first stages drop their hold check in shift, because the NoC
tree is the shorter one and only capture uses these crossings.

Each exception of the top covers only the paths that its reason names:

.. list-table::
   :header-rows: 1

   * - mode
     - exception
     - paths
   * - func
     - 714 ps bound without clock latency, hold dropped
     - into the first stage of each ``lsd_sync`` (Gray pointers, flush request and status)
   * - func
     - 714 ps bound without clock latency, hold dropped
     - from the output FIFO's words to clk_noc, read only behind the synchronized write pointer
   * - func, shift
     - 714 ps bound, hold dropped
     - from rst_core_n and rst_noc_n into the reset synchronizers
   * - func
     - false path
     - from scan_in and to scan_out, which carry no defined value while scan_en is 0
   * - shift
     - hold dropped
     - from clk_noc into the synchronizers' first stages

The exceptions into the first stages name their pins, not the launching clock, so they also reach the paths that
the capturing clock launches itself: each synchronizer's own synchronous reset, from the reset distribution register
of its clock. ``make sync-paths`` (``flow/sync_paths.tcl``) is their proof: it reads each mode's constraints without
every exception that names the first stages and times these in-clock paths at SS and FF on the routed top, and fails
if any misses setup or hold. In run 11 all 13 first stages have such a path, and each meets both checks in both modes
and revisions (at least +198.2 ps setup at SS and +75.5 ps hold at FF, in func), and so again in run 12 after the top's
root clock gates, so the exceptions take away only the checks of the crossings. ``make sync-paths-bad`` shows it failing on the func constraints with clk_core cut to 100 ps.

Each reset passes ``lsd_reset_sync``: two synchronizer stages and a distribution register, with no asynchronous reset on
any flop, because the ASAP7 scan flops have none. The partitions' rst_n is a registered copy of the core reset, and each
partition registers it once more. The only paths between the clocks are the output FIFO's Gray pointers and the flush
request and acknowledge, each through ``lsd_sync``; their delay is bounded by the period of clk_core.

Budgets between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every partition data port is registered on both levels, so each path between the levels runs from a register in one
level to a register in the other. Of the 694 ps left after the setup uncertainty, the partition's constraints give 400 ps
to the outside, for either direction: the top's clock-to-output of about 55 ps and up to about 400 um of buffered wire
from the spine. The remaining 294 ps inside the partition cover the port buffer, about 20 um of wire to the port
register and its setup, with the rest for the difference in clock arrival between the levels. Hold budgets are 0 ps on
both sides. In shift mode every scan port has 3.0 ns of the 10 ns period outside. The partition's stripe_id is tied at
the top and registered at the partition edge like the other inputs.

Clock gating
~~~~~~~~~~~~

Clock gates are ICG cells behind ``lsd_clock_gate`` with SE tied to scan_en. Every enable is a register on the root
clock of its domain, computed one cycle ahead, and the clock tree balances these registers with its other sinks. A root
gate stops the registers of a unit or of its datapath. A store gate stops only the words of a store and opens for the
cycles that write them.

In the partition, smooth3, sobel, grad_orient, nms and hysteresis each have a root gate that opens for one pipeline step
a beat, stripe_track has one over the tracker, the segment table and the close sweep, and each closure has one over its
datapath, whose valid bits stay on the root clock. The inbound queue of lsd_stripe and the record FIFO of frag_tx gate
only their stores. stripe_rx, the edge queue, the control of both FIFOs and the partition's port registers run on the
root clock.

A root gate's enable register is set in every cycle in which the unit is not at rest or an input offers it work, and
the unit takes no input while its gate is closed: its ready outputs are ANDed with the enable register, and its valid
inputs are seen only through it. An offer therefore opens the gate for the next cycle, where it is taken, at the cost
of one cycle after a rest. At rest, with no input taken, every register behind the gate would keep its value, so that
closing the gate changes nothing. At the top:

- seg_order gates all its registers. It rests between frames once its port registers, record register, hold-back and
  output register are empty; a record offered by a partition, a frame token or a merge result opens it. It also tells
  the merge one cycle ahead that it starts a frame (frame_wake), since the frame start is a single-cycle pulse.
- pix_ingress gates its frame counters, configuration engine, shadows and lane FIFO control, and its lane stores have
  a store gate of their own beside the root gate. The West skid (head and skid beats, their valid bits and pix_tready)
  stays on the root clock, since it takes the port in the very cycle that pix_tvalid arrives and its registers are
  clocked ahead of the tree for the port's hold; the skid opens the gate one cycle before a beat reaches the head.
- frag_merge gates its control, operand, lookup, slot and issue registers. It rests between frames and between
  records once no slot is taken and no write, decode or multiply step is pending; a record, a frame start or frame_wake
  opens it. The gates of its stores stay on the root clock beside the root gate, each with its enable register, so no
  register is clocked through two gates in a row. Its closure gates its datapath as in the partition.
- seg_egress has no root gate and gates only its stores. On clk_core the FIFO's storage words open for a write that
  the order unit announces a cycle ahead (write_wake). On clk_noc the stage and the East port's data registers open
  for their loads, which need a fetch, which waits for the gate, a staged record or a drain, which the count and the
  read state show a cycle ahead. Its control on both sides stays on the root clocks.
- The synchronizers and the reset registers run on the root clock, as do the partition port registers of lsd_top and
  vc_status, which follow the partitions every cycle.

SRAM clocks
~~~~~~~~~~~

The tree builder would give the SRAMs a tree of their own, clocked well ahead of their registers, so their clock pins
join the register tree after it is built: each SRAM gets a buffer of its own beside its clock pin, fed from the tree net
two levels of buffers above its nearest register leaf, or one level where the net above is a clock gate's output, whose
small cell would otherwise drive the SRAM's wire too. The SRAM is then clocked one buffer level ahead of the registers
that write it, which its 50 ps hold time needs at the fast corner; its inputs keep about 100 ps of setup at SS, and its
outputs follow 218 ps after its clock. Fed one level above the leaf, as before, the partition needed 2,561 hold cells
in the flow, against 1,289 fed two levels above it (trials at adcc010, runs/hold_order_ef2313c.rst).

Clock tree of the top
~~~~~~~~~~~~~~~~~~~~~

The top's tree balances its registers against the partitions' clock pins, whose views carry about 300 ps of insertion,
so it is about 560 ps deep at SS. Its skew is bounded at 20 ps, because a tree that skews registers on purpose left
short hops (Q to SI, and the merge store's gated branches) to hold repair. Hold repair aims at its 4 ps margin alone,
without the padding for coupling that the repair would otherwise add beyond it.

The West pixel inputs have a minimum delay of 0 from the mean clock arrival. With the 5% derates on a 560 ps tree, such a
path misses hold by about 40 ps at FF even when its register is clocked at the mean. The registers that take these
inputs (the skid and head beat registers of pix_ingress) are therefore moved ahead of the tree once it is built: each
cluster of 16 gets a buffer of its own, fed from the tree net within 150 um whose arrival brings the cluster nearest to
60 ps ahead of the mean at FF. Nets that early lie near the West edge for only part of the clusters, so the clusters
reach between 63 ps ahead of the mean and 11 ps behind it (run 10); hold repair covers the rest. The setup of these paths keeps
the port budget of 320 ps with room to spare. The sign-off configuration lists the registers as clocked apart for pin
timing.

The top's other port registers, those that take the West port's other inputs or drive pix_tready, vc_irq and
vc_status, must lie within 5% of the period of the mean clock arrival of the top's registers (the sign-off's port skew
check). In revision B the beat registers stay on the tree and count among them. Each register is judged midway between
its early and late arrival at SS. After the West registers are moved, any of them that the tree clocks more than 25 ps
ahead of the mean gets a leaf buffer in front of its clock pin, shared with the others on its clock net. The tree
stage judges this on its own estimate of the wires, so the balance is judged again on extracted wires in the routed
shift stage, where the aim is 36 ps: the flow's extraction read revision B's earliest leaf in run 15 9 ps further
ahead of the mean than sign-off's did. That stage places its buffers with every other cell held and routes their
clock nets again. In run 16 neither stage added a buffer in either revision, and sign-off's port skew of revision B
was 17.1 ps at SS against 35.7 ps.

Sign-off times the top with the partitions as their views, so its port budgets count from the top's own registers.
Flat timing of the whole block counts them from the whole block's mean, which the copies' 138,474 registers decide.
Where the copies are clocked ahead of the top's registers, the West inputs' minimum delay reaches their registers
earlier in the flat reading. The routed ECO stages therefore repair the West inputs' hold from the earlier of the two
means at FF, the whole block's estimated from the arrival at each copy's clock pin and the mean and count of the
partition's registers that its views give. In revision B's narrower spine the tree put the copies about 50 ps ahead of
the top's registers at SS (run 15), which no hold repair could take up within the West inputs' setup window. Its tree
stage therefore delays each copy's clock, one clock buffer a round, until its registers stand within 10 ps of the top's
mean at SS (13 buffers in run 16).

Scan
~~~~

Scan is full. Flops are swapped for SDFH cells after the floorplan and stitched by location after global placement. SDFH
has QN only, so the chains invert. At both levels the chains are ordered again once the clock tree stands: each chain
keeps its flops, and within each stretch of 256 flops along it the flops behind one clock gate stay together, and within
them the flops of one clock net, the latest first at each level, so that a shift hop into another branch launches no
earlier than it captures and few hops pass between the separate trees of two gates, whose derates the common-path
credit does not return. Hops between gated branches of the merge store had needed most of the top's 15,000 hold cells;
with the gate-grouped order and the SRAM clocks below, the routed top has 928 and each partition 1,255 (runs 13 and 14,
runs/hold_order_ef2313c.rst). No chain holds more than 1,600 flops. The first synthesis gave about 22,400 flops in
the partition and, after the closure's longer pipeline, 21,100 on clk_core at the top, so each partition has 16 chains
(about 1,400 flops each, with room for growth) and the top has 15 on clk_core and 1 on clk_noc. The plan's 8 chains a partition had assumed about 11,500 flops. No chain mixes clocks or ends on a synchronizer's first stage. scan_mode is a port of both levels for the test controller but selects nothing, because no flop has an asynchronous reset and no clock has a test mux. The top's scan ports carry the
partitions' chains directly.

Floorplan
---------

Both levels are synthesized and placed at the slow corner. Utilization is cell, tap and macro area over core area, at
placement before the clock tree.

The plan's first figures are below. The outline is derived from each synthesis by the same method: the partition core
is (cell area after the scan swap + taps + 10,438 um² of SRAM) / 0.62, no lower than three row buffers, rounded to 0.432
um in width and 2.16 um in height; the die width is 3 × partition width + 2 × 10 + 2 × 4 um; the die height is 2 ×
partition height + S_A + 8 um, rounded up to a multiple of 13.5 um, and S_A takes up the rounding. The figures of each run
are in the run records, because the partition grew past the first estimate (see Size).

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
     - first value
   * - macro area of a partition
     - 6 × 16.72 × 42.0 + 4 × 33.25 × 46.8
     - 10,438 um²
   * - partition core
     - (cells + macros) / 0.62
     - about 168 × 168 um
   * - plain channel between partitions
     - at most 12 um
     - 10 um
   * - die width
     - 3 × partition width + 2 × 10 + 2 × 4 edge
     - 532 um
   * - spine after the strip change
     - about 620 signals at 20 tracks per um on M4 and M6, plus rows for the top's cells
     - at least 45 um
   * - spine before, S_A
     - S_B + 0.06 H
     - 74.5 um
   * - die height H
     - 2 × partition height + S_A + 8, a multiple of 13.5 um so that 0.06 H is a whole number of 0.27 um rows
     - 418.5 um
   * - strip given away
     - 0.06 H
     - 25.11 um (93 rows)

The north row holds u_stripe0 to u_stripe2 and the south row u_stripe3 to u_stripe5, west to east. North-row partitions
are placed R0 with their pins on the south edge, and south-row partitions are the same abstract placed MX, so their pins
face north in the same x order. The spine runs west to east: the ingress at the west end beside the pixel pins, the merge
and order units over the eastern channel, and the egress with the clk_noc logic at the east end beside the record pins.
West and east pins lie in the southern part of the spine band, so they stay where they are after the strip change.

Inside a partition (R0 view, pins on the south edge), the four banks stand as a 2 × 2 group at the east edge, with their
pin edges facing a 30 um centre channel that holds the update units. The six row buffers stand in two columns of three at
the west edge, with a pin channel between the columns. The pixel and configuration pins lie on the west part of the south
edge, clock, reset and scan in the middle, and the record and status pins on the east part.

Size
----

The plan estimated 48,000 cells in each partition and 30,000 at the top, about 318,000 as placed. The first full
synthesis at two pixels a clock gave about 157,000 cells in the partition, most of them in the tracker's tables, which
the plan had not costed: an alias table and a free list of 256 entries each, an age key for every entry, and four bank
update units with their combiners and forwarding. The age key gave way to the survivor rule of design review D1, and
the tables and update units were built leaner, and the pipelining for 714 ps added some back.

The build of 7c38139 (run 8), synthesized from the frozen RTL, has 115,098 standard cells and ten SRAMs in the
partition, with 23,069 registers, and 64,722 standard cells at the top, with 21,419 registers. Placed before the clock
tree, the partition holds 120,389 cells and the top 70,550, so the block holds 792,884 cells as placed, two and a half
times the estimate. The routed layouts, with their clock trees and repairs, hold 125,983 and 87,093. The partition's
layout is that of run 7 (4601314), byte for byte. The count is what the specified function costs at this clock, and
nothing was added or left out to move it.

The tables below divide the synthesized netlists of that build by unit. Registers and clock gates carry their instance
path in the netlist, and the other cells do not, so each of those is shared equally among the units whose registers,
SRAMs or ports it drives. The totals are exact counts and the unit figures are an attribution. Clock gates and SRAM
wrappers count with the unit that holds them, and a row leaves out the instances inside it that have rows of their
own. The last column tells how a unit follows ``PIXELS_PER_CLOCK``: "yes" for the per-pixel datapath, which has one
copy for each pixel of a beat, "in part" for units whose storage is fixed by the segment table but whose ports take
two pixels, entries or commands a cycle, and "no" for the others, which work per row, per segment or per record, or
hold configuration.

.. list-table:: lsd_stripe, build of 7c38139
   :header-rows: 1

   * - instance
     - module
     - cells
     - registers
     - scales with pixels a clock
   * - u_front.u_rx
     - stripe_rx
     - 1,281
     - 340
     - no
   * - u_front.u_smooth
     - smooth3
     - 783
     - 266
     - yes
   * - u_front.u_sobel
     - sobel
     - 934
     - 339
     - yes
   * - u_front.u_orient
     - grad_orient
     - 1,048
     - 294
     - yes
   * - u_front.u_nms
     - nms
     - 1,348
     - 513
     - yes
   * - u_front.u_hysteresis
     - hysteresis
     - 638
     - 213
     - yes
   * - u_front
     - stripe_front, edge queue
     - 552
     - 148
     - in part
   * - u_track.u_tracker
     - tracker with track_pair
     - 17,238
     - 2,688
     - yes
   * - u_track.u_tracker.u_alias
     - seg_alias
     - 9,804
     - 2,066
     - in part
   * - u_track.u_tracker.u_free
     - seg_free_list
     - 11,800
     - 2,645
     - in part
   * - u_track.u_table.g_bank[0:3].u_update
     - seg_bank_update, four units
     - 33,779
     - 7,368
     - in part
   * - u_track.u_table
     - seg_table, merge slots and side ports
     - 4,240
     - 1,052
     - no
   * - u_track.u_close
     - seg_close
     - 6,285
     - 1,040
     - no
   * - u_track
     - stripe_track
     - 88
     - 1
     - no
   * - u_tx
     - frag_tx
     - 4,733
     - 1,140
     - no
   * - u_tx.u_closure
     - closure
     - 15,543
     - 2,296
     - no
   * - lsd_stripe
     - port registers and inbound queue
     - 5,004
     - 660
     - no
   * - total
     -
     - 115,098
     - 23,069
     -

.. list-table:: lsd_top, build of 7c38139
   :header-rows: 1

   * - instance
     - module
     - cells
     - registers
     - scales with pixels a clock
   * - u_ingress
     - pix_ingress
     - 5,793
     - 1,594
     - in part
   * - u_order
     - seg_order
     - 3,916
     - 1,164
     - no
   * - u_merge
     - frag_merge
     - 26,385
     - 12,346
     - no
   * - u_merge.u_closure
     - closure
     - 21,517
     - 4,330
     - no
   * - u_egress
     - seg_egress
     - 5,875
     - 1,636
     - no
   * - u_status
     - vc_status
     - 232
     - 85
     - no
   * - lsd_top
     - partition port registers and reset synchronizers
     - 1,004
     - 264
     - no
   * - total
     -
     - 64,722
     - 21,419
     -

Of the partition's cells, 21,989 are in units that scale and 55,935 in units that scale in part, 4,096 of whose
registers are the alias table and the free list. At the top only the lane stores and lane outputs of the ingress
scale, 960 of its registers.

Six partitions at two pixels a clock take at most twelve pixels a clock, counted as the columns that the stripes
receive, aprons included. On the workload case (two 40-row frames at W = 682, lines over a textured background) the
bench reaches 11.753 of them, or 11.62 frame pixels a clock (12·W/(W + 8) a beat), against the goal of 11.64. At one
pixel a clock six partitions take at most six, so the goal would need twelve partitions. The
following figures are an estimate from the tables, because no synthesis at one pixel a clock was run. A partition at
one pixel a clock would lose half of the units that scale, about 11,000 cells and 2,200 registers, and at most half of
the units that scale in part outside the two tables, about 25,900 cells and 4,100 registers more. It would still hold
at least 78,000 cells (between 68% and 90% of today's), so twelve of them would hold at least 938,000 cells and twelve
segment tables, against 690,588 cells and six tables in the six partitions at two pixels a clock. Two pixels a clock
is therefore the smaller way to meet the goal. With six partitions at one pixel a clock the top would lose about 430
registers of its lane stores and lane outputs (about 1,600 cells at the ingress's ratio of cells to registers), but
that block could not meet the throughput goal.

The outline of run 7 is below, and run 8 has the same.

.. list-table::
   :header-rows: 1

   * - figure, run at 4601314
     - lsd_stripe
     - lsd_top
   * - core or die
     - 213.840 × 216.000 um core
     - 669.520 × 526.500 um die (0.3525 mm²)
   * - utilization at placement
     - 62.8% (61.7% at the floorplan)
     - 82.5%, partitions included
   * - spine before and after the strip change
     -
     - 86.50 um and 54.91 um
   * - strip given away
     -
     - 31.59 um (117 rows)

Pins and abstracts
~~~~~~~~~~~~~~~~~~

Partition pins keep 0.3 um off the M5 supply straps. The partition's abstract covers its area with an obstruction on
every occupied layer but opens a corridor from the edge into each signal pin, 72 nm wider than the pin on either side
(the spacing to wide metal), so that the top's router enters each pin on its own layer. At the top only the registers
that drive vc_irq and vc_status are fixed beside their north pins during global placement; fixing the stream and pixel
port registers as well pulled the reset distribution and the lane enables across the die. Timing after routing, the
hold repair after routing and the partition's timing views use the extracted wires, read back as SPEF at each corner.

Power
-----

Partition grid: M1 rails with M2 followpins, M5 and M6 straps, and block pins on M6. Top grid: M7 straps over the
partitions landing on their M6 pins, and an M8 and M9 mesh. The static IR limit of 2.5% per rail is shared between the
levels because their drops add: 1.0% in the partition, fed at its M6 pins, and 1.5% at the top, fed at bump sites on M9.
IR analysis uses 1.6 mW per fakeram_256x64 and 3.0 mW per fakeram7_64x256. SLVT cells are at most 25% of the cells at each
level, with LVT and RVT for the rest.

Strip change
------------

After sign-off, revision B gives the north 0.06 H of the outline to the accelerator tile to the north. The partitions'
netlists, layouts and pins and the top's RTL are frozen. The north-row partitions move down by 0.06 H whole, the south row
stays, and the spine loses 0.06 H. The top is re-placed and re-routed from its revision A netlist by an ECO script with its
own sign-off configuration. West, east and south pins keep their exact positions, and north pins keep their order and x
positions on the new edge.

The ECO starts from revision A's routed top. It takes out the fillers, taps, wires, grid, clock-tree buffers and hold
buffers, moves the north row and the north pins down, and keeps every other cell of the top at revision A's place: cells
north of the spine move down with the north row, cells in the spine move in proportion to its new height, and all are
legalized again. The clock tree, repair, routing and the routed ECO stages then run as in revision A, except that the scan
chains keep revision A's order and repair only sizes and buffers, so that revision B's logic is revision A's. Its West
port registers stay on the tree, because in the narrower spine the tree nets early enough for them lie far from the
West edge, and clusters fed from them came out over 100 ps ahead of the mean at SS.
