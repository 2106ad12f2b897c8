Design review
=============

The plan's review, made before any design work from the requirements and
the plan alone, gave cases R1 to R13, and a second reading of the plan added
S1 to S6. Each row gives the failing case, its severity, the fix that the
specification now carries (or the reason for none), and the testbench run,
model or check that covers it in the final design. Testbench runs are named by
their ``+test=`` value. They are runs of the testbench's list, which
sign-off's bench check runs at every level, and the Murphi models are those
of ``make model`` (Protocol model). Which run last passed each of them is
given under Status below.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A check of row k during k's multi-beat broadcast reads the map bit as
       not finished, and the lane waits for a first beat that has passed.
     - serious
     - Map bit set when the header reaches dispatch; the lane watches
       broadcast headers from the cycle its check leaves.
     - Murphi model (Pivot-ready protocol model); ``pivot_stress`` (a check
       at every beat offset of a long broadcast)
   * - R2
     - Pivot entries from a broadcast have nowhere to wait while the
       multiply-subtract is busy, and the bus cannot stall for one lane.
     - serious
     - 16-word pivot buffer with credits on fetch responses, match FIFO
       between merge and multiply-subtract, a broadcast that doesn't fit is
       dropped and fetched.
     - ``pivot_stress`` (127-entry pivot row broadcast to a busy lane, both
       merge slots matching)
   * - R3
     - The throughput bar cannot be reached with a check round trip per
       pivot and no prefetch.
     - serious
     - Sustained workload named; hints attached at load, prefetch of the
       next pivot, r(k) in the header ahead of the first entry, queue
       bypass; derivation in the specification's Throughput section.
     - ``workload`` (updates a cycle against the goal of 1.5)
   * - R4
     - A fetch reaches an owner's bank port while the owner writes, and a
       fixed-latency response reads garbage or loses the write.
     - serious
     - Each lane arbitrates its own bank and directory, own writes first;
       responses are valid-qualified.
     - ``pivot_stress`` (fetch from a bank while its owner writes);
       ``fetch_latency`` (FIGURE fetch_latency_cycles, 16 pairs)
   * - R5
     - Rows that start a new 128-bit word overflow a bank below the stated
       range and wrap onto rows still in use.
     - serious
     - Bank packed by entry with a carry register; range of 1,024 upper
       entries a stripe stated; overflow flagged (code 6), row not kept.
     - ``range`` (9-point 40 x 20 block, and a stripe overflow)
   * - R6
     - The next block's row 1 finds the map bit of the previous block's row
       0 and fetches stale data.
     - serious
     - No lane starts a row of the next block before the clear; map and bank
       pointers clear in one cycle.
     - ``back_to_back``
   * - R7
     - A reset of one domain alone misnumbers rows, loses ``tlast`` or hangs
       the ring.
     - serious
     - Drop to ``tlast`` after a core reset inside a block, restart flag,
       status 2 for a ring access cut by a core reset, handshakes act only on
       edges after their own reset.
     - ``reset_core``, ``reset_ring``, ``reset_all``
   * - R8
     - Bad diagonals and malformed rows corrupt the block silently.
     - serious
     - Input checks with codes, reciprocal flags, sticky status, marked rows,
       the block always reaches ``tlast``.
     - ``errors``
   * - R9
     - Shift leaves arbitrary PLL enable and core-reset bits, so the core
       clock can stay stopped after test.
     - minor
     - PLL enable and divider in reference-domain registers that ``rst_n``
       sets; leaving test mode takes both resets.
     - scan shift simulation (ends with both resets and checks the core
       clock)
   * - R10
     - Stacked SRAMs don't fit the lane's height and block its port edge.
     - serious
     - Two SRAM columns along the lane's back edge, allowed orientations
       only, port edge free.
     - floorplan check; lane placement picture
   * - R11
     - The outline doesn't close at 52%, and cells were counted at synthesis
       while the target is as placed.
     - serious
     - Outline derived bottom-up from the first placement; MERGE_WIDTH chosen
       on the projected placed count.
     - design figures (each partition's utilization at its first placement);
       sign-off's goals on each level's die area
   * - R12
     - Shift mode has one clock but several trees, so a chain hop between
       them fails hold.
     - minor
     - Each chain stays within one tree.
     - shift-mode hold at the fast corner in sign-off; scan shift simulation
   * - R13
     - No room for the stream port buffers above and below dispatch.
     - minor
     - Top strips of about 5 um along the north and south edges.
     - floorplan check; sign-off electrical check (a buffer at every port)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A fetch that follows an early map bit reads the owner's bank before
       the row's upper part has been written (long lower part, or an output
       stall in mid-row).
     - serious
     - Broadcast sends diagonal and upper entries first, and the owner's
       arbiter holds a fetch of a row whose bank write has not finished.
     - ``pivot_stress``; Murphi model
   * - S2
     - Rows of the next block are loaded with the previous block's finished
       bits and fetch stale rows after the clear.
     - serious
     - A hint is 1 only for rows of the block that the map holds; lanes
       recheck other pivots.
     - ``back_to_back`` (two different matrices); Murphi model
   * - S3
     - The stream ports run on the internal PLL clock, which the neighbours
       never receive.
     - serious
     - ``core_clk_north`` and ``core_clk_south`` forward the core clock
       beside the streams; their skew to the port registers is measured.
       Their port buffers hang higher in the top's tree (the south port's
       two levels, the north's one): 29.9 ps (south) and 47.3 ps (north)
       at SS against a 62 ps limit in the closing and release runs (W14 to
       W19, estimates), where the first full layout had 69.8 and 50.1 ps.
     - forwarded-clock skew in the flat timing script
   * - S4
     - After a reset between blocks, the next complete block is dropped.
     - serious
     - An in-block flag that only ``rst_n`` resets; drop to ``tlast`` only
       when the reset came inside a block.
     - ``reset_core``, ``reset_all``
   * - S5
     - A "not finished" answer or a stale hint lets a lane wait for a
       broadcast that has passed.
     - serious
     - Hints of 0 are rechecked; a lane compares broadcast headers with k
       from the cycle its check leaves.
     - Murphi model; ``pivot_stress``
   * - S6
     - A ring reset alone returns a toggle request to 0, and the reference
       domain loads zeros into the PLL controls.
     - serious
     - Ring-side request, payload and pending state of the PLL crossing are
       reset by ``rst_n`` only; a write in flight completes.
     - ``reset_ring``

