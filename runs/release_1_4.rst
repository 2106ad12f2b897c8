Release 1.4
===========

Release 1.4 mends two faults of release 1.3 and one that their mends
exposed. The register ring hung after a core reset shorter than about two
ring cycles, and DROPPED left out the beat taken at a core reset's first edge
and, during a drop, the beat taken just before it. Dispatch and the top were
laid out again. The lane's inputs did not change, and its sign-off figures
equal release 1.3's. Run
names start with J.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what
     - result
   * - J1
     - 93516bb
     - dispatch and the top laid out again, ``make gds``
     - dispatch +35.2 / +5.6 ps and top +74.4 / +6.5 ps under the model
       (the flows' final reports); dispatch's first placement 54.5%
   * - F1
     - e9492b1 and the bench of 52680d0
     - ``signoff run --only design,bench,coverage,mutants`` at the top
     - PASS; mutants caught 27 of 30 and 17 of 20, with the dropped flag's
       lost reset among the survivors (below)
   * - J2
     - e9492b1
     - the top laid out again, sign-off at the top
     - crossings failed: lock into the ring's new catcher had no entry;
       listed in de3612c, the check passed (14 of 14)
   * - J3
     - 5472a03
     - the top laid out again; sign-off at every level, the partitions with
       ``--record``; ``make coupling-check-levels``
     - the top's crossings check failed on a synthesis form (below), and
       gate simulation failed at every level on one bench criterion (below);
       under the model lane +50.1 / +6.8, dispatch +35.2 / +5.6, top
       +30.3 / +8.5 ps
   * - J4
     - 3b420a4
     - the top laid out again, sign-off at the top with ``--record``, every
       own check, ``make coupling-check``
     - 27 passed; crossings failed on one entry (mended in f997a5f) and
       levels on J3's partition runs; every own check passes; flat under the
       model +27.2 / +5.6 ps
   * - W46 to W48
     - bf4051e, clean clone, empty build folder
     - ``make -j2 handoff SIGNOFF_FLAGS=--release``
     - exit 0 in 45 minutes: SIGNOFF PASS with ``--release`` at every level
       (29, 29, 30 passed), every own check passes, hand-off set built

The register ring
-----------------

A ring request to a core register crosses to the core clock by a four-phase
handshake. The core side's sink cleared its armed state whenever the core
domain was reset, and then waited to see the request low before it would
fire. The ring gave up on a request only when its synchronized view of the
core reset showed the reset in two consecutive ring cycles. A core reset
shorter than that (the pulse and the synchronizer's two core cycles, under
about two ring periods) reached the sink and not the ring, so the ring waited
with its request high for an acknowledge that never came, and answered
nothing more until ``ring_rst_n``.

The mend took three commits:

- 93516bb: a sink that sees a request high while its side is in reset, or
  before it has seen the request low since, acknowledges it as aborted, and
  the ring answers status 2 with read data 0. This ended the hangs.
- e9492b1: with that alone, a request that the ring launched after a short
  pulse had ended, but accepted before it began, was carried out after the
  reset and answered with status 0, six ring cycles after ``rst_n``. The
  interface allows status 0 only for an access carried out before the reset.
  The ring now catches every core reset at the reset inputs of two
  flip-flops, which hold it until the second ring edge after it ends, and
  reads that through its two-flop synchronizer. The core registers keep their
  sink disabled from a core reset until the ring's view, synchronized back,
  has shown that reset and then its end. A request leaves the ring one cycle
  after its view shows the end, so that the core registers see the end first.
- 3b420a4: synthesis of J3's top mapped the core registers' reset
  synchronizer output (``scan_mode ? rst_n : stage2``) to an OA222 whose
  consensus term, ``rst_n | stage2``, leaves ``rst_n`` live into the data
  inputs of 340 registers with ``scan_mode`` held at 0. Sign-off's crossings
  check failed it as an unsynchronized crossing:

  .. code-block:: text

     fail reset/rst_n: rst_n to cfg_in_block: stage 1 of 2 (cfg_in_block) must feed one
     flip-flop of its own clock and nothing else

  The form came with the new registers of 5472a03 (next section); the same
  module had synthesized to OA21 cells before. The catcher and the new hold
  registers are now plain flip-flops with asynchronous reset and no scan
  bypass, and J4's top passed the check.

The PLL register's crossing was read for the same pattern. Its ring side is
reset by ``rst_n`` itself, so a request cut there is dropped at its source and
answered with status 2. The one hazard was a request launched after the ring
left reset but before the reference domain did, which the old sink would
never have answered; the aborted acknowledge now answers it with status 2.

DROPPED at a reset's first edge
-------------------------------

In ``ilu_dispatch_input`` a beat taken at the core reset's first edge was
written into the beat buffer, but the reset cleared the buffer's count, so the
beat was neither dropped nor counted. The dropped pulse was registered from
the popped head and cleared by the reset, so a beat taken in the cycle before
that edge during a drop, and popped at it, lost its pulse too. The input
status pulses (``stat_in_beat``, ``stat_dropped``) now have no reset, as the
output side's had, and the beat at the reset's first edge is counted one cycle
later, since a dropped beat can leave the buffer at that same edge.
``stat_in_beat`` had the same loss and now starts CYCLES for that beat.

Reading the mutant draw of F1 then showed a gap. Its survivor "reset of the
dropped flag lost" in ``ilu_core_regs`` had been read as equivalent, because
dispatch's dropped status was reset on the same edges. With that reset gone,
a beat taken at the first edge of a short ``rst_n`` is reported one cycle
later, and ``rst_n`` may reach dispatch up to two core cycles after the core
registers (the constraints' bound on the partitions' ``rst_n``), so the report
can arrive after ``rst_n`` has cleared DROPPED. The dropped flag now stays in
reset until the fourth core edge after the ``rst_n`` pin rises, two after the
other core registers (5472a03, in its final form in 3b420a4).

Tests
-----

The top-level testbench gained two directed parts and one case, all inside
existing runs, since sign-off allows twelve:

- ``+test=reset_all`` ends with 153 short ``rst_n`` pulses (14 ns at 0 to
  90 ns after a read's last word in 1 ns steps, 4 and 26 ns in 3 ns steps)
  across pending ROWS and CYCLES reads. Each read must be answered with status
  2 and data 0, or with status 0 only when its response began by the fourth
  ring edge after ``rst_n``, and ID must read as usual 60 ring cycles later.
  On b31bf0c's RTL 27 of the 153 points failed, 15 of them with no response.
  On 93516bb's the 12 late status-0 responses remained.
- ``+test=reset_core`` ends with blocks of one entry a beat cut by CONTROL
  core resets whose first edge the bench finds from ``s_axis_tready``
  falling: beats every other cycle at both phases, a case with the counters
  cleared first, and a second reset inside the drop with beats taken at the
  edge and the cycle before. On b31bf0c's RTL DROPPED read one and two beats
  short (62 for 63, 160 for 162).
- ``+test=reset_all`` also ends with ``rst_n`` pulses of 0.5 to 14 ns whose
  first edge takes a beat, after which DROPPED, ROWS and CYCLES must read 0.
  RTL simulation gives ``rst_n`` no skew between dispatch and the core
  registers, so this case passes on e9492b1's RTL too. With dispatch's reset
  delayed by two core flip-flops in a scratch copy, it failed there (DROPPED
  read 1 after a 0.5 ns pulse) and passed on 5472a03's. It also fails with the
  dropped flag's reset removed.

The existing mid-block CONTROL reset of ``reset_core`` now counts a beat taken
at the edge where ``s_axis_tready`` fell for the reset as dropped. A first
version of the sweep allowed status 0 only up to the third ring edge after
``rst_n``; J3's gate simulation from random starts answered a CYCLES read
carried out before a 26 ns pulse with status 0 3.1 ring cycles after it, and
the interface counts three cycles from the first edge after the assertion, so
the bench now allows the fourth edge.

The top-level bench can't drop PLL lock for less than about nine reference
cycles. ``make ring-cut-bench`` runs the ring, the core and PLL registers and
their reset synchronizers alone, with lock driven by the bench, and is part of
``make signoff`` and CI (the checks notes, Ring bench). It failed 150 of 729
cases on b31bf0c's RTL and 95 on 93516bb's.

The release run
---------------

``make -j2 handoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
bf4051e, from an empty build folder, exited 0 after 45 minutes. Its final
DEFs equal J4's byte for byte, and the lane's sign-off figures equal
release 1.3's.

.. code-block:: text

   SIGNOFF PASS ilu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ilu_dispatch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ilu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   COUPLING CHECK PASS
   flat ok   func   ff     hold          5.6          0.0  u_dispatch/u_recip.fraction_q[5][1]$_DFF_P_ -> ...

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (W43 to W45, 2f9d2f3)
     - release 1.4 (W46 to W48, bf4051e)
   * - placed cells, lane / dispatch / top
     - 25,382 / 22,267 / 28,186
     - 25,382 / 22,183 / 28,913
   * - placed cells, block
     - 151,981
     - 152,624
   * - synthesized cells, lane / dispatch / top
     - 18,277 / 17,678 / 9,134
     - 18,277 / 17,732 / 9,032
   * - hold buffers, lane / dispatch / top
     - 3,583 / 1,922 / 4,887
     - 3,583 / 1,877 / 5,628
   * - setup slack at SS, lane / dispatch / top (ps)
     - +74.4 / +79.1 / +135.1
     - +74.4 / +67.7 / +46.2
   * - hold slack, lane / dispatch / top (ps)
     - +11.3 / +13.5 / +14.6
     - +11.3 / +11.1 / +13.9
   * - under the coupling model, setup / hold, dispatch (ps)
     - +35.7 / +6.7
     - +35.2 / +5.6
   * - under the coupling model, setup / hold, top (ps)
     - +53.1 / +8.6
     - +32.1 / +7.9
   * - flat timing, func setup at SS / hold at FF (ps)
     - +162.4 / +11.4
     - +83.0 / +11.1
   * - flat timing under the model, func setup at SS / hold at FF (ps)
     - +31.7 / +2.4
     - +27.2 / +5.6
   * - forwarded clocks' skew at SS, north / south (ps)
     - 24.3 / 22.7
     - 38.9 / 23.6
   * - IR drop, dispatch / top VDD / VSS / PLL pair
     - 0.37% / 0.64% / 0.67% / 0.86%
     - 0.33% / 0.60% / 0.67% / 0.86%
   * - dispatch's first placement (floorplan check)
     - 54.6%
     - 54.5%
   * - scan chains 12, 13, 14 and 15 (flops, output)
     - 2,075 inverted, 2,076, 1,083 and 1,083 inverted
     - 2,076, 2,076, 1,086 and 1,086, none inverted
   * - a ring read pending at a short ``rst_n`` pulse (153 points)
     - 15 hangs, 12 carried out after the pulse
     - every one answered
   * - short losses of lock in the ring bench (729 cases)
     - 150 fail, 55 with no response
     - every one passes
   * - mutants caught, top (all / control)
     - 27 of 30 / 17 of 20
     - 27 of 30 / 18 of 20

Release 1.3's figures for the tests are from running the new tests on
b31bf0c's RTL (Tests, above).

The top's worst setup path is now its feed-through from the ``m_axis_tready``
pin to dispatch's pin (+46.2 ps at SS); release 1.3's was +135.1 ps. The new
layout placed 741 more hold buffers; their cause was not read further,
since every scene meets with margin.

Not done or not checked:

- The top-level testbench can't drop lock briefly; the ring bench covers it
  with a core clock that keeps running, where the PLL may stop it.
- The hold on the dropped flag is shown only by a scratch copy with
  dispatch's reset delayed by two flip-flops, since RTL simulation gives
  ``rst_n`` no skew.
- The ring bench ran under Verilator in this run, and under the team's
  simulator from commit 11da959 on.
