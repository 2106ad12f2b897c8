Hobartin-ILU floorplan
======================

Floorplan and power grid
------------------------

The block is one row of partitions between two long edges. The matrix
loader sits against the north edge and the triangular-solve engine against
the south edge, so the row input enters from the north and the factors leave
to the south. From west to east the row holds the PLL with the ring entry,
``u_lane0``, ``u_lane1``, a hub column, ``u_dispatch``, a second hub column,
``u_lane2``, ``u_lane3`` and the ring exit. Lanes 2 and 3 are placed mirrored
(MY), so that every lane's port edge faces the hub. Partitions route on M1
to M5 and the top on M1 to M7, crossing the partitions on M6 and M7. M8 and
M9 carry only power.

Each level is built by the stages in ``flow/``, which are plain OpenROAD
commands. The settings of a level, with the targets that
``scripts/check_floorplan.tcl`` holds the placed design to, are in
``flow/<level>/settings.tcl``. The top places on abstracts written from the
placed partitions (LEF with the signal pins on the edges and the M5 straps as
supply pins, and a slow-corner timing view from placement estimates) until
the partitions are routed.

Estimates
~~~~~~~~~

The SRAMs have typical views only, which the slow and fast corners derate by
10% each way, and the top is timed through the partitions' abstracts and
Liberty views. Every slack, slew and clock figure in these notes that touches
an SRAM or is measured at the top, and every drop and power figure of the
top, is therefore an estimate, whichever run it comes from.

Partition outline
~~~~~~~~~~~~~~~~~

The partition height is fixed by the top and the width follows from the
area. We keep the core about 125 um high, as the neighbours on the long
edges leave it, and take two port-buffer strips of 19 rows (5.13 um) off it.
That leaves a partition die of 426 rows (115.02 um) and a partition core of
422 rows (113.94 um) inside a margin of 0.54 um.

The core width is the synthesized cell area, counted with the scan flops that
will replace the plain ones, plus the SRAM area, over 52% of the core height:

.. math::

   W = \frac{A_{cells} + A_{SRAM}}{0.52 \times 113.94\ \mu m}

The die width is rounded up to a multiple of 0.432 um, which is a multiple
of both the site (0.054 um) and the M5 pitch (0.048 um). The top places every
partition, channel and hub column on that step, so dispatch's M5 pins lie on
the top's M5 tracks. The first placement of the synthesized
netlists gave:

.. list-table::
   :header-rows: 1

   * - level
     - cells (um2)
     - SRAM (um2)
     - core (um)
     - die (um)
   * - ``ilu_lane``
     - 4,411
     - 4,073
     - 143.208 x 113.94
     - 144.288 x 115.02
   * - ``ilu_dispatch``
     - 2,952
     - 1,404
     - 73.656 x 113.94
     - 74.736 x 115.02

The lane's cell area is about twice the estimate of 2,100 um2 made before
synthesis, so a lane is 144.3 um wide instead of 100 um. The outline is
rederived whenever the netlists change.

Lane
~~~~

Note that the fakeram and fakeregfile views have every signal pin on one long
edge (the west edge in R0), not on a short edge. The SRAMs therefore stand
upright, and a pin edge faces east or west. Since the SRAMs block M1 to M4
and the partition's M5 runs north-south, no east-west wire can cross an SRAM
inside the lane, so a column of SRAMs is a wall for everything behind it.

We place the SRAMs along the back (west) edge and keep the port (east) edge
free:

- The directory SRAM and the two working-row register files are stacked in
  one column against the back edge, register file 1 at the bottom, the
  directory in the middle and register file 0 at the top (109.2 um). They are
  placed in MY, so their pins face east into the pin channel. Nothing lies
  behind this column, so it blocks no route.
- The column stands on the core's south edge, and the 4.74 um left above it
  holds full rows. With the column centred, the row cutting dropped the two
  slivers of about 1.8 um above and below it, and the M5 straps over the
  column met no rail, so they reached the grid only through the SRAMs' own
  supply pins.
