Hand-off set
============

A chip places ``ilu_top`` as a block, so the top now gets views of its own
beside the partitions': a LEF abstract and a Liberty view at SS, TT and FF
(``make views-ilu_top``, ``flow/top_views.tcl``). ``make handoff-set``
collects them with the rest of the set into ``build/handoff/<level>/`` and
fails if any file is missing. ``make handoff`` runs it after ``make signoff``
and the top's views.

The set below was assembled by ``make handoff-set`` at commit f88a1a2 (clean
tree) from the current ``build/``, which holds the layouts and the sign-off
runs of ``make signoff``. The top's views come from ``make views-ilu_top``
with the script of commit ecc2be6. Each corner took about 7 s at 3 threads.

Contents
--------

.. list-table::
   :header-rows: 1

   * - folder
     - files
   * - ``ilu_lane``, ``ilu_dispatch``, ``ilu_top``
     - GDS, netlist, DEF, SPEF at SS, TT and FF from sign-off's extraction,
       SDC of the functional and the shift mode, LEF, Liberty at SS, TT and
       FF, port budgets (``<level>_port_budgets.txt``)
   * - ``ilu_top/flat_timing``
     - summary, setup and hold in both modes at SS and FF, the worst paths
       through the partitions' pins (``*_across.rpt``), forwarded clock skew
   * - ``core_pll``
     - LEF, Liberty at SS, TT and FF, Verilog stub
   * - ``manifest.txt``
     - each file with its SHA-256, its source and the command that made it,
       under the commit and the state of the tree

That is 62 files and the manifest, 785 MB. After copying, ``handoff-set``
runs ``make check-views`` on the set itself, which passed.

The top's abstract
------------------

- 385 signal pins on M4 and M5 at the edges, as placed.
- VDD and VSS on the M9 straps. VDD_PLL and VSS_PLL have no pins in the
  layout, because their bumps land on M9 directly. The view session gives
  them pins on their landings (x = 38.08 to 40.08 um), in memory only.
- The abstract writer blocks every layer that the top uses over the whole
  die (M1 to M9 and the implant layers). Pad stays open for the bumps.
- The PLL and its 8 um halo (x = 0 to 45.08 um, y = 41.728 to 85.728 um)
  are blocked on every routing layer, Pad included, except where the PLL's
  two landings take their bumps. A blockage of the halo made in the database
  would have closed Pad over the whole die, so it is added to the written LEF.

What the top's Liberty holds
----------------------------

Every corner's file starts with a comment that the script writes from the
model itself. The arcs are the same at all three corners.

.. list-table::
   :header-rows: 1

   * - check
     - clock pin
     - arcs
     - ports
   * - setup_rising, hold_rising
     - ``ring_clk``
     - 20, 18
     - ``ring_in_data``, ``ring_in_valid``, ``scan_en``; setup only for
       ``rst_n`` and ``ring_rst_n``
   * - rising_edge (clock to output)
     - ``ring_clk``
     - 34
     - ``ring_out_data``, ``ring_out_valid``
   * - setup_rising, hold_rising
     - ``ref_clk``
     - 3, 2
     - ``scan_en``, one bit of ``scan_in``; setup only for ``rst_n``
   * - minimum_period, min_pulse_width, clock tree paths
     - ``ref_clk``, ``ring_clk``
     - 8
     - the clock ports

It leaves out the whole core domain. ``core_clk`` is created on the PLL's
output inside the block, so no port-to-register path of it ends on a model
pin. The stream ports (``s_axis_*``, ``m_axis_*``), ``scan_out`` and 15 of
the 16 ``scan_in`` bits carry no arc. ``core_clk_north`` and ``core_clk_south``
are clock outputs with no arc from any input, so the model does not say when
they switch or how the stream ports relate to them. For the streams the chip
must use the port budgets (500 ps each way from the core clock's mean arrival
at the stream registers) and the flat timing's skew report (north 47.3 ps,
south 29.9 ps at SS, limit 62 ps).

The session also warns that the model leaves out exceptions with
``-through`` or ``-to``. That covers the bound of ``rst_n`` at the
partitions' pins, so the model may be tighter than the top's SDC there.

The views are estimates. The session times the partitions from their own
abstracts and Liberty views, and those rest on the SRAMs' typical-only views,
derated by 10% at SS and FF.

Flat timing
-----------

``scripts/flat_timing.tcl`` now also writes the worst ten paths of each path
group through any pin of a partition, and a skew report with the spread of
the stream registers' arrivals. What it checks is unchanged. ``make
flat-timing THREADS=3`` on the sign-off runs' netlists and parasitics gave a
``summary.txt`` identical to the one of the last ``make signoff``.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup across levels (ps)
     - worst hold across levels (ps)
   * - func, SS
     - +100.8 (the ring's core reset into ``u_lane3``'s reset
       synchronizer); +129.0 on ``core_clk``
     - +79.4
   * - func, FF
     - +399.7
     - +17.8
   * - shift, SS
     - +6,045.3
     - +80.7
   * - shift, FF
     - +6,434.2
     - +23.6

Seen to fail
------------

- ``make check-views`` with a copy of the top's TT view cut to its first
  100,000 bytes, in a scratch folder ``build/views_damaged`` beside the
  top's other views (the rest from ``build/``)::

      [ERROR STA-0164] build/views_damaged/ilu_top_tt.lib line 2892, syntax error
      FAIL: build/views_damaged/ilu_top_tt.lib: STA-0164
      CHECK VIEWS FAIL 1
      make: *** [Makefile:143: check-views] Error 1

  A LEF cut at 40,000 bytes failed with ``ODB-0292`` in the same way, and a
  folder without the TT and FF files failed before reading anything.
- ``make handoff-set`` with ``build/ilu_top/ilu_top_tt.lib`` moved away and
  put back afterwards::

      HANDOFF FAIL: build/ilu_top/ilu_top_tt.lib is missing or empty
      make: *** [Makefile:131: handoff-set] Error 1

- ``scripts/port_budgets.py`` stops on an SDC line that it cannot read. A
  copy of the lane's SDC with ``set_input_transition`` added gave
  ``PORT BUDGETS FAIL: ...:27: cannot read 'set_input_transition 20
  [all_inputs]': unknown command``. A group that matches no port stops it too.

Open points
-----------

- Sign-off's three SPEF files of each level are identical (one extraction).
  The set keeps all three under the corners' names.
- The set's netlists are the layout's ``final.v``, with fill, decap and tap
  cells. Sign-off's extraction and the flat timing read sign-off's own export
  of the same layout, which leaves those cells out.
- The SDCs take ``at_mean_arrival`` from the sign-off command's SDC helper.
  A chip flow without it needs the plain delays of the port budgets.
- In shift, ``ring_clk`` has no constraint at all. The top's port budgets
  list it as "none".
- ``check-views`` reads, compares pin names and links. It does not compare
  pin directions or shapes with the DEF, and times nothing. The top's
  Liberty was not compared with flat timing.
- ``make handoff`` as a whole (after a ``make signoff``) was not run. Only
  ``make handoff-set`` ran, on the current ``build/``.
