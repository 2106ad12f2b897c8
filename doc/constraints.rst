Hobartin-ILU constraints
========================

Timing budgets
--------------

Every core-clock path that leaves a partition is a single hop. A partition
output is driven by a register, a partition input goes straight to a
register, and the hub puts one register stage on every path through it. A hop
therefore runs from a register in one level, over a top-level wire, to a
register in another level, and we split its 1,250 ps between the two ends and
the wire.

All port delays count from the mean clock arrival at the registers behind the
port, as the sign-off tool measures them. Derates of 5% early and late on
cells and nets, and 40 ps of setup uncertainty, apply at every level. The
figures below are at SS (0.63 V, 100 C). Measured slacks that touch an SRAM
or come from the top are estimates, because the SRAMs have typical views
only (derated 10% each way) and the top sees the partitions through their
abstracts and Liberty views.

Hop lengths
~~~~~~~~~~~

We take the distances from the planned floorplan: lanes about 100 um wide,
dispatch 55 um, a 15 um hub column on each side of dispatch, plain channels of
12 um, and a core about 125 um high. Lanes 0 and 1 face east and lanes 2 and
3 face west, so every port edge faces the hub.

.. list-table::
   :header-rows: 1

   * - hop
     - longest run (um)
   * - lane port edge to the hub column on its own side
     - 140 plus up to 60 vertical
   * - lane port edge to the hub column across dispatch
     - 200 plus up to 60 vertical
   * - lane port edge to dispatch
     - 140 plus up to 60 vertical
   * - top stream pin to dispatch (north and south edges)
     - 10

The longest hop is therefore about 230 um, routed on M6 or M7.

Cost of a hop
~~~~~~~~~~~~~

We timed the cells on their own in the static timer at SS, and estimated the
wire from the platform's M6 figures (11.9 ohm and 0.176 fF per um).

.. list-table::
   :header-rows: 1

   * - element
     - delay (ps)
   * - clock to output, DFFHQNx2
     - 80
   * - port buffer (BUFx4) into 5 fF
     - 55
   * - BUFx4 driving 230 um of M6 (40 fF), wire delay included
     - 150
   * - input buffer at the receiving port
     - 40
   * - setup time, DFFHQNx2 at a slow input slew
     - 40

With the 5% late derate, a full hop costs about 385 ps of the 1,210 ps that
remain after uncertainty.

Partition budgets
~~~~~~~~~~~~~~~~~

We give each partition 310 ps for its own end of a hop, from its register to
the port or from the port to its register, setup included. That is a 900 ps
input or output delay at a 1,250 ps period. The sending end needs about
140 ps and the receiving end about 85 ps of it, so both have room for a few
gates of repair. The top keeps the other 590 ps for a wire that needs about
160 ps, which covers the offset between a partition's clock arrival and the
top's and the repeaters on the longest hop.

The stream ports of dispatch sit under the top's stream pins. The top's
budget there is 500 ps from the pin, and its port buffer and the short run to
dispatch take about 50 ps. We set dispatch's stream delays to 700 ps, which
leaves dispatch 510 ps for an input buffer and a register and the top 150 ps
of margin for its buffer and the clock offset.

Hold is closed inside the receiving level against a 0 ps arrival, so every
minimum delay is 0. No level takes credit for the clock to output of the
register at the far end.

In shift every register runs on scan_clk at 10 ns. The top's scan pins have
3 ns each way. A chain may cross the whole core (about 560 um) between a pin
and a partition, for which we allow 500 ps of buffered wire, so the
partitions' ports have 3.5 ns in shift.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - mode
     - input delay (ps, min and max)
     - output delay (ps, min and max)
   * - top
     - ``s_axis_*``, ``m_axis_*``
     - func
     - 0, 500
     - 0, 500
   * - top
     - ``ring_in_*``, ``ring_out_*``
     - func
     - 0, 4,500
     - 0, 4,500
   * - top
     - ``scan_in``, ``scan_out``
     - func
     - 0, 100
     - 0, 100
   * - top
     - every data port
     - shift, capture
     - 0, 3,000
     - 0, 3,000
   * - lane
     - every data port (dispatch, hub and top interfaces)
     - func
     - 0, 900
     - 0, 900
   * - dispatch
     - ``s_axis_*``, ``m_axis_*``
     - func
     - 0, 700
     - 0, 700
   * - dispatch
     - every other data port
     - func
     - 0, 900
     - 0, 900
   * - lane, dispatch
     - every data port
     - shift, capture
     - 0, 3,500
     - 0, 3,500