- The two bank SRAMs stand back to back beyond the channel, centred on the
  core height. The first is placed in R0 with its pins west into the channel
  and the second in MY with its pins east towards the logic.
- The pin channel between the column and the first bank SRAM is 16.2 um. It
  carries the pins of the directory and both register files (559) and of the
  first bank SRAM (267), and these leave it around the ends of the 84 um bank
  column, where about 15 um is left above and below. Half of the 826 signals
  at each end, at about 26 usable M3 and M5 tracks per um, need 16 um.
- The port edge is 77.4 um from the nearest SRAM, and all 762 ports are
  placed on it on M4.
- The corridors above and below the bank column, from the stack to 5.4 um
  past the second bank SRAM, carry a partial placement blockage of 50%. It
  steers global placement only and is removed before legalization, since the
  taps under it would fail the placement check.

The corridors were added after a trial global route of the first lane
placement. Its tightest spot lay in the corridor above the second bank SRAM
(128% of what detailed routing can fill, with 4.8% of the die over 100%),
where the channel's signals turn east. With the same netlist:

.. list-table::
   :header-rows: 1

   * - corridor density
     - placed WNS (ps)
     - placed TNS (ps)
     - tightest spot
     - die over 100%
     - WNS after global route (ps)
     - TNS after global route (ps)
   * - no limit
     - -102
     - -1,223
     - 128%
     - 4.8%
     - -171
     - -5,082
   * - 30%
     - -65
     - -11,098
     - 117%
     - 3.0%
     - -82
     - -20,799
   * - 50%
     - -48
     - -1,232
     - 117%
     - 3.5%
     - -76
     - -6,592

At 30% the logic behind the register files (``u_rows`` to ``u_merge``) was
pushed away from them and the total negative slack grew ninefold, so we use
50%. Each row is one placement, and the slack after global route is
estimated from its wires.

Dispatch
~~~~~~~~

The two queue SRAMs stand back to back in the middle of dispatch, the even
one in R0 (pins west) and the odd one in MY (pins east), so that both pin
edges face logic. Their top edge lies 10.26 um below the core's north edge,
which leaves room for the input registers under the stream pins.

The ports are placed by where their partner lies:

.. list-table::
   :header-rows: 1

   * - ports
     - edge
   * - ``s_axis_*``
     - north
   * - ``m_axis_*``
     - south
   * - ``row2_*``, ``row3_*``, ``chk2_*``, ``chk3_*``, and the lane 2 and 3
       bits of ``diag_*`` and ``recip_valid``
     - east
   * - all other ports, lanes 0 and 1 among them
     - west

Top
~~~

The top's widths, west to east:

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - reason
   * - PLL, halo and west logic
     - 36 + 8 + 8.1
     - the ring entry, clock muxes and reset synchronizers beside the halo
   * - ``u_lane0``, plain channel, ``u_lane1``
     - 144.288 + 10.8 + 144.288
     - the channel takes the via stacks of lane 0's ports to M6
   * - hub column, ``u_dispatch``, hub column
     - 15.12 + 74.736 + 15.12
     - each hub column is 15.12 um or what the top's cells need at 52%
   * - ``u_lane2``, plain channel, ``u_lane3``
     - 144.288 + 10.8 + 144.288
     -
   * - ring exit
     - 5.4
     -

With the first netlists the top's cells (1,449 um2) fit the strips, the
channels and the west end, so both hub columns stay at 15.12 um. The core is
761.616 x 125.28 um and the die 763.776 x 127.44 um. That is 6:1 rather than
about 4:1, because of the wider lanes.

