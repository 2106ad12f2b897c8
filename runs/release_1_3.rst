Release 1.3
===========

Release 1.3 closes every level under the router's model of a sign-off with
coupling between neighbouring wires, with its noise cures on, and keeps
everything that release 1.2 met. The function, the bench, the outline and
the constraints are release 1.2's. These are the runs that decided it,
failed ones included. Run names start with K.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what
     - result
   * - K1
     - layouts of 208dc23, reading script of 1057b30
     - the reading below, on release 1.2's routed levels
     - lane -196.4 / -44.5, dispatch -148.7 / -2.0, top -487.2 / -146.6 ps
       (setup / hold, worst over all scenes, under the model)
   * - K2
     - layouts of 208dc23, check of 6f9b20f
     - ``make coupling-check-levels COUPLING_BUILD=`` release 1.2's layouts
     - fails, as it must (below)
   * - K3
     - 119026d and 255e95a, top hold margin 20 ps
     - every level built under the aim
     - lane +50.1 / +6.8, dispatch +48.1 / +6.0 ps; top -12.4 / -61.8 ps
   * - K4
     - K3 with the top's hold margin at 5 ps
     - top from the tree on
     - top -2.1 / -83.9 ps
   * - K5
     - 81a94d3
     - top with the test-mode clock delay
     - top +24.4 / +6.6 ps; every scene of every level at 0 or more
   * - K6
     - K5's repaired top placement
     - global-route probe: spacing rule on long nets
     - rejected: -134.5 / -47.9 ps against -72.6 / -66.3 without it, and
       6,980 cells from the repairs' first pass against 5,991
   * - K7
     - 6f9b20f, K5's layouts
     - ``make coupling-check-levels``
     - every scene of every level passes; no thrown net in any class
   * - K8
     - 6f9b20f, K5's layouts
     - ``signoff run --record`` at every level
     - lane and dispatch SIGNOFF PASS (28 passed each); top SIGNOFF FAIL on
       exceptions alone (below)
   * - K9
     - 76a7b04, the top rebuilt byte for byte
     - ``signoff run --record`` at the top
     - SIGNOFF PASS, 29 passed
   * - K10
     - 30eb140, K5's layouts
     - ``make flat-timing`` and ``make coupling-check``
     - flat timing passes (func +128.6 / +11.4 ps); under the model the
       levels pass and the flat run misses FF hold by 1.2 ps (below)
   * - K11
     - f387829
     - every level rebuilt with the ring's hold margin
     - lane and dispatch byte for byte as K5; top +14.7 / +6.3 ps under the
       model, flat under the model +52.0 / +0.1 ps; sign-off PASS at every
       level after the partitions' runs judged their new GDS
   * - W40 to W42
     - 79d3250, clean clone, empty build folder
     - ``make -j2 handoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS with ``--release`` at every level (29, 29, 30 passed);
       every own check passes but dispatch's floorplan check; make stopped
       before the hand-off set (below)
   * - K12
     - dispatch's core 0.432 um wider on each side
     - dispatch and the top rebuilt, sign-off at every level, flat runs
     - dispatch's first placement 54.6%; SIGNOFF PASS at every level; the
       flat run under the model misses FF hold at dispatch's stream inputs
       by up to 7.2 ps (below)
   * - K13
     - K12 with the port hold margin on dispatch's stream inputs
     - every level rebuilt (the lane byte for byte), sign-off at every level
       with the records renewed, flat runs
     - SIGNOFF PASS at every level (28, 28, 29); coupling check passes, the
       flat run under the model at +31.7 / +2.4 ps (below)
   * - W43 to W45
     - 2f9d2f3, clean clone, empty build folder
     - ``make -j2 handoff SIGNOFF_FLAGS=--release``
     - exit 0 in 54 minutes: SIGNOFF PASS with ``--release`` at every level
       (29, 29, 30 passed), every own check passes, hand-off set built
       (below)

Reading
-------