Every port is driven by a BUFx4_ASAP7_75t_R and loads its net with 5 fF.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

The resets and the PLL lock are asynchronous, and each has no hold check,
because a synchronizer in each domain retimes its release. The lock is bounded
to one core period (1,250 ps). The resets are bounded to two core periods
(2,500 ps), because the first top placement missed one period at the far
lanes' reset pins, and an assertion that arrives a cycle later changes
nothing.

In shift every register runs on the 10 ns scan clock, and the top bounds the
resets and the lock to one period of it. Flat timing of the first routed
levels showed the lock's path into the far lane at 1,586 ps, which a
functional-mode bound would fail for no reason in shift.

The scan pins carry nothing in functional mode. There they are timed against
the core clock with 100 ps outside, which keeps every port constrained and
still holds the chain ends in the far lanes to one core period from the west
pins. Crossings between the ring and the core are bounded to
one core period, and those between the ring and the reference domain to one
ring period (10 ns). The handshake holds its request and response words for
several destination cycles, so either bound leaves the synchronizer a full
cycle to settle. There is no path between the core and the reference domain.

A clock that a mode does not use is held low by case analysis: scan_clk in
functional mode and ref_clk in shift. The tester holds both low there, and
the PLL bypass and the clock muxes block them in any case. The PLL's views
give ``lock`` no arc, so its bound is its only timing.

Capture
~~~~~~~

Capture holds ``scan_mode`` at 1 and ``scan_en`` at 0, with the PLL bypassed
and scan_clk at 10 ns on the core, ring and reference trees through the clock
muxes. The functional paths are then timed on one clock, so the crossings
between the ring and the core, which functional mode bounds by a maximum
delay with no hold check, get full setup and hold checks in capture, as do the
lockup latches and the partitions' pins. Hold misses in capture are fixed in
the layout, which times the top's capture constraints as a third set of
scenes. The port budgets are those of shift, 3 ns at the top and 3.5 ns at the
partitions.

The bypass also takes ``rst_n`` and ``ring_rst_n`` past every reset
synchronizer, the partitions' included, to the registers' reset logic. The
resets are bounded to one scan_clk period and have no hold check, because the
tester changes them only while scan_clk is stopped. The PLL's lock still
reaches the ring's synchronizers and keeps its bound of one scan_clk period.
ref_clk is held low, since it drives only the bypassed PLL.

The core reset is ``rst_n && (scan_mode || (lock && !control_core_reset))``,
which equals ``rst_n`` while ``scan_mode`` is 1, so in shift and capture the
ring's control register cannot change it. ``make check-core-reset`` proves
that on the top's final netlist: with ``scan_mode`` at 1, the net on each of
the core reset's seven loads (the core reset synchronizer's flops and the
partitions' ``rst_n`` pins) equals ``rst_n`` for every value of every register
output and of every output of the partitions and the PLL (the checks notes,
Core reset in test modes).

Whether the timer sees it depends on how synthesis maps the gate. Through
release 1.2 the case analysis did not turn off the gate's arc from the control
register, so shift and capture cut the paths from that register to the seven
loads, a false path within scan_clk whose proof is the identity above. Left
timed, their removal checks had padded the register's output with about
450 ps of hold buffers in the first release 1.2 top. Release 1.3's top
netlist maps the gate so that ``scan_mode`` at 1 forces its output, the
timer finds no path from the register in either mode, and sign-off refuses
an exception that matches no path, so the constraints no longer carry it.
A netlist that keeps the arc needs it back.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The committed constraints resolve each port budget after the clock tree,
through the sign-off command's procedure for the mean clock arrival, to the
clock pin of the register nearest the mean at every corner. ``make
handoff-sdc`` reads them on each routed level and lets the timer write them
back out, so every budget in the written files names that pin with
``-reference_pin`` and the files need nothing outside the hand-off set. A
budget written as a number taken at one corner would be wrong at the other.
The top's north stream registers have a mean clock arrival of 463.3 ps at SS
and 310.0 ps at FF (flat timing on the layouts of commit 1bd269d), and a
number taken at SS would give every port on them the difference as hold
credit at FF.

These figures are estimates from cell timing and wire figures before any
layout. They are to be checked against the first placed partitions and the
top's global route.