The PLL is placed in R0 against the west edge of the core, halfway up, with
its pins east. Its 8 um halo holds no rows and no cells, and a placement
blockage covers it. No metal lies over the PLL itself but its own pins'
wiring at its east edge, which the design figures check on the routed top.
The router may still take signal wires of the west-end logic across the
halo's edges, and the design figures name them: in the layouts of
``make signoff`` at commit a4fa0e2 these are ``ref_clk`` and ``scan_clk`` on
their way to the clock muxes, the ``scan_mode`` select of both muxes, and two
buffered nets of the west-end logic, on M2 to M7, besides the core grid's VDD and
VSS. The obstructions over the east strip of the halo on M4 to M9 keep the
core straps out of it. No west pin is placed beside the PLL or its halo.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
   * - ``s_axis_*``, ``core_clk_north``
     - north, over dispatch
     - M5
   * - ``m_axis_*``, ``core_clk_south``
     - south, over dispatch
     - M5
   * - ``ring_out_*``
     - east
     - M4
   * - ``ref_clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,
       ``scan_*``
     - west, outside the PLL's span
     - M4

Every top port gets a BUFx4 port buffer, which the placer puts into the
strip under the pin.

Rows, taps and halos
~~~~~~~~~~~~~~~~~~~~

Rows are cut 1.08 um around every macro. Taps are TAPCELL_ASAP7_75t_R at a
distance of 25 um, inside the rule's 30 um. The end caps are the same cell,
so every row piece beside a macro, however short, has a tap at each end.

Power grid
~~~~~~~~~~

Every level has M1 and M2 rails (0.018 um) on the row pitch of 0.54 um and
M5 straps, 0.12 um wide with 0.072 um between VDD and VSS. The strap pitch is
5.52 um, so that at least three straps of each net cross every 16.72 um SRAM
and reach its horizontal M4 supply stripes through M4 to M5 vias. In a
partition the M5 straps are the supply pins.

At the top, M8 (horizontal) and M9 (vertical) straps are 2.0 um wide, the
kit's largest width on those layers, with 1.0 um between VDD and VSS at a
pitch of 6.0 um. A 16 um bump pad therefore covers two or three M9 straps of
its own net, and sign-off's drop analysis is fed at points every 2 um along
each of them under the pad (``scripts/bump_sources.tcl`` writes them from the
grid into ``signoff/ilu_top_power.toml``; ``make check-bump-sources`` fails
when the committed points no longer match the grid). The top's M5 straps and
the partitions' M5 supply pins are joined to M8 by via stacks. These stacks
and the M8 to M9 vias use a cut pitch of 0.114 um, because the default via
arrays break the V6 and V8 spacing rules, and a stack from M5 to M8 has at
most four rows of cuts, since its M6 piece is as tall as its rows and M6 may
be at most 0.64 um tall (M6.W.2). The straps start 4.0 um from the core's
origin: at half the pitch, the stacks from the port strips' M5 straps stood
0.26 um above the partitions' north edge, among the top's wires to the
partitions' pins, and the router left seven end-of-line markers there.

A partition's LEF view writes each M5 strap as pieces of 6.0 um, each centred
on a crossing of the top's M8 strap of its net; the pieces' union is the
strap as drawn. The top's drop analysis draws a hardened block's current at
the middle of each of its supply pin shapes, so that whole straps drew a
lane's 50 mA at their midpoints, 3 to 9 um of 0.12 um M5 from the nearest
stacks; the pieces draw it where the top's stacks feed the strap, as the rows
along the strap do.

The PLL's supply never meets the core grid. Before the grid is built,
obstructions on M4 to M9 over the halo east of the PLL keep the core straps
out. Each PLL supply pin (``VDDA`` on net ``VDD_PLL``, ``VSSA`` on net
``VSS_PLL``) has three M4 fingers of 0.432 um on the PLL's east edge. Each
finger gets an M4 wire east into the halo with two 3 x 3 via stacks on it up
to M7, every piece within the kit's largest widths (M4 and M5 0.48 um, M6 and
M7 0.64 um); an M8 bar joins the pin's six stacks and a 2.0 um M9 landing
over the bar takes the pin's west-end bump, whose feed point is the landing's
middle.

