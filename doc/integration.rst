Integration notes
=================

``lsd_top`` is delivered as a hardened block in two revisions. Revision A is the block as built at the RTL freeze, and
revision B gives the north 6% of its height to the tile to the north (Revisions). Its ports and their behaviour are in
the Alonissos-LSD interface specification, and this page gives what chip integration needs beyond them. Layout figures are
from run 8, the build of commit 7c38139, and sign-off figures from the record "Whole sign-off runs on the build of
commit 7c38139", unless a figure names another run.

Pins
----

Every data port is registered inside the block beside its pin. The budgets outside the block are the interface
specification's, counted from the mean clock arrival at the port registers, with a BUFx4 driver and 10 fF of load
assumed. The minimum delay outside is 0 on every port. Positions are pin centres in revision A's routed top, in um from
the lower left corner of the block.

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - layer
     - pin centres
     - clock
     - budget outside, func
   * - West
     - pix_tdata[159:0], pix_tuser[1:0], pix_tlast, pix_tvalid (in), pix_tready (out)
     - M4
     - x 0.042, y 250.188 to 264.492
     - clk_core
     - 320 ps
   * - East
     - seg_tdata[127:0], seg_tlast, seg_tvalid (out), seg_tready (in)
     - M4
     - x 669.478, y 242.268 to 264.492
     - clk_noc
     - 500 ps
   * - North
     - vc_irq[1:0], vc_status[31:0] (out)
     - M5
     - y 526.458, x 224.940 to 446.604
     - clk_core
     - 360 ps
   * - South
     - clk_core, clk_noc, rst_core_n, rst_noc_n, scan_en, scan_mode, scan_in[111:0], scan_out[111:0]
     - M5
     - y 0.042, x 218.364 to 451.068
     - chains 0 to 110 on clk_core, chain 111 on clk_noc
     - 714 ps on the resets, none on the scan ports, which func does not time

In shift every port has 3,000 ps of the 10 ns period outside. seg_tdata bits 127:81 are always 0 and may be left
unconnected at the router. The supply pins are the M9 straps (Power).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period in func
     - period in shift
     - uncertainty, setup and hold
   * - clk_core
     - 714 ps at SS, 0.63 V, 100 C
     - 10 ns
     - 20 ps, 8 ps
   * - clk_noc
     - 1,000 ps, asynchronous to clk_core
     - 10 ns, in phase with clk_core
     - 30 ps, 8 ps

In func the two clocks are independent and may come from unrelated sources. The only paths between them are the output
FIFO's Gray pointers and its flush request and acknowledge, each through a two-stage synchronizer and bounded to 714 ps.

The chip's clock tree must be balanced to the block's insertion delay. The Liberty views give it as the minimum and
maximum clock tree path from each clock pin, which span early and late timing over the level's registers. The figures
below are for a rising edge with an ideal transition at the pin, read from the views that ``make handoff`` wrote from
the build of commit 0eca8b9 (run 16), one corner a session: the delivered layout of both revisions, and the partition,
whose layout is run 13's byte for byte.

.. list-table::
   :header-rows: 1

   * - corner
     - lsd_top, clk_core
     - lsd_top, clk_noc
     - revision B, clk_core
     - revision B, clk_noc
     - lsd_stripe, clk_core
   * - SS
     - 433.8 to 620.0 ps
     - 197.4 to 214.2 ps
     - 495.3 to 607.2 ps
     - 187.9 to 204.0 ps
     - 223.7 to 300.4 ps
   * - TT
     - 337.6 to 476.7 ps
     - 152.2 to 167.7 ps
     - 377.0 to 463.7 ps
     - 144.7 to 157.2 ps
     - 166.7 to 226.3 ps
   * - FF
     - 283.1 to 396.7 ps
     - 126.7 to 141.6 ps
     - 311.4 to 385.5 ps
     - 120.4 to 132.3 ps
     - 135.2 to 186.6 ps

The partition's SRAMs are clocked two buffer levels above their nearest register leaf (Alonissos-LSD plan, SRAM
clocks), which widens its span. In run 16, flat timing of revision A (``scripts/clock_tree``) put clk_core's registers
at 483.0 to 661.7 ps at SS, late, with a mean of 635.5 ps at the top's own registers and 612.1 to 622.7 ps in the
partition copies, and clk_noc's at 242.2 to 246.0 ps. Flat timing counts the port budgets from the whole block's mean,
which the copies decide, and the top's repair meets the West inputs' hold from that mean as well as from the top's own
(Alonissos-LSD plan, Clock tree of the top).