Status
------

Every check named for R1 to R13 and S1 to S6 passed in the closing run
W14 to W16 (``make signoff`` at commit 948a8a1) and again in the release run
W17 to W19 (commit dda3341):

- The testbench runs of R1 to R8, S1, S2 and S4 to S6 are among the twelve
  runs that sign-off's bench check ran at each level, and all twelve passed
  at every level.
- The floorplan check (R10, R13), the scan shift simulation with the core
  clock counted after test mode (R9, R12), the forwarded-clock skew of the
  flat timing script (S3), the design figures (R11), and sign-off's
  shift-mode hold at FF (R12), electrical check (R13) and die-area goals
  (R11) passed.
- The Murphi models (R1, S1, S2, S5) are not part of ``make signoff``.
  ``make model`` at commit 6d4cc40, whose models the release commit holds
  unchanged, passed every run: the plain models find no error and each
  faulty variant stops with its expected message (26 minutes).

Throughput change
-----------------

We reviewed the change that lets a lane hold a second fetch, send its
diagonal as soon as its last update is written and ask for the broadcast
grant at that moment. Each case was worked through the specification's
Partition protocols and Lane sections and through the RTL, and the model runs
named below are described in Protocol model (Two outstanding fetches, Early
broadcast request). We found no fault in the change as built. Cases T6 and T7
rest on reading the RTL alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A ``fetch_crd`` pulse sent for the newer fetch reaches the older
       fetch's owner and is counted there, so the newer fetch waits for a
       word that its requester has already counted.
     - serious
     - The hub adds every pulse to a request that waits or is at its input,
       and passes pulses only to the owner of the lane's newest fetch (as
       built).
     - ``crossbar``, ``crossbar_older_owner``
   * - T2
     - The newer request reaches its owner while the older fetch is stalled
       at another owner, and both owners answer the lane in one cycle.
     - serious
     - The hub forwards the newer request only from the cycle in which the
       older fetch's last word is in its input (as built).
     - ``crossbar``, ``crossbar_no_wait``
   * - T3
     - The requester takes a fetch as covered once its header is in, moves
       on, and the fetch stops one word short.
     - serious
     - The next request waits until every word after the header has a credit
       (as built).
     - ``crossbar``, ``crossbar_early_second``
   * - T4
     - The next pivot's broadcast is captured while the last words of the
       older fetch are still arriving, and its header enters the pivot
       buffer ahead of them.
     - serious
     - A broadcast is captured only while no fetch is arriving (as built).
     - ``crossbar``, ``crossbar_capture_draining``
   * - T5
     - A lane is granted the bus before it has taken every pivot header of
       its row, and waits for a broadcast that can only be sent once it
       releases the bus.
     - serious
     - ``fin_req`` is raised only once the diagonal is sent, which follows
       the last pivot header (as built).
     - ``grant``, ``grant_at_start``
   * - T6
     - An update of the diagonal slot is written after the diagonal has gone
       for its reciprocal.
     - serious
     - None needed. The diagonal goes only after every pivot header is
       taken, the merge has passed the diagonal's slot and no update of the
       slot is queued or in the multiply-subtract.
     - no model; testbench case with the last pivot row ending at the
       diagonal's column while the match queue is full
   * - T7
     - A row of the next block is scheduled ahead before ``row_clear`` and
       checks pivots against the ended block's map.
     - serious
     - None needed. The scheduler takes up only rows whose ``row_block``
       equals the lane's parity, which changes at the clear.
     - no model; ``back_to_back`` with long rows at the end of the first
       block
   * - T8
     - A lane granted early holds the bus while it waits for its reciprocal,
       and a full output buffer stalls the lanes behind it.
     - minor
     - None needed. The wait ends when ``m_axis`` takes beats, and the cost
       is bus time only.
     - ``grant``

