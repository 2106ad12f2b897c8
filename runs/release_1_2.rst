Release 1.2
===========

Release 1.2 takes the flip-flop copy of each working row's columns and hints
out of the lane, reads the columns from the register files, and derives the
outline again. These are the runs that decided it, failed ones included.

RTL trial
---------

Every structure below streams the factoring row from its register file's one
read port, one entry a cycle, into a queue whose first entries are the merge's
compare window (two entries at MERGE_WIDTH 1). Each pivot's stream starts at
the pivot's own slot, whose entry hands a(i,k) to the scale, and the entries
after it are kept aside so that the next pivot can start before the port has
read them again. The scheduler reads its lower entries two slots ahead
through the port of the buffer it walks, before the stream. The structures
differ in the stream queue's depth and the number of kept entries.

Each was synthesized alone (``make synth-lane``) and run on the sign-off
bench (``make bench``, the locked runs of ``tb/ilu_tb.runs``) and on the
workload with the port probe (``make port-figures``). The kept structure is
T1, commit d5027fa; the others differ from it in the two sizes alone.

.. list-table::
   :header-rows: 1

   * - trial
     - queue / kept
     - synthesized cells
     - updates a cycle
     - fetch (cycles)
     - bench runs passing
   * - T1 (kept)
     - 5 / 3
     - 18,157
     - 1.585
     - 8
     - 12 of 12
   * - T2
     - 4 / 3
     - 18,138
     - 1.559
     - 8
     - 12 of 12
   * - T3
     - 4 / 2
     - 17,854
     - 1.514
     - 8
     - 12 of 12
   * - T4
     - 4 / 1 (the pivot's own entry only)
     - 17,545
     - 1.468
     - 8
     - 11 of 12, workload under the bar
   * - T5
     - 3 / 2
     - 17,563
     - 1.443
     - 8
     - 11 of 12, workload under the bar
   * - T6 (MERGE_WIDTH 2)
     - 7 / 5
     - 20,022
     - 1.612
     - 8
     - 12 of 12

Release 1.1 synthesized 31,126 cells and ran the workload at 1.622 updates a
cycle. The bar is 1.5 at MERGE_WIDTH 1. Synthesis counts move by a few
hundred cells with the timing pressure of the netlist, so T1 and T2 differ by
less than that noise while T1's deeper queue gains 0.026 updates a cycle.
T6 holds the bar of 2.0 at MERGE_WIDTH 2 neither before nor after this
change (1.612).

Synthesized cells by unit (``scripts/cell_counts.py`` on each synthesized
netlist):

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.1
     - T1
     - T2
     - T3
     - T4
     - T5
     - T6
   * - ``u_merge``
     - 1,254
     - 3,659
     - 3,354
     - 3,145
     - 2,927
     - 2,938
     - 4,847
   * - ``u_mulsub``
     - 3,516
     - 3,444
     - 3,414
     - 3,416
     - 3,398
     - 3,467
     - 3,528
   * - ``u_pivots``
     - 4,657
     - 3,186
     - 3,389
     - 3,205
     - 3,155
     - 3,176
     - 3,240
   * - ``u_finish``
     - 2,447
     - 2,419
     - 2,424
     - 2,444
     - 2,373
     - 2,378
     - 2,392
   * - ``u_bank``
     - 1,369
     - 1,359
     - 1,366
     - 1,466
     - 1,463
     - 1,371
     - 1,365
   * - ``u_sched``
     - 928
     - 940
     - 949
     - 927
     - 938
     - 928
     - 949
   * - ``u_rows``
     - 6,981
     - 644
     - 648
     - 648
     - 643
     - 644
     - 646
   * - ``ilu_lane`` itself
     - 943
     - 985
     - 988
     - 985
     - 975
     - 984
     - 998
   * - shared logic
     - 8,874
     - 1,351
     - 1,441
     - 1,461
     - 1,484
     - 1,489
     - 1,874
   * - port logic and reset
     - 157
     - 170
     - 165
     - 157
     - 189
     - 188
     - 183
   * - total
     - 31,126
     - 18,157
     - 18,138
     - 17,854
     - 17,545
     - 17,563
     - 20,022

Read-port use on the workload by row class (pivots are a row's lower
entries; interior rows have 13). Cycles count from the row's factoring start
to its end, stream and scheduler reads are those on the factoring buffer's
port, and occupancy is their sum over the cycles:

.. list-table::
   :header-rows: 1

   * - trial
     - 1 to 4 pivots
     - 5 to 8
     - 9 to 12
     - 13
     - every row
   * - T1: cycles, reads, occupancy
     - 90.7, 36.9, 0.41
     - 116.9, 66.5, 0.57
     - 149.9, 87.6, 0.58
     - 228.6, 175.7, 0.77
     - 162.5, 108.5, 0.67
   * - T2
     - 91.1, 36.6, 0.40
     - 116.8, 63.8, 0.55
     - 155.7, 84.5, 0.54
     - 232.7, 171.5, 0.74
     - 165.3, 105.5, 0.64
   * - T3
     - 91.5, 39.1, 0.43
     - 115.4, 69.9, 0.61
     - 159.2, 92.7, 0.58
     - 244.6, 183.2, 0.75
     - 170.3, 113.7, 0.67
   * - T4
     - 91.9, 41.4, 0.45
     - 118.6, 75.6, 0.64
     - 164.2, 101.5, 0.62
     - 253.9, 195.2, 0.77
     - 175.8, 121.9, 0.69
   * - T5
     - 95.5, 38.2, 0.40
     - 118.6, 66.3, 0.56
     - 168.4, 89.6, 0.53
     - 258.4, 177.8, 0.69
     - 178.8, 109.8, 0.61
   * - T6
     - 89.5, 32.2, 0.36
     - 116.5, 57.1, 0.49
     - 152.8, 75.6, 0.50
     - 220.3, 148.9, 0.68
     - 159.6, 92.6, 0.58

In T1 an interior row reads the port 175.7 times (165.0 stream reads and
10.7 scheduler reads) in 228.6 cycles, and a row of every class leaves the
port free in a quarter of its cycles or more, so the port is not what limits
the workload. The interior rows take longer than the 174 cycles that four
rows at the bar give a lane, and the rows at the grid's faces, with fewer
pivots, make up for them. Fewer kept entries (T3, T4) cost the next pivot's
start, since its window must wait for the port, and a shallower queue (T5)
runs dry behind the scheduler's reads. The plan's fallback, a column copy for
the factoring buffer, was not needed, since T1 holds the bar.

The workload's rows were 576 (two blocks of 288), and the scheduler reads a
row's first lower entries before the row starts factoring, so fewer than one
scheduler read a pivot falls on the factoring buffer.

Layout runs
-----------

The lane was placed and globally routed at four heights before dispatch and
the top were built on it (``make global-route-ilu_lane``, each run from the
floorplan, on the RTL of commit d5027fa). The logic region is the core east
of the second macro column's halo (x = 47.42 um). Timing is the flow's own at
SS, placed with estimated wires and after the global route's repair.

.. list-table::
   :header-rows: 1

   * - run
     - rows, ratio
     - corridors
     - logic region
     - placed setup (ps)
     - setup after global route (ps)
     - gcell edges over the adjusted capacity
   * - L8
     - 496, 3.98:1
     - 50%
     - \-
     - -20.40
     - -28.58
     - 1,406, overflow left after rerouting
   * - L9
     - 508, 3.81:1
     - 50%
     - 38.6%
     - -45.06
     - +34.53
     - 728, all with free tracks
   * - L10
     - 496, 3.98:1
     - 5%
     - 40.0%
     - -14.16
     - +39.22
     - 734, all with free tracks
   * - L11
     - 508, 3.81:1
     - 5%
     - 40.9%
     - -28.31
     - +28.71
     - 57, all with free tracks
   * - L12
     - 504, 3.86:1
     - 5%
     - 38.3%
     - -44.17
     - -20.56
     - 1,081, all with free tracks
   * - L13
     - 496, second column 2.7 um south
     - 5%
     - 39.4%
     - -54.53
     - +27.79
     - overflow left after rerouting
   * - L14
     - 496, second column 1.6 um south
     - 5%
     - 39.6%
     - -57.77
     - +66.03
     - 1,199, all with free tracks

Every over-capacity edge lay in the horizontal corridors round the second
column's ends, most at the north end, where the directory's and register
file 0's signals leave the channel. Cells held to 50% in the corridors took
tracks that the channel's signals need, so the corridors are held at 5%.
Moving the column south starved the south end (L13, L14). The height is 508
rows, the lowest that left the channel near release 1.1's 23 edges.

L15 is the full lane and dispatch at 508 rows (``make gds-ilu_lane
gds-ilu_dispatch``, commit a12a601): the lane routes with no marker, +49.90 ps
setup and +11.66 ps hold after its ECO stage, with 15 gcell edges over the
adjusted capacity at its global route, and places 23,268 cells (18,277
synthesized, 5,053 added by layout, 62 removed). Dispatch routes with no
marker at +40.45 / +8.72 ps.

The runs after L15 took the causes of the cells that layout adds. Read on
release 1.1's routed lane (run W25), the hold buffers were 993 on scan hops
(842 of them on the 2,942 hops between two clock leaves, where only the
common clock path gets the pessimism credit), 995 on input ports (the port
budget counted from a reference register's early arrival against a late
capture), 753 into the SRAMs (their hold uncertainty and late clock) and 8
others. Most timing repeaters were added by timing-driven global placement
on nets into the macros across the columns. Of the candidate causes, the
chain order was fixed; moving each SRAM's clock tap up the tree saved 134
hold buffers but added 167 cells overall and left router markers with the
chain order, so it was not taken, and no floorplan cause was found. On
release 1.1's lane the ordering by leaf took the hold buffers from 2,749 to
1,986 and the placed cells from 37,143 to 36,370, with setup and hold met
(+39.50 / +17.53 ps).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - result
     - cause and fix
   * - L16
     - 0b65a29
     - ``ilu_lane``, ``ilu_dispatch``
     - lane placed 22,788 cells (23,268 in L15), 1,951 hold buffers (2,413),
       4,612 added by layout (5,053); +47.56 / +18.44 ps, no marker, 452 cells
       cleared from the two register files' pin sides. Dispatch +34.27 /
       +8.27 ps
     - scan chains ordered by clock leaf after the tree; the ECO clears the
       pin side of each register file (register file 0 faces west)
   * - L17
     - a12a601, on L15's partitions
     - ``ilu_top`` without regions
     - 573.264 x 150.66 um; +151.58 / +4.16 ps in the flow; the flat timing
       of func at SS missed by 153.3 ps from the ring's core reset control
       to lane 3's reset synchronizer
     - the control register's output carried about 450 ps of hold buffers,
       added for removal checks in shift and capture that the case
       analysis could not cut; cut by a false path in those modes (b18ce8f)
   * - L18
     - f961a77 with a 10 ps hold margin
     - ``ilu_top`` with regions
     - +85.96 / +11.08 ps in the flow; flat func at SS +49.1 ps, but hold at
       FF -3.7 ps from ``s_axis_tdata`` into dispatch's input registers, which
       the views gave about 15 ps more
     - the top's hold margin raised from 10 to 20 ps
   * - L19
     - f961a77
     - ``ilu_top`` with regions
     - +133.53 / +20.43 ps in the flow, no marker; flat timing passes in
       func, shift and capture at SS and FF (func +49.1 / +2.5 ps); top
       placed 25,345 cells, block 137,855
     - \-
   * - L20
     - 449f3e2
     - ``ilu_dispatch``, ``ilu_top``
     - the top's sign-off DRC on L19 had found two M4 spacing markers
       (M4.S.2) inside dispatch, where a VSS strap 0.11 um inside the even
       queue SRAM's pin edge dropped its via 0.10 um from the ends of nine
       pin wires; with the SRAMs moved 1.188 um east no pin wire ends near a
       strap via; dispatch +41.45 / +10.80 ps, top +74.27 / +20.37 ps, flat
       timing passes (func +49.6 / +10.7 ps); top placed 30,318 cells
     - the queue SRAMs keep their pin edges 1 um from every strap

Release run
-----------

The first release run, W28 to W30 (``make -j2 handoff SIGNOFF_FLAGS=--release``
in a clean clone of commit 449f3e2, from an empty build folder, 40 min to the
end of the own checks), rebuilt the layouts of L16 and L20 byte for byte. ``ilu_lane`` and
``ilu_dispatch`` passed with 29 checks each. ``ilu_top`` failed one item,
its record: the recorded cell area (3,293.1 um2) and wire length
(516,516 um) were those of L19's top, and the release top came to 3,478.2
um2 and 598,324 um. Its own checks all passed, and the run stopped before
the hand-off set. The top's record was renewed by a ``--record`` sign-off on
the same build (SIGNOFF PASS, 29 passed), and committed as a1f993d.

The top of L20 and W28 to W30 places 30,318 cells against L19's 25,345 on the
same flow. Only dispatch's SRAM position differs between their inputs, and
dispatch's pins are the same, yet the top's limit repeaters rose from 8,454
to 10,835 and its timing repeaters from 3,884 to 6,724. The block comes to
142,653 cells, over its target of 140,000. No cause was found in the time of
this release, and the spread is listed as open.

The release run of release 1.2 is W31 to W33: ``make -j2 handoff
SIGNOFF_FLAGS=--release`` in a clean clone of commit a1f993d, from an empty
build folder.

It took 47 min and exited 0. Its DEFs and netlists are byte-identical to
those of W28 to W30 and of L16 and L20.

- SIGNOFF PASS ``ilu_lane`` (W31), 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults.
- SIGNOFF PASS ``ilu_dispatch`` (W32), 29 passed; the same not applicable.
- SIGNOFF PASS ``ilu_top`` (W33), 30 passed; not applicable: frozen,
  antenna, rebuilt, faults.
- Own checks, all passing: bump feed points, scan shift of all 16 chains,
  flat timing in func, shift and capture at SS and FF (func +49.6 / +10.7 ps,
  shift and capture +4,829.1 / +10.7 ps), forwarded clocks (north 27.8 ps,
  south -18.3 ps at SS), design figures (3.805:1, 22 SRAMs, no signal shape
  in the PLL halo), the floorplan check at every level, the four-state reset
  simulation, the lane testbench at both merge widths and its forwards check.
- ``make handoff-sdc``: the nine written files agree with the committed
  constraints' port slacks at SS and FF within 0.1 ps; the copy with numeric
  references failed the comparison, off by up to 259.2 ps (``scan_out[14]``
  hold at FF). The hand-off set holds 82 files with a manifest, and the
  views check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ilu_lane``
     - ``ilu_dispatch``
     - ``ilu_top``
   * - setup at SS / hold at FF (ps)
     - +60.0 / +18.1
     - +53.2 / +10.7
     - +83.8 / +19.7 (est.)
   * - IR drop, VDD / VSS
     - 0.25% / 0.25%
     - 0.41% / 0.19%
     - 0.62% / 0.70%, PLL pair 0.86% (est.)
   * - power at TT on the workload (mW)
     - 32.3
     - 13.7
     - 150.4 (est.)
   * - wire length (um)
     - 187,302
     - 125,998
     - 598,324
   * - mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 28 of 30 / 18 of 20
     - 27 of 30 / 17 of 20
   * - placed cells (synthesized)
     - 22,788 (18,277)
     - 21,183 (17,678)
     - 30,318 (9,102)

Top without noise buffering
---------------------------

W31 to W33 left the block at 142,653 placed cells, over its target of
140,000, and the top's repeaters as the cause. The top's global-route
repair of W33 logged 7,255 nets "into or over blocks that need sharper
edges" and inserted 9,075 buffers in 8,276 nets; the same stage of the lane
and dispatch inserted one buffer each. That is the router's buffering of
nets into or over hardened blocks against coupling from their neighbours,
which no limit of the requirements or of sign-off asks for. Commit 435d9b1
turns it off at the top (``noise_repair 0`` in ``flow/ilu_top/settings.tcl``;
the hook is in ``tools/``), and keeps the slew, load, fanout and timing
repairs as they were.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - levels
     - result
     - what it decided
   * - L21
     - 435d9b1, in a scratch copy on W31 to W33's partitions
     - ``ilu_top`` from the floorplan
     - partitions rebuilt byte for byte (DEF); top placed 18,235 cells
       (timing repeaters 4,741, hold buffers 2,794, limit repeaters 844,
       crossbar and broadcast repeaters 3,554 of them); flow 7_eco +137.47 /
       +20.05 ps; sign-off of the top passed every check but levels (the
       copied partition runs had judged other files) and record (cell area
       3,478.2 to 2,238.3 um2, wire length 598,324 to 495,927 um); flat
       timing passed in every mode (func +49.6 / +10.7 ps; forwarded clocks
       22.1 and 3.7 ps at SS)
     - the top's noise buffering stays off; the block comes to 130,570
   * - L22
     - a1f993d's flow in a scratch copy
     - ``ilu_top``
     - W33's top rebuilt byte for byte (DEF), for the coupling estimate
       below; a copy with the setting explicitly 1 inserted 6,980 buffers in
       the global-route repair in place of 9,075, so an explicit 1 is not the
       tool's default
     - \-
   * - L23
     - 435d9b1, in a scratch copy, dispatch's SRAMs at L16's x
       (``sram_strap_clearance 0``)
     - ``ilu_dispatch``, ``ilu_top``
     - dispatch placed 21,358 cells; top placed 16,757 (timing repeaters
       4,660, limit repeaters 730, hold buffers 1,473, crossbar and broadcast
       repeaters 3,512), flow 7_eco +104.40 / +20.34 ps
     - the top's count still moves with its inputs, by 1,478 cells here, most
       of them hold buffers, against 4,973 between L19 and L20 with the
       noise buffering on

The top's record was renewed by a ``--record`` sign-off on the rebuilt
top in ``build/`` (SIGNOFF PASS, 29 passed, commit b049c10).

Coupling estimate
~~~~~~~~~~~~~~~~~

Sign-off times without coupling, so the layout tool's own estimate was read
on the layouts (``make coupling-estimate``; the checks notes, Coupling
estimate). The three readings are the worst setup and hold over all scenes,
in ps: plain, with the tool's sign-off estimate but no coupling, and with its
coupling model.

.. list-table::
   :header-rows: 1

   * - layout
     - plain
     - without coupling
     - with coupling
   * - ``ilu_lane``, W37
     - +47.54 / +18.45
     - +73.73 / +18.45
     - -196.38 / -44.51
   * - ``ilu_dispatch``, W38
     - +41.45 / +10.80
     - +57.73 / +10.80
     - -148.72 / -2.03
   * - ``ilu_top``, W39 (no noise buffering)
     - +137.47 / +20.05
     - +143.66 / +20.05
     - -487.19 / -146.62
   * - ``ilu_top``, W33 (noise buffering, L22)
     - +74.27 / +20.37
     - +112.19 / +20.37
     - -385.46 / -6.41

With coupling the top's worst setup paths end at ``u_core_regs.rdata`` (a
``set_max_delay`` path) and in the hub, and its worst hold ones at the
``ring_out_data`` outputs on ``scan_clk``. W33's buffering did not clear the
model's misses, and the partitions, which had next to none of it, miss on it
too. The estimate is listed as not analysed in the README; the chip's
crosstalk analysis must judge the hand-off layouts.

