Hobartin-ILU checks
===================

Scripts of our own measure what the sign-off command leaves out: the
scan chains in simulation, timing across the hierarchy, the design figures
that the requirements set, and two groups of metal rules over the whole die. Another keeps the top's bump feed points, which
sign-off's drop analysis reads, in step with the grid. Each writes under ``build/checks``, prints what it
measured and exits non-zero on a miss. A missing input, a trace that can't be
followed or a run that ends early is a failure, never a pass.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - input
   * - ``make scan-shift-<level>``
     - ``scripts/scan_chains.py``
     - netlist of the newest stitched stage
   * - ``make flat-timing``
     - ``scripts/flat_timing.tcl``
     - each level's netlist and SPEF from its sign-off run
   * - ``make design-figures``
     - ``scripts/design_figures.py``
     - final DEF, or placed DEF where a level is not routed
   * - ``make check-bump-sources``
     - ``scripts/bump_sources.tcl``
     - the top's database after its grid stage
   * - ``make cell-counts``
     - ``scripts/cell_counts.py``
     - synthesized and final netlists, stage DEFs and final DEF
   * - ``make check-views``
     - ``scripts/check_views.tcl``
     - every level's LEF and Liberty views at SS, TT and FF, and the top's
       netlist
   * - ``make handoff-sdc``
     - ``scripts/handoff_sdc.tcl``, ``scripts/compare_port_slacks.py``
     - each level's routed netlist and SPEF from its sign-off run, the
       committed SDC files and the partitions' views
   * - ``make handoff-set``
     - ``scripts/handoff_manifest.py``, ``scripts/port_budgets.py``
     - the build's layouts, views, sign-off parasitics and flat timing
       reports, and the written SDC files
   * - ``make check-core-reset``
     - ``scripts/check_core_reset.py``
     - the top's final netlist, the partitions' netlists and the PLL's stub
   * - ``make coupling-check``
     - ``tools/coupling_check.tcl``, ``scripts/net_classes.tcl``,
       ``scripts/flat_timing.tcl`` (``tools/coupling.mk``)
     - each level's last routed database, and sign-off's netlists and
       parasitics for the flat run
   * - ``make check-metal-rules``
     - ``scripts/check_metal_rules.py``, ``tests/metal_rules/make_cases.py``
     - every level's final GDS
   * - ``make ring-cut-bench``
     - ``tb/ilu_ring_cut_tb.sv`` (``tools/bench.mk``)
     - the RTL of the register ring, the core and PLL registers and the reset
       synchronizers

Scan shift
----------

The script first traces every chain in the netlist, from ``scan_in[c]``
through buffers, inverters and lockup latches to each scan flop's ``SI`` and on
from its ``QN``, until it reaches ``scan_out[c]``. A net that leads to no
stage or to two stages fails the trace, and so does a scan flop that no chain
passes. The trace gives each chain's length and its inversions, one for every
flop (SDFH and SDFL have only ``QN``) plus any inverter that repair put on the
way. At the top the partitions' netlists are read in place of their black
boxes, so chains 0 to 13 are traced and shifted through the partitions' own
flops.

The simulation then runs the netlist with the kit's functional cell models
and specify blocks off. The kit has RVT models only, so the LVT and SLVT cells
are copies of them with the suffix changed. With ``scan_mode`` and ``scan_en``
at 1 and the shift clock at 10 ns, every chain gets its own random pattern at
once. Outputs are sampled just before each rising edge, and each chain must
repeat its pattern at the traced length with the traced polarity, over 200
bits beyond the longest chain. The dump is then searched for the length and
polarity at which each output really repeats its input, so that a mismatch
shows what was measured. After the shift the testbench leaves test mode as
the integration notes ask: it lowers ``scan_en``, asserts ``rst_n`` and
``ring_rst_n``, lowers ``scan_mode`` 20 ns later, and releases both resets
after another 80 ns. At the top it then waits
500 ns for the PLL model to lock and counts the rising edges of
``core_clk_north`` and ``core_clk_south`` over 200 ns, which must be 160 plus
or minus one (800 MHz from the reset divider of 8).

