Runs
====

Each row is one run of the flow at full size, from synthesis at the slow corner to detailed placement and global
route. Slack is setup at the slow corner with ideal clocks and placement parasitics, before the clock tree, so hold is
not judged yet. Overflow is the global router's final count of tracks short after its extra rounds. No run has been
detailed-routed, so there is no DRC count. Area is cell area without taps and macros, in um².

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area
     - record
   * - 1
     - lsd_stripe
     - detailed placement
     - -604.6
     - -2,326.9
     - not timed
     - not routed
     - not routed
     - 27,146
     - ``first_full_size.rst``
   * - 2
     - lsd_stripe
     - global route
     - -76.2
     - -44.9
     - not timed
     - 0
     - not routed
     - 21,779
     - ``placement_01b3f5c.rst``
   * - 2
     - lsd_top
     - global route
     - -131.4
     - -22.4
     - not timed
     - 0
     - not routed
     - 8,884
     - ``placement_01b3f5c.rst``
   * - 2
     - lsd_top, revision B
     - global route
     - not reported
     - not reported
     - not timed
     - 0
     - not routed
     - not reported
     - ``placement_01b3f5c.rst``