``tools/coupling_read.tcl`` loads a level's last routed database, extracts it
as the stages do, and times it under the aim with the parts that the layout
sets (the layout hooks, section Coupling aim of the tools' notes). For every
end that fails setup or hold it writes the slack under the model and under
the model without its crosstalk terms; the difference is the coupling push.
For the worst late path of up to 300 failing ends it writes, stage by stage,
the net, its coupling capacitance and its three largest neighbours with their
drivers' early and late arrivals. It then runs the repairs' noise cures in a
trial that is taken back, with the cures on and off, and lists the nets they
would buffer. ``scripts/coupling_read.py`` sorts this by class and reads the
metal of the paths' nets from the routed DEF. A neighbour's window meets the
victim's where the neighbour switches within 150 ps of the victim's stage.
The sorted files are committed beside this record, in the folder
coupling_1_2, with their generator's name.

Run K1, on release 1.2's routed layouts (the release's own run W37 to W39
rebuilt them byte for byte):

.. list-table::
   :header-rows: 1

   * - level and class
     - failing ends (setup / hold)
     - worst under the model (ps)
     - without crosstalk terms (ps)
     - median push (ps, share of the path's delay)
     - metal of the paths' nets (um)
     - neighbours (share of coupling, share whose windows meet)
   * - lane, pin channel (paths to and from the SRAM and register-file pins)
     - 39 / 282
     - -196.4 / -44.5
     - +28.2 / +44.7
     - 260.8 (24.2%)
     - M2 538, M3 1,462, M4 1,276, M5 2,683
     - logic 99% (70%), clock 1%
   * - lane, arithmetic (multiply-subtract and merge)
     - 228 / 0
     - -99.5
     - -35.7
     - 66.5 (6.1%)
     - M2 549, M3 955, M4 377, M5 254
     - logic 98% (86%), clock 2%
   * - lane, other local logic
     - 96 / 0
     - -158.7
     - -42.5
     - 80.0 (7.7%)
     - M2 178, M3 313, M4 137, M5 312
     - logic 98% (75%), clock 2%
   * - lane, ports
     - 2 / 0
     - -5.4
     - +80.3
     - 85.7
     - \-
     - \-
   * - dispatch, arithmetic (reciprocal)
     - 46 / 1
     - -119.9 / -0.8
     - -60.7 / +16.0
     - 144.7 (13.9%)
     - M2 332, M3 612, M4 218, M5 97
     - logic 99% (90%), clock 1%
   * - dispatch, other local logic
     - 40 / 0
     - -148.7
     - +44.4
     - 226.2 (20.9%)
     - M2 297, M3 496, M4 563, M5 326
     - logic 100% (84%)
   * - dispatch, SRAM pins
     - 0 / 4
     - -2.0
     - +38.5
     - 49.0
     - \-
     - \-
   * - dispatch, ports
     - 1 / 0
     - -17.6
     - +71.7
     - 89.3
     - M4 59, M5 39
     - logic 100% (95%)
   * - top, buses over the partitions (paths with an end at the hub or a
       partition pin)
     - 341 / 4
     - -197.3 / -47.6
     - +101.7 / +48.7
     - 246.5 (25.2%)
     - M2 1,502, M3 3,099, M4 1,697, M5 2,838, M6 8,032, M7 3,055
     - top logic 100% (75%)
   * - top, other local logic
     - 52 / 150
     - -252.4 / -146.6
     - +66.9 / +23.0
     - 315.3 (28.6%)
     - M2 186, M3 586, M4 238, M5 703, M6 2,988, M7 1,054
     - top logic 99% (81%), clock 1%

What it says:

- No clock net is a failing end at any level, and clock nets are 0 to 2% of
  the coupling on the failing paths; the push reaches the clocks through the
  skew alone. Clock nets and resets had no net that neighbours throw at the
  partitions; at the top the cures' trial buffers one handshake net and 35
  partition inputs, and the router names one reset net that neighbours could
  flip (RSZ-9971, 0.69 of the supply). Release 1.2's top, built with the cures
  off, leaves 2,528 nets that the cures would buffer (2,546 cells); with them
  off the trial buffers none, so the cures, not the layout, decide that list.
- The push is largest on long wires: the lane's pin channel and the top's
  buses lose a quarter of the path's delay, the arithmetic 6 to 14%. The
  model's other terms (its share on late data, its early factor and stacked
  inputs) leave the arithmetic and some local logic below 0 even without
  crosstalk, so they are not a wiring problem: release 1.2 was repaired to
  the plain timer, and the repairs had never seen the model.