The netlist is ``final.v`` where it is newer than the stitch. Otherwise the
netlist is written from the newest stage database since the stitch, because a
``final.v`` older than the stitch belongs to an earlier run.
``SCAN_NETLIST_<level>`` names another netlist, such as an ECO's.

The chain plan comes from the floorplan notes (Scan chains) and the interface
(Scan). We saw the check fail on two broken copies of the lane netlist:

.. list-table::
   :header-rows: 1

   * - fault
     - report
   * - ``SI`` of one flop taken from its neighbour's ``QN``
     - ``FAIL: net _00722_ reaches 0 chain stages (none)``
   * - ``SE`` of one flop tied low, which the trace can't see
     - ``chain 1: 200 of 200 bits wrong at latency 2316, inverted 0``

Flat timing
-----------

The script links the top with the partitions' netlists and reads the
extracted parasitics of each level, the top's for its own nets and each
partition's into every instance of it (``read_spef -path``). Netlists and SPEF
come from each level's sign-off output folder (``layout/final.v``,
``parasitics/SS.spef`` and ``FF.spef``), which ``FLAT_SIGNOFF_<level>`` names
and which defaults to the folder that ``signoff run`` uses. ASAP7 has one set
of extraction rules, so the SS (max RC) and FF (min RC) files are the same
extraction, and only the cell views differ between corners. A driver without
parasitics fails the run unless nothing loads it (unused adder carries and
SRAM outputs), so that a SPEF read into the wrong instance can't pass.

Each mode of the top (functional, shift and capture) is timed in a session
of its own at both corners, from the top's SDC of that mode read as after the
clock tree, so that port
budgets count from the registers' mean clock arrival. The modes run apart
because a scene added for a second mode has no parasitics until they are read
again for it. The SDC gives 5% derates on cells and nets. The SRAM views are
typical only, and the partitions' own SDC gives them 10%, so the script gives
them the same, since the top's SDC does not. Its slacks are therefore
estimates wherever a path touches an SRAM. Every setup and hold slack must
be zero or more. ``build/checks/flat_timing`` holds a summary with WNS, TNS
and the worst path for each mode, corner and check, and the five worst paths
of each in a report of its own. The inputs are hard-linked into that folder
first, because a sign-off run that starts meanwhile empties its own.

The script also measures the forwarded clocks. The neighbours clock their side
of each stream from ``core_clk_north`` (input stream) and ``core_clk_south``
(output stream), while the 500 ps stream budgets count from the mean clock
arrival at the registers behind the stream ports. Any offset between the two
moves time from one side's budget to the other's. We hold each pin within 5%
of the period (62 ps) of the mean arrival at its own stream's registers, the
same window in which sign-off holds the port registers themselves around that
mean. The registers are found as the ends of the timed paths from and to the
stream ports, because a fanout walk stops at the partitions' pins.

We saw it fail on two bad inputs:

.. list-table::
   :header-rows: 1

   * - input
     - report
   * - dispatch folder without ``FF.spef``
     - ``FLAT TIMING FAIL: missing .../dispatch_no_spef/parasitics/FF.spef``
   * - dispatch SPEF in the lane folder
     - ``STA-1644 ... net bcast_crd leaves u_lane0 by a port``, and the run
       stops

Design figures
--------------

