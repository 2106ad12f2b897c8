Release 1.5
===========

Release 1.5 mends two faults of the layouts against the ASAP7 design rule
manual that sign-off's DRC did not show, and adds a check of our own for the
two groups of rules involved over the whole die (the checks notes, Metal
rules over the whole die). The RTL, the constraints and the testbenches are
release 1.4's. Run names start with D, and the release runs continue the W
series.

- W.3 at the PLL's supply wiring. The PLL view's supply fingers, the top's M4
  wires on them and the M5 pieces of the via stacks above them were 0.432 um
  wide, 18 times M4's and M5's minimum width of 24 nm, where the rule forbids
  an even multiple. Run D1 marks M5.W.3 at (38.380, 62.064), (38.380,
  88.192) and (39.080, 63.792) um among 24 places, in windows that
  sign-off's default draw leaves out. The
  fingers, the M4 wires and the M5 pieces are now 0.408 um (17 x 24 nm), and
  the M6 and M7 pieces 0.416 um (13 x 32 nm), widths of the kit's width
  tables.
- Gaps at short edges on M3. The stacks from the M2 rails to the M5 straps
  land on M3 with pads 90 nm wide and 34 nm tall. Their 34 nm ends faced
  signal wires on the neighbouring tracks at 21 nm, where the manual asks 25
  nm from an edge of 36 nm or less to a longer one (M3.S.2); the technology
  file gives the router 18 nm. The kit's deck codes these rules so that a gap
  between a short edge and a wire's side is never marked. Each pad is now
  drawn 40 nm tall, so that its ends are long edges (18 nm, S.1), under an M3
  routing obstruction 7 nm taller above and below it, which keeps the ends of
  signal wires on the pad's own tracks 25 nm from it (the floorplan notes,
  Power grid).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what
     - result
   * - D1
     - edc1f93 (release 1.4's layouts, rebuilt from a clean checkout)
     - ``make check-metal-rules``
     - fails at every level. Lane and dispatch: M3.S.2, 766 and 557 markers,
       all 21.0 nm, each at a rail stack's M3 pad. Top: M4.W.3 12 markers and
       M5.W.3 24 (widths 432 nm, the PLL's supply wiring), M3.S.2 4,642
       markers, smallest 21.0 nm
   * - D2
     - b97d1ef's PLL wiring and taller M3 pads, without the obstructions
     - dispatch laid out again, ``make check-metal-rules-ilu_dispatch``
     - fails: M3.S.2, 37 markers at 23.0 nm, each a signal wire's end on a
       pad's own track facing the taller pad's long edge; the obstructions
       were added for them
   * - D3
     - b97d1ef
     - every level laid out again; ``make check-metal-rules``; sign-off
       ``--only slack,electrical,drc`` at the partitions,
       ``--only drc --seed 11`` at the top; ``make coupling-check-levels``
     - the metal rules pass at every level; every level routes with no
       violation left; the partitions pass slack, electrical and drc; the
       top's seed-11 draw passes drc (186 of 928 windows); every level meets
       under the model
   * - W49 to W51
     - b97d1ef, clean clone, empty build folder
     - ``make -j2 handoff SIGNOFF_FLAGS=--release``
     - exit 2 after 48 minutes: SIGNOFF PASS at the lane; dispatch failed
       record (wire length 135,167 um against the recorded 131,436 um, 2.8%)
       and the top failed levels on dispatch's report, all else passing;
       ``check-bump-sources`` failed, since the PLL landings' feed points
       moved 12 nm; every other own check and the coupling check pass. The
       hand-off set was not built. Its final DEFs equal D3's byte for byte
   * - record
     - b97d1ef's layouts (W49 to W51)
     - ``signoff run --only routing,placement,power,slack --record`` at every
       level
     - runs/signoff.csv holds these layouts' figures (5ffd20a); the feed
       points were written again (d3d9278)
   * - W52 to W54
     - 5ffd20a, clean clone, empty build folder
     - ``make -j2 handoff SIGNOFF_FLAGS=--release``
     - exit 0 in 54 minutes: SIGNOFF PASS with ``--release`` at every level
       (29, 29, 30 passed), every own check passes, the metal rules among
       them, hand-off set built. Its final DEFs equal D3's byte for byte

The obstructions lengthen some routes: dispatch's wire length rose 2.8% and
the lane's 1.1% and the top's 0.8% (run W49 to W51 against the figures recorded for
release 1.4).

The release run
---------------

.. code-block:: text

   SIGNOFF PASS ilu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ilu_dispatch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ilu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   COUPLING CHECK PASS
   flat ok   func   ff     hold          4.7          0.0  u_dispatch/u_recip.fraction_q[2][4]$_DFF_P_ -> ...

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (W46 to W48, bf4051e)
     - release 1.5 (W52 to W54, 5ffd20a)
   * - metal rules over the whole die (``make check-metal-rules``)
     - fail (run D1): M4.W.3 12, M5.W.3 24 and M3.S.2 4,642 markers
     - no marker; smallest M3.S.2 gap 29.0 nm (rule 25)
   * - placed cells, lane / dispatch / top
     - 25,382 / 22,183 / 28,913
     - 25,386 / 22,226 / 28,446
   * - placed cells, block
     - 152,624
     - 152,216
   * - synthesized cells, lane / dispatch / top
     - 18,277 / 17,732 / 9,032
     - 18,277 / 17,732 / 9,051
   * - hold buffers, lane / dispatch / top
     - 3,583 / 1,877 / 5,628
     - 4,098 / 2,025 / 4,431
   * - wire length, lane / dispatch / top (um)
     - 192,381 / 131,436 / 519,079
     - 194,586 / 135,167 / 523,161
   * - setup slack at SS, lane / dispatch / top (ps)
     - +74.4 / +67.7 / +46.2
     - +88.5 / +63.0 / +149.3
   * - hold slack at FF, lane / dispatch / top (ps)
     - +11.3 / +11.1 / +13.9
     - +4.0 / +10.4 / +13.6
   * - under the coupling model, setup / hold, lane / dispatch / top (ps)
     - +50.1 / +6.8, +35.2 / +5.6, +32.1 / +7.9
     - +24.7 / +7.2, +34.7 / +4.8, +62.5 / +6.3
   * - flat timing, func setup at SS / hold at FF (ps)
     - +83.0 / +11.1
     - +140.5 / +10.4
   * - flat timing under the model, func setup at SS / hold at FF (ps)
     - +27.2 / +5.6
     - +26.3 / +4.7
   * - forwarded clocks' skew at SS, north / south (ps)
     - 38.9 / 23.6
     - 11.6 / 16.9
   * - IR drop, lane / dispatch / top VDD / VSS / PLL pair
     - 0.25% / 0.33% / 0.60% / 0.67% / 0.86%
     - 0.25% / 0.35% / 0.65% / 0.66% / 0.88%
   * - first placement, lane / dispatch (floorplan check)
     - 54.7% / 54.5%
     - 54.1% / 54.3%

The synthesized top differs by 19 cells because its inputs include the
partitions' views and the PLL's view, which changed; its RTL did not. The layout's cell counts
and timing moved with the new routes, and the causes of each change (such as
the top's setup path, now ``s_axis_tlast`` into ``cfg_in_block`` at +149.3
ps, or the 515 more hold buffers in the lane) were not read further.

Not done or not checked:

- The lane holds FF hold by 4.0 ps at sign-off, on the broadcast input
  ``bcast_data[90]`` against its budget, below the layout's repair margin of
  5 ps; the reason it fell from 11.3 ps was not read. The flat run, which
  drives that input from the top's real wiring, holds 10.4 ps at FF.
- Sign-off's DRC reads a draw of windows. Over the whole die only the two
  groups of rules of the metal rules check are checked; the deck's other
  rules are judged in the drawn windows alone.
- The tip-to-tip rules on M4 to M7 (S.3 to S.5) are checked nowhere: the
  router's technology file does not hold them, and sign-off counts them
  among the rules that stock blocks break.
