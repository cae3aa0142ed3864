Idle power of the top's own cells on the build of 7c38139
==========================================================

The idle power check (``make power-activity idle-power``) passes on the build of run 8, with 10.4% for the block
(31.98 of 306.21 mW) against the limit of 15%. The six partitions together read 6.8% (19.47 of 286.20 mW), while the
top's own cells draw 12.51 of 20.01 mW when idle, 62.5% of their workload power. The check was run again on the routed
layouts of 7c38139 (the top's last stages were rebuilt there for its shift constraints) and printed the same figures:

::

    INFO lsd_top own cells: idle 12.51 mW (clock tree 45.3%, registers 53.4%, logic 0.2%, leakage 1.1%), 62.5% of workload 20.01 mW
    PASS lsd_stripe: idle 19.47 mW (clock tree 39.2%, registers 51.6%, logic 0.1%, leakage 9.1%) is 6.8% of workload 286.20 mW (...)
    PASS lsd_top: idle 31.98 mW (clock tree 41.6%, registers 52.3%, logic 0.2%, leakage 6.0%) is 10.4% of workload 306.21 mW (...)

To see where the top's power goes, its report was repeated cell by cell in the layout tool, on the routed top with its
extracted wires at the typical corner and with the check's idle and workload activity. The group totals of that run
equal the check's reports byte for byte. Each cell was then classed by its place in the routed clock nets, traced from
clk_core and clk_noc: a register belongs to the nearest clock gate above it, or to the root clock where no gate lies
between, and a buffer of the root tree is classed by the sinks that it reaches. Figures are standard cells only, since
the top holds no SRAM. No design change was made, so the table gives the present figures alone.

Clock gates
-----------

The idle run lasts 5,030 cycles of clk_core: reset, two configuration beats and 5,000 cycles without a pixel. Every
clock gate at the top closes in it. The few pulses that pass fall in the 14 cycles of reset, which sets the gate
enables, and while the configuration beats pass. The partitions' own root gates close in the same way.

.. list-table::
   :header-rows: 1

   * - gated clock
     - gates
     - pulses in the idle run
     - pulses a cycle on the workload
   * - pix_ingress, lane store
     - 1
     - 32
     - 0.966
   * - frag_merge, pending store
     - 1
     - 15
     - 0.088
   * - frag_merge, closure pipeline
     - 1
     - 0
     - 0.025
   * - frag_merge, read and write registers
     - 2
     - 0
     - at most 0.0006
   * - frag_merge, words, slots, done list, keys and groups
     - 200
     - 0
     - at most 0.0006
   * - seg_egress, storage
     - 1
     - 14
     - 0.005
   * - each partition, front units, tracker and inbound queue
     - 7
     - 15 (9 for the queue)
     - 0.86 to 0.97
   * - each partition, frag_tx and closure
     - 2
     - 0
     - 0.026

Where the idle power goes
-------------------------

Of the top's 21,419 registers, 3,649 are clocked from the root of clk_core with no gate between, and 294 from clk_noc.
Each ungated register draws about 1.7 uW in its clock pin whether its data changes or not, and the 166 root-tree
buffers that reach only such registers draw 3.55 mW more. Together they account for most of the idle power, while the
17,476 gated registers, the merge's pending store among them, and the clock trees below their gates draw 0.06 mW.
The clock tree to the six partitions is 15 buffers at the top, eight that reach only the partitions and seven of the
trunk that they share with the top's registers. Leakage is 0.14 mW in all.

.. list-table::
   :header-rows: 1

   * - cells, build of 7c38139
     - count
     - idle (mW)
     - workload (mW)
     - share of idle
   * - ungated registers of pix_ingress, seg_order, frag_merge and seg_egress on clk_core
     - 3,083
     - 5.34
     - 5.80
     - 42.7%
   * - root-tree buffers that reach only ungated registers
     - 166
     - 3.55
     - 3.55
     - 28.3%
   * - root-tree buffers that reach clock gates
     - 89
     - 1.52
     - 1.52
     - 12.1%
   * - partition port registers and vc_status, ungated
     - 343
     - 0.59
     - 0.69
     - 4.7%
   * - clk_noc side of seg_egress, registers and tree
     - 309
     - 0.58
     - 0.57
     - 4.7%
   * - clock gate enable registers, synchronizers and reset registers
     - 223
     - 0.39
     - 0.39
     - 3.1%
   * - clock tree to the partitions
     - 15
     - 0.27
     - 0.27
     - 2.2%
   * - clock gates
     - 206
     - 0.10
     - 0.10
     - 0.8%
   * - gated registers and the trees below their gates
     - 18,479
     - 0.06
     - 3.81
     - 0.5%
   * - other logic, hold and repair buffers
     - 64,180
     - 0.12
     - 3.32
     - 1.0%
   * - total
     - 87,093
     - 12.51
     - 20.01
     -
   * - of which leakage
     -
     - 0.14
     - 0.12
     - 1.1%

The ungated registers by unit: frag_merge 1,172 (2.03 mW idle), seg_order 1,164 (1.99 mW), pix_ingress 729 (1.27 mW),
partition port registers 258 (0.44 mW), vc_status 85 (0.15 mW) and seg_egress 18 on clk_core (0.04 mW), besides the
enable, synchronizer and reset registers.

Against the plan
----------------

The Alonissos-LSD plan (Clock gating) gives each unit with an idle state a root gate. At the top the gates that exist
close, but four units leave registers on the root clock that a root gate would stop, and that is a defect against the
plan:

- seg_order has no clock gate. Its 1,164 registers include the 774 record port registers of the six partitions.
- pix_ingress gates its lane store only. Its head and skid beats (326 registers), lane outputs, counters and
  configuration shadows run on the root clock.
- frag_merge gates its pending store, words, slots, done list, read and write registers and closure, and leaves the
  1,172 registers of its operand, lookup, slot and issue stages on the root clock.
- seg_egress gates its storage on clk_core, and its clk_noc side (164 stage registers and 81 output registers) has no
  gate.

These registers draw 5.34 mW on clk_core and 0.58 mW with their tree on clk_noc, and they are the sinks of most of the
166 root-tree buffers that serve ungated registers alone (3.55 mW). The rest is not a defect. The enable registers
of the 206 gates, the synchronizers and the reset registers must run on the ungated clock by the plan itself. The
clock tree to the partitions stays ungated at the top because each partition gates its own units. The root-tree
buffers that reach gates carry the clock to the gates. The partition port registers, which the budgets place on both
levels, and vc_status, which follows the partitions' status every cycle, have no idle state of their own. The merge's
pending store is gated and closed, and leakage is 1.1% of the top's idle power.

The top's ratio is high also because its workload power is small and is mostly the same clock power: the ungated
registers and the root tree draw about as much on the workload as when idle, since the top's units work only at row
ends and on records. As an estimate, gates on the registers named above that close like the others would take up to
about 9 mW off the top's idle power (5.34 + 3.55 mW, with part of the 0.58 mW on clk_noc), assuming that the
root-tree buffers that reach only them fall quiet as well. They would take a similar amount off the workload figure,
so the top's new ratio cannot be read from these runs.

Not run or not checked
----------------------

- No design change and no run after one. The estimate above is not a measurement.
- The per-cell analysis was run by hand from the build folder, is not a make target, and is not repeated in CI.
- Power is at the typical corner only, the corner of the check. Clock nets take their activity from the constraints,
  and gate outputs, register outputs and ports from the dump. The 864 registers of the lane store are not in the dump
  under the netlist's names, so the layout tool propagates their outputs; when idle their gate is closed, and its
  output activity comes from the dump.
- The idle run includes reset and the two configuration beats, 30 of its 5,030 cycles.
