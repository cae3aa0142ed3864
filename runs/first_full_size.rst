First full-size partition
=========================

The first synthesis and placement of lsd_stripe with every unit present, on the RTL of the tracker's first
integration. It decided the partition's outline method and showed that the plan's size and scan figures do not hold.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - run
   * - synthesized cells
     - 48,000
     - 158,146
   * - registers
     - about 11,500
     - 34,426
   * - cell area after scan
     - 7,000 um²
     - 25,845 um²
   * - core at 62%
     - 168 × 168 um
     - 241.92 × 244.08 um
   * - WNS at placement
     - 0
     - -604.6 ps

The worst paths ran from the tracker's pair-loop registers to its touched vector::

    u_track.u_tracker.touched[51]$_SDFFE_PP0P_/D (SDFHx2_ASAP7_75t_R)  653.97 1258.57 -604.60 (VIOLATED)
    Startpoint: u_track.u_tracker.post0[7]$_DFFE_PP_

Placement itself was sound: 64.0% utilization, no cell in a macro halo, every pin on its planned span. The
stitch had to put 4,303 flops on each of the 8 chains. The flow was changed to go on past a stitch with long chains
and to leave the verdict to the floorplan check, so that placement figures keep coming while the scan port count is
settled. The tracker was then restructured by its owner.
