Clock tree and routing at commit e04b5b4
========================================

Both levels were built by ``make all`` from a clean export of commit e04b5b4: the partition from synthesis to its
routed database, GDS and views, and the top on the routed partition's views to its detailed route's checkpoint. It
decided the clock-tree method, the post-route hold round and the two floorplan changes (bank rows apart, pins off the
M5 straps), and it showed that the top's detailed route does not close yet.

Method
------

The clock tree is built of BUFx12f (LVT) with clock wires estimated on M5. The SRAM clock pins come off before the
tree; after it, each SRAM gets a buffer of its own beside its clock pin, fed from the net above the nearest leaf of its
own clock gate's tree. Every clock gate then drives a buffer of the tree (none was left driving registers at the
partition). The constraints are read again with ``clock_tree_built`` set, and setup and hold are repaired at the slow
and fast corners, hold with a margin of 6 ps in the partition and 2 ps at the top. Global route repairs again on its
own parasitics; detailed route runs once, then one hold round on extracted wires, with the changed nets routed again.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lsd_stripe
     - lsd_top
   * - registers on clk_core (clk_noc)
     - 22,363
     - 21,148 (294)
   * - tree's own latency at SS, as built
     - 287.4 to 304.8 ps (17.3 ps)
     - 282.5 to 492.3 ps with the partitions' pins, whose own latency the views give; clk_noc 201.1 to 206.1 ps
   * - insertion delay at SS, late, after the tree (mean)
     - 307.3 ps
     - 500.6 ps, clk_noc 215.2 ps
   * - register skew at SS, late, after the tree
     - 23.5 ps
     - 43.1 ps, clk_noc 5.3 ps
   * - WNS, TNS after the tree
     - -107.8 ps, -159.8 ns
     - -117.6 ps, -6.5 ns
   * - hold after the tree
     - +1.0 ps (3,168 hold buffers)
     - +1.6 ps (2,828 hold buffers)
   * - global-route overflow
     - 0 (6,731 tracks at the first routes)
     - 0 (4,175 tracks at the first routes)
   * - WNS, TNS at global route
     - -118.4 ps, -205.2 ns
     - -53.4 ps, -1.9 ns
   * - hold at global route
     - +1.9 ps (4,335 hold buffers)
     - +4.8 ps (7,011 hold buffers)
   * - detailed-route markers
     - 0
     - 6,419 at the checkpoint after six iterations
   * - WNS, TNS after routing, extracted
     - -68.2 ps, -9.8 ns
     - not extracted
   * - hold after routing, extracted
     - -18.1 ps, -0.80 ns
     - not extracted
   * - insertion delay and skew after routing, extracted
     - 204.8 ps mean, 21.9 ps skew
     - not extracted
   * - cell area, utilization
     - 19,251 um², 65.4%
     - 14,023 um², 84.1% with the partitions

Notes
-----

The partition's setup misses are in the logic, not in the tree: the worst paths run into the closure unit and the
bank update units' products::

    u_track.u_table.g_bank[3].u_update.xx_part[1][12]$_DFFE_PP_/D   -68.15 (VIOLATED)
    u_tx.u_closure.determinant_7[31]$_DFF_P_/D                      -61.30 (VIOLATED)

Estimates read the partition 50 ps and 195 ns worse than extraction (-118.4 ps at global route, -68.2 ps routed), and
the clock latency 100 ps longer (307 against 205 ps), so the M5 wire estimate of the tree is pessimistic.

Hold after routing misses at the segment-table banks' inputs by up to 18 ps at the fast corner: the hold round after
the first detailed route had met them, but the second route gave the SRAM clock buffers longer wires (25 fF on the
bank 3 buffer), so each bank is clocked about 21 ps after the registers that write it::

    u_track.u_table.u_bank3.u_ram/wd_in[159] (fakeram7_64x256)  167.54  149.44  -18.10 (VIOLATED)

The first route of the partition left 24 markers where south pins met the via stacks of the M5 supply straps at the
edge rail, and 2 at the abutting corners of the bank rows; pins now keep 0.3 um off each strap pair and the bank rows
stand 2.16 um apart, and the route closes with none.

At the top, the tree builder took the partitions' clock latency from their views (about 200 ps at SS): with that
latency added, the registers inside the partitions lie within the range of the top's own registers (418 to 531 ps at
SS, early and late derates included), so the partitions' pins are clocked about 200 ps ahead of the top's registers, as
intended. The top's insertion delay of about 500 ps comes from a trunk across the 668 um die; 45 clock gates of the
merge store and the ports drove registers straight after the tree and got a leaf buffer each. At global route the
top misses setup in the egress flush logic and the merge store's free-piece logic::

    u_egress.flush_request$_DFFE_PP_/D     -53.44 (VIOLATED)
    u_merge.piece_two_free$_DFF_P_/D       -44.46 (VIOLATED)

The top's detailed route does not close. An earlier run of the same flow went from 11,360 markers to 3,400 in five
iterations and then slowed; nearly all lie along the partitions' edges: metal spacing on M6 (about 2,100) and M5
(about 700), where the partitions' M6 supply pins reach their edges next to the top's wires in the channels and the
spine, and cut spacing on V6 (about 550) beside the M6 to M7 via arrays that land the top's straps on those pins. The
flow now stops the top after six iterations at a checkpoint (``6_2_detail_route``) and does not extract, fill or
stream it. A routing keep-out on M5 and M6 round each partition, or partition straps that stop short of its edge, is
the next thing to try, judged first on a detailed route of the top alone.

On six threads the partition took about seven minutes from synthesis to its GDS and views (the clock tree about 80 s,
global route 35 s, detailed route with its hold round about 2 minutes, the GDS merge about 2 minutes), and the top
about six minutes from synthesis to its checkpoint, with revision B and the pictures. ``runs/lsd_stripe_routed.png``
shows the routed partition, ``runs/lsd_top_routed.png`` the top at its checkpoint.
