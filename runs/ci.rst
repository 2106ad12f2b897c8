CI run
======

``.ci/run`` ran once, whole, in a clean clone of commit 5688d5c (which holds
every change to code and tests of release 1.0; the commits after it change
only ``runs/``), with an empty environment apart from ``PATH``,
``FLOW_HOME`` and ``PYTHON_EXE``, and nothing else running on the machine.
It passed 15 of 15 steps in 837 s (14 minutes), under the aim of 20
minutes, so no step was shortened. The three tracks run side by side, and
the top's bench with its mutant draw over all modules is the longest.

.. list-table::
   :header-rows: 1

   * - track
     - step
     - time (s)
   * - 1
     - ``reset-x`` (four-state reset simulation)
     - 3
   * - 1
     - ``signoff-ilu_top`` (lock, design, bench, mutants, coverage)
     - 834
   * - 2
     - ``signoff-ilu_lane``
     - 393
   * - 2
     - ``signoff-ilu_dispatch``
     - 280
   * - 3
     - ``synth-lane``
     - 10
   * - 3
     - ``layout-lane`` (through scan stitch)
     - 27
   * - 3
     - ``check-stage-lane``
     - 4
   * - 3
     - ``check-floorplan-lane``
     - 14
   * - 3
     - ``equiv-lane``
     - 36
   * - 3
     - ``synth-dispatch``
     - 7
   * - 3
     - ``views`` (partitions' views from placement)
     - 48
   * - 3
     - ``synth-top``
     - 8
   * - 3
     - ``early-ilu_lane``
     - 191
   * - 3
     - ``early-ilu_dispatch``
     - 227
   * - 3
     - ``early-ilu_top``
     - 74