The script reads the level's DEF with the LEF sizes of the kit, the SRAMs, the
PLL and the partitions, and prints every figure as ``FIGURE name value``.
Counts come from the final DEF, or from the placed one where a level is not
routed yet (``FIGURE_DEF_<level>`` names another). Standard cells exclude
taps, fillers and decaps. The utilization counts cells and taps with the
macros over the core (the rows' outline), as sign-off counts its
utilisation and as the floorplan check does; up to release 1.3's first
release run it left the taps out, and read dispatch 54.7% where the
floorplan check read 55.3%.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - source
   * - utilization of a partition at its first placement
     - 52% within 3 points
     - Requirements (Targets). The outline is sized from the synthesized
       area, and the scan swap, the port buffers and the placement's repairs
       add to it afterwards.
   * - utilization of the top's own cells at its first placement
     - at most 52% of the core that the partitions, the PLL and its halo
       leave
     - Requirements (Targets)
   * - SLVT share of the standard cells, per level
     - at most 25%
     - Requirements (Targets)
   * - SRAMs over the block
     - exactly 22, with two 256x128, one 256x64 and two 128x64 per lane and
       two 256x64 in dispatch
     - Requirements (Function)
   * - plain channel between two lanes side by side
     - at most 12 um
     - Requirements (Targets)
   * - routed shapes over the PLL, of any net on any layer, except its own
       nets' wiring within 1 um of its east edge, where its pins are
     - none
     - Requirements (PLL)
   * - top-level signal shapes in the PLL's 8 um halo, except the PLL's own
       nets between its body and the halo's east edge
     - none
     - Requirements (PLL), and the top's abstract, which gives the chip the
       halo as a routing blockage
   * - aspect ratio of the top's die (``ilu_top.aspect_ratio``, the longer
       edge over the shorter)
     - 3.8 to 4.2
     - Requirements (Floorplan), about 4:1

The hub columns beside dispatch hold the top's logic and are printed without
a limit. The nets that have wires in the halo are also named (``NET IN PLL
HALO``), the PLL's own included. A
DEF without a rectangular die area, or a routed shape that the script can't
read, fails the script. We saw it fail on these altered copies:

.. list-table::
   :header-rows: 1

   * - copy
     - report
   * - lane DEF with every RVT cell swapped for SLVT
     - ``FAIL ilu_lane.slvt_share: 0.9386, at most 0.25``
   * - top DEF with ``u_lane1`` moved 3 um east
     - ``FAIL ilu_top.channel.u_lane0.u_lane1: 13.8000, at most 12.0 um``
   * - top DEF with the M4 wire of ``net13`` moved 8 um south, over the PLL
     - ``FAIL ilu_top.shapes_over_pll: 1, no metal over the PLL but its own
       pins' wiring: net13 M4``
   * - release 1.3's first release run (W40 to W42), dispatch's
       ``2_place.def`` with its 0.54 um east and west margins
     - ``FAIL ilu_dispatch.utilization: 0.5532, 0.52 within 0.03``
   * - release 1.0's top DEF (commit dda3341), 800.496 x 127.44 um
     - ``FAIL ilu_top.aspect_ratio: 6.2814``, and
       ``FAIL ilu_top.signal_shapes_in_pll_halo: 16``
   * - top DEF with one point of that wire cut to a single coordinate
     - ``FAIL ilu_top: ... net net13: bad point in 'M4 ( 27801 ) ( 47925 * )'``

Bump feed points
----------------

The architecture models each core VDD and VSS bump as feed points on the M9
straps under its 16 um pad, each rail at a 50 um pitch, staggered. The
script places the pads (the first VDD pad at x = 59.93 um and the first VSS
pad 22.4 um east of it, alternating between the rows at y = 38.72 and
88.72 um), finds every M9 strap of the pad's net whose middle lies under the
pad, and puts a point on it every 2 um along the pad's height. A pad that
covers no strap of its net stops the script with an error. Each PLL supply
net gets one point at the middle of its M9 landing, and a net with other than
one landing is an error. ``make bump-sources`` writes the points to
``signoff/ilu_top_power.toml``, which the top's sign-off configuration
includes; ``make check-bump-sources`` writes them afresh under
``build/checks`` and fails if they differ from the committed file, and
``make signoff`` runs it first. We saw it fail on a copy of the committed file
with the VDD_PLL point moved 0.04 um:
``FAIL: /tmp/bad_power.toml differs from the feed points of the top's grid``.

