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

Release 1.2 is 573.264 x 150.66 um (3.81:1). Its lane reads the working
rows' columns from the register files, and every level was derived again
from its synthesized area. Commit b1f219b still builds release 1.1's outline
of 638.928 x 159.30 um (4.01:1), and commit dda3341 release 1.0's of
800.496 x 127.44 um (6.28:1), for a chip that holds an older outline.

Each level is built by the stages in ``flow/``, which are plain OpenROAD
commands. The settings of a level, with the targets that
``scripts/check_floorplan.tcl`` holds the placed design to, are in
``flow/<level>/settings.tcl``. The top places on abstracts written from the
placed partitions (LEF with the signal pins on the edges and the M5 straps as
supply pins, and a slow-corner timing view from placement estimates) until
the partitions are routed.

The release 1.1 figures in these notes come from the layouts in ``build/``
made by the flow scripts of commit 1bd269d, and each timing figure is the
flow's own at the named stage (its log in ``build/<level>/``), not a sign-off
figure. Figures of earlier runs name their release or run.

Estimates
~~~~~~~~~

The SRAMs have typical views only, which the slow and fast corners derate by
10% each way, and the top is timed through the partitions' abstracts and
Liberty views. Every slack, slew and clock figure in these notes that touches
an SRAM or is measured at the top, and every drop and power figure of the
top, is therefore an estimate, whichever run it comes from.

Outline
~~~~~~~

The requirements (section "Floorplan") ask for about 4:1 between the two
neighbours and give no height. We hold the die to 3.8:1 to 4.2:1, which the
design figures check. The die-area ceilings are the ones locked at RTL
freeze: 102,020 um2 for the top, 17,640 um2 for a lane and 8,650 um2 for
dispatch. Release 1.2 meets them with room.

Each partition is sized from its synthesized cell area, counted with the scan
flops that will replace the plain ones, plus its SRAMs, at the 52% starting
utilization (the ``1_floorplan`` log's cell and macro areas):

.. list-table::
   :header-rows: 1

   * - level
     - cells (um2)
     - SRAMs (um2)
     - core at 52% (um2)
   * - ``ilu_lane``
     - 3,136
     - 4,073
     - 13,863
   * - ``ilu_dispatch``
     - 2,968
     - 1,404
     - 8,408

All partitions are one height, a whole number of 0.27 um rows inside a
0.54 um margin north and south (east and west, the lane keeps 0.54 um and
dispatch 0.108 um; see Dispatch), and every width is a multiple of 0.432 um, which is a
multiple of both the site (0.054 um) and the M5 pitch (0.048 um). The top
places every partition at an x on that step, so dispatch's M5 pins lie on
the top's M5 tracks. For each height the lane takes the narrowest die on the
step at or under 52%, dispatch the widest die on the step under its ceiling,
and each hub column the width that keeps release 1.1's hub area (about
1,777 um2). With the two port-buffer strips (5.13 um each), the top's core
margins (1.08 um), the west end (46.44 um), two plain channels of 10.8 um and
the ring exit (5.4 um), the block's ratio follows from the height:

.. list-table::
   :header-rows: 1

   * - rows
     - partition die height (um)
     - lane die (um)
     - dispatch die (um)
     - block die (um)
     - ratio
   * - 484
     - 131.76
     - 107.568
     - 65.232
     - 598.752 x 144.18
     - 4.15
   * - 496
     - 135.00
     - 104.976
     - 63.936
     - 586.224 x 147.42
     - 3.98
   * - 504
     - 137.16
     - 103.248
     - 62.640
     - 577.584 x 149.58
     - 3.86
   * - 508
     - 138.24
     - 102.384
     - 62.208
     - 573.264 x 150.66
     - 3.81

The ratio is then set by the lane's pin channel. The 616 signals of the
channel between the lane's two macro columns (bank 0, the directory and
register file 0) leave round the ends of the second column, which is
117.7 um tall. At 496 rows (3.98:1) the ends leave 8.1 um each, and at
508 rows 9.7 um. The lane was placed and globally routed at both heights and
between them (runs L8 to L14 of the Release 1.2 record). At 496 rows global
routing ended with overflow with the corridors held at 50% (L8), and with
the corridors nearly empty it left 734 gcell edges over the adjusted
capacity (L10). Moving the second column 1.6 or 2.7 um south to give the
north end more room made it worse (L13, L14), so both ends are needed, and
504 rows left 1,081 edges (L12). At 508 rows with the corridors at 5% only
57 edges remain, all with free tracks (L11, against 23 in release 1.1), so
release 1.2 is 508 rows, 3.81:1:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - steps
     - die area (um2)
     - ceiling (um2)
   * - ``ilu_lane``
     - 102.384 x 138.24
     - 237
     - 14,153.6
     - 17,640
   * - ``ilu_dispatch``
     - 62.208 x 138.24
     - 144
     - 8,599.6
     - 8,650
   * - ``ilu_top``
     - 573.264 x 150.66
     -
     - 86,368.0
     - 102,020