Scan chains
~~~~~~~~~~~

The library has no scan flop with an asynchronous reset, and synthesis maps
every other register to a DFFHQN or DFFLQN cell. After the grid, each of
these is replaced in place by the SDFH or SDFL cell of the same drive and
threshold voltage, with ``SE`` on ``scan_en``. The flops with an asynchronous
reset (the reset synchronizers) stay off the chains. DFFHQx4 has no scan twin
and stops the flow.

After global placement the chains are stitched by location. The scan flops
have only QN, so every hop inverts. The port buffers are inserted before the
stitch, while the scan outputs are still tied, so the stitch gives each chain
its own BUFx4 at the ``scan_out`` pin.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - how they are built
   * - ``ilu_lane``
     - 3, on ``scan_in[2:0]``
     - three slices across the lane by x, each snaking in 10 um bands
   * - ``ilu_dispatch``
     - 2, on ``scan_in[1:0]``
     - two slices by x, each snaking in 10 um bands
   * - ``ilu_top``
     - 2, on ``scan_in[15:14]``
     - chain 14 holds core flops only. Chain 15 takes the reference and ring
       flops, then the westmost core flops until both chains are equally
       long, with a DLLx1 lockup latch, clocked by the launching tree, at
       each change of tree

The clock tree of a flop is found by tracing its clock net back through
buffers, inverters and clock gates to a port, the PLL output or a clock mux.
A chain never ends on the first stage of a synchronizer. The top's chains 0
to 13 are those of the partitions, on their own top pins.

Placement
~~~~~~~~~

Global placement is timing-driven and routability-driven at a target density
of 0.60, after the port buffers are inserted. Before the detailed placement,
a fanout limit of 24 gives ``scan_en`` its buffer tree.

First placement
~~~~~~~~~~~~~~~

These figures come from the synthesized netlists of the first RTL, with
timing at the slow corner from placement estimates and ideal clocks. The
top's figures rest on the partitions' abstracts and their estimated timing
views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - cell area (um2)
     - utilization
     - setup WNS (ps)
     - setup TNS (ps)
     - scan chains
   * - ``ilu_lane``
     - 31,500
     - 4,644
     - 53.8%
     - -94
     - -4,120
     - 2,004, 2,004, 2,005
   * - ``ilu_dispatch``
     - 19,924
     - 3,135
     - 54.6%
     - +19
     - 0
     - 2,057, 2,058
   * - ``ilu_top``
     - 17,236
     - 2,345
     - 82.3% with blocks
     - -442
     - -3,682
     - 1,076, 1,076

Cell counts leave out taps. Together the levels held 163,160 placed cells at
this first placement, against the first estimate of 114,000. A lane placed
31,500 cells against its estimate of 21,000. The top's count doubled
from its netlist of 8,825 cells: timing-driven placement, the port buffers and
the repair of long wires between the west end, the hubs and the lanes added
about 8,300 buffers. The final layouts hold 192,560, which is now the planned
size. The specification (Planned size) counts them per level and unit and
says what the excess holds.

The lane's worst paths run from ``u_rows`` to the merge queue
(``u_merge.queue_value``). At the top the worst endpoints are:

- ``s_axis_tready`` and ``m_axis_tvalid`` (-442 and -348 ps), reached from
  the PLL's ``lock`` and the core reset through a combinational arc of
  dispatch's timing view,
- ``rst_n`` at the pins of ``u_dispatch`` and ``u_lane3`` (-406 and -78 ps),
  bounded to one core period across the die,
- the scan outputs in functional mode (down to -299 ps), which carry the
  stream's 500 ps output budget from the far lanes to the west pins,
- the CYCLES counter in ``u_core_regs`` (-161 ps).

Hold slack at placement, with ideal clocks and no hold repair yet, is +27 ps
in the lane, -8.2 ps in dispatch and +28 ps at the top.