Resets
------

rst_core_n and rst_noc_n are asynchronous and active low, and each must be held for at least 4 cycles of its own clock.
Either may be applied alone while the other domain runs. Both edges of each reset pass two synchronizer stages and a
distribution register in its own domain, and no flop has an asynchronous reset, so each clock must run while its reset is
low. The wire from each reset pin to its first stage is bounded to 714 ps, and its hold check is dropped.

Scan
----

There are 112 scan chains, each at most 1,600 flops, all shifting on the rising edge at 100 MHz with scan_mode and
scan_en at 1. Chains 0 to 95 belong to the partitions (16 each, partition s on chains 16s to 16s + 15), chains 96 to 110
to the top's clk_core logic and chain 111 to its clk_noc logic. The scan flops have an inverting output, so data shifted
through a chain of an odd number of flops comes out inverted. Clock gates are transparent while scan_en is 1.

In shift, clk_core and clk_noc must be driven in phase from one timing generator, and scan_mode held at 1 for the whole
of shift and capture. scan_en must be valid 3 ns after the common edge of the two clocks, and must not change before the
mean clock arrival of clk_core's registers, because the shift constraints give its setup against both clocks and its hold
against clk_core. The Liberty views describe func only, so shift timing at the chip level uses the netlist, the SPEF
and the shift SDC.

Floorplan
---------

The block is a rectangle with two rows of three partitions and a west-to-east spine between them. The north row holds
u_stripe0 to u_stripe2 and the south row u_stripe3 to u_stripe5, the latter mirrored so that all partition pins face the
spine. Pixel pins lie on the west edge and record pins on the east edge, both inside the part of the spine that the strip
change keeps. North pins sit above the two north-row channels, and clock, reset and scan pins below the two south-row
channels. Signals use M1 to M7, and M8 and M9 carry power and ground.

Power
-----

The block has one supply (VDD) and one ground (VSS), at 0.63 V at SS, 0.70 V at TT and 0.77 V at FF.

.. list-table::
   :header-rows: 1

   * - layer
     - top grid
     - partition grid
   * - M1, M2
     - rails and followpins
     - rails and followpins
   * - M5
     - 0.12 um straps at a 5.4 um pitch
     - 0.12 um straps at a 5.4 um pitch
   * - M6
     - 0.288 um straps at a 5.4 um pitch
     - 0.288 um straps at a 5.4 um pitch, which are the partition's supply pins
   * - M7
     - 0.544 um straps at a 10.8 um pitch, landing on the partitions' M6 pins
     -
   * - M8
     - 1.6 um straps at a 10.8 um pitch
     -
   * - M9
     - 1.6 um straps at a 10.8 um pitch, which are the block's supply pins
     -

The M9 straps run the full height of the block. Each net has 62 of them, in pairs of VSS and VDD 1.6 um apart. The
static IR-drop limit of 2.5% a rail is shared as 1.0% inside each partition, fed at its M6 pins, and 1.5% in the top grid,
fed at bump sites on M9, so the chip's own grid must not add to the block's share. The drops below were computed with
the top grid fed along the whole of each M9 strap, as sign-off feeds it. Sparser bumps raise them, so the chip's bump map must be checked
against the top's 1.5%.

The SRAMs have a typical Liberty view only. Their power comes from that view and from the figures of 1.6 mW per 256 x 64
macro and 3.0 mW per 64 x 256 macro in the Alonissos-LSD plan (Power), so every figure in the next table that includes
them is an estimate.

.. list-table::
   :header-rows: 1

   * - figure, sustained workload at TT
     - value
     - source
   * - partition power
     - 104.2 mW, of which the SRAMs 57.5 mW (estimate)
     - sign-off, run 16
   * - block power
     - 639.8 mW (estimate)
     - sign-off of the top, run 16, each partition copy drawing the partition's sign-off power
   * - IR drop inside a partition
     - 5.76 mV (0.82%) on VDD and 6.02 mV (0.86%) on VSS against 1.0% (estimate)
     - sign-off, run 16
   * - IR drop in the top grid
     - 8.84 mV (1.26%) on VDD and 8.06 mV (1.15%) on VSS against 1.5% (estimate)
     - sign-off of the top, run 16
   * - idle power of the standard cells
     - 25.99 mW against 306.93 mW on the workload (8.5%)
     - the idle power check, run 16

The idle figure counts the standard cells alone, so it does not rest on the SRAM models. Timing paths into and out of the
SRAMs use the same typical view, derated by 0.90 and 1.10 at every corner, so their slack at SS and FF is an estimate
too. Every data port of both levels is registered, so no port's timing passes through an SRAM.