The top's length follows from the partitions, the channels and the hub
columns. The positions are those of the partitions in
``build/ilu_top/final.def``:

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - west edge x (um)
   * - core margin
     - 1.08
     - 0
   * - west end (PLL, halo and west logic)
     - 46.44
     - 1.08
   * - ``u_lane0``
     - 102.384
     - 47.52
   * - plain channel
     - 10.8
     - 149.904
   * - ``u_lane1``
     - 102.384
     - 160.704
   * - hub column
     - 12.96
     - 263.088
   * - ``u_dispatch``
     - 62.208
     - 276.048
   * - hub column
     - 12.96
     - 338.256
   * - ``u_lane2`` (MY)
     - 102.384
     - 351.216
   * - plain channel
     - 10.8
     - 453.6
   * - ``u_lane3`` (MY)
     - 102.384
     - 464.4
   * - ring exit
     - 5.4
     - 566.784
   * - core margin
     - 1.08
     - 572.184

The core is 571.104 x 148.50 um and the die 573.264 x 150.66 um
(86,368.0 um2, 3.81:1). As in release 1.1 the first partition moves up to
the step at x = 47.52 um, so the west end is 46.44 um wide. Each hub column
is 30 steps, which keeps release 1.1's hub area at the lower height
(1,792 against 1,777 um2). The partitions stand at y = 6.24 um, on the
0.048 um M4 pitch, so the south strip is 5.16 um and the north strip 5.10 um.

Against release 1.1:

.. list-table::
   :header-rows: 1

   * - item (um)
     - release 1.1
     - release 1.2
   * - die
     - 638.928 x 159.30
     - 573.264 x 150.66
   * - partition height
     - 146.88
     - 138.24
   * - lane width
     - 120.096
     - 102.384
   * - dispatch width
     - 58.752
     - 62.208
   * - hub columns
     - 2 x 12.096
     - 2 x 12.96

Against release 1.0:

.. list-table::
   :header-rows: 1

   * - item (um)
     - release 1.0
     - release 1.1
   * - die
     - 800.496 x 127.44
     - 638.928 x 159.30
   * - partition height
     - 115.02
     - 146.88
   * - lane width
     - 153.36
     - 120.096
   * - dispatch width
     - 75.168
     - 58.752
   * - west end
     - 52.1 (PLL, halo and 8.1 um of logic beside it)
     - 46.44 (logic north and south of the PLL)
   * - hub columns
     - 2 x 15.12
     - 2 x 12.096

In release 1.1 the longest hub hop, from lane 0's port edge to the middle of
the hub column east of dispatch, was 207.8 um on the partitions' placement in ``final.def``,
against about 262 um in release 1.0.

Lane
~~~~

Note that the fakeram and fakeregfile views have every signal pin on one long
edge (the west edge in R0), not on a short edge. The SRAMs therefore stand
upright, and a pin edge faces east or west. Since the SRAMs block M1 to M4
and the partition's M5 runs north-south, no east-west wire can cross an SRAM
inside the lane, so a column of SRAMs is a wall for everything behind it.

Release 1.0 stood the SRAMs in three columns (the directory and both
register files stacked, then the two bank SRAMs back to back), about 67 um
with their pin channels. In a 120.096 um lane that would leave the logic
about 52.7 um, 22% less logic area than before (design review, R16). Release
1.1 uses the height and puts the SRAMs in two columns along the back (west)
edge, with the port (east) edge free:

.. list-table::
   :header-rows: 1

   * - column
     - SRAM
     - orientation
     - x (um)
     - y (um)
     - pins face
   * - A
     - bank 0 (``u_bank.g_bank[0].u_bank.u_ram``)
     - MY
     - 0.54 to 17.26
     - 6.096 to 90.096
     - east, into the pin channel
   * - A
     - directory (``u_bank.u_directory.u_ram``)
     - MY
     - 0.54 to 17.26
     - 90.192 to 132.192
     - east, into the pin channel
   * - B
     - bank 1 (``u_bank.g_bank[1].u_bank.u_ram``)
     - MY
     - 29.376 to 46.096
     - 10.272 to 94.272
     - east, to the logic
   * - B
     - register file 0 (``u_rows.g_buffer[0].u_entries.u_rf``)
     - R0
     - 29.468 to 37.828
     - 94.368 to 127.968
     - west, into the pin channel
   * - B
     - register file 1 (``u_rows.g_buffer[1].u_entries.u_rf``)
     - MY
     - 37.98 to 46.34
     - 94.368 to 127.968
     - east, to the logic