Release runs
~~~~~~~~~~~~

W34 to W36: ``make -j2 handoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit 8a7447b, from an empty build folder. SIGNOFF PASS ``ilu_lane`` (29
passed), ``ilu_dispatch`` (29) and ``ilu_top`` (30). Of the own checks the
bump feed points, design figures, four-state reset simulation, lane
testbench and its forwards check, scan shift of all 16 chains, flat timing
and the floorplan checks of the partitions passed, and the top's floorplan
check failed chains 8 to 11: their ``scan_out`` paths from lanes 2 and 3 to
the top's ports now pass a ``CKINVDCx20`` that setup repair put in, and the
check's trace looked through BUF, HB and INV cells only. The run stopped
there, before the hand-off set. Commit 208dc23 lets the trace look through
clock inverters too; on the same layout the check then passed.

W37 to W39, the release run of release 1.2: ``make -j2 handoff
SIGNOFF_FLAGS=--release`` in a clean clone of commit 208dc23 in the project's
folder, from an empty build folder. It took 44.6 min and exited 0. Its DEFs
and netlists are byte-identical to those of W34 to W36 and of the build on
which the top's record was renewed, and its lane and dispatch to those of
W31 to W33; the top's picture rebuilt from it equals the committed one.

- SIGNOFF PASS ``ilu_lane`` (W37), 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults.
- SIGNOFF PASS ``ilu_dispatch`` (W38), 29 passed; the same not applicable.
- SIGNOFF PASS ``ilu_top`` (W39), 30 passed; not applicable: frozen,
  antenna, rebuilt, faults.
