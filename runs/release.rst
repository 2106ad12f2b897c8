Release run W17 to W19
======================

Release 1.0 is commit dda3341. ``make handoff SIGNOFF_FLAGS=--release`` ran
in a clean clone of it inside the project's folder, with ``build/`` linked to
an empty folder. That is ``make signoff`` with ``signoff run --release`` at
every level, the own checks, the top's views and the hand-off set. It took
128 minutes (7,707 s) and exited 0. Its layouts were built one level at a
time, and the closing run's top sign-off ran beside it for its first hour.

.. code-block:: text

   SIGNOFF PASS ilu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ilu_dispatch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ilu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each level's ``report.json`` records the verdict PASS with ``release``
true. Excerpts are in ``signoff_<level>.txt``, ``flat_timing.txt`` and
``scan_shift.txt``. The DEF of every level equals that of the closing run
W14 to W16 and of W8 to W10, byte for byte, so the sign-off figures are those
of the closing run's table (``closing_run.rst``), and the GDS files differ
only in their time stamps. ``make picture-final-<level>`` on the release
build wrote the three pictures in ``doc/`` byte for byte as committed.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func (est.)
     - setup +44.0 ps at SS, +399.7 ps at FF; hold +27.5 ps at SS,
       +11.9 ps at FF
   * - flat timing, shift (est.)
     - setup +4,587 ps at SS, +4,773 ps at FF; hold +27.5 ps and +11.9 ps
   * - forwarded clocks (est.)
     - north 47.3 ps at SS and 15.0 ps at FF, south 29.9 ps and 11.2 ps
       (limit 62 ps)
   * - scan shift
     - 16 chains shift at their traced length and polarity; 160 rising
       edges of each forwarded clock in 200 ns after test mode
   * - design figures
     - pass; no metal over the PLL; five signal nets and the core grid in
       its halo; aspect ratio 6.28:1
   * - floorplan check, every level
     - pass
   * - four-state reset simulation
     - pass
   * - bump feed points
     - match the top's grid
   * - views read back (``check-views``) on the hand-off set
     - pass

Hand-off set
------------

``build/handoff/`` holds 62 files and ``manifest.txt`` (785 MB), which
names commit dda3341 with a clean tree:

- ``ilu_lane/``, ``ilu_dispatch/``, ``ilu_top/``: ``<level>.gds``, ``.v``,
  ``.def``, ``<level>_{ss,tt,ff}.spef``, ``<level>_{func,shift}.sdc``,
  ``<level>.lef``, ``<level>_{ss,tt,ff}.lib``, ``<level>_port_budgets.txt``,
- ``ilu_top/flat_timing/``: ``summary.txt``, ``forwarded_clock_skew.rpt``,
  and setup and hold in both modes at SS and FF, each with the worst paths
  through the partitions' pins (``*_across.rpt``),
- ``core_pll/``: ``core_pll.lef``, ``core_pll_{ss,tt,ff}.lib``,
  ``core_pll.v``.

Open
----

- ``aspect_ratio`` in ``signoff/pending``: 6.28:1 against about 4:1.
- Weaknesses, listed in the README: the top's mutant draw one above its
  limit, capture mode untimed, the SDC files' use of the sign-off command's
  helper, one extraction for all corners, and the top's Liberty views
  without arcs for the core-clock ports.