Cell counts
-----------

The script reads each level's synthesized netlist (``synth.v``) and final
netlist (``final.v``), with pin directions from the LEFs of the kit, the
SRAMs, the PLL and the partitions, and counts standard cells without taps,
fillers and decaps. A statement that it can't parse, a master without a LEF or
a pin that its LEF lacks fails the script with the file and line. So does a
missing input.

Synthesis is flat, and only registers keep their hierarchical names. A named
cell belongs to the unit in its name (``u_merge.started[0]$_SDFFE_PP0P_`` to
``u_merge``), and a register of the level itself to the level. Unnamed logic
(``_12345_``) belongs to the unit of the registers and SRAMs in its fan-out
cone, which is traced through logic to register and SRAM pins and to output
ports. Logic whose cone reaches several units is shared, and logic that
reaches only output ports or the pins of a partition or the PLL is port logic.

A cell of the final netlist that synthesis did not make was added by layout,
and it is told by the name that its stage gives it:

.. list-table::
   :header-rows: 1

   * - name
     - kind
     - stages that add it
   * - ``input``\ N, ``output``\ N
     - port buffers
     - 2_global_place
   * - *port*\ ``port_buffer``\ N
     - port buffers
     - 3_cts
   * - ``scan_out_buffer_``\ N, ``scan_lockup_``\ N
     - scan
     - 2_scan_stitch
   * - ``clkbuf_``\ ...
     - clock tree
     - 3_cts
   * - ``hold``\ N
     - hold buffers
     - 3_repair, 4_global_route, ECO round
   * - ``rebuffer``\ N
     - timing repeaters
     - 2_global_place, 3_repair, 4_global_route
   * - ``remap``\ N
     - restructured logic
     - 3_repair, 4_global_route
   * - ``fanout``\ N, ``load_slew``\ N, ``max_length``\ N, ``wire``\ N
     - limit repeaters
     - 2_place, 3_repair, 4_global_route, ECO round
   * - any name, with a ``TIEHI`` or ``TIELO`` master
     - tie cells
     - 2_place

The stages in the table are those at which the cells first appear in the
stage DEFs of the layouts of runs W8 to W10. The script reads the same DEFs
on every run and prints the stage of each kind, and the final DEF must hold
exactly the cells of the final netlist. A cell that first appears there is
printed with the stage ``final``, which at the lane and the top is the ECO
round. Each added cell is also traced back
through buffers and inverters to the register, partition pin or port at the
root of its chain. A timing or limit repeater whose root is ``scan_en`` or
``scan_mode`` is counted in the scan-enable tree. A cell of no known kind is
counted and printed as other, and the last line says how many there were.

For the lane the script also counts the structures that the specification
(Planned size) names. Their registers are given by name. Logic goes to the
column copies when its fan-out reaches only the column registers or its
fan-in comes only from them, and to the merge's or the scheduler's
multiplexers when its fan-in holds the column registers and nothing but
them, the buffer selects and the read pointer.

At the top, a limit or timing repeater is also counted as a crossbar and
broadcast repeater when its chain, followed forward through the cells that
layout added, joins the hub and a partition's pin in either direction. A
chain that ends at an SRAM pin counts the SRAM as a macro end.

The method has these weak points:

- A cone that reaches several units says nothing about which one the logic
  was written in. In release 1.1's lane that left 8,874 cells shared, most of
  them the column read logic, and 1,363 in release 1.2's.
- The multiplexer counts leave out any cell that synthesis merged with the
  compare logic behind them, so they are lower bounds.
- A repeater's root is traced from its first input, which suits buffers and
  inverters but not restructured logic, whose root is only indicative.
- The kinds rest on the names that the router's repair steps give. A step
  that names its cells differently shows up as other.

We saw the script fail on three bad inputs:

