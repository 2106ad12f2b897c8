Hobartin-ILU integration notes
==============================

The engine is delivered as a hardened top, ``ilu_top``, that holds four
copies of the lane partition and one dispatch partition. These notes are for
the chip team that places it between the matrix loader (north) and the
triangular-solve engine (south).

Deliverables
------------

``make views`` rebuilds every view from a clean checkout with the installed
tools. Nothing in this list is committed; all of it is built under
``build/``.

.. list-table::
   :header-rows: 1

   * - view
     - where
   * - GDS of each level
     - ``build/<level>/final.gds``
   * - netlist of each level
     - ``build/<level>/final.v``
   * - DEF of each level
     - ``build/<level>/final.def``
   * - parasitics of each level (SPEF, per corner)
     - ``build/<level>/final_<corner>.spef``
   * - partition abstracts (LEF) and timing views at SS, TT and FF
     - ``build/<partition>/<partition>.lef``, ``<partition>_ss.lib``,
       ``_tt.lib``, ``_ff.lib``
   * - constraints by level and mode
     - ``constraints/<level>_func.sdc``, ``constraints/<level>_shift.sdc``
   * - PLL views
     - ``views/core_pll.lef``, ``views/core_pll_ss.lib``, ``_tt.lib``,
       ``_ff.lib``, ``views/core_pll.v``

Clocks
------

The PLL multiplies the 100 MHz ``ref_clk`` by the divider register (8 after
``rst_n``) to the 800 MHz ``core_clk``. The stream ports are synchronous to
``core_clk``, which leaves the block on ``core_clk_north`` beside the input
stream and on ``core_clk_south`` beside the output stream. The neighbours
clock their side of each stream from these pins. The stream budgets of the
timing limits (500 ps input and output delay) count from the mean arrival of
the core clock at the port registers. The flat timing script reports the skew
between that mean and each forwarded clock pin: north 47.3 ps and south
29.9 ps at SS (15.0 and 11.2 ps at FF) in the flat timing of ``make signoff``
at commit 9158a83, against a limit of 62 ps. Both forwarded clocks arrive
after that mean.

``ring_clk`` and ``ref_clk`` are asynchronous to the core clock and to each
other. ``scan_clk`` drives every register in shift mode through the PLL's
bypass and the two clock muxes at the west end.

Supplies
--------

The core grid has M8 and M9 straps, 2.0 um wide at a 6.0 um pitch, so a
16 um bump pad on the 50 um pattern covers two or three M9 straps of its own
net. The feed points that sign-off's drop analysis uses stand in
``signoff/ilu_top_power.toml``.
The PLL has its own pair, ``VDD_PLL`` and ``VSS_PLL``, from two dedicated
bumps at the west end, at core voltage and 4 mA. They are never joined to the
core grid inside the block and must not be joined outside it.

Resets and test
---------------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
a synchronizer in each domain; the reset behaviour of each domain alone is in
the interface document's Resets section. The 16 scan chains each run within
one clock tree, with a lockup latch where the top's chain 15 changes tree.
Leaving test mode takes both resets, which also returns the PLL to enable 1
and divider 8.

Floorplan
---------

The block is 800.5 x 127.4 um, wider than the plan's 560 um because each lane
needs 153 um at 52% starting utilization. Row input
pins are on the north edge over dispatch, factor output pins on the south
edge over dispatch, the reference clock, resets, scan and ring input at the
west end, and the ring output at the east end. The PLL sits at the west end
with an 8 um halo, and no metal of the block crosses it on any layer.