Release 1.1
-----------

The change to about 4:1, with the capture mode and the written hand-off
constraints, had the same kind of review, from the requirements, the plan,
the locked limits and release 1.0's documents. It recomputed the outline on
the placement grid and gave R14 to R17. Release 1.0's own review found the
rows C1 to C3, which release 1.1 fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R14
     - Release 1.0 gave the chip a block 127.44 um high and release 1.1 is
       159.30 um high, so a chip that holds the old height loses 32 um at
       each of eight sites. At the corrected size no outline of the old
       height comes near 4:1.
     - serious
     - The requirements give a ratio and no height, so release 1.1 is a
       derivative at about 4:1, and commit dda3341 still builds the 127.44 um
       outline. The README and the integration notes say so.
     - design figures (outline and aspect ratio, 3.8 to 4.2)
   * - R15
     - A hand-off SDC with each port budget resolved to a number at SS
       gives the ports at FF the difference between the two corners' clock
       arrivals as false credit, which is more than the top's hold slack.
     - serious
     - Each written budget names its reference register's clock pin, so one
       file per mode holds at every corner.
     - ``make handoff-sdc`` (port slacks of each written file equal to the
       committed constraints' at SS and FF, and the comparison fails on a
       copy with numeric references)
   * - R16
     - Three macro columns leave a 120 um lane about 52.7 um of logic width
       and 22% less logic area than release 1.0, with the overflow in the
       corridors around the banks.
     - serious
     - Two macro columns that use the height, with every pin edge on logic
       or a pin channel of at least 5 um, leaving about 70 um of logic
       width.
     - the lane's trial placement and global route (Floorplan notes, Lane);
       floorplan check
   * - R17
     - A higher die-area ceiling would pass the outline without the
       narrower west end and hub columns, and so no longer check the plan.
     - medium
     - Every die-area ceiling stays as locked at RTL freeze.
     - sign-off's die-area goals at every level
   * - C1
     - Capture (``scan_mode`` 1, ``scan_en`` 0) is never timed. The paths
       between the ring, reference and core domains, which functional mode
       bounds with no hold check, share scan_clk in capture, and a hold miss
       there would corrupt the captured state.
     - serious
     - A capture mode at every level, in the layout's timing at the top and
       in every sign-off configuration, with hold fixed in the layout.
     - sign-off's setup and hold in capture at SS and FF at every level;
       flat timing in capture
   * - C2
     - Top-level signal wires cross the PLL's halo, which the top's abstract
       gives the chip as a routing blockage (16 shapes in release 1.0).
     - medium
     - Routing obstructions over the halo except the PLL's east pin window,
       and the west pins kept 0.5 um clear of them.
     - design figures (``ilu_top.signal_shapes_in_pll_halo``)
   * - C3
     - The hand-off SDC files source the sign-off command's procedure for the
       mean clock arrival, so a chip flow without it can't read them.
     - medium
     - The hand-off files are written by the timer with reference pins and
       source nothing.
     - ``make handoff-sdc``; ``make check-views`` on the hand-off set

Every check named for R14 to R17 and C1 to C3 passed in the release run
W25 to W27 of release 1.1 (``make -j2 handoff SIGNOFF_FLAGS=--release`` at
commit b1f219b):