- Own checks, all passing: bump feed points, design figures (3.805:1, 22
  SRAMs, 130,570 standard cells, SLVT 2.1 / 1.7 / 0.4%), the four-state reset
  simulation, the lane testbench at both merge widths and its forwards
  check, scan shift of all 16 chains (160 and 160 core clock edges after test
  mode), flat timing in func, shift and capture at SS and FF (func +49.6 /
  +10.7 ps, shift and capture +4,842.5 / +10.7 ps; forwarded clocks north
  22.1 ps, south 3.7 ps at SS), the floorplan check at every level, and the
  core reset proof at its seven loads, whose bad input failed as it must.
- ``make handoff-sdc``: the nine written files agree with the committed
  constraints' port slacks at SS and FF within 0.1 ps; the copy with numeric
  references failed the comparison, off by up to 269.8 ps (``scan_out[14]``
  hold at FF). The hand-off set holds 82 files with a manifest, and the views
  check passed.
- ``make coupling-estimate`` on the run's layouts read as in the table above.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ilu_lane``
     - ``ilu_dispatch``
     - ``ilu_top``
   * - setup at SS / hold at FF (ps)
     - +60.0 / +18.1
     - +53.2 / +10.7
     - +124.5 / +19.6 (est.)
   * - IR drop, VDD / VSS
     - 0.25% / 0.25%
     - 0.41% / 0.19%
     - 0.65% / 0.69%, PLL pair 0.86% (est.)
   * - power at TT on the workload (mW)
     - 32.3
     - 13.7
     - 149.7 (est.)
   * - wire length (um)
     - 187,302
     - 125,998
     - 495,927
   * - mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 28 of 30 / 18 of 20
     - 27 of 30 / 17 of 20
   * - placed cells (synthesized)
     - 22,788 (18,277)
     - 21,183 (17,678)
     - 18,235 (9,102)