- Most neighbours' windows meet the victim's (70 to 95%), as the plan
  expected: every bus bit leaves a core_clk register on the same edge, so
  ordering wires by window would gain little.

Hence the order of the fixes: first build every stage under the aim
(item below), and judge spacing, shields and register stages only on what
that leaves.

The coupling check
------------------

``make coupling-check`` is an own check with a bar (the tools' notes, section
Coupling check): every scene's setup and hold at least 0 ps under the model at
every level and on the flat run, and no clock, reset, PLL or handshake net
that neighbours throw. It is part of ``make signoff``. Run K2 reads release
1.2's layouts with it and fails, as it must: lane SS setup -196.38 ps and FF
hold -44.51 ps, dispatch -148.72 and -2.03 ps, top SS setup -487.19 ps and
shift hold -146.62 ps, the top's thrown handshake net, and the reset net that
the router says neighbours could flip there (its output is committed beside
the reading). A first version of the check counted
no thrown net at release 1.2's top, because a database keeps the parts that
its layout set and that top had kept the cures off; the check now reads with
the cures on whatever the database kept.

Building under the aim
----------------------

Every stage sets the aim after its constraints (``set_coupling_aim``, a layout
hook; the tree stage sets it again after it reads the constraints anew). Its
parts, read one by one:

- ``-bare_ports`` off: sign-off asks for a buffer at every switching port.
- ``-follow_tree`` and ``-port_growth`` off: the committed constraints count
  each port budget from the registers' mean clock arrival with a fixed delay,
  so virtual clocks that follow the tree, or delays that grow with a missed
  clock, would time budgets that sign-off does not read.
- ``-tight_blocks`` off: cells keep the floorplan's macro halos.
- The rest go by the aim: even trees, narrow misses, block copies, clock
  power, timecheck fences, the noise cures, and the crosstalk and fitted
  terms.

The partitions' views are written without the aim, as sign-off and the top
read them (``clear_coupling_aim``).

Margins: the repairs aim at 12.5 ps of setup under the model (about 1% of the
period, the model's error on plain logic) and at 37.5 ps on the lane's
multiply-subtract and merge and on dispatch's reciprocal (about 3%, its
error on multipliers), by a setup uncertainty of 65 ps (the SDC's 40 and 25
more) on those registers' clock pins in the flow alone. Hold margins are 5 ps
at every level, for the loss from estimates to extraction: under the aim the
early edges that neighbours hasten are in the slack, so the lane's 15 ps, the
dispatch's 10 and the top's 20 ps are no longer held. The SRAM pins keep their
15 ps over the SDC's 8, which is for their typical-only views.

