First routed levels
===================

Every level was taken from placement to GDS with the flow's clock tree,
repair in both modes, global and detailed routing and fill (runs R1 to R5).
Figures are the flow's own, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - run
     - lane WNS / TNS / hold (ps)
     - dispatch
     - top
   * - R1, first routed
     - +6.1 / 0 / +5.6 (global route -98)
     - +28.3 / 0 / +9.0
     - +165 / 0 / +12, func only
   * - R2, shift as a second mode, lane hold margin 15 ps
     - +37 / 0 / +10.8
     - +32.8 / 0 / +8.2
     - +31.8 / 0 / +11
   * - R3, throughput lanes
     - -83 / -317 / +11, 8 pins over the slew limit
     - +35.4 / 0 / +12.1
     - +22.9 / 0 / +9.5
   * - R4, port buffers, 20% slew margin at global route
     - -30 / -60 / +13, no slew miss
     - unchanged
     - +24.7 / 0 / +13.2
   * - R5, no product forward into the multiplier (commit ec2cc81)
     - +62.4 / 0 / +7.6
     - unchanged
     - rebuilt on the new lane views

No level overflowed at global route and every level detail-routed with no
router violation. Causes and fixes along the way:

- 276 SRAM pins in dispatch and 1,057 in the lane had no access point
  (DRT-0073), because the macros sat on the 0.27 um row grid. Every macro now
  sits on the 0.048 um M4 pitch.
- One M4 spacing marker between stacked lane macros: the stack now has a
  0.096 um gap.
- Sign-off found shift-mode setup -694 ps on ``ring_rst_n`` paths and hold
  near -100 ps on ring-to-core paths, because the flow repaired only func.
  Every stage from the clock tree on now times both modes at both corners.
- The tree builder moved the ring's clock mux 300 um from its inputs (343 ps
  of slew): both clock muxes are held in place during the tree.
- Port buffering ran before the scan stitch and skipped inputs under case
  analysis (``scan_clk``, ``scan_in[2]``): the clock tree stage buffers
  every input that still reaches logic directly.
- The throughput lanes put the multiplier's first stage behind the operand
  select of the product forward (1,026 ps of logic). The RTL change removed
  the forward; the lane then closed with 62 ps to spare.

The partial sign-off runs of R4 (``--only slack,electrical``) gave lane setup
-8.8 ps and hold -4.2 ps, dispatch passing, and the top failing only the
lanes' minimum period through their views.