.. list-table::
   :header-rows: 1

   * - input
     - report
   * - lane final netlist with ``+`` put into one connection
     - ``CELL COUNTS FAIL: /tmp/bad/final.v:250808: unexpected character
       '+': .D(_30505_ +),``
   * - dispatch's final DEF given as the lane's
     - ``CELL COUNTS FAIL: ilu_lane: build/ilu_dispatch/final.def and
       build/ilu_lane/final.v hold different cells (19963 and 35394 of
       their own)``
   * - a final netlist that does not exist
     - ``CELL COUNTS FAIL: /tmp/bad/missing.v is missing``

Lane testbench
--------------

``make lane-bench`` runs ``tb/ilu_lane_tb.sv`` on ``ilu_lane`` alone at
MERGE_WIDTH 1 and 2. The testbench models dispatch, the hub, the pivot owners
and the other lanes from the specification's protocols, chooses every value
so that each product and difference is exact in binary32, and checks every
finished row by column and value, the diagonal sent for its reciprocal, the
update count and the protocol rules (one check outstanding, no check of a
hinted pivot, no fetch before a pivot is finished, no word without a credit,
at most two fetches). Its ten cases sweep pivot and word gaps, so that some
variants put a stream read in the cycle of a write to the same slot and a
pivot's update in the multiply-subtract's early stages when the pivot before
it writes the same slot (the design review, R18). Each width's log must end
with ``LANE BENCH PASS``.

``make lane-bench-forwards`` is its bad input. Every forward of the lane's
RTL is one ``assign`` line tagged ``// forward: <tag>``, and
``scripts/lane_forwards.py`` rewrites each in turn to zero in a copy of
``rtl/``, runs the testbench and requires the cases of its table to fail at
both widths, while the unchanged RTL must pass. A tag missing from the RTL or
from the table, a crash, a time-out or a log that does not parse fails the
check. In the release run all seven forwards were caught. The testbench's
own credit check was seen to fail on a copy whose owner model sends a word
without a credit (``word 7 of the fetch of 145 with 7 credits paid``).

Its weak points: the owner model serves fetches in order from one queue,
and some forwards are caught by few variants (the write-back forward to the
landing read by 2 of 26 variants of ``stream_broadcast`` at width 1, beside
18 of 169 of ``stream_fetch``), so a change of the lane's timing could let a
case pass without a real loss of the forward.

Ring bench
----------

``make ring-cut-bench`` runs ``tb/ilu_ring_cut_tb.sv`` on the register ring,
the core and PLL registers and their reset synchronizers, wired as the top
wires them, with the core clock free-running and ``pll_lock`` driven by the
bench. The top-level testbench can't drop lock for less than about nine
reference cycles, because the PLL model drops it only after a PLL write. The
bench drops lock for 3, 10 and 20 ns at 81 moments from 0.25 to 80.25 ns
after the last word of a ROWS or CYCLES read or a PERF write, 729 cases in
all. Each cut access must be answered within 40 ring cycles, either with
status 2 and data 0 (or the data written) and not carried out, or with
status 0 when it was carried out once before the loss and its response began
by the fourth ring edge after it (the first edge after the loss and three
cycles more, as the interface counts them). Nothing may be carried out later,
and the same access and an ID read must then answer as usual. The bench
counts accesses carried out at the core registers' internal strobe, the one
place where it reads inside the design. Its log must end with ``BENCH PASS``.

We saw it fail on the RTL before the two fixes of the register crossing
(b31bf0c): 150 of 729 cases, 55 of them with no response and 91 carried out
after the loss with status 0. On the RTL with only the first fix (93516bb) it
failed 95 cases and none hung.

Its weak points: the core clock runs through the loss of lock, where the PLL
may stop it, and the stat inputs are held at 0, so a PERF write is seen only
at the strobe.

Hand-off SDC
------------

