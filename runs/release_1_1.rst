Release 1.1
===========

Release 1.1 is the block at about 4:1. These are the runs that decided its
layouts, constraints and checks, failed ones included, before the release
run below. Timing figures of layout runs are the flow's own at the named
stage, and sign-off figures are at SS for setup and the worst corner for hold.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - result
     - cause and fix
   * - L1
     - a208b44
     - ``ilu_lane`` at 120.096 x 146.88 um, two macro columns
     - placed -12.95 ps (release 1.0's lane -46.92), global route +34.25 ps
       (+28.56), 23 gcell edges over capacity (1,305), logic region 72.1 um
       at 47.8%; routed +42.85 / +16.82 ps, no marker after the ECO stage
     - the macros stand in two columns along the back edge, and the ports
       are placed again after a first global placement
   * - L2
     - before bb936e4
     - ``ilu_dispatch`` at 58.752 x 146.88 um, pins following the logic
     - 34 stream pins fell into 5 um, and the top's south port strip under
       them had 2,976 route markers
     - the stream pins are spread evenly over the north and south edges and
       fixed (bb936e4); dispatch then routes with no marker, +55.03 /
       +10.46 ps
   * - L3
     - 58c0505
     - ``ilu_top`` at 638.928 x 159.30 um, strips open
     - global placement packed 2,513 top cells (263 um2, the output stream's
       AO332 multiplexers and slew buffers) into the 5.13 um south strip;
       1,246 congested gcell edges
     - a partial placement blockage over the port strips
   * - L4
     - fb26740
     - ``ilu_top``, strips at 30%
     - 626 congested edges, global-route overflow 2,868 (5,876 in L3)
     - density lowered
   * - L5
     - a036990
     - ``ilu_top``, strips at 10%
     - 94 congested edges, +94.25 / +12.05 ps at the global route
     - detailed route
   * - L6
     - a036990
     - ``ilu_top``, routed
     - 4 markers where the pins of ``ref_clk`` and ``ring_in_data[11]``
       touched the halo's routing obstruction
     - west pins keep 0.5 um clear of it (997a0c8); no marker after the ECO
       stage, +90.18 / +14.06 ps
   * - L7
     - 997a0c8
     - ``ilu_top``, design figures
     - ``ilu_top.signal_shapes_in_pll_halo`` 2: ``net7437``, between a slew
       buffer south of the halo and one north of it, ran through the open
       east pin window on M5 and M6
     - the window is open on M4 alone, the PLL pins' layer (1bd269d); no
       signal shape in the halo, no marker after the ECO stage

Sign-off runs
-------------

Each is ``signoff run`` on one level, without ``--release``, in the build
folder of the layouts above (lane and dispatch of commit 997a0c8, top of
commit 1bd269d).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - configuration
     - verdict
     - cause and fix
   * - W20
     - ``ilu_lane``
     - capture mode added, no crossing entry for it
     - FAIL: crossings, record
     - in capture the bypassed synchronizer lets ``rst_n`` reach every
       register (``fail reset/rst_n: in mode capture, rst_n to diag_valid:
       stage 1 of 2 (diag_valid) must feed one flip-flop``); an ``other``
       crossing for the resets in capture (0678335). The record still held
       release 1.0's figures.
   * - W21
     - ``ilu_dispatch``
     - as W20
     - FAIL: crossings, record
     - as W20
   * - W22
     - ``ilu_lane``
     - 0678335, ``--record``
     - SIGNOFF PASS, 28 passed
     - setup +53.6 ps, hold +16.2 ps; capture hold at FF +16.2 ps
   * - W23
     - ``ilu_dispatch``
     - 0678335, ``--record``
     - SIGNOFF PASS, 28 passed
     - setup +60.1 ps, hold +10.2 ps; capture hold at FF +10.2 ps
   * - W24
     - ``ilu_top``
     - d38c41f, ``--record``
     - SIGNOFF PASS, 29 passed
     - setup +171.0 ps at SS (func), hold +10.7 ps at FF (func); capture
       +4,773.6 ps and +12.9 ps; IR drop VDD 0.78%, VSS 0.75%, PLL pair
       0.86%; 162.0 mW

On the same build, ``make flat-timing`` passed in all three modes (func
+52.6 ps setup at SS and +10.2 ps hold at FF; shift and capture +4,773.7 ps
and +10.2 ps), with the forwarded clocks 15.4 ps (north) and -0.8 ps
(south) from their stream registers at SS. ``make handoff-sdc`` passed, and
``make scan-shift``, ``make bench-x``, ``make design-figures`` and ``make
check-bump-sources`` passed.

Release run
-----------

W25 to W27 are ``make -j2 handoff SIGNOFF_FLAGS=--release`` in a clean clone
of commit b1f219b in the project's folder, from an empty build folder. It
took 66 minutes from the first synthesis to the hand-off set's views check
and exited with 0. Its DEF and netlists of every level are byte-identical to
those of W22 to W24, which were built at other thread counts (6 for the
partitions, 8 for the top).

.. list-table::
   :header-rows: 1

   * - run or check
     - result
   * - W25, ``ilu_lane``
     - SIGNOFF PASS ilu_lane: 29 passed (``--release``)
   * - W26, ``ilu_dispatch``
     - SIGNOFF PASS ilu_dispatch: 29 passed (``--release``)
   * - W27, ``ilu_top``
     - SIGNOFF PASS ilu_top: 30 passed (``--release``, levels and record
       included)
   * - ``make check-bump-sources``
     - the committed feed points match the top's grid
   * - ``make scan-shift``
     - SCAN SHIFT PASS at every level, all 16 chains at the top
   * - ``make flat-timing``
     - every mode, corner and check ok (``flat_timing.txt``)
   * - ``make design-figures``
     - DESIGN FIGURES PASS, aspect ratio 4.0108, no signal shape in the PLL
       halo
   * - ``make check-floorplan``
     - FLOORPLAN CHECK PASS at every level
   * - ``make bench-x``
     - BENCH PASS
   * - ``make handoff-sdc``
     - HANDOFF SDC PASS: nine written files equal to the committed
       constraints; the numeric copy failed the comparison
   * - ``make handoff-set``
     - 82 files and the manifest, CHECK VIEWS PASS on the set

The excerpts beside this record (``signoff_<level>.txt``,
``flat_timing.txt``, ``scan_shift.txt``) are from this run. Nothing was
skipped or waived, and ``signoff/pending`` is empty.