With the same netlist, the lane's figures moved between -48 and -94 ps and
between -1.2 and -4.1 ns over three runs that differed only a little (the
die 0.216 um narrower, then the stack moved to the south edge). Differences
of this size between single placements are noise, which also bounds what the
corridor comparison above can show.

Not done yet: IR drop analysis and a check of the via stacks against the
sign-off deck.

Clock tree, routing and views
-----------------------------

Each level goes on from its placement through the stages below, each of
which saves a database (``build/<level>/<stage>.odb`` with its DEF). Make
redoes a stage only when the content of its inputs changes, and a stage
whose database comes out the same stops the chain there.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - work
   * - ``3_cts``
     - ``cts.tcl``
     - clock tree, SRAM clock pins hung on it, port budgets from the tree
   * - ``3_repair``
     - ``repair.tcl``
     - slew and load limits, setup and hold at SS and FF
   * - ``4_global_route``
     - ``global_route.tcl``
     - global route, then repair on its wires and an incremental reroute
   * - ``5_route``
     - ``detail_route.tcl``
     - detailed route
   * - ``5_fill``
     - ``fill.tcl``
     - filler and decap cells in every free site, taps kept
   * - ``6_final``
     - ``final.tcl``
     - ``final.def`` and ``final.v``, then timing on extracted wires
   * - ``7_eco``
     - ``eco.tcl``
     - the lane only: repair rounds on the routed layout, ``final.def`` and
       ``final.v`` written again

``final.gds`` is streamed from ``final.def`` by ``flow/gds.py`` in KLayout,
with the platform's layer map and every standard cell kept as an instance of
its own layout. The SRAMs, register files and the PLL have no layout and stay
empty cells. At the top, each partition's cell is filled from its own
``final.gds``. The settings of these stages are in
``flow/<level>/routing.tcl``. ``LAST_STAGE_<level>`` in ``flow/layout.mk``
names a level's last stage: ``7_eco`` for the lane, ``6_final`` for the
others.

The ECO stage (``flow/eco.tcl``) works on the routed, extracted layout in
rounds. The first repairs slew and load limits, then setup and hold, with the
level's own edits in ``flow/<level>/eco.tcl`` in their place where that file
exists. The lane's own round first clears the register files' pin channels
and gives their leaf buffers a smaller cell (see Clock tree), then repairs as
the others do. Hold repair in
this round puts some 800 buffers into the lane, many round the VDD strap
above the second bank SRAM's pins (x = 64.2 um); in three of the layouts
tried, the router left M2 markers there after four calls, and each such
layout was changed rather than taken. Only new and resized cells are legalized, the nets that they touch
lose their wires and are routed again, and the router is called up to four
times until it leaves no marker; otherwise the stage stops with an error. The
repair estimates wires as the crow flies, so a net that the router takes round
an SRAM can still come out over the slew limit: up to two further rounds give
the driver of each net still over the limit on the new extraction, where it is
a buffer or an inverter, the strongest cell of its kind and threshold voltage.

Clock tree
~~~~~~~~~~

The tree is built from LVT buffers (BUFx4, BUFx8 and BUFx12f, no inverters)
with a skew limit of 25 ps and a slew aim of 45 ps at SS, so that the clock
pins stay under the 60 ps limit at TT. Its wires are estimated on M5, whose
resistance is about a third of the platform's default clock figure.