Views
-----

Each level's views are written from its routed database into one folder, ``lsd_stripe`` for the partition, ``lsd_top``
for revision A of the top and ``lsd_top_revb`` for revision B.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - corners and modes
   * - <design>.gds
     - layout, the top's with the layout of each partition copy
     -
   * - <design>.lef
     - abstract with pins and an obstruction over every layer in use, less a corridor from the edge into each signal pin
     -
   * - <design>_SS.lib, _TT.lib, _FF.lib
     - the level as one cell, with port checks, clock-to-output arcs and clock tree paths
     - SS, TT and FF, func
   * - <design>.v
     - gate-level netlist
     -
   * - <design>_SS.spef, _TT.spef, _FF.spef
     - parasitics of the level's own nets
     - SS, TT and FF
   * - <design>.func.sdc, <design>.shift.sdc
     - constraints
     - func and shift
   * - sha256.txt
     - checksums of the files above
     -

Each Liberty view is written in a layout session of its own, with only its corner's libraries loaded, because with
several corners loaded a fast view takes the slow corner's clock-to-output and hides hold misses at the level above. The
views are written from the func constraints without their driving cells, which the model would otherwise count into
every arc. The model leaves out exceptions given with ``-through`` or ``-to``, so the top's scan_out ports keep
clock-to-output arcs that the func constraints declare false. The scan_in, scan_en and scan_mode ports have no arcs in func.

The kit has one extraction deck, so the three SPEF files of a level hold the same parasitics, to the rounding of their
last digit. The top's netlist and SPEF cover the top's own cells and nets and instantiate ``lsd_stripe`` six times.
Flat timing of the block reads the partition's netlist and SPEF for each copy.

The SDC of each mode is the mode's constraints written out whole. Where the project's constraints place each port
budget at the mean clock arrival, the written SDC names the register of each clock whose arrival at SS on extracted
wires lies nearest that mean, and the budgets count from its arrival at every corner.

The views of every level were written by ``make handoff`` from the build of commit 0eca8b9 (run 16). The partition's
LEF, Liberty, netlist and SPEF there are those of run 13's layout, which did not change.

Revisions
---------

Revision B gives the north 6% of the block's height to the tile to the north. The partitions are moved whole and the
top is placed and routed again from revision A's routed netlist: its cells keep revision A's places, moved down with the
north row or in proportion to the narrower spine, its scan chains keep revision A's order, and repair only sizes and
buffers, so its logic is revision A's (the sign-off check of frozen logic compares the two routed netlists).

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - block
     - 669.520 x 526.500 um, 0.3525 mm²
     - 669.520 x 494.910 um, 0.3314 mm²
   * - spine between the partition rows
     - 86.50 um
     - 54.91 um
   * - north-row partitions, lower edge
     - y 306.500 um
     - y 274.910 um, 31.59 um lower
   * - south-row partitions, lower edge
     - y 4.000 um
     - unchanged
   * - west, east and south pins
     - as in Pins
     - unchanged
   * - north pins
     - centres at y 526.458 um
     - centres at y 494.868 um, same x positions and order
   * - M9 supply straps
     - 62 for each net, full height
     - 62 for each net, full height of the new outline
   * - state at run 16
     - routed, GDS and a whole sign-off run with --record: SIGNOFF OPEN, every check passed but mutants, open on the
       tool row that a release does not take
     - routed as an ECO on revision A and GDS; whole sign-off run with --record: SIGNOFF OPEN, mutants alone open
   * - top's cells, hold cells
     - 73,374, 670
     - 74,866, 2,189
   * - West port registers
     - skid and head beat registers ahead of the tree
     - on the tree, with the partition copies' clocks delayed to the top's mean
   * - flow setup and hold
     - +15.9 ps at SS, +4.1 ps
     - +10.6 ps at SS, +4.2 ps

In revision B's routed database of run 16, every west, east and south pin has revision A's position and shape, and
every north pin keeps its x position, layer and shape 31.59 um lower (``make compare-pins``, 560 signal pins). Revision
B's timing, power and IR drop are its own and must not be taken from revision A: in its whole sign-off run of run 16,
setup was +9.4 ps at SS and hold +2.8 ps at FF, the drop in the top grid 1.26% on VDD and 1.14% on VSS, and the block drew
640.0 mW, against revision A's +21.1 ps, +3.4 ps, 1.26% and 1.15%, and 639.8 mW.