Run K3 built every level so. The lane and dispatch closed at the first
attempt: lane +50.1 ps setup and +6.8 ps hold, dispatch +48.1 and +6.0 ps,
worst over all scenes under the model, with nothing thrown. The lane's pin
channel needed no room: its paths met with column B unchanged, so the trial
of a shorter column (the design review's case R24) was not built, and the
lane starts at its 52% utilization as before. The top missed: -12.4 ps on the
functional max_delay from the ring's core address to the core registers' read
data, and -61.8 ps of hold on the same read data in shift and capture at FF.

Run K4 took the top's hold margin to 5 ps. The max_delay came to -2.1 ps and
the test-mode hold to -83.9 ps: the hold repair and the max_delay pulled one
path both ways. The path reports gave the cause. In shift and capture,
scan_clk reached the ring's registers through their clock mux and short tree
at about 125 ps at FF, the reference domain's at about 65 ps, and the core's
at about 420 ps through the PLL's bypass and the 18 levels of the core tree.
The ring's reads of the core registers then need some 310 ps of early data
delay at FF, while the functional max_delay allows 1,221 ps late at SS, a
ratio that the hold buffers, slow at SS and quick at FF, and the model's
early factor did not fit. The core's paths back into the ring had 255 ps of
hold to spare, and the ring and the reference domain 36.5 ps between them.

Run K5 puts ten clock buffers on scan_clk ahead of both test-mode muxes'
scan_clk pins (the tree stage's test-mode clock delay, set in the top's
routing settings), so that in shift and capture the ring and the reference
domain are clocked about 150 ps later at FF, together; the functional mode
does not select that input. The top then met every scene under the model:
+24.4 ps setup and +6.6 ps hold. No register stage was needed (the design
review's case R22), and no RTL changed.

Sign-off and the flat run
-------------------------

Run K8 signed off the lane and dispatch of K5 with their records renewed.
The top failed one check: ``4 of 32 exceptions match no path in any mode``,
the shift and capture false paths from the ring's core-reset control
register to the core reset's loads. The top's netlist, synthesized on the
new partitions' views, maps the core-reset gate so that ``scan_mode`` at 1
turns off the arc from that register, so no path is left to cut (the
constraints notes, Capture). The two false paths went, the top was
rebuilt byte for byte, and run K9 passed with its record renewed.

Run K10 ran the own checks that read sign-off's files. The flat timing
passed in every mode (func setup +128.6 ps at SS, hold +11.4 ps at FF). The
coupling check passed every level, and its flat run under the model missed
one end:

.. code-block:: text

   flat FAIL func   ff     hold         -1.2         -1.2  u_ring.core_address[5]$_DFFE_PP_ -> u_ring.core_address[5]$_DFFE_PP_

It is the ring's enable loop, QN back to D through two gates. The flat
session read its library hold time at 21.7 ps, where the top's own timing of
the same layout under the model read 4.8 ps with the same delays and slews,
and +15.5 ps of slack. We did not find the cause of the difference. The
ring's registers now repair hold against 20 ps more uncertainty than the
SDC's 8 ps, in the flow alone (the top's routing settings), and every level
was built again (run K11), since the procedure that sets it is common.

The top's buses (the design review's case R26)
-----------------------------------------------

``scripts/bus_cut.py`` counts the top's signal nets whose M6 wires cross the
vertical line through the middle of dispatch, lane 1 and lane 2, within the
partition's height, against the 2,160 M6 tracks over it (0.064 um pitch over
138.24 um; no grid wire runs on M6, and the count does not subtract the grid's
via stacks where a strap stands on the line):

.. list-table::
   :header-rows: 1

   * - cut
     - release 1.2 (208dc23)
     - release 1.3 (run K5)
     - with a free track beside each bit, release 1.3
   * - over dispatch
     - 1,036 (48%)
     - 898 (42%)
     - 1,796 (83%)
   * - over lane 1
     - 796 (37%)
     - 483 (22%)
     - 966 (45%)
   * - over lane 2
     - 685 (32%)
     - 378 (18%)
     - 756 (35%)

The plan's estimate over dispatch was about 850 bits. With a free track
beside every crossing bit the cut fits at every partition, so no traffic had
to move. Run K6 tried it on K5's repaired placement: a rule of double spacing
on M6 and M7 for the 3,197 nets whose pins span more than 50 um, then global
routing and the repairs' first pass in a trial. The routes went round, slack
after global routing fell from -72.6 to -134.5 ps, and the trial added 6,980
cells against 5,991 without the rule. The spacing was not adopted: under the
model the top closes without it (K5), and the noise cures, not spacing,
decide the cells over the partitions (below). Shields of quiet nets were not
tried.

Cells
-----

``make cell-counts`` on run K11's layouts against release 1.2's (run W37 to
W39), cells that layout added, by kind:

.. list-table::
   :header-rows: 1

   * - level and kind
     - release 1.2
     - release 1.3
   * - lane, hold buffers
     - 1,951
     - 3,583
   * - lane, timing repeaters
     - 1,045
     - 1,417
   * - lane, limit repeaters
     - 278
     - 839
   * - lane, restructured logic
     - 32
     - 280
   * - lane, placed
     - 22,788
     - 25,382
   * - dispatch, hold buffers
     - 1,052
     - 1,600
   * - dispatch, limit repeaters
     - 195
     - 491
   * - dispatch, placed
     - 21,183
     - 21,914
   * - top, limit repeaters
     - 844
     - 8,610
   * - top, timing repeaters
     - 4,741
     - 4,991
   * - top, hold buffers
     - 2,794
     - 4,896
   * - top, crossbar and broadcast repeaters (by root, overlapping the kinds)
     - 3,554
     - 8,578
   * - top, placed
     - 18,235
     - 28,606
   * - block, placed
     - 130,570
     - 152,048

By cause:

- The top's noise cures. In the global-route stage's repair of run K11 the
  router found 6,417 nets into or over the partitions that need sharper
  edges and inserted 6,406 buffers in 6,064 of them; in the placement repair,
  1,016 nets and 3,095 buffers. These are most of the top's new limit repeaters and of
  its crossbar and broadcast repeaters. Spacing (run K6) did not lower them,
  and the layers are fixed by the requirements (M6 and M7 over the
  partitions), so they stand.
- Hold under the model. The model hastens early edges, so the hold buffers
  rose at every level (lane +1,632, dispatch +548, top +747 in run K5),
  although the margins fell to 5 ps.
- The ring registers' hold margin at the top (run K10 and K11): 1,355 more
  hold buffers than run K5.
- The partitions' limit repeaters: the repairs under the aim also sharpen
  slow late edges and cut very long nets.

The lane places 25,382 cells against its aim of 24,000, and the block
152,048 against 140,000. The specification's planned size is corrected by
this cost (its section Planned size), and no function was cut. The top's
synthesized count stays 9,122, under the sign-off size bar. These are run
K11's counts; run K13 (below) places 151,981 and synthesizes the top in
9,134 cells.

Release run
-----------

Run W40 to W42 ran ``make -j2 handoff SIGNOFF_FLAGS=--release`` in a clean
clone of commit 79d3250 from an empty build folder, in 49.7 minutes. Every
level signed off at the release bars (lane 29, dispatch 29 and top 30
passed), and the layouts equal run K11's. The coupling check passed, with
the readings of K11: lane +50.08 / +6.76 ps, dispatch +48.08 / +6.04 ps, top
+14.65 / +6.33 ps, the flat run +52.0 / +0.1 ps (worst setup at SS / hold at
FF), and no thrown net of any class at any level. The flat timing, the scan
shift, the four-state reset simulation, the lane testbench and its forwards,
the design figures and the core-reset proof passed.

One own check failed:

.. code-block:: text

   FAIL utilization: cells 3234 um2 and macros 1404 um2 over a core of 8384 um2: 55.3% (target 52% within 3)
   FLOORPLAN CHECK FAIL: 1

