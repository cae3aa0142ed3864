Placement of both levels at commit 01b3f5c
==========================================

Both levels were built by ``make all`` from a clean export of commit 01b3f5c, and both placed DEFs were checked with
``scripts/check_floorplan`` and ``signoff run --early``.

Outline
-------

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
     - value
   * - partition cell area after scan
     - synthesized cells, each flop at its SDFH size
     - 20,472 um²
   * - partition core
     - (cells + taps + 10,438 um² of SRAM) / 0.62, no lower than three row buffers
     - 224.208 × 224.640 um
   * - die width
     - 3 × 224.208 + 2 × 10 + 2 × 4
     - 700.624 um
   * - die height
     - 2 × 224.640 + 74.5 + 8 = 532.78, rounded up to a multiple of 13.5
     - 540.0 um
   * - spine in revision A
     - 540.0 - 2 × 224.640 - 8
     - 82.72 um
   * - strip given away
     - 0.06 × 540.0
     - 32.40 um (120 rows)
   * - spine in revision B
     - 82.72 - 32.40
     - 50.32 um

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lsd_stripe
     - lsd_top
   * - synthesized cells
     - 132,692
     - 53,957
   * - registers
     - 25,654
     - 10,490
   * - placed cells
     - 144,283
     - 58,947
   * - utilization
     - 64.3%
     - partitions and spine
   * - SLVT share
     - 3.0%
     - 4.3%
   * - WNS, TNS at placement
     - -76.2 ps, -44.9 ns
     - -131.4 ps, -22.4 ns
   * - global-route overflow
     - 0 (12,919 at first routes)
     - 0 (18,441 at first routes)

In revision B the top placed again from its revision A netlist and routed globally with no overflow (85,901 tracks
short at the first routes, tightest gcell at 133%, 0.5% of the die above 100%), so the spine of 50.32 um holds.

The partition's worst paths are the bank update units' read-modify-write and the tracker's label registers::

    u_track.u_table.g_bank[0].u_update.read_entry[81]$_DFFE_PP_/D   -76.21 (VIOLATED)
    u_track.u_tracker.a2_label[1][5]$_DFFE_PP_/D                    -70.13 (VIOLATED)
    u_front.u_smooth.out_smooth[6]$_DFF_P_/D                        -68.68 (VIOLATED)

The top's are the north status port and the ingress lane counters::

    vc_status[1] (output)                      -119.24 (VIOLATED)
    u_ingress.lane_count[10]$_DFF_P_/D         -103.81 (VIOLATED)

Checks
------

``scripts/check_floorplan`` passed every item at the top, chains included (ten clk_core chains of about 1,033 flops
and one clk_noc chain of 163). At the partition it failed one item: 25,654 flops need 17 chains of at most 1,600, and
the partition has 8 scan ports a direction, so each chain holds about 3,207. That miss is listed in
``signoff/pending``. ``signoff run --early`` passed lock, placement taps, sdc, constrained and exceptions in func and shift on the
partition placed from the RTL one commit earlier (144,233 cells). On this commit's top it failed sdc once, because the
merge store's SRAM, new at the top, had only the 5% derate::

    fail derate/func: u_merge.u_store.u_ram: derated 5%, with a typical view only (at least 10% each way)

The top's constraints now give that SRAM the 10% derate, and the same early run passes placement taps, sdc,
constrained and exceptions (lock was not judged, since the export had no locked copy beside it). The partition's bench
passed all four runs through the top (11.754 pixels a clock, 2.044% stalls). Clock tree, routing and hold were not run.