- Each column is centred on the core height, at a y on the 0.048 um M4
  pitch, with 0.096 um between stacked macros (see Routing).
- The pin channel between the columns is 12.096 um as set, and 12.116 um as
  built, because column B's x is snapped to the site. It carries the pins of
  bank 0, the directory and register file 0 (616 signals), which leave it
  round the ends of column B, where 9.73 um is left above and below
  (about 14 um in release 1.1).
- The two register files stand back to back on the phases of the 0.144 um
  M3 and M5 track pattern at which the router reached every pin (0.092 um
  for the west-facing file, 0.108 um for the east-facing one), with their
  backs at least 0.1 um apart. On the bank SRAM's phase, the router dropped
  vias onto the east file's pins within spacing of its M4 supply bars (287
  markers), and two files on one phase left a marker on the first pin of one
  or the other.
- The corridors above and below column B, from column A's east edge to
  5.4 um past column B, carry a partial placement blockage of 5% (50% in
  releases 1.0 and 1.1), so that the channel's signals keep the corridors'
  tracks (runs L9 and L11 of the Release 1.2 record). It steers global placement only and is removed before
  legalization, since the taps under it would fail the placement check.
- The logic region runs from column B's halo (x = 47.42 um) to the core's
  east edge, 54.4 um wide. The port edge is 56.0 um from the nearest SRAM.

All 762 ports stand on the east edge on M4 (``flow/ilu_lane/pins.tcl``). They
are placed once at the floorplan and again after a first global placement
that ignores them (``flow/global_place.tcl``), so that each port stands in
front of the logic that it feeds.

Release 1.2's lane was judged at placement and global route at four heights
before dispatch and the top were built on it (Outline, above). Its routed
lane meets +47.56 ps setup and +18.44 ps hold after the ECO stage, with no
route marker (run L16 of the Release 1.2 record). The ECO stage clears the
stretch between each register file's halo and the nearest VDD strap on its
pin side, east of register file 1 and west of register file 0 (452 cells
moved).

Release 1.1's lane was placed and globally routed in the same way. Against
release 1.0's lane, with the same RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - logic region width (um)
     - 101.5
     - 72.1
   * - cell utilization of the logic region
     - 41.9%
     - 48.0%
   * - placed setup WNS at SS, ``2_place`` (ps)
     - -46.92
     - -12.95
   * - setup WNS after the global route's repair, ``4_global_route`` (ps)
     - +28.56
     - +34.25
   * - gcell edges over the adjusted capacity, ``4_global_route``
     - 1,305
     - 23

The utilization of 1.1 counts the standard cells without taps east of
x = 47.42 um in ``2_place`` (5,044 um2 over 72.1 x 145.8 um). The gcell edges
over the adjusted capacity all still have free tracks. The routed lane meets
+42.85 ps setup and +16.82 ps hold after the ECO stage (``7_eco``). The
detailed route left six M4 markers at register file 1's pin edge
(x = 46.24 um, ``5_route``), and the ECO stage's reroute of those nets
cleared them, so the lane has no route marker.

Dispatch
~~~~~~~~