The floorplan check reads dispatch's starting utilization at its first
placement, after the placement repairs, which under the coupling model add
cells for the noise cures (dispatch's floorplan itself starts at 52.1%).
On release 1.2's layout the floorplan check reads 54.9% (this record had
54.3%, which is the design figures' reading without taps). Make stopped at
the failure, so the run exited 1 and built neither the hand-off SDC files nor
the hand-off set; the top's floorplan check, run afterwards on the same
build, passed.

Dispatch's first placement and stream inputs
--------------------------------------------

Dispatch's die is the widest on the 0.432 um step under its 8,650 um2
ceiling and its height is the lane's, so the die can't grow. Its growth from
the floorplan to the first placement is real. After the scan swap it reads
52.7%, the port buffers and the placer's own timing repairs take it to 55.0%,
and the placement's repair to 55.3%. A trial that kept the placer from
changing the netlist (on W40 to W42's floorplan, its repairs reverted) read
-883 ps at global placement, and the placement's repair then inserted 1,206
buffers and ended at the same 55.3%. It was dropped.

Run K12 widened dispatch's core instead. Its margins east and west went from
0.54 to 0.108 um, a whole number of sites and of M5 pitches, so the rows, the
straps and the SRAM pair's strap clearance keep their steps (the pair moved
from x = 15.606 to 15.174 um). The core is 61.992 x 137.16 um and the
floorplan reads 51.4%. The floorplan check now takes the core from the rows,
and the design figures count taps in the utilization, as sign-off's own
utilisation does (before, they left the taps out and read 54.7% where the
floorplan check read 55.3%). On run W40 to W42's dispatch both fail as they
must:

.. code-block:: text

   FAIL utilization: cells 3234 um2 and macros 1404 um2 over a core of 8384 um2: 55.3% (target 52% within 3)
   FAIL ilu_dispatch.utilization: 0.5532, 0.52 within 0.03

K12's dispatch reads 54.6% at first placement, routes clean, and meets
+56.15 / +5.06 ps under the model. Every level passed sign-off, and the
levels passed the coupling check, but the flat run under the model missed FF
hold at dispatch's stream inputs:

.. code-block:: text

   flat FAIL func   ff     hold         -7.2        -20.4  s_axis_tvalid -> u_dispatch/u_input.write_slot_q$_SDFF_PP0_

The same path reads -5.7 ps from ``m_axis_tready`` to
``u_output.stat_out_beat``, -2.0 ps at ``s_axis_tdata[75]`` and -1.8 ps at
``u_output.buffer_count_q[2]``. Dispatch's own timing of the first path
reads +18.6 ps. Its budget counts the input from the reference register's
clock (0 ps at ``u_queue.head_q[0][26]``, 99.5 ps into dispatch's tree at FF),
while in the flat run the top's port buffer reaches dispatch's pin about
24 ps before that register's clock. This is the difference that the design
review's item on the top's hold margin names, and its cause in the views is
still not found.

Run K13 repairs dispatch's hold on the paths from ``s_axis_*`` and
``m_axis_tready`` against inputs 30 ps before the budget's 0 ps, in the
flow alone (dispatch's routing settings; the committed constraints are
unchanged). A first try that put 30 ps of hold uncertainty on the 368
registers that these ports feed inserted 2,510 hold buffers in the repair
against 1,286, since it pads their other paths as well, and was stopped. The
port margin inserted 1,689. The procedure is common, so every level was
built again; the lane came out byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - W40 to W42 (K11's layouts)
     - K13
   * - dispatch, utilization at first placement (floorplan check)
     - 55.3%
     - 54.6%
   * - dispatch under the model, setup / hold
     - +48.08 / +6.04 ps
     - +35.72 / +6.66 ps
   * - top under the model, setup / hold
     - +14.65 / +6.33 ps
     - +53.12 / +8.62 ps
   * - flat run under the model, func setup at SS / hold at FF
     - +52.0 / +0.1 ps
     - +31.7 / +2.4 ps
   * - flat timing, func setup at SS / hold at FF
     - +137.2 / +11.4 ps
     - +162.4 / +11.4 ps
   * - dispatch sign-off, setup / hold
     - +68.3 / +11.4 ps
     - +79.1 / +13.5 ps
   * - top sign-off, setup / hold
     - +115.5 / +11.8 ps
     - +135.1 / +14.6 ps
   * - dispatch, hold buffers / placed cells
     - 1,600 / 21,914
     - 1,922 / 22,267
   * - top, placed cells (synthesized)
     - 28,606 (9,122)
     - 28,186 (9,134)
   * - block, placed cells
     - 152,048
     - 151,981

The flat run's worst hold under the model is now ``s_axis_tdata[29]`` into
``u_input.beat_data_q[1][29]`` at +2.4 ps, and its worst setup
``u_ring.core_address[4]`` to ``u_core_regs.rdata[7]`` at +31.7 ps. The top
was synthesized again on dispatch's new views (9,134 cells). Sign-off passed
at every level on K13's layouts with the records renewed (lane 28, dispatch 28
and top 29 passed; the lane's figures did not change).

Second release run
------------------

Run W43 to W45 ran ``make -j2 handoff SIGNOFF_FLAGS=--release`` in a clean
clone of commit 2f9d2f3 from an empty build folder. It exited 0 after 54
minutes, and its DEF files equal run K13's byte for byte. Its verdicts:

.. code-block:: text

   SIGNOFF PASS ilu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ilu_dispatch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ilu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed: the floorplan check of every level (lane 54.7%,
dispatch 54.6%, the top's own cells 16.2% of their free core), the design
figures, the flat timing, the coupling check (the levels as in K13 and the
flat run at +31.7 / +2.4 ps), the scan shift through all 16 chains, the
four-state reset simulation, the lane testbench and its forwards, the
core-reset proof with its bad input, the bump sources, the hand-off SDC
files (every port slack of the written files equals the committed
constraints' within 0.1 ps, and the numeric copy fails as it must) and the
views of the hand-off set. The excerpts beside this record
(``signoff_<level>.txt``, ``flat_timing.txt``, ``coupling_check.txt``,
``scan_shift.txt``, ``floorplan_check.txt`` and ``handoff.txt``) come from
this run. Release 1.3 is this commit.

Figures against release 1.2
---------------------------

Release 1.2's figures are its release run W37 to W39's; those under the model
are run K2 (the levels) and a run of ``make flat-timing-model`` on W37 to
W39's sign-off files (the flat run; its shift and capture modes are not
comparable, since release 1.3's constraints no longer cut the core-reset
paths that release 1.2's netlist has). Release 1.3's come from the second
release run, W43 to W45.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (W37 to W39, 208dc23)
     - release 1.3 (W43 to W45, 2f9d2f3)
   * - placed cells, lane / dispatch / top
     - 22,788 / 21,183 / 18,235
     - 25,382 / 22,267 / 28,186
   * - placed cells, block
     - 130,570
     - 151,981
   * - hold buffers, lane / dispatch / top
     - 1,951 / 1,052 / 2,794
     - 3,583 / 1,922 / 4,887
   * - limit repeaters, lane / dispatch / top
     - 278 / 195 / 844
     - 839 / 553 / 8,596
   * - timing repeaters, lane / dispatch / top
     - 1,045 / 800 / 4,741
     - 1,417 / 776 / 4,550
   * - synthesized cells, lane / dispatch / top
     - 18,277 / 17,678 / 9,102
     - 18,277 / 17,678 / 9,134
   * - setup slack at SS, lane / dispatch / top (ps)
     - +60.0 / +53.2 / +124.5
     - +74.4 / +79.1 / +135.1
   * - hold slack, lane / dispatch / top (ps)
     - +18.1 / +10.7 / +19.6
     - +11.3 / +13.5 / +14.6
   * - under the coupling model, setup / hold, lane (ps)
     - -196.4 / -44.5
     - +50.1 / +6.8
   * - under the coupling model, setup / hold, dispatch (ps)
     - -148.7 / -2.0
     - +35.7 / +6.7
   * - under the coupling model, setup / hold, top (ps)
     - -487.2 / -146.6
     - +53.1 / +8.6
   * - flat timing, func setup at SS / hold at FF (ps)
     - +49.6 / +10.7
     - +162.4 / +11.4
   * - flat timing under the model, func setup at SS / hold at FF (ps)
     - -470.0 / -66.0 (read with release 1.3's check on W37 to W39's files)
     - +31.7 / +2.4
   * - flat timing, capture setup / hold (ps)
     - +4,842.5 / +10.7
     - +4,860.5 / +11.4
   * - thrown nets by class, top: clock / reset / PLL / handshake / partition inputs / other
     - 0 / 0 (and one reset net that neighbours could flip) / 0 / 1 / 35 / 2,492
     - 0 / 0 / 0 / 0 / 0 / 0
   * - thrown nets, lane and dispatch
     - none
     - none
   * - die area, lane / dispatch / top (um2)
     - 14,153.6 / 8,599.6 / 86,368.0
     - the same
   * - outline (um) and ratio
     - 573.264 x 150.66, 3.81:1
     - the same
   * - dispatch core (um), utilization at first placement (floorplan check)
     - 61.128 x 137.16, 54.9%
     - 61.992 x 137.16, 54.6%
   * - workload (updates a cycle)
     - 1.585
     - 1.585
   * - pivot fetch latency (cycles)
     - 8
     - 8
   * - forwarded clocks' skew at SS, north / south (ps)
     - 22.1 / 3.7
     - 24.3 / 22.7
   * - IR drop, lane / dispatch / top VDD / VSS / PLL pair
     - 0.25% / 0.41% / 0.65% / 0.69% / 0.86%
     - 0.25% / 0.37% / 0.64% / 0.67% / 0.86%

Open
----

- The flat run under the model keeps 2.4 ps of FF hold at dispatch's stream
  inputs, which repair against inputs 30 ps early (run K13) because the
  views' cause is not found.
- The top's hold margin is the partitions' 5 ps again, but the views' cause
  of the 15 ps difference on dispatch's stream inputs against flat timing was
  not found; the flat run's hold, plain and under the model, is what covers
  those inputs.
- The lane's count is above its aim; a hold margin under 0 (which stops the
  padding of ends that meet hold narrowly) was not tried.
- The coupling check reads the router's model, not a sign-off with coupling;
  the router's guide puts the model within about 1% of the period and 3% on
  multipliers, which the margins cover.
