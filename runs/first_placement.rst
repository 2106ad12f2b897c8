First placement of every level
==============================

The synthesized netlists of the first RTL were placed on the designed
floorplans (runs P1 to P4). Partition height is fixed at 115.02 um by the
top's 125 um core less two port-buffer strips; width follows from cells plus
SRAM at 52%.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - utilization
     - placed cells
     - WNS / TNS (ps)
     - hold (ps)
   * - ilu_lane
     - 144.288 x 115.02
     - 53.8%
     - 31,500
     - -94 / -4,120
     - +27
   * - ilu_dispatch
     - 74.736 x 115.02
     - 54.6%
     - 19,924
     - +19 / 0
     - -8.2
   * - ilu_top
     - 763.776 x 127.44
     - 82.3% (partitions counted whole)
     - 17,236
     - -442 / -3,682
     - +28

Lane outline
------------

A lane has 4,411 um2 of cells against the plan's 2,100, so it is 144 um wide,
not 100, and the die is about 6:1. Together the levels hold 163,160 placed
cells against about 114,000. The lane's two 128 x 10 column copies and the
merge's window multiplexers are most of the excess. This stands in the
pending list; no function was cut.

Lane corridor
-------------

A trial global route showed the tightest spot in the corridor above the bank
SRAMs, where the signals from the pin channel turn east. We put a partial
placement blockage there, taken off again before legalization:

.. list-table::
   :header-rows: 1

   * - corridor density
     - placed WNS / TNS (ps)
     - tightest spot
     - die over capacity
     - global route WNS / TNS (ps)
   * - no limit
     - -102 / -1,223
     - 128%
     - 4.8%
     - -171 / -5,082
   * - 30%
     - -65 / -11,098
     - 117%
     - 3.0%
     - -82 / -20,799
   * - 50% (kept)
     - -48 / -1,232
     - 117%
     - 3.5%
     - -76 / -6,592

With one netlist the lane's placed WNS moved between -48 and -94 ps over three
nearly equal runs, so single placements are compared with care. The SRAM
column was also moved to the south edge: centred, it cut the row strips above
and below it, and the M5 straps over the register files then reached no rail.

Top
---

Most of the top's -442 ps came from constraints, and one path from the RTL:

- the scan outputs carried the 500 ps stream budget from the far lanes,
- the reset pins of the far lanes missed their one-period bound,
- the handshake outputs of dispatch had an arc from the PLL lock through the
  reset synchronizer, from gating them with it,
- the CYCLES counter's saturating increment missed by 161 ps.

Fixes (commits 13423e1 and a4b203b): scan pins timed without outside delay in
func (their 3 ns applies in shift), resets bounded to two periods, the
handshake outputs straight from their registers again, and the counter's full
flag and clear registered. The top has not been placed again since.

Not checked at this stage: clock tree, routing, hold repair and IR drop. The
lane's placed WNS is outside the -62 ps aim.
