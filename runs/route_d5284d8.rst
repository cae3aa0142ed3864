Both levels routed at commit d5284d8
====================================

Both levels were built by ``make all`` from a clean export of commit d5284d8, on six threads: the partition from
synthesis to its routed database, GDS and views, and the top on those views to its routed database and GDS, with
revision B and the pictures. It decided three changes of the flow: the partition's abstract opens a corridor into
each signal pin, extraction reaches the timer through SPEF, and the top's status output registers stand beside
their pins.

Top detailed route
------------------

The 6,419 markers of the previous run lay along the partitions' pin edges, not along the channels: shorts and
spacing on M5 and M6 with the partition's obstruction, and V6 cut spacing between signal nets, all at the M5 pins.
The abstract, written with every occupied layer blocked over the die, covered each M5 pin with its obstruction and
reached 23 nm past the edge, so no pin had a legal way in, and the router climbed from each pin to M6 and M7 inside
the obstruction. With a corridor cut from the edge to each pin, 24 nm either side of the pin left 60 pins per
partition still entered from M6 (750 markers after six iterations): the cover counts as wide metal, which keeps
72 nm from a wire. With corridors of that width either side and 96 nm deeper than the pin, the same global route
of the previous run closed in six iterations, and this run's top routes with no marker in 25 s. Wires stop inside
the pins; the partition's M5 supply straps keep 0.3 um away from every pin, so no corridor reaches one.

Extraction and hold after the route
-----------------------------------

The layout tool hands an extraction to the timer only through SPEF, so the hold round after the route, the final
figures and the partition's timing views of the previous run were timed on pin loads alone: its -68.2 ps and
-18.1 ps at the banks had no wire in them. On the same routed partition with its wires, setup was -107.2 ps and hold
+3.7 ps, the banks +40.9 ps. The flow now writes the extraction as SPEF and reads it at each corner, checks hold
after the route, and repairs and routes again for up to three rounds until hold is met; here the first route met it.

Status outputs
--------------

The register of each vc_irq and vc_status output is fixed beside its north pin during global placement, with the
inverter between, and legalized with the rest. On the same netlist, placement alone:

.. list-table::
   :header-rows: 1

   * - registers fixed at their pins
     - WNS (ps)
     - TNS (ns)
     - worst vc output slack (ps)
   * - none
     - -58.1
     - -1.47
     - -58.1
   * - status outputs
     - -42.0
     - -1.02
     - +190.7
   * - status, stream and pixel-ready outputs
     - -250.7
     - -11.85
     - met
   * - those and the pixel inputs' registers (netlist of e04b5b4)
     - -144.7
     - -13.75
     - +216.4

The stream outputs' registers, fixed too, pulled the reset distribution across the die (-250.7 ps into
``stripe_cfg_valid``), and the pixel inputs' registers their enables; the stream outputs met with 120 ps to spare
without it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lsd_stripe
     - lsd_top
   * - cells and registers at placement
     - 117,893, 22,781 registers
     - 70,771, 21,148 on clk_core and 294 on clk_noc
   * - WNS, TNS at placement
     - -86.2 ps, -19.0 ns
     - -42.0 ps, -1.02 ns
   * - WNS, TNS and hold after the tree
     - -88.3 ps, -49.2 ns, +1.3 ps
     - -69.7 ps, -6.35 ns, +2.6 ps
   * - global-route overflow
     - 1 track
     - 1 track
   * - WNS, TNS and hold at global route
     - -86.7 ps, -52.7 ns, +5.0 ps
     - +2.3 ps, 0, +2.4 ps
   * - detailed-route markers
     - 0
     - 0
   * - WNS, TNS after routing, extracted
     - -75.6 ps, -50.8 ns
     - -7.0 ps, -43.5 ps
   * - hold after routing, extracted, slow and fast corners
     - +6.0 ps; SRAM inputs +15.4 ps
     - +4.2 ps
   * - clock latency (late, mean) and skew after routing
     - 290.1 ps, 39.4 ps
     - 549.1 ps, 48.8 ps; clk_noc 202.7 ps, 3.5 ps
   * - hold buffers
     - 4,513
     - 25,731
   * - cell area, utilization
     - 19,038 um², 64.9%
     - 15,855 um², 84.7% with the partitions

Notes
-----

The partition misses setup in its logic, in the tracker's labels and the closure's products::

    u_track.u_tracker.a2_label[0][1]$_DFFE_PP_/D   -75.56 (VIOLATED)

The top misses by 7 ps in the merge store (``u_merge.write_word``). Its hold repair at global route added 14,001
buffers for 1,386 endpoints of the merge store (scan inputs and operands, up to -19.5 ps) once setup repair had
closed; that is 1.5 points of utilization, and the route still closed. Revision B's placement overflows global
route by one track. ``runs/lsd_stripe_routed.png`` and ``runs/lsd_top_routed.png`` show both routed levels.