The tree builder would put the SRAMs and register files on a macro tree of
their own, clocked well ahead of the flops. Their clock pins therefore leave
the clock net before the tree is built. Afterwards each SRAM gets a leaf
buffer of its own, a twin of the nearest leaf's driver on that driver's input
net, just outside its pin edge, so that it stands at the flops' depth of the
register tree. Hung directly on the nearest leaf, as in the first full
layout, the register files' two 25 fF clock pins at the end of a 56 um wire
slowed the lane's landing-register leaf to 119 ps at TT against the 60 ps
limit. The rows in a register file's pin channel, between the file's halo and
the first VDD strap beyond it, are fed from that strap alone: the file's twin
there, a BUFx12f, dropped 0.52% against the 0.5% limit, and with a BUFx6f a
logic cell beside it still dropped 0.51%. The lane's ECO round therefore moves
every cell out of that stretch beside each register file to just past the
strap (728 cells) and gives the files' twins a BUFx6f. Other placements
were tried (R7 to R9 in the runs' closure record): twins on the first VDD
strap beyond the pin edge, twins beside the leaf drivers that they copy, and
twins only for SRAMs whose nearest leaf is 30 um or more away. Each changed
the routing above the second bank SRAM's pins, and the ECO's router still
had markers there when it was stopped.

The forwarded clocks ``core_clk_north`` and ``core_clk_south`` leave the top
as copies of the tree that the neighbours compare with the stream registers'
mean arrival. The tree builder hangs their port buffers on a leaf like a
register, which put them 50.1 ps (north) and 69.8 ps (south) behind those
registers at SS in the first full layout's flat timing, against a limit of
62 ps. After the tree is built, the first cell on the way back from each port
that the tree did not build is moved up the tree: one level for the north
port and two for the south (``forwarded_clock_taps`` in the top's routing
settings).

At the top, the tree builder moved the ring's clock mux about 300 um east,
into the middle of the ring's registers, and its ``scan_clk`` and select
inputs, which come from the west end, then broke the 320 ps slew limit.
Both clock muxes are therefore held where placement put them, beside their
inputs, while the tree is built.

Port buffering in placement runs before the scan chains are stitched, and it
skips inputs under case analysis. Before the tree is built, every input that
is not a clock and still reaches a cell other than a buffer straight from its
pin therefore gets a BUFx4 port buffer (``scan_in``, ``scan_en`` and
``scan_mode``, and ``scan_clk`` at the top). Without it, sign-off failed the
lane's ``scan_in[2]`` on port buffering and on hold by 17 ps.

Once the tree stands, the SDC is read again with ``::clock_tree_built`` set,
so that the port budgets count from the registers' mean clock arrival. From
here on every stage times two modes at SS and FF: the functional SDC, with
``scan_en`` left free of its case analysis, and the shift SDC. The first
top-level route was repaired in the functional mode alone. Sign-off then
found hold and removal misses in shift of up to 100 ps on paths from the ring
into the core domain, which share one clock there, and setup misses of up to
694 ps on the paths from ``ring_rst_n``, which the shift SDC bounds to one
core period. During repair the SRAM clock pins get
23 ps of hold uncertainty instead of 8 ps, because their views are typical
only.

Routing
~~~~~~~

Partitions route on M2 to M5 and the top on M2 to M7. Global routing reserves
30% of M2 and 25% of M3 to M5 (20% of M6 and M7 at the top). Slew and load
limits, setup and hold are repaired again on the global routes, before the
changed nets are rerouted. The margins are 15 ps for setup and 10 ps for
hold, and in the lane 15 ps for hold and 20% on the slew and load limits.

The fakeram and fakeregfile pins are on M4 and lie on a 0.048 um grid from
the macro's origin, which is the M4 track pitch. The first detailed route
found no access to 276 SRAM pins in dispatch and 1,057 in the lane, because
the macros stood on the 0.27 um row grid. Every macro, the PLL and the
partitions at the top are now placed at a y on the 0.048 um M4 pitch.

In the lane, the directory SRAM and the register files were stacked without
a gap. One M4 wire to the lowest pin of register file 0 then broke the
spacing to the directory's obstruction, and the router could not clear it.
The stack now leaves 0.096 um between macros.

Views
~~~~~

Each partition's ``<p>.lef`` and ``<p>_ss.lib``, ``<p>_tt.lib`` and
``<p>_ff.lib`` come from ``6_final`` on extracted wires, and each Liberty
file from a session with that corner alone, because a session with several
corners gives every view the slow corner's clock to output. The SDC is read with
``SDC_NO_DRIVERS`` set, so no arc carries the input driver. The LEF keeps the
signal pins on the edges and the M5 straps as supply pins, and blocks M1 to
M5 over the rest of the die. The top reads the views at SS and FF, and its
tree builder takes the partitions' clock tree delays from them. ``VIEW_STAGE = 2_place`` writes views from
placement, so that the top can start before the partitions are routed.

Results
~~~~~~~

The figures below are the flow's own, from the netlists that were current
when this section was written. Setup is the worst slack at SS and hold at
FF, over both modes. Up to ``4_global_route`` the wires are estimated, and
``6_final`` is timed on extracted wires. The top is timed on the
partitions' views, so paths inside the partitions are not in its figures.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - ``ilu_lane``
     - ``3_cts``
     - -94
     - -921
     - -41
   * - ``ilu_lane``
     - ``3_repair``
     - +12
     - 0
     - +15
   * - ``ilu_lane``
     - ``4_global_route``, before repair
     - -70
     - -689
     - -16
   * - ``ilu_lane``
     - ``4_global_route``
     - -109
     - -659
     - +15
   * - ``ilu_lane``
     - ``6_final``
     - -83
     - -317
     - +11
   * - ``ilu_dispatch``
     - ``3_cts``
     - +7
     - 0
     - -49
   * - ``ilu_dispatch``
     - ``4_global_route``
     - +37
     - 0
     - +10
   * - ``ilu_dispatch``
     - ``6_final``
     - +35
     - 0
     - +12
   * - ``ilu_top``
     - ``3_cts``
     - -75
     - -1,764
     - -266
   * - ``ilu_top``
     - ``4_global_route``, before repair
     - -17
     - -77
     - -110
   * - ``ilu_top``
     - ``4_global_route``
     - +16
     - 0
     - +12
   * - ``ilu_top``
     - ``6_final``
     - +23
     - 0
     - +10

No level overflows in global routing. The edges that run over the reserved
capacity all still have free tracks (1,385 in the lane, 4 in dispatch and
755 at the top), and the detailed route of every level ends with no
violation. Cell area after routing is 9,601 um2 in the lane (55%), 4,743 um2
in dispatch (56%) and 83,572 um2 at the top with the partitions (84%).

The lane missed setup by 83 ps on extracted wires in that run. Its worst
paths run from ``u_mulsub.m2_kind`` into the multiplier's first stage
(``u_mulsub.u_mul.s1_low`` and ``s1_high``), and 1,026 ps of the worst one is
logic, a chain of full adders, against 102 ps of buffers and 67 ps of wire.
Eight pins also broke the 320 ps slew limit (up to 386 ps), on nets of about
40 fF that run from the logic round the bank SRAMs to the register files'
pins. A round of ``flow/eco.tcl`` on that layout mended the slew and raised
hold to +17 ps, but left setup at -83 ps, so it is not part of the build.

Two later runs of the lane, on the same netlist, changed only the flow:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - pins over the slew limit
   * - as above
     - -83
     - -317
     - +11
     - 8
   * - port buffers on ``scan_in``, ``scan_en`` and ``scan_mode``
     - +31
     - 0
     - +13
     - 7
   * - and a 20% slew and load margin in the repair at global route
     - -30
     - -60
     - +13
     - 0

Neither change touches the multiplier's paths, and the placement is the same
in all three, so the swing of setup comes from the repairs and the router
reacting to small changes elsewhere. The multiplier's first stage has too
little slack for layout to hold it steadily.

In the lane, setup on the extracted wires came out 7 to 185 ps better than
at the global route of the same run, in the six runs where we noted both.
We judged the lane at the detailed route for that reason. The hold margin of its repairs is 15 ps,
because at 10 ps it came out at +5 to +7 ps once extracted.