``make handoff-sdc`` loads each level's routed netlist with the SS and FF
parasitics of its sign-off run, reads the committed SDC of each mode as after
the clock tree and lets the timer write it out. Every port budget in the
written file names its reference register's clock pin, and the file states
its units. The script then loads the netlist and parasitics again, once with
the committed file and once with the written one, and lists the worst setup
and hold slack of the paths from every input and to every output at SS and
FF. The two lists must hold the same ports, timed or untimed alike, and agree
within 0.1 ps. A missing input, a line that does not parse or a list with no
timed port fails.

The target also makes the bad input that the design review describes. It
copies the top's functional file with each reference pin replaced by that
pin's clock arrival at SS as a number, and the comparison must fail on it.
On the layouts of commit 1bd269d every written file agreed with its
committed constraints to the last digit (2,750 port slacks for the lane,
3,798 for dispatch and 1,332 for the top in each mode). The numeric copy of
the top's functional file failed as it must. At FF it differed by up to
261.3 ps, and gave ``scan_out[14]`` a hold slack of -30.5 ps against
+230.8 ps. It differed at SS as well, by up to 115.3 ps, because a single
number carries neither the early and late arrivals of the reference pin nor
the credit for the clock path that the two registers share. The comparison
also failed on a list with a line that does not parse
(``COMPARE PORT SLACKS FAIL: bad.txt:1 does not parse``).

