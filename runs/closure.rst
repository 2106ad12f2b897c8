Closing the open sign-off items
===============================

The first whole sign-off runs (W1 to W3) left the lane with 21 pins over the
slew limit and one clock leaf over the clock slew limit at TT, and the top
with a static drop of 2.84% (VDD) and 3.25% (VSS) against 1.5%, 907 markers
of M6.W.2 in its grid, and its levels check open. Flat timing had the south
forwarded clock 69.8 ps behind its stream registers against 62 ps. This
record follows the runs that closed them (lane layouts R6 to R11 below, top
layouts T1 to T5). Figures marked "flow" are the layout flow's own report;
the others are sign-off's, from whole runs or from partial runs (``signoff
run --only``) while working.

Lane
----

- Clock slew. A register file hung on a leaf 56 um away, and its two 25 fF
  clock pins slowed that leaf's edges to 119 ps at TT. Each SRAM now gets a
  twin of the nearest leaf's driver, on that driver's input net, just outside
  its pin edge. Partial run on R11: worst clock pin slew 39.1 ps at TT,
  0 of 6,950 pins over 60 ps.
- Slew. Nets that repair split came out over 320 ps once the router took them
  round the bank SRAMs. The ECO stage (``flow/eco.tcl``) now repairs on the
  routed, extracted layout in rounds; its second round gives the driver of a
  net still over the limit the strongest buffer of its kind. R11: two pins
  over after the first round, whose driver the second upsized, none after; partial run on R11:
  electrical passes (13 of 13).
- Drop. The register files' leaf buffers stand in their pin channels, whose
  rows are fed from one strap; the first of them (a BUFx12f) dropped 0.52%
  against 0.5% (whole run W4 on R6), and with a BUFx6f a logic cell there
  still dropped 0.51% (partial run on R10). The lane's own ECO round moves the
  cells of those stretches past the strap. Partial run on R11: 0.31% (VDD),
  0.24% (VSS).

Lane layouts of this round (R6 to R10), each from the clock tree on:

.. list-table::
   :header-rows: 1

   * - run
     - SRAMs' leaf buffers
     - flow at ``6_final``, setup / hold (ps)
     - ECO round
   * - R6
     - twin for every SRAM, just outside its pin edge
     - +32.0 / +10.2
     - hold repair to 15 ps (808 cells), routed with no marker; one driver
       upsized in the second round. Whole run W4: drop 0.52%, all else
       passing
   * - R7
     - twin on the first VDD strap beyond the pin edge
     - +65.6 / +11.0
     - hold repair to 15 ps (817 cells); the router still had markers above
       the second bank SRAM (x = 64.2 um) when stopped
   * - R8
     - twin beside the leaf driver that it copies
     - +40.3 / +10.1
     - hold repair to 15 ps (810 cells), to 12 ps (693 cells) and none
       (7 cells): markers at the same spot each time when stopped
   * - R9
     - twins only where the nearest leaf is 30 um or more away
     - -13.9 / +8.3
     - hold repair to 15 ps (881 cells) and none (83 cells): markers at the
       same spot when stopped
   * - R10
     - as R6, with the register files' twins resized in the ECO round
     - +32.0 / +10.2
     - routed with no marker; partial run: drop 0.51% at a logic cell in a
       register file's pin channel
   * - R11
     - as R10, with the register files' pin channels cleared (728 cells
       moved past the strap)
     - +32.0 / +10.2
     - routed with no marker, flow +32.1 / +14.9 after the round; partial
       run: drop 0.31%, clock slew 39.1 ps, electrical, routing and slack
       pass

Top
---

- M6 width. A stack from an M5 strap to an M8 strap lands on M6 with a piece
  as tall as its rows of cuts; the whole 1.6 um M8 width gave 1.6 um pieces
  against 0.64 um. Stacks now have at most four rows (0.37 to 0.40 um).
- PLL supply. One 3 x 3 stack 4 um east of each 0.576 um M4 pin, with the
  PLL's draw counted twice (Liberty leakage and the locked macro power),
  dropped 10.1% once fed at its bump's point (partial run on the first full
  layout's top). The PLL
  view's supply pins are now three 0.432 um fingers (M4 may be 0.48 um
  wide), each with two 3 x 3 stacks, an M8 bar and a 2 um M9 landing 1 um
  from the PLL, and the Liberty leaves the draw to the macro power: 0.86%
  (partial runs on T4 and T5).
- Core drop. Fed at one point a bump, the old grid dropped 10.3% (VDD), most
  of it at the lanes' middles: the top's analysis draws a hardened block's
  current at the middle of each of its supply pin shapes, and the lanes'
  straps were whole 114 um shapes. The partitions' LEF views now write each
  strap as 6 um pieces centred on the top's M8 crossings; M8 and M9 straps
  are 2.0 um at a 6.0 um pitch; each bump feeds every M9 strap of its net
  under its 16 um pad, every 2 um (``scripts/bump_sources.tcl``). The top's
  own cells dropped 0.46% (VDD) and 0.48% (VSS) in the partial run on T5,
  which counted no partition power (4.8 mW in all: the partitions' runs did
  not match their rebuilt layouts); the whole run counts it.
- Routing. With the straps' offset at half their pitch, the port strips'
  stacks stood 0.26 um above the partitions' north edge, and two dispatch
  pins 0.096 um apart right under a port-strip strap left end-of-line
  markers in every router call: 11 with the PLL's wide-metal spacing misses
  (T1), 7 once those were fixed (T2) and 7 with the straps moved (T3). The
  straps now start 4.0 um from the core's origin, and dispatch keeps its
  north and south pins out from under the top's strap pairs; T4 and every
  later top routed with no marker (T5 on R11's lane).
- Forwarded clocks. The port buffers of ``core_clk_south`` and
  ``core_clk_north`` now hang two and one levels higher in the top's tree.
