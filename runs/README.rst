Runs
====

One line for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with the locked uncertainty and 5% derates; placed
figures use placement estimates and ideal clocks. Area is standard-cell area
without taps. A dash means the run did not reach that figure. The commit is
the one whose RTL the run used, with the flow scripts of a later commit where
they were committed after the run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - S1
     - 17865f7
     - lane, dispatch, top
     - synthesis
     - estimate met
     - 0
     - \-
     - \-
     - \-
     - \-
     - first synthesis (below)
   * - P1
     - 1482e20 + flow of 13ca170
     - ilu_lane
     - detailed placement
     - -94
     - -4,120
     - +27
     - \-
     - \-
     - 4,644
     - first_placement
   * - P2
     - 1482e20 + flow of 13ca170
     - ilu_lane
     - global route trial, corridor limit 50%
     - -76
     - -6,592
     - \-
     - 3.5% of the die over capacity
     - \-
     - 4,644
     - first_placement
   * - P3
     - 1482e20 + flow of 13ca170
     - ilu_dispatch
     - detailed placement
     - +19
     - 0
     - -8.2
     - \-
     - \-
     - 3,135
     - first_placement
   * - P4
     - 1482e20 + flow of 13ca170
     - ilu_top
     - detailed placement
     - -442
     - -3,682
     - +28
     - \-
     - \-
     - 2,345
     - first_placement

   * - R1 to R5
     - see record
     - every level
     - GDS
     - see record
     - see record
     - see record
     - none
     - 0 router violations
     - see record
     - first_route
   * - R6 to R11, T1 to T5
     - 4a5b99e to 8ad18a9
     - every level
     - GDS (R7 to R9 stopped in the lane's ECO round)
     - see record
     - see record
     - see record
     - none
     - see record
     - see record
     - closure
   * - L21, L22, L23
     - 435d9b1; a1f993d; 435d9b1
     - ilu_top
     - GDS
     - +137.5; +74.3; +104.4 (flow, 7_eco)
     - 0
     - +20.1; +20.4; +20.3
     - 0
     - 0
     - 2,238.3; 3,478.2; see record
     - release_1_2 (top without noise buffering: 18,235 cells against 30,318; 16,757 on L16's dispatch)
   * - K12
     - 6cf4c4d
     - ilu_dispatch, ilu_top
     - GDS
     - dispatch +56.15, top +62.16 (under the coupling model, 6_final and 7_eco)
     - 0
     - +5.06; +8.23
     - 0
     - 0
     - 3,370.2; 3,484.0
     - release_1_3 (dispatch's core 0.432 um wider each side, first placement 54.6%; flat run under the model -7.2 ps of FF hold)
   * - K13
     - 9bbf417
     - lane, dispatch, top
     - GDS
     - lane +50.08, dispatch +35.72, top +53.12 (under the coupling model)
     - 0
     - +6.76; +6.66; +8.62
     - 0
     - 0
     - 3,786.0; 3,393.2; 3,425.2
     - release_1_3 (dispatch's stream inputs repair hold 30 ps early; the lane byte for byte as K11)

Whole sign-off runs (reports in ``signoff_<level>.txt`` beside this table;
W5 to W7 are the runs of ``make signoff`` at commit 9158a83, and W8 to W10
those of ``make signoff`` at commit a4fa0e2 from an empty build folder; W11 to W13 are one ``make signoff`` in a fresh
clone of commit 7d504c9, 96 minutes from the first synthesis to the last
check, whose DEF, netlists, views, flat timing and design figures equal those
of W8 to W10 byte for byte; W14 to W16 are the closing run, ``make -j2
signoff`` in a clean clone of commit 948a8a1 in the project's folder, in
``closing_run.rst``; W17 to W19 are the release run, ``make handoff
SIGNOFF_FLAGS=--release`` at commit dda3341, in ``release.rst``, whose
excerpts the files beside this table held until release 1.1; W20 to W24
are the development runs of release 1.1 and W25 to W27 its release run,
``make -j2 handoff SIGNOFF_FLAGS=--release`` at commit b1f219b, both in
``release_1_1.rst`` with the layout runs L1 to L7; W28 to W30 and W31 to W33
are release runs of release 1.2, at commits 449f3e2 and a1f993d, and W34
to W36 and W37 to W39 those at commits 8a7447b and 208dc23, after the top's
noise buffering was turned off, all in ``release_1_2.rst`` with the trial T1
to T6 and the layout runs L8 to L23; the files beside this table now hold
the excerpts of W37 to W39 until release 1.3; W40 to W42 and W43 to W45
are release runs of release 1.3, at commits 79d3250 and 2f9d2f3, in
``release_1_3.rst`` with the runs K1 to K13; W46 to W48 is the release run
of release 1.4, at commit bf4051e, in ``release_1_4.rst`` with the runs J1
to J4 and F1; W49 to W51 and W52 to W54 are release runs of release 1.5, at
commits b97d1ef and 5ffd20a, in ``release_1_5.rst`` with the runs D1 to D3,
and the files beside this table now hold the excerpts of W52 to W54):

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - verdict
     - setup / hold (ps)
     - IR drop
     - power (mW)
     - open items
   * - W1
     - ec2cc81
     - ilu_dispatch
     - SIGNOFF PASS (after the structure allowances)
     - +46 / +12
     - 0.32%
     - 13.7
     - none
   * - W2
     - ec2cc81
     - ilu_lane
     - FAIL, 24 passed
     - +79 / +6
     - 0.36%
     - 35.4
     - slew (21 pins), clock-pin slew at TT, unread inputs (listed since)
   * - W3
     - 0f321d1
     - ilu_top
     - FAIL
     - slack passes in both modes
     - 2.84% VDD, 3.25% VSS
     - see report
     - IR drop, M6 width in the grid's via stacks (907 DRC markers), levels; unlisted crossings, PLL supply feed and lockup latches fixed since (partial run passes)
   * - W4
     - 4a5b99e (layout R6)
     - ilu_lane
     - FAIL, 25 passed
     - +61 / +13
     - 0.52% VDD
     - 35.4
     - drop at a register file's leaf buffer; electrical and clocks failed only on their stale pending rows (nothing left under them)
   * - W5
     - 9158a83 (layout R11)
     - ilu_lane
     - SIGNOFF PASS, 28 passed
     - +61 / +13
     - 0.31% VDD, 0.24% VSS
     - 35.4
     - none
   * - W6
     - 9158a83
     - ilu_dispatch
     - SIGNOFF PASS, 28 passed
     - +45 / +9
     - 0.42% VDD, 0.36% VSS
     - 13.7
     - none
   * - W7
     - 9158a83 (top T5 on lane R11)
     - ilu_top
     - FAIL, 28 passed; goals open (pending), record failed
     - +44 / +14
     - 0.65% VDD, 0.64% VSS, 0.86% PLL rails
     - 162.9
     - goal of 2.0 updates a cycle (misstated, pending); record: cell area and wire length more than 2% from ``signoff.csv``, renewed since by ``--record`` on placement, size and routing, after which a partial run with record passes
   * - W8
     - a4fa0e2
     - ilu_lane
     - SIGNOFF PASS, 28 passed
     - +61 / +13
     - as W5
     - 35.4
     - none; every figure as in W5
   * - W9
     - a4fa0e2
     - ilu_dispatch
     - SIGNOFF PASS, 28 passed
     - +45 / +9
     - as W6
     - 13.7
     - none; every figure as in W6
   * - W10
     - a4fa0e2
     - ilu_top
     - OPEN, 29 passed (record and levels included)
     - +44 / +14
     - as W7
     - 162.9
     - goal of 2.0 updates a cycle (misstated, pending); every figure as in W7
   * - W11 to W13
     - 7d504c9, fresh clone
     - every level
     - lane and dispatch SIGNOFF PASS, 27 passed each; top OPEN, 28 passed
     - as W8 to W10
     - as W8 to W10
     - as W8 to W10
     - goal of 2.0 updates a cycle (misstated, pending); lock not applicable, since a clone outside the project's folder has no locked copy to compare with
   * - W14 to W16
     - 948a8a1, clean clone in the project's folder
     - every level
     - SIGNOFF PASS at every level: 29, 29 and 30 passed
     - as W8 to W10
     - as W8 to W10
     - as W8 to W10
     - none; layouts byte-identical to W8 to W10 (closing_run)
   * - W17 to W19
     - dda3341 (release 1.0), clean clone in the project's folder
     - every level
     - SIGNOFF PASS with ``--release`` at every level: 29, 29 and 30 passed
     - as W8 to W10
     - as W8 to W10
     - as W8 to W10
     - none; layouts byte-identical to W14 to W16 (release)
   * - W20, W21
     - 997a0c8 + capture mode of 0678335
     - ilu_lane, ilu_dispatch (1.1)
     - SIGNOFF FAIL: crossings (bypassed reset in capture), record
     - as W22, W23
     - as W22, W23
     - as W22, W23
     - an ``other`` crossing for the resets in capture (release_1_1)
   * - W22
     - 0678335
     - ilu_lane (1.1)
     - SIGNOFF PASS, 28 passed
     - +54 / +16
     - 0.25%
     - 35.3
     - none (release_1_1)
   * - W23
     - 0678335
     - ilu_dispatch (1.1)
     - SIGNOFF PASS, 28 passed
     - +60 / +10
     - 0.16%
     - 13.7
     - none (release_1_1)
   * - W24
     - d38c41f
     - ilu_top (1.1)
     - SIGNOFF PASS, 29 passed
     - +171 / +11
     - 0.78%, PLL pair 0.86%
     - 162.0
     - none (release_1_1)
   * - W25 to W27
     - b1f219b (release 1.1), clean clone in the project's folder
     - every level
     - SIGNOFF PASS with ``--release`` at every level: 29, 29 and 30 passed
     - as W22 to W24
     - as W22 to W24
     - as W22 to W24
     - none; layouts byte-identical to W22 to W24 (release_1_1)
   * - W28 to W30
     - 449f3e2 (release 1.2, first attempt), clean clone
     - every level
     - lane and dispatch SIGNOFF PASS with ``--release`` (29 each); top
       SIGNOFF FAIL on its record alone (cell area and wire length of the
       previous top)
     - lane +60.0 / +18.1, dispatch +53.2 / +10.7, top +83.8 / +19.7
     - 0.25%, 0.41%, 0.62% / 0.70%
     - 32.3, 13.7, 150.4
     - the top's record, renewed in a1f993d (release_1_2)
   * - W31 to W33
     - a1f993d (release 1.2), clean clone in the project's folder
     - every level
     - SIGNOFF PASS with ``--release`` at every level: 29, 29 and 30 passed
     - as W28 to W30
     - as W28 to W30
     - as W28 to W30
     - block 142,653 cells against 140,000 (release_1_2)
   * - W34 to W36
     - 8a7447b (release 1.2, top without noise buffering), clean clone
     - every level
     - SIGNOFF PASS with ``--release`` at every level: 29, 29 and 30 passed;
       the top's floorplan check failed chains 8 to 11 (its trace did not look
       through clock inverters)
     - lane +60.0 / +18.1, dispatch +53.2 / +10.7, top +124.5 / +19.6
     - 0.25%, 0.41%, 0.65% / 0.69%
     - 32.3, 13.7, 149.7
     - the floorplan check, mended in 208dc23 (release_1_2)
   * - W37 to W39
     - 208dc23 (release 1.2), clean clone in the project's folder
     - every level
     - SIGNOFF PASS with ``--release`` at every level: 29, 29 and 30 passed
     - as W34 to W36
     - as W34 to W36
     - as W34 to W36
     - none; block 130,570 cells (release_1_2)
   * - K8
     - 6f9b20f (release 1.3 layouts of run K5)
     - every level
     - lane and dispatch SIGNOFF PASS (28 passed each, records renewed); top
       SIGNOFF FAIL on exceptions alone
     - lane +74.4 / +11.3, dispatch +68.3 / +11.4, top +106.7 / +11.9
     - 0.25%, 0.35%, 0.92% / 1.16%
     - 32.5, 13.7, 151.0
     - two test-mode false paths that matched no path, removed in 76a7b04
       (release_1_3)
   * - K9
     - 76a7b04
     - ilu_top
     - SIGNOFF PASS, 29 passed, record renewed
     - as K8
     - as K8
     - as K8
     - flat run under the coupling model -1.2 ps of FF hold (run K10,
       release_1_3)
   * - K11
     - f387829, lane and dispatch byte-identical to K5
     - ilu_top, then the partitions again and the top's power
     - top SIGNOFF FAIL on levels alone (the partitions' GDS were streamed
       again); after the partitions' runs (SIGNOFF PASS, 29 each) the top's
       power and levels passed and its record was renewed
     - top +115.5 / +11.8
     - \-
     - 151.2
     - none (release_1_3)
   * - W40 to W42
     - 79d3250 (release 1.3), clean clone in the project's folder
     - every level
     - SIGNOFF PASS with ``--release`` at every level: 29, 29 and 30 passed; every own check but the dispatch floorplan check (starting utilization 55.3% against 52% within 3); make stopped before the hand-off set
     - lane +74.4 / +11.3, dispatch +68.3 / +11.4, top +115.5 / +11.8
     - 0.25%, 0.35%, 0.92% / 1.16%
     - 32.5, 13.7, 151.2
     - the dispatch floorplan check; release not made (release_1_3)
   * - K13
     - 2f9d2f3
     - every level
     - SIGNOFF PASS at every level (28, 28 and 29 passed), records renewed
     - lane +74.4 / +11.3, dispatch +79.1 / +13.5, top +135.1 / +14.6
     - 0.25%, 0.37%, 0.64% / 0.67%
     - 32.5, 13.8, 151.0
     - none (release_1_3)
   * - W43 to W45
     - 2f9d2f3 (release 1.3), clean clone in the project's folder
     - every level
     - SIGNOFF PASS with ``--release`` at every level: 29, 29 and 30 passed; every own check passes; hand-off set built (exit 0, 54 minutes)
     - as K13
     - as K13
     - as K13
     - none (release_1_3)
   * - J1
     - 93516bb
     - ilu_dispatch, ilu_top
     - laid out again (flows' final reports)
     - under the model: dispatch +35.2 / +5.6, top +74.4 / +6.5
     - \-
     - \-
     - none (release_1_4)
   * - J2
     - e9492b1
     - ilu_top
     - laid out again; sign-off's crossings check fails on an unlisted reset crossing, listed in de3612c
     - under the model +70.3 / +4.9
     - \-
     - \-
     - none (release_1_4)
   * - J3
     - 5472a03
     - every level
     - top laid out again; partitions signed off with ``--record`` (27 passed; gate simulation fails on one bench criterion); top fails crossings on a synthesis form and gate simulation
     - under the model lane +50.1 / +6.8, dispatch +35.2 / +5.6, top +30.3 / +8.5
     - \-
     - \-
     - the crossings form, the bench criterion (release_1_4)
   * - J4
     - 3b420a4
     - ilu_top
     - laid out again; sign-off with ``--record`` (27 passed; crossings fails on one entry, levels on J3's partition runs); every own check passes
     - top +46.2 / +13.9; flat under the model +27.2 / +5.6
     - 0.60% / 0.67%
     - 151.0
     - the crossings entry, mended in f997a5f (release_1_4)
   * - W46 to W48
     - bf4051e (release 1.4), clean clone in the project's folder
     - every level
     - SIGNOFF PASS with ``--release`` at every level: 29, 29 and 30 passed; every own check passes; hand-off set built (exit 0, 45 minutes)
     - lane +74.4 / +11.3, dispatch +67.7 / +11.1, top +46.2 / +13.9
     - 0.25%, 0.33%, 0.60% / 0.67%
     - 32.5, 13.8, 151.0
     - none (release_1_4)
   * - W49 to W51
     - b97d1ef, clean clone in the project's folder
     - every level
     - lane SIGNOFF PASS with ``--release`` (29 passed); dispatch fails record (wire length 2.8% over the recorded figure) and the top levels on dispatch's report; check-bump-sources fails; every other own check passes (exit 2, 48 minutes)
     - lane +88.5 / +4.0, dispatch +63.0 / +10.4, top +149.3 / +13.6
     - 0.25%, 0.35%, 0.65% / 0.66%
     - 32.4, 13.7, 150.5
     - the record and the feed points, renewed in 5ffd20a and d3d9278 (release_1_5)
   * - W52 to W54
     - 5ffd20a (release 1.5), clean clone in the project's folder
     - every level
     - SIGNOFF PASS with ``--release`` at every level: 29, 29 and 30 passed; every own check passes, the metal rules among them; hand-off set built (exit 0, 54 minutes)
     - lane +88.5 / +4.0, dispatch +63.0 / +10.4, top +149.3 / +13.6
     - 0.25%, 0.35%, 0.65% / 0.66%
     - 32.4, 13.7, 150.5
     - none (release_1_5)

Bench and mutant runs:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
     - figures
     - record
   * - B1
     - e19833f
     - 12 of 12 bench runs pass
     - updates_per_cycle 1.29, cycles 29,191, fetch_latency_cycles 8
     - first_bench
   * - M1
     - 1482e20
     - coverage passes, mutants fail
     - 23 of 30 caught over all modules (76.7%), control draw passed
     - first_mutants
   * - M2
     - 6496002
     - top draw passes
     - 26 of 30 over all modules, 15 of 20 in control logic
     - first_mutants
   * - M3
     - 6496002
     - dispatch draw fails
     - 24 of 30 over dispatch's modules
     - first_mutants
   * - M4
     - e5b32c2
     - dispatch draw passes
     - 27 of 30 and 18 of 20
     - first_mutants
   * - B2
     - ec2cc81
     - 12 of 12 bench runs pass, MERGE_WIDTH 1
     - updates_per_cycle 1.622, cycles 23,223, fetch_latency_cycles 8
     - throughput
   * - M5
     - 6f87a93
     - lane: bench, coverage and mutants pass (partial run)
     - 29 of 30 over all modules (26 in W8), 18 of 20 in control logic (17)
     - survivors
   * - M6
     - 6f87a93
     - dispatch: bench, coverage and mutants pass (partial run)
     - 28 of 30 (27 in W9), 18 of 20 (18)
     - survivors
   * - M7
     - 6f87a93
     - top: bench, coverage and mutants pass (partial run)
     - 26 of 30 (26 in W10), 17 of 20 (17); every survivor left is uncatchable at the ports or equivalent by reading
     - survivors

First synthesis (S1): lane 28,410 cells (6,015 flip-flops, 5.6% SLVT),
dispatch 17,590 (3.3% SLVT), top 8,825 with the partitions as black boxes
(0.4% SLVT). Synthesis's own layout estimate met 1,250 ps on every level with
4 to 5 ps to spare.

Rebuilds from a clean checkout
------------------------------

- A clean checkout of commit 9158a83 rebuilt every level with
  ``make gds views`` in 31 minutes on this machine, to the same DEF,
  netlists, LEF and Liberty views, byte for byte, and to GDS whose layout
  KLayout's LayoutDiff found identical (the files differ in their time
  stamps).
- The ``make -j2 signoff`` of W8 to W10 started from an empty build folder.
  Its first attempt, at commit fffcc56, synthesized the top before the
  partitions' views existed and was stopped, and commit a4fa0e2 makes the
  top's synthesis wait for them. The restarted run kept the partitions'
  layouts of the first attempt, made from the same files, and took about 70
  minutes after the layouts.
- ``make signoff`` in a fresh clone of commit 7d504c9 (W11 to W13) ran in 96
  minutes from the first synthesis to the last check, with the same
  verdicts, and wrote the same DEF, netlists and views, byte for byte, and
  the same flat timing and design figures. Its lock check was not applicable
  there, because a clone outside the project's folder has no locked copy to
  compare with. W8 to W10 ran it and passed.

CI: one whole ``.ci/run`` in a clean clone of commit 5688d5c passed 15 of
15 steps in 837 s, with the time of each step in ``ci.rst``.
For release 1.1, ``.ci/run`` in a clean clone of commit 7c83b5b passed 15
of 15 steps in 637 s.
For release 1.2, ``.ci/run`` with an empty environment in a clean clone of
commit 848c05f passed 16 of 16 steps in 635 s, the lane testbench's step
among them (10 s).
After the top's noise buffering was turned off, ``.ci/run`` with an empty
environment in a clean clone of commit 71cca15 passed 16 of 16 steps in
452 s (the top's bench and mutant draw 440 s, the longest step).
For release 1.3, ``.ci/run`` with an empty environment in a clean clone of
commit f68999b passed 16 of 16 steps in 553 s (the top's sign-off step
522 s, the longest); it ran beside the release run's sign-off.
After the release run W43 to W45, ``.ci/run`` without HOME in a clean clone
of commit d91bc11 passed 16 of 16 steps in 493 s.
For release 1.4, ``.ci/run`` without HOME in a clean clone of commit c4468ef,
after the release run W46 to W48, passed 17 of 17 steps in 454 s, the ring
bench's new step among them (2 s under the simulator).
On commit e69aafb, which changes documents alone, the same run passed 17 of
17 steps in 437 s.
For release 1.5, ``.ci/run`` without HOME in a clean clone of commit 2eb8b77,
after the release run W52 to W54, passed 18 of 18 steps in 445 s, the metal
rules check on its cases among them (1 s).