Views and hand-off set
~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` reads every level's LEF and its Liberty views at SS, TT
and FF back into the static timer, compares each view's pins with the
others, and links the top's netlist on the partitions' and the PLL's views at
each corner. ``make handoff-set`` copies the set into ``build/handoff``,
writes the port budgets from the SDC files and the manifest, and fails if a
listed file is missing or empty. It then runs the views check on the copied
set. The failures we saw on a damaged TT view of the top, on that view moved
away and on an SDC line that the budget script can't read are in the
hand-off set's run record (``runs/handoff.rst``).

Core reset in test modes
------------------------

In shift and capture the ring's core-reset control register must not reach
the core reset's loads, because the core reset is ``rst_n`` while
``scan_mode`` is 1 (the constraints document, Capture). Through release 1.2
the constraints cut those paths on that reason; release 1.3's netlist has no
such arc under the case analysis, and the constraints no longer carry the
exception. ``make check-core-reset`` proves the identity on the gates. The
script finds the nets on the RESETN pins of ``u_core_reset_sync``'s two
stages and on the five partitions' ``rst_n`` pins in the top's final
netlist, reads the netlist into Yosys with the cells' functions from their
Liberty files and the partitions and the PLL as black boxes, and cuts every
register, latch and black-box output to a free input. For each net, Yosys's
SAT solver must then find no assignment with ``scan_mode`` at 1 under which
the net differs from ``rst_n``. Equality with ``rst_n`` means that the
control register, whose output is one of the free inputs, cannot reach the
pin in these modes. A netlist without the register or without exactly these
seven pins, a Yosys error or a missing verdict fails.

The same target then ties every load of ``scan_mode`` to 0 in a copy of the
netlist, and each proof must find a counterexample there, which it does on
the release layout (one load, the port buffer's input). It also failed on a
netlist path that does not exist. The proof covers the gates as routed, not
the timing of the pins, and it takes the partitions' ``rst_n`` nets as the
top's; inside the partitions the reset reaches their own synchronizers,
which the partitions' constraints treat.

Coupling check
--------------

Sign-off times every level without coupling between neighbouring wires. The
layout tool has a model of a sign-off with coupling, its sign-off aim, and
every stage of the layout is built under it (the floorplan notes, Routing).
``make coupling-check`` loads each level's last routed database, extracts it
as the stages do, and times every scene under that model (func and shift at
every level, capture at the top, each at SS and FF). It then runs the
repairs' noise cures on the routed database in a trial that is taken back,
and counts the nets that they would buffer, which are the nets that
neighbours throw, by class (``scripts/net_classes.tcl``). Last, it runs the
flat timing of the whole block under the same model (``make
flat-timing-model``, the flat timing script with ``FLAT_MODEL=1``).

The bar:

- every scene's worst setup and hold slack at least 0 ps, at every level and
  on the flat run
- no clock, reset, PLL or handshake net among the thrown nets, and no reset
  net that the router says neighbours could flip

Partition inputs and other thrown nets are listed. A failed session, or a
missing reading or count, fails the check. ``make signoff`` runs it after the
flat timing. The tool's commands are named in the tools' notes, section
Coupling check.

It is seen to fail on release 1.2's layouts (run K2, the run record Release
1.3): lane SS setup -196.38 ps and FF hold -44.51 ps, dispatch -148.72 and
-2.03 ps, top SS setup -487.19 ps and shift hold -146.62 ps, one thrown
handshake net at the top, and a reset net there that neighbours could flip.

What it does not see:

- The model is the layout tool's estimate of a sign-off with coupling, within
  about 1% of the period on plain logic and 3% on multipliers by the tool's
  guide. The repairs keep 12.5 ps and 37.5 ps on the arithmetic for that.
- The flat run reads sign-off's parasitics, one file a level, so coupling
  between a partition's own wires and the top's wires over it is in neither
  file and not seen.
- The thrown nets are those the cures would buffer on the routed database;
  a net whose glitch the cures judge harmless is not listed.

The chip's own crosstalk analysis must still judge the hand-off layouts.

Metal rules over the whole die
------------------------------

Sign-off runs the kit's DRC deck on a sample of a large die's 10 um windows
(36 of them, or a fifth), so a fault outside the sample is not seen, and the
deck's coding of the M1 to M3 spacing rules passes a gap at a short edge: a
marker that touches any edge of the excluded length class is dropped, and
every gap between two wire ends touches the wires' long sides. ``make
check-metal-rules`` checks two groups of the ASAP7 design rule manual's
metal rules on every shape of each level's final GDS, coded from the manual:

- W.3 on M4 to M7 (sections M4-M5 and M6-M7 Design Rules): a wire's width
  across its routing direction, up to the largest width, is not an even
  multiple of the layer's minimum width (24 nm on M4 and M5, 32 nm on M6 and
  M7).
- S.1 to S.6 on M1 to M3 (section M1-M3 Design Rules): the gap between two
  facing edges follows their lengths: 18 nm between two edges over 36 nm, 25
  nm from an edge of 36 nm or less to a longer one, 27 nm between two edges
  of 24 to 36 nm, 31 nm where an edge under 24 nm faces one of 36 nm or less,
  and 20 nm corner to corner. M1 is read outside the leaf cells only (the
  kit's cells and the SRAMs), since inside and between abutting cells it is
  the kit's drawing.

Each level's report (``build/checks/metal_rules/<level>.txt``) gives each
rule's count of markers, the widths found or the smallest gap, and up to 20
places. Each gap rule but S.1 is searched 5 nm beyond its gap, so that the
smallest gap is measured where it is legal too; S.1's 18 nm is the gap of
every two neighbouring wires, and is searched at that gap alone. A layer up to the level's top routing layer that holds no shape, or
a GDS that can't be read, fails the check.
``make check-metal-rules-cases`` writes a layout that breaks each of the 22
rules once and one with the same shapes at legal widths and gaps
(``tests/metal_rules/make_cases.py``); the check must fail the first naming
every rule, and pass the second. CI runs it. It also fails on the layouts of
commit edc1f93 (run D1): M4.W.3 and M5.W.3 at the PLL's supply wiring
(widths of 432 nm), and M3.S.2 with 4,642 markers, the smallest gap 21.0 nm,
each at the M3 pad of a stack from the rails to the M5 straps.

What it does not see: every other rule of the deck is judged only in
sign-off's windows, and the tip-to-tip rules on M4 to M7 (S.3 to S.5), which
the router's technology file does not hold and sign-off does not judge, are
not checked.
