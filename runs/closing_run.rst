Closing run W14 to W16
======================

``make -j2 signoff`` ran in a clean clone of commit 948a8a1 inside the
project's folder, so that the lock check applied, with ``build/`` linked to
an empty folder. It took 103 minutes (6,153 s) from the first synthesis to
the last own check, and exited 0. The lock check compared the three limits
files, which now carry the throughput goal of 1.5 and the die-area goals of
the RTL freeze.

.. code-block:: text

   SIGNOFF PASS ilu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ilu_dispatch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ilu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every level is signed off. The DEF, the synthesized and final netlists and
the partitions' views were equal, byte for byte, to those of W8 to W10 at
commit a4fa0e2, so every layout figure of W8 to W10 stands. The top passed
its goals (1.622 updates a cycle against 1.5, 8 fetch cycles against 9, die
area 102,015 um2 against 102,020) and its levels check.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ilu_lane`` (W14)
     - ``ilu_dispatch`` (W15)
     - ``ilu_top`` (W16)
   * - setup slack, SS (estimate)
     - +61.3 ps
     - +45.1 ps
     - +43.9 ps
   * - hold slack, worst corner (estimate)
     - +12.5 ps
     - +8.5 ps
     - +13.9 ps
   * - static drop, worst rail
     - 0.31% (limit 0.5%)
     - 0.42% (0.5%)
     - 0.65% core, 0.86% PLL (1.5%), estimate
   * - clock pin slew at TT (estimate)
     - 39.1 ps
     - 33.6 ps
     - 31.7 ps
   * - die area (goal)
     - 17,639 um2 (17,640)
     - 8,646 um2 (8,650)
     - 102,015 um2 (102,020)
   * - mutants, all modules / control logic
     - 29 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
     - 26 of 30 / 17 of 20
   * - coverage, lines / branches
     - 99.5% / 99.2%
     - 100% / 99.5%
     - 99.5% / 98.5%
   * - DRC, LVS
     - pass
     - pass
     - pass

Own checks of the same run, all passing:

- Flat timing across the levels: func setup +44.0 ps at SS, hold +27.5 ps
  at SS and +11.9 ps at FF; shift setup +4,587 ps, hold +11.9 ps at FF
  (estimates, since paths touch the SRAMs' typical views).
- Forwarded clocks against the mean of their stream registers: north
  47.3 ps at SS and 15.0 ps at FF, south 29.9 ps and 11.2 ps (limit 62 ps).
- Scan shift through all 16 chains on the final netlists; the core clock
  ran after test mode with 159 rising edges in 200 ns on both forwarded
  clocks.
- Design figures: SLVT 4.7%, 1.7% and 6.1%; first-placement utilization
  53.4% and 53.9%; plain channels 10.8 um; 22 SRAMs; 192,560 standard cells;
  aspect ratio 6.28:1 (printed, listed in ``signoff/pending``).
- Floorplan check of every level, bump feed points, and the four-state reset
  simulation.

Found after the run
-------------------

- The scan shift counted 159 edges where 160 were expected, which the
  check's window of one edge let pass. The PLL model followed the cell
  models in the file list and took their 10 ps time precision, so it ran at
  1.26 ns. The models now follow the testbench, which gives them 1 ps, and
  the count is 160 (commit 727e669). The same commit leaves test mode with
  both resets held while ``scan_mode`` falls, as the clock muxes require;
  before, ``scan_mode`` fell 20 ns ahead of the resets.
- No check looked at routed metal over the PLL. The design figures now fail
  on any shape over the PLL other than its own pins' wiring, and name the
  nets that cross its halo (commit a91d65e): none over the PLL, and five
  signal nets besides VDD and VSS in the halo, on the layouts of this run.

The release run repeats every check with both changes.