- The design figures (R14, C2): die 638.928 x 159.30 um, aspect ratio
  4.0108, no top-level signal shape in the PLL halo.
- ``make handoff-sdc`` (R15, C3): the nine written files give the committed
  constraints' port slacks at SS and FF, and the copy with numeric SS
  references failed the comparison (``scan_out[14]`` hold at FF -30.5 ps
  against +230.8 ps). The views check passed on the hand-off set.
- The lane's trial placement and global route (R16) are run L1 of the
  release record, and the floorplan check passed at every level.
- Sign-off's die-area goals (R17): 17,639.7, 8,629.5 and 101,781 um2
  against ceilings of 17,640, 8,650 and 102,020.
- Capture (C1): sign-off's setup and hold in capture passed at SS, TT and FF
  at every level (hold at FF +16.2, +10.2 and +12.9 ps), and the flat timing
  in capture passed at SS and FF.

Release 1.2
-----------

Release 1.2 reads the working rows' columns from the register files instead
of a flip-flop copy and derives the outline again. The change had one
independent review, from the requirements, the plan, the locked limits and
release 1.1's specification, floorplan notes and lane RTL, which recounted
the workload and worked the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R18
     - Pivot k has one upper entry, at column c, and the next pivot k' also
       holds c. The stream reads a(i,c) for k' before k's update is written,
       and at k's write-back the update of k' is in the first multiplier
       stage, which release 1.1's forward (result stage into the subtractor)
       doesn't reach. A stream read in the cycle that the register file
       writes the same slot returns the old word. Either way the factor is
       wrong and nothing is flagged.
     - serious
     - Every register that carries a(i,j) to the subtractor (stream queue,
       kept entries, match FIFO, issue register, first multiplier stage)
       takes the result of its slot from the result stage, and the landing
       read also takes the write-back register. The subtractor's input needs
       no forward, because two updates of one slot have a scale between them.
     - the lane testbench's directed cases (``make lane-bench``), each seen
       to fail with its forward removed (``make lane-bench-forwards``),
       beside the locked bench
   * - R19
     - The stream starts at the slot after the pivot's, so it never reads the
       scale's a(i,k), and the scheduler competes for the same port. An
       interior row needs about 188 reads against about 174 cycles a lane has
       for a row at the bar. The register files hold no hints, and an update
       in place would erase one kept in a free bit.
     - serious
     - The stream starts at the pivot's own slot and gives a(i,k) to the
       scale, the scheduler reads through the port ahead of the stream, hints
       sit in bit 49, and the multiply-subtract writes only the value bits
       through the write mask.
     - the trial's figures per structure (updates a cycle, fetch latency,
       port use per row class in the Release 1.2 run record), and the
       locked bench's workload and pivot-stress runs
   * - R20
     - Taking each partition from its placed cell area at 52% gives dispatch
       8,990 um2 of core, above its 8,650 um2 ceiling. At 4.0:1 the ends of
       the lane's second macro column leave about 8 um for the 616 signals of
       the pin channel, against 14 um in release 1.1.
     - serious
     - Each partition from its synthesized cell area counted with scan flops
       plus its macros at 52%, dispatch at the widest die under its ceiling,
       and the ratio set within 3.8:1 to 4.2:1 where the lane's trial global
       route clears the channel.
     - design figures (starting utilization, aspect ratio), sign-off's
       die-area goals, the lane's trial global routes
   * - R21
     - At 20,000 synthesized and 6,000 added by layout a lane places 26,000
       against 24,000, and the fallback of one column copy keeps about 5,700
       cells of copy and multiplexers.
     - serious
     - The placed lane count binds, the trial gate is 19,000 synthesized, and
       layout's share is aimed at about 5,000 through the hold buffers'
       causes.
     - ``make cell-counts`` on the release run, and the trial's table per
       structure
   * - R22
     - A register stage on the broadcast ahead of dispatch's tap sets row k's
       bit in the finished-row map a cycle after a lane on the other side
       sees the first beat. A pivot-ready check from that lane in the extra
       cycle reads "not finished" after the beat has passed, and the lane
       waits for a row that never comes. Each broadcast stage also costs up
       to a cycle a row.
     - serious
     - A broadcast stage stands only after dispatch's tap, with the
       pivot-ready protocol model run again, a test of the cycle between the
       map bit and the broadcast, and the workload measured again; one stage
       at most on the fetch path.
     - not needed in release 1.3: the top met every scene under the coupling
       model without a register stage (run K5, the run record Release 1.3),
       so the RTL is release 1.2's and the locked bench's workload and fetch
       figures stand
   * - R23
     - The reset crosses about 480 um over lanes 0 to 2 and dispatch on M6 to
       reach lane 3's synchronizer, beside crossbar and broadcast bits that
       switch near each core_clk edge. With the noise cures off, a glitch
       resets lane 3 alone, and dispatch never starts the core-reset
       recovery.
     - serious
     - The noise cures are on at every level, and no thrown net is allowed
       on resets, the PLL's lock and control nets, the handshakes or any
       clock net.
     - the coupling check's thrown-net counts at every level (``make
       coupling-check``), which fail on release 1.2's top (one handshake
       net, and a reset net that neighbours could flip, run K2) and are 0 in
       every class on release 1.3's layouts (run K7)
   * - R24
     - The lane's 616 channel signals leave round the ends of column B on M2
       and M4, and each end gap is half the partition height less column
       B's, whatever the lane's width. Widening only lowers the starting
       utilization and uses up the aspect band.
     - serious
     - If the channel needs room, column B is made shorter, with the lane's
       starting utilization stated against 52% before the trial.
     - not needed in release 1.3: built under the model, the lane's pin
       channel paths met with column B unchanged (run K3, +50.1 ps worst
       setup under the model), so no shorter column was tried
   * - R25
     - The model is within about 1% of the period on plain logic and 3% on
       multipliers, so a lane repaired to +12.5 ps on its multiply-subtract
       can read about -25 ps in a sign-off with coupling; dispatch's
       reciprocal is of the same class.
     - serious
     - The repairs aim at 37.5 ps under the model on the lane's
       multiply-subtract and merge and on dispatch's reciprocal, and at
       12.5 ps elsewhere.
     - the routing settings of the lane and dispatch (a 65 ps setup
       uncertainty on those registers' clock pins in the flow alone), and
       the coupling check, whose worst setup at those levels (lane +50.1,
       dispatch +48.1 ps, run K7) lies above 37.5 ps on every path
   * - R26
     - About 850 bits cross dispatch on M6, the one horizontal layer there,
       with about 2,320 tracks. Their windows overlap and no repeater can
       stand over a partition, so only spacing reaches the cut.
     - serious
     - The cut is counted over dispatch and lanes 1 and 2 with every bit
       spaced, quiet nets serve as shields, and traffic is moved by a
       decision before the build if the cut does not fit.
     - ``scripts/bus_cut.py`` on the routed top: 898 nets over dispatch
       against 2,160 tracks (1,796 with a free track beside each), 483 over
       lane 1 and 378 over lane 2 (run K5); a spacing rule was tried at
       global route and rejected (run K6); the coupling check at the top

The release run W37 to W39 of release 1.2 (``make -j2 handoff
SIGNOFF_FLAGS=--release`` at commit 208dc23) ran every check named for R18 to
R21, as the earlier run W31 to W33 at commit a1f993d had done:

- The lane testbench (R18): every case passed at both merge widths, and
  each of the seven tagged forwards, removed in a copy of the RTL, failed the
  cases of its table (``make lane-bench lane-bench-forwards``). The one-entry
  pivot whose column the next pivot shares (``forward_diag``,
  ``forward_upper``) fails without the first multiplier stage's forward, and
  the stream read in the write cycle (``stream_fetch``,
  ``stream_broadcast``) fails without the write-back forward to the landing
  read.
- The port budget and the bench (R19): the trial's figures are in the
  Release 1.2 run record (an interior row reads the port 175.7 times in
  228.6 cycles), and the locked bench passed with 1.585 updates a cycle and
  a fetch latency of 8 cycles.
- The outline (R20): the lane's trial global routes are runs L8 to L14, the
  design figures passed with 3.805:1 and a starting utilization of 53.4% in
  the lane and 54.3% in dispatch, and the die areas are 14,153.6, 8,599.6
  and 86,368.0 um2 against ceilings of 17,640, 8,650 and 102,020.
- The cell targets (R21): the lane synthesizes 18,277 cells and places
  22,788 (target 24,000), with 4,612 added by layout. The block places
  130,570 against its target of 140,000 (the specification, Planned size).
  In W31 to W33 it placed 142,653, and the target was missed, until the top's
  repairs stopped buffering nets over the partitions against coupling
  noise, which no limit asks for (the floorplan notes, Routing).
