Both levels at commit 6942a1b, repair at the layout tool's default price
=======================================================================

Both levels were built by ``make all`` from a clean checkout of commit 6942a1b on six threads, the RTL with the
tracker's two-cycle alias lookup and the free list's precomputed steps. The partition was routed to GDS and views,
and the top was stopped after its global route, once the partition's figures had decided the next change of the flow.

The partition met its placement target of about -36 ps, but slack after the route was spread over many units rather
than one path: the closure's moment products, the tracker's cast and left entry, and a bank update's write data,
each between -16 and -20 ps.

::

    u_tx.u_closure.g_scatter[1].moment_part_1[0][21]$_DFF_P_/D   -19.99 (VIOLATED)
    u_track.u_tracker.cast[20]$_DFF_P_/D                            -18.93 (VIOLATED)
    u_track.u_tracker.left_entry[4]$_DFFE_PP_/D                     -18.44 (VIOLATED)
    u_track.u_table.g_bank[1].u_update.write_data[185]$_DFF_P_/D    -17.09 (VIOLATED)

The repair log of each stage gave the reason: it stopped because further steps cost more area than they gained, with
14,400 um² of the core free, while the flow also kept every cell at the threshold that synthesis had chosen, leaving
SLVT at 3.0% of the cells against a limit of 25%. The next run raises the repair's price of period in area, lets
repair change a cell's threshold, and adds a routed ECO stage that repairs on extracted wires.

.. list-table::
   :header-rows: 1

   * - level and stage
     - cells
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
   * - lsd_stripe, placement
     - 124,272
     - -27.1
     - -0.77
     - not timed
   * - lsd_stripe, routed (extracted wires)
     - 131,525
     - -20.0
     - -2.17
     - +7.9
   * - lsd_top, placement
     - 72,116
     - -28.4
     - -0.34
     - not timed
   * - lsd_top, clock tree
     - 80,353
     - -65.5
     - -5.48
     - +2.7
   * - lsd_top, global route
     - 87,857
     - +2.4
     - 0
     - +4.0

The partition's route left no router marker. Its utilization was 63.9% at placement, with SLVT at 3.0% of the cells.
The top was not routed in this run, so its detailed route, GDS and revision B were not judged.