Dispatch is 62.208 x 138.24 um, the widest die on the step under its
ceiling, and its core is 61.992 x 137.16 um. Its margins east and west are
0.108 um (two sites), against 0.54 um in the lane: with 0.54 um the core was
61.128 um wide, and under the router's coupling model the placement's
repairs took the first placement to 55.3%, outside the band of 52% within 3
points (release 1.3's first release run, W40 to W42). The 0.432 um gained on
each side is a whole number of sites and of M5 pitches, so the rows and the
straps keep their steps; the first placement then reads 54.6% (floorplan
check) and the floorplan 51.4%. The two queue SRAMs stand back to back in
the middle (x = 15.174 to 48.614 um), the even one in R0 (pins west) and the
odd one in MY (pins east), so that both pin edges face logic. Their top edge lies
10.26 um below the core's north edge, which leaves room for the input
registers under the stream pins.

The ports are placed by where their partner lies
(``flow/ilu_dispatch/pins.tcl``):

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
   * - ``s_axis_*`` (147)
     - north, fixed
     - M5
   * - ``m_axis_*`` (163)
     - south, fixed
     - M5
   * - ``row2_*``, ``row3_*``, ``chk2_*``, ``chk3_*``, and the lane 2 and 3
       bits of ``diag_*`` and ``recip_valid``
     - east
     - M4
   * - all other ports, lanes 0 and 1 among them
     - west
     - M4

The top's stream pins stand right above dispatch's, each with a port buffer
in the top's strip. The stream pins are therefore spread evenly over the free
M5 tracks of each edge, in name order, and fixed, and the stream registers
follow them in placement. A track is free when it is at least 2 um from a
corner and 0.1 um clear of the top's strap pairs in the port strips, which
cross dispatch's edges at 2.292 um (VSS, with VDD 0.192 um east) modulo the
5.52 um strap pitch, in dispatch's coordinates at x = 310.608 um in the top.
A pin under a strap can only leave through M6, and two such pins side by
side broke the end-of-line spacing at the top. In release 1.3's
``final.def`` the stream pins run from x = 2.028 to 60.204 um. The lane ports
on the east and west edges are placed at the floorplan and again after a
first global placement, as in the lane.

In the first route of the 1.1 outline (recorded with commit 58c0505), the
stream pins still followed the logic. 34 of them fell into 5 um, and the
top's south port strip was left with 2,976 route markers. With the spread
pins the top routes without markers (see Top). Release 1.3's dispatch
routes with no marker and meets +35.72 ps setup and +6.66 ps hold under the
router's coupling model (``6_final``, run K13 of the release 1.3 record).
Its stream inputs repair hold against inputs 30 ps early, for the flat run
(the release 1.3 record, Dispatch's first placement and stream inputs).

Top
~~~

The PLL (36 x 28 um) is placed in R0 against the west edge of the core,
halfway up at y = 61.344 um, with its pins east. Its 8 um halo holds no rows
and no cells, and a placement blockage covers it (x = 0 to 45.08 um,
y = 53.344 to 97.344 um). The rows that cross the halo start east of it.

Two placement regions hold the top's own logic where the plan puts it.
Release 1.1 had none, and its placement put the five reset synchronizers
and most of the ring's registers into the plain channel between lanes 0 and
1, and some hub cells into plain channels.

- The west-end logic (the five reset synchronizers, the ring's input
  registers, the PLL controls and the two clock muxes, 131 cells) stands in
  two bands 10.8 um deep north and south of the halo, from the core's west
  edge to lane 0 (y = 42.544 to 53.344 um and 97.344 to 108.144 um).
- The hub (``u_hub``, with the logic whose fan-out reaches only the hub's
  registers, 4,033 cells) stands in the half of each hub column on its lane's
  side (x = 263.088 to 269.568 um and 344.736 to 351.216 um, from the
  partitions' south edge to their north edge).

The layout tool keeps every other cell out of a region's boxes, whatever the
region's type, so both regions are fences. The other half of each hub column
is left to the clock tree, the port buffers and the repeaters between the hub
and the partitions. The cells join their groups at the floorplan, where the
group's flops also take their scan twins, because the scan swap would
otherwise rebuild them outside the group. The settings are
``west_logic_depth`` and ``hub_logic_share`` in
``flow/ilu_top/settings.tcl``. Tried first on release 1.1's outline, the
regions raised the top from 21,427 to 26,153 placed cells, mostly repeaters
between the hub columns and the lanes, and took the top's setup slack at SS
from +165.31 to +52.95 ps (``7_eco``); the regions on the lane side of the
hub columns did better than whole columns (-512 ps placed) or the dispatch
side (-278 ps placed). These costs were measured while the router's repairs
still buffered nets over the partitions against coupling noise (Routing,
below), which took most of the top's repeaters; they have not been measured
again without it.

Top-level signal wires must stay out of the halo, as the top's abstract
tells the chip. Routing obstructions on M1 to M7 cover the halo, except a
window on its east side level with the PLL's signal pins (3.4 to 25.45 um
above its origin), which is open on M4 alone, the layer of the PLL's pins.
The PLL's nets leave the pins eastward on M4, and no other net can cross the
window on that layer. No metal lies over the PLL itself but its own pins'
wiring at its east edge. The design figures fail on any other top-level
signal shape in the halo and on an aspect ratio outside 3.8 to 4.2. Both
failed on the release 1.0 layout (6.28:1 and 16 stray shapes).

The window was first open on every layer. In release 1.1 the router then
took ``net7437``, which joins a slew buffer south of the halo to one north of
it, through the window on M5 at x = 41.244 um with M6 stubs at both ends, and
the design figures failed with two shapes (run L7 of the Release 1.1 record).
With the window on M4 alone, release 1.1's rebuilt top (commit 1bd269d) had
no signal shape in the halo, an aspect ratio of 4.0108 and no route marker
after the ECO stage. In release 1.2's release run W37 to W39 the design
figures give 3.805:1 and no signal shape in the halo.

The port strips carry a partial placement blockage of 10%, from the halo's
east edge to the core's east edge. In the first run of the 1.1 outline
(recorded with commit 58c0505), with the strips open, global placement
packed 2,513 top cells (the output stream's AO332 multiplexers and slew
buffers, 263 um2) into the 5.13 um south strip under dispatch, and the global
route overflowed there. The blockage sends that logic to the hub columns, and like
the lane's corridors it is removed before legalization. Release 1.1's top
gave these figures at the global route after its repair
(``4_global_route``), recorded with the commits below (runs L3 to L7 of the
Release 1.1 record):

.. list-table::
   :header-rows: 1

   * - strips
     - recorded with
     - gcell edges over the adjusted capacity
     - setup WNS (ps)
     - hold WNS (ps)
   * - open
     - 58c0505
     - 1,246
     - \-
     - \-
   * - 30%
     - fb26740
     - 626
     - \-
     - \-
   * - 10%
     - a036990
     - 94
     - +94.25
     - +12.05
   * - 10%, west pins clear of the halo
     - 997a0c8
     - 72
     - +70.10
     - +10.84
   * - 10%, halo window on M4 alone
     - 1bd269d
     - 41
     - +158.51
     - +12.45

In ``2_place`` of release 1.1's top of commit 997a0c8 the south strip under
dispatch held 232 cells (18.8 um2), nearly all of them buffers.

The top's pins are placed by side:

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
     - west, north and south of the halo
     - M4

The west pins keep 0.5 um clear of the halo's obstruction, which reaches the
west edge. In release 1.1's run L6, before commit 997a0c8, the pins ran up
to its ends, and ``ref_clk`` and ``ring_in_data[11]`` broke spacing against
it, which left four route markers. In release 1.1's ``final.def`` of commit
997a0c8 the southern group ended at y = 57.132 um and the northern group
started at y = 102.252 um. Every top port gets a BUFx4 port buffer, which
the placer puts into the strip under the pin.

In release 1.1's top of commit 997a0c8, without regions, placement kept most
of the hub in the hub columns (819 of its 846 cells, 299 um2), but 15 hub
cells stood in the plain channels, among them ``u_hub.fin_gnt[0]`` between
lanes 0 and 1 and ``u_hub.bank_crd[3]`` between lanes 2 and 3. Measured in
that layout's ``final.def`` from each partition pin through the top's logic
to the first register, the longest run was therefore 393.8 um
(``u_lane3/fin_req`` to ``u_hub.fin_gnt[0]``), not the 207.8 um of the hub
column.

Release 1.2's top routes with no marker and has +137.47 ps of setup
slack and +20.05 ps of hold slack after the ECO stage (``7_eco``, run L21 of
the Release 1.2 record). In release 1.1's top of commit 997a0c8 that stage
added 146 hold buffers.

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

The rails meet the M5 straps through stacks whose M3 pads are 90 nm wide and
34 nm tall, across M3's direction. The design rule manual's M1-M3 rules ask
25 nm from an edge of 36 nm or less to a longer one (S.2) and 18 nm between
two longer edges (S.1); the technology file gives the router 18 nm for both.
After the grid is built, each pad is drawn 40 nm tall, so that its ends are
long edges and the signal wires on the neighbouring tracks need 18 nm, and an
M3 routing obstruction over the pad, 7 nm taller above and below, keeps the
ends of signal wires on the pad's own tracks 25 nm from its long edges
(``flow/power_grid.tcl``, M3 pads). ``make check-metal-rules`` measures these
gaps over the whole die (the checks notes, Metal rules over the whole die).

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
out. They are removed once the PLL's supply wiring is drawn, and the halo's
routing obstructions (see Top) take their place. Each PLL supply pin
(``VDDA`` on net ``VDD_PLL``, ``VSSA`` on net ``VSS_PLL``) has three M4
fingers of 0.408 um on the PLL's east edge. Each finger gets an M4 wire east
into the halo, as wide as the finger, with two 3 x 3 via stacks on it up to
M7. Every piece has a width that the kit's width tables list, an odd
multiple of the layer's minimum width, since the design rule manual forbids
an even one up to the largest width (W.3): 0.408 um on M4 and M5 (17 x 24
nm) and 0.416 um on M6 and M7 (13 x 32 nm). An M8 bar
joins the pin's six stacks and a 2.0 um M9 landing over the bar takes the
pin's west-end bump, whose feed point is the landing's middle.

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

After the clock tree, each chain is ordered again by clock leaf
(``flow/cts.tcl``). A shift hop between two leaves keeps only the common part
of the two clock paths, so the early and late derates on the rest count
against its hold check. In release 1.1's routed lane (run W25), 842 of the 993 hold buffers on
scan hops sat on the 2,942 hops between leaves. Each chain keeps its flops and
its snake but takes the flops of one leaf in a row, with the leaves in the
order of their flops' mean place in the chain, and lockup latches split a
chain into parts ordered alone. In release 1.2's lane 173 hops between leaves
are left, and the lane's hold buffers fell from 2,413 to 1,951.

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
of 0.60, after the port buffers are inserted. In the lane and dispatch a
first global placement that ignores the ports comes before it, and the ports
are placed again on its result. The partial blockages (the lane's corridors
at 50% and the top's port strips at 10%) steer global placement only and are
removed before the detailed placement. Before the detailed placement, a
fanout limit of 24 gives ``scan_en`` its buffer tree.

First placement
~~~~~~~~~~~~~~~

These figures come from the synthesized netlists of the first RTL on
release 1.0's first outline (lanes 144.288 x 115.02 um), with timing at the
slow corner from placement estimates and ideal clocks. The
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
about 8,300 buffers. Release 1.0's final layouts held 192,560, which is now
the planned size, and the release 1.1 layouts hold 191,022 (design figures).
The specification (Planned size) counts them per level and unit and says
what the excess holds.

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
of this size between single placements are noise, which also bounds what
release 1.0's trial of the corridor density (none, 30% and 50%) could show.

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
     - the lane and the top: repair rounds on the routed layout,
       ``final.def`` and ``final.v`` written again

``final.gds`` is streamed from ``final.def`` by ``flow/gds.py`` in KLayout,
with the platform's layer map and every standard cell kept as an instance of
its own layout. The SRAMs, register files and the PLL have no layout and stay
empty cells. At the top, each partition's cell is filled from its own
``final.gds``. The settings of these stages are in
``flow/<level>/routing.tcl``. ``LAST_STAGE_<level>`` in ``flow/layout.mk``
names a level's last stage: ``7_eco`` for the lane and the top,
``6_final`` for dispatch.

The ECO stage (``flow/eco.tcl``) works on the routed, extracted layout in
rounds. The first repairs slew and load limits, then setup and hold, with the
level's own edits in ``flow/<level>/eco.tcl`` in their place where that file
exists. The lane's own round first clears the stretch east of each register
file and gives their leaf buffers a smaller cell (see Clock tree), then
repairs as the others do. Only new and resized cells are legalized, the nets
that they touch lose their wires and are routed again, and in the first round
so are the nets that the detailed route left markers on
(``5_route_drc.rpt``). The router is called up to four times until it leaves
no marker, otherwise the stage stops with an error. In the current lane the
round added 794 hold buffers. In release 1.0, hold repair put a similar
number round the VDD strap above the second bank SRAM's pins, and in three of
the layouts tried the router left M2 markers there after four calls, so each
such layout was changed rather than taken. The repair estimates wires as the
crow flies, so a net that the router takes round an SRAM can still come out
over the slew limit: up to two further rounds give the driver of each net
still over the limit on the new extraction, where it is a buffer or an
inverter, the strongest cell of its kind and threshold voltage.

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
limit.

The rows in a register file's pin channel, between the file's halo and the
first VDD strap beyond it, are fed from that strap alone. In release 1.0 the
file's twin there, a BUFx12f, dropped 0.52% against the 0.5% limit, and with
a BUFx6f a logic cell beside it still dropped 0.51%. The lane's ECO round
therefore moves every cell out of the stretch east of each register file to
just past the strap and gives the files' twins a BUFx6f. In release 1.0 both
files faced east and the round moved 728 cells. In release 1.1 only register
file 1 faces the logic, and the round moved 217 cells from its stretch
(x = 46.34 to 47.652 um). Register file 0 faces west into the pin channel,
which the round does not reach, because it looks east of each file. For
register file 0 its search ends on a strap over register file 1
(x = 42.132 um), where no cell stands.

Other placements of the twins were tried in release 1.0 (R7 to R9 in the
runs' closure record): twins on the first VDD strap beyond the pin edge,
twins beside the leaf drivers that they copy, and twins only for SRAMs whose
nearest leaf is 30 um or more away. Each changed the routing above the
second bank SRAM's pins, and the ECO's router still had markers there when it
was stopped.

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
here on every stage times the functional SDC, with ``scan_en`` left free of
its case analysis, and the shift SDC at SS and FF. The top also times and
repairs the capture SDC, since there the core, ring and reference trees meet
on ``scan_clk``. Inside a partition capture has the functional tree and
shift's port budgets, so the other two modes already give its hold checks.
The first top-level route was repaired in the functional mode alone. Sign-off
then found hold and removal misses in shift of up to 100 ps on paths from the
ring into the core domain, which share one clock there, and setup misses of
up to 694 ps on the paths from ``ring_rst_n``, which the shift SDC bounds to
one core period. During repair the SRAM clock pins get 23 ps of hold
uncertainty instead of 8 ps, because their views are typical only.

In shift and capture, ``scan_clk`` reaches the ring's registers through their
clock mux and a short tree, about 125 ps after the port at FF, and the
reference domain's at about 65 ps, but the core's at about 420 ps, through
the PLL's bypass and the 18 levels of the core tree. Under the coupling model
the ring's reads of the core registers (the ring's core address into
``u_core_regs.rdata``) then missed hold by up to 84 ps in those modes, while
the functional max_delay on the same paths left no room for hold buffers (run
K4, the run record Release 1.3). The core's paths back into the ring had
255 ps of hold to spare. The tree stage therefore puts a chain of ten BUFx4
clock buffers on ``scan_clk`` ahead of the scan inputs of both the ring's and
the reference domain's clock muxes (``test_clock_delay`` in the top's routing
settings). The two domains are then clocked about 150 ps later at FF in the
test modes, together, so their paths to each other keep their skew. The
functional mode never selects that input.

Routing
~~~~~~~

Partitions route on M2 to M5 and the top on M2 to M7. Global routing reserves
30% of M2 and 25% of M3 to M5 (20% of M6 and M7 at the top). Slew and load
limits, setup and hold are repaired again on the global routes, before the
changed nets are rerouted, and the lane keeps 20% on the slew and load
limits there.

Since release 1.3 every stage of every level is built under the layout
tool's model of a sign-off with coupling between neighbouring wires, its
sign-off aim, which each stage sets after reading the constraints. Placement,
the clock tree, the repairs and routing then time late edges pushed and early
edges hastened by the neighbours whose timing windows meet them. Of the aim's
parts we turn off four: the ports keep their buffers, because sign-off asks
for one at every switching port; virtual clocks do not follow the tree and
port delays do not grow, because the committed constraints fix each budget
from the registers' mean clock arrival; and cells keep the macro halos. The
partitions' views are written without the aim, as sign-off and the top read
them. The tools' notes name the commands.

The repairs aim at 12.5 ps of setup under the model, about 1% of the period,
which is the model's error on plain logic by the tool's guide. On the lane's
multiply-subtract and merge and on dispatch's reciprocal, where its error is
about 3%, they aim at 37.5 ps, through a setup uncertainty of 65 ps on those
registers' clock pins in the flow alone (the SDC's 40 ps and 25 more). The
hold margin is 5 ps at every level, for the loss from estimates to
extraction. Under the aim the hold slack already holds what switching
neighbours take, so release 1.2's 15 ps in the lane, 10 ps in dispatch and
20 ps at the top are no longer kept. The SRAM clock pins keep 15 ps over the
SDC's 8 ps, for their typical-only views.

At the top the ring's registers repair hold against 28 ps of uncertainty, 20
ps over the SDC's. The flat run under the coupling model read the ring's
enable loop at ``u_ring.core_address[5]`` (QN back to D through two gates) at
-1.2 ps of hold at FF, with a library hold time of 21.7 ps where the top's
own timing of the same layout read 4.8 ps (run K10, the run record Release
1.3). We did not find the cause. The margin cost about 1,355 hold buffers.

The noise cures are on at every level, as the tool has them under the aim:
the repairs buffer or strengthen nets that neighbours could throw. At the top
they are most of the cells that layout adds. In run K11 the global-route
repair found 6,417 nets into or over the partitions that need sharper edges
and inserted 6,406 buffers, and the top placed 28,606 cells (28,186 in run
K13) against release 1.2's 18,235, where the cures were off (the specification, Planned size). A
double spacing rule on M6 and M7 for the long nets was tried at global route
and made both the slack and the count worse (run K6, the run record Release
1.3). The coupling check (the checks notes) finds no clock, reset, PLL or
handshake net that neighbours throw at any level, and every scene at 0 ps or
more under the model.

The fakeram and fakeregfile pins are on M4 and lie on a 0.048 um grid from
the macro's origin, which is the M4 track pitch. The first detailed route
found no access to 276 SRAM pins in dispatch and 1,057 in the lane, because
the macros stood on the 0.27 um row grid. Every macro, the PLL and the
partitions at the top are now placed at a y on the 0.048 um M4 pitch.

In release 1.0's lane, the directory SRAM and the register files were
stacked without a gap. One M4 wire to the lowest pin of register file 0 then
broke the spacing to the directory's obstruction, and the router could not
clear it. Both columns now leave 0.096 um between stacked macros.

Views
~~~~~

Each partition's ``<p>.lef`` and ``<p>_ss.lib``, ``<p>_tt.lib`` and
``<p>_ff.lib`` come from its last stage (``7_eco`` for the lane, ``6_final``
for dispatch) on extracted wires, and each Liberty file from a session with
that corner alone, because a session with several corners gives every view
the slow corner's clock to output. The SDC is read with ``SDC_NO_DRIVERS``
set, so no arc carries the input driver. The LEF keeps the signal pins on the
edges and the M5 straps as supply pins, and blocks M1 to M5 over the rest of
the die. The top reads the views at SS and FF, and its tree builder takes the
partitions' clock tree delays from them. ``VIEW_STAGE = 2_place`` writes
views from placement, so that the top can start before the partitions are
routed.

Results
~~~~~~~

The figures below are the flow's own on release 1.1's layouts (lane and
dispatch of commit 997a0c8, top of commit 1bd269d), which its release run
W25 to W27 signed off. The run records hold no such table for release 1.2.
After its last stage, release 1.2's lane meets +47.56 / +18.44 ps (run L16),
dispatch +41.45 / +10.80 ps (run L20) and the top +137.47 / +20.05 ps
(run L21, all in the Release 1.2 record). Setup is the worst slack at SS
and hold at FF, over every mode that the level times. Up to
``4_global_route`` the wires are estimated, and ``6_final`` and ``7_eco``
are timed on extracted wires. The top is timed on the partitions' views, so
paths inside the partitions are not in its figures.

.. list-table::
   :header-rows: 1

   * - stage
     - lane setup (ps)
     - lane hold (ps)
     - dispatch setup (ps)
     - dispatch hold (ps)
     - top setup (ps)
     - top hold (ps)
   * - ``2_place``, ideal clocks
     - -12.95
     - +27.27
     - -6.90
     - -7.24
     - -28.12
     - +15.67
   * - ``3_cts``
     - -28.94
     - -21.23
     - -22.17
     - -15.20
     - -8.80
     - -192.99
   * - ``3_repair``
     - +33.90
     - +15.00
     - +47.94
     - +10.00
     - +5.56
     - +10.11
   * - ``4_global_route``, before repair
     - -32.48
     - +8.84
     - +42.64
     - +0.94
     - +4.72
     - -19.07
   * - ``4_global_route``
     - +34.25
     - +15.08
     - +53.84
     - +10.39
     - +158.51
     - +12.45
   * - ``6_final``
     - +42.85
     - +13.65
     - +55.03
     - +10.46
     - +165.31
     - -3.20
   * - ``7_eco``
     - +42.85
     - +16.82
     - \-
     - \-
     - +165.31
     - +12.27

In release 1.1, setup TNS was 0 at every level from ``3_repair`` on, except
the lane's -46.64 ps at the global route before its repair. No level
overflowed in global routing. The gcell edges over the reserved capacity all
still had free tracks (23 in the lane, 2 in dispatch and 41 at the top), and
every level ended with no route marker. Cell area after routing, with the
SRAMs, was 9,612 um2 in the lane (55%), 4,727 um2 in dispatch (56%) and
83,183 um2 at the top with the partitions and the PLL (83%).

In release 1.0 the lane's setup swung between -83 and +31 ps over routed
runs that changed only the flow, on the multiplier's first stage
(``u_mulsub.u_mul.s1_low`` and ``s1_high``), whose worst path is 1,026 ps of
full adders. Whether the 1.1 lane's +42.85 ps holds over such runs has not
been checked. The lane's hold margin in repair stays at 15 ps, because at
10 ps release 1.0's lane came out at +5 to +7 ps once extracted.
