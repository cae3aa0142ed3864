Integration notes
=================

``lsd_top`` is delivered as a hardened block with its GDS, LEF, Liberty for the SS, TT and FF corners, netlist, SPEF and
SDC. Its ports and their behaviour are in the Alonissos-LSD interface specification; this page gives what chip
integration needs beyond them.

Clocks and resets
-----------------

clk_core (714 ps) and clk_noc (1,000 ps) are independent and may come from unrelated sources. The port budgets count from
the mean clock arrival at the port registers, so the chip's clock tree must be balanced to the block's insertion delay,
which the run records give for each level and corner. rst_core_n and rst_noc_n are asynchronous, active low, and must be held for at least 4 cycles of
their own clock; either may be applied alone while the other domain runs.

Ports
-----

Every data port is registered inside the block beside its pin. The outside budgets are the specification's: 320 ps on
the West pixel port, 500 ps on the East record port (clk_noc) and 360 ps on the North port, counted from the mean clock
arrival at the port registers, with a BUFx4 driver and 10 fF of load assumed. seg_tdata bits 127:81 are always 0 and may
be left unconnected at the router.

Scan
----

There are 112 scan chains, each at most 1,600 flops, all shifting on the rising edge at 100 MHz with scan_mode and
scan_en at 1. Chains 0 to 95 belong to the partitions (16 each, partition s on chains 16s to 16s + 15), chains 96 to 110
to the top's clk_core logic and chain 111 to its clk_noc logic. The scan flops have an inverting output, so data shifted
through a chain of an odd number of flops comes out inverted. Clock gates are transparent while scan_en is 1.
clk_core and clk_noc must be driven in phase from one timing generator in shift, and scan_en must be valid 3 ns after
their common edge, because the shift constraints time scan_en and the paths between the clocks on that edge.

Floorplan and pins
------------------

The block is a rectangle with two rows of three partitions and a west-to-east spine between them. Pixel pins lie on the
west edge and record pins on the east edge, both inside the part of the spine that the strip change keeps. North pins
sit above the two north-row channels, and clock, reset and scan pins below the two south-row channels. Signals use M1 to
M7; M8 and M9 carry power and ground and must be reached at the bump sites of the top grid.

Power
-----

The block has one supply and one ground. The static IR-drop limit of 2.5% per rail is shared as 1.0% inside each
partition and 1.5% in the top grid, so the chip's own grid must not add to the block's share. The SRAMs are modeled at
1.6 mW per 256 x 64 macro and 3.0 mW per 64 x 256 macro for IR analysis.

On the sustained workload the block draws about 642 mW at the typical corner, of which 103.6 mW in each partition. Fed
along its M9 pins every 10.8 um, the top grid drops 0.80% on VDD and 0.76% on VSS. Sparser bumps raise these figures, so
the chip's bump map must be checked against the top's 1.5%.

Strip change
------------

Revision B gives the north 6% of the block's height to the tile to the north. The partitions are moved whole and the top
is placed and routed again; west, east and south pins keep their positions and the north pins keep their order and x
positions on the new north edge. A pin-position comparison between the revisions is part of the hand-off.
