Survivors of the whole runs
===========================

The mutant draws of the whole runs W8 to W10 passed at every level, but left
19 survivors: 4 of 30 over all modules and 3 of 20 in control logic in the
lane's draw, 3 and 2 in dispatch's, 4 and 3 in the top's. The lane's and the
top's draws over all modules stood at 26 of 30 (86.7%) against the limit of
85%, one mutant from failing.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2149 s
           note: survivor 14 (all): rtl/top/ilu_core_regs.sv:136: u_core_regs.elapsed[25] stuck at 0 ...
           note: survivor 106 (control): rtl/top/ilu_core_regs.sv:53: u_core_regs.u_sink.rst_n stuck at 1 ...

We read each survivor against the RTL and the interface document. Five were
catchable at the ports and got directed stimulus in existing runs, since the
bench already has the twelve runs that sign-off allows. Each new check was
seen to fail on its mutant, applied alone to a copy of the RTL, and on the
sign-off command's mutated netlist with only that mutant switched on, while
the real RTL passed all twelve runs.

- ``fetch_latency``: a second block clears the counters and sends one row at
  a time, so that every one of the eight latency counters of every lane takes
  one uncontended fetch, and the FETCH table is judged after each of two
  phases. Before, only slot 0 was fetched, which used two counters a lane.
- ``errors``: +0, -0 and subnormal a(i,k) scaled by a reciprocal of 4, where
  all reciprocals were 0.5 before, which hid the multiplier's zero test.
- ``pivot_stress``: the output is held for 400 cycles while a 127-entry row
  is factored, so that its broadcast stops at dispatch's full output buffer
  and the next row's fetch must wait for the bank write.
- ``workload``: the run now fails below 1.5 updates a cycle, the requirement's
  bar for MERGE_WIDTH 1. It only printed the figure before.

The runs grow by about 6,400 core cycles in all (334 us simulated against
326 us), and the twelve runs take 7.3 s of wall time.

.. list-table::
   :header-rows: 1

   * - draw
     - survivor
     - source and change
     - verdict
   * - lane, all
     - 15
     - ``ilu_lane_sched.sv:298``, latency counter 7 never counts
     - caught by ``fetch_latency`` ("fetch latency lane 0 bank 2 is 0 cycles, expected 1 to 9")
   * - lane, all
     - 25
     - ``ilu_lane_bank.sv:98``, bit 5 of the row being written inverted
     - caught by ``pivot_stress`` (row 1 entry 1 wrong)
   * - lane, all
     - 26
     - ``ilu_lane_rows.sv:148``, one slot's hint stuck at 0
     - not caught: a hint of 0 only adds a check before the fetch, which costs
       speed within every stated bound
   * - lane, all
     - 31
     - ``ilu_fp_mul.sv:19``, zero test of x stuck at 0
     - caught by ``errors`` (a zero scaled by 4 gives 2^-125)
   * - lane, control
     - 91
     - ``ilu_lane_sched.sv:238``, the pivot count loads whenever idle
     - equivalent by reading: the count is read only outside the idle state, and
       both load it on leaving that state
   * - lane, control
     - 100
     - ``ilu_lane_merge.sv:85``, ``offer_valid`` stuck at 1
     - equivalent by reading at MERGE_WIDTH 1: no data word of the pivot buffer
       has both keep bits clear
   * - lane, control
     - 104
     - ``ilu_lane_sched.sv:294``, latency counter 5 never restarts
     - caught by ``fetch_latency`` ("fetch latency lane 0 bank 0 is 255 cycles")
   * - dispatch, all
     - 2
     - ``ilu_dispatch_sender.sv:110``, no row is sent with a hint of 1
     - caught by ``workload`` ("workload at 1.427 updates a cycle, below the bar of 1.5")
   * - dispatch, all
     - 19
     - ``ilu_dispatch_input.sv:256``, rows marked present at a block's end
     - not caught: it differs only for a block of zero rows, which the interface
       rules out (a block holds 1 to 1,024 rows)
   * - dispatch, all
     - 25
     - ``ilu_dispatch_sender.sv:147``, a held ``row_block`` bit stuck at 0
     - equivalent by reading: a lane reads it only with ``row_valid``, and it is
       loaded in that same send
   * - dispatch, control
     - 92
     - ``ilu_dispatch_input.sv:242``, stripe counts cleared at a ``tlast`` inside an open row
     - equivalent by reading: that row's close clears them too, and its error
       code 8 comes first
   * - dispatch, control
     - 94
     - ``ilu_dispatch_sender.sv:147``, ``row_first`` loads every cycle
     - equivalent by reading: a lane reads it only with ``row_valid``
   * - top, all
     - 5
     - ``ilu_lane_rows.sv:131``, column bit 9 of slot 0 of buffer 1 inverted in the merge's copy
     - not caught: the merge window starts at the slot after the pivot's, so
       slot 0 reaches it only wrapped, where ``window_valid`` masks it
   * - top, all
     - 14
     - ``ilu_core_regs.sv:136``, bit 25 of CYCLES stuck at 0
     - not caught: it needs 2^25 cycles (42 ms) of one block
   * - top, all
     - 16
     - ``ilu_dispatch_queue.sv:43``, bit 0 of the head count stuck at 0 in the bypass test
     - equivalent by reading: the head count never exceeds 4
   * - top, all
     - 28
     - ``ilu_sram_256x128.sv:11``, bit 60 of a bank's write data inverted
     - not caught: bits 63 to 48 of a stored entry are never read
   * - top, control
     - 90
     - ``ilu_lane_rows.sv:64``, the load slot taken on ``load_first`` alone
     - equivalent by reading with dispatch as it is: ``row_first`` is high only
       while the load slot is already taken
   * - top, control
     - 105
     - ``ilu_lane.sv:262``, buffer 0's factored flag stuck at 0 in the start test
     - equivalent by reading: a scheduled buffer is never also factored
   * - top, control
     - 106
     - ``ilu_core_regs.sv:53``, the reset of the dropped flag lost
     - equivalent by reading: dispatch's dropped status is reset on the same
       edges through a synchronizer of the same depth

"Equivalent by reading" rests on the RTL and was not proved.

Partial sign-off runs of bench, coverage and mutants with the new cases
(M5 to M7, commit 6f87a93, the same draws as W8 to W10):

.. list-table::
   :header-rows: 1

   * - draw
     - W8 to W10
     - M5 to M7
   * - lane, all modules
     - 26 of 30 (86.7%)
     - 29 of 30 (96.7%)
   * - lane, control logic
     - 17 of 20
     - 18 of 20
   * - dispatch, all modules
     - 27 of 30
     - 28 of 30
   * - dispatch, control logic
     - 18 of 20
     - 18 of 20
   * - top, all modules
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - top, control logic
     - 17 of 20
     - 17 of 20

The top's draw is still one mutant from its limit, and each of its seven
survivors is one that the table above gives as uncatchable at the ports or
equivalent by reading. Bench and coverage passed at every level, with the
same figures (1.622 updates a cycle, 23,223 cycles, fetch latency 8).

Release 1.2
-----------

The bench is locked for release 1.2 as it signed off release 1.1, so a
survivor of the new lane RTL gets no new test. The lane's draw in the first
sign-off run of release 1.2 (``make signoff`` on commit be02b1a's lane)
passed with four survivors, 2 over all modules and 2 in control logic, each
read here against the RTL:

- survivor 2, ``u_sched.ahead_hint[0]`` stuck at 1 as the condition of
  ``state <= FETCH``: the condition is reached only in NEXT when no fetch can
  be requested for want of a free pivot-buffer word, and it then sends a
  pivot with hint 0 to FETCH instead of a check. The fetch waits for a free
  word, and in the bench every such pivot is finished by then, so the row is
  the same. A pivot not yet finished would be fetched early, which the lane
  testbench's protocol check (no fetch before a pivot is finished) reports;
  sign-off's draw runs only the locked bench.
- survivor 14, ``u_merge.kept_take`` stuck at 1 in the write of
  ``kept_column``: it writes a landing's column into the first kept entry not
  yet valid, which the landing of that entry's own slot always writes again
  before the count makes it valid. Equivalent.
- survivor 27, ``u_merge.pivot_count[5]`` stuck at 1 in ``streaming``: the
  stream keeps reading after a row's last pivot when the row has fewer than
  32 pivots. Those reads land after every pivot is merged and are dropped,
  and the scheduler goes before the stream on the port, so only port cycles
  change. Equivalent in function.
- survivor 100, ``u_merge.offer_valid`` stuck at 1: it differs only in a data
  cycle whose word has no pending entry, and a word is popped in the cycle
  that its last pending entry is taken, while no fetched or captured word
  has both keep bits 0. Equivalent.

Dispatch's RTL did not change. Its draw in the same run left four survivors
(``ilu_dispatch_input.sv:256``, ``:242`` and ``ilu_dispatch_sender.sv:147``
twice), all read in the table above. The top's draw in the release runs of
release 1.2 caught 27 of 30 and 17 of 20 and left six survivors, the mutants
read in the table above for the top: ``ilu_core_regs.sv:136`` (bit 25 of
CYCLES), ``ilu_dispatch_queue.sv:43``, ``ilu_sram_256x128.sv:11`` (bit 60 of
a bank's write data), ``ilu_lane_rows.sv:67`` (the load slot taken on
``load_first`` alone, line 64 before), ``ilu_lane.sv:265`` (buffer 0's
factored flag in the start test, line 262 before) and
``ilu_core_regs.sv:53``. The lines moved with the new lane RTL, and the
readings still hold on it.

Release 1.4
-----------

The mutant draws of the release run W46 to W48 passed at every level:

- lane: 28 of 30 and 19 of 20, survivors 14, 27 and 100, the mutants read
  under Release 1.2 above;
- dispatch: 28 of 30 and 18 of 20, survivors ``ilu_dispatch_input.sv:264``
  and ``:250`` and ``ilu_dispatch_sender.sv:147`` twice, the mutants read in
  the first table (the input's lines moved by 8 with its new status pulses);
- top: 27 of 30 and 18 of 20, survivors ``ilu_core_regs.sv:186`` (bit 25 of
  CYCLES), ``ilu_dispatch_queue.sv:43``, ``ilu_sram_256x128.sv:11``,
  ``ilu_lane_rows.sv:67`` and ``ilu_lane.sv:265``, all read in the first
  table.

The reading of the top's survivor "the reset of the dropped flag lost" no
longer held once dispatch's dropped status lost its reset in release 1.4: a
beat taken at the first edge of a short ``rst_n`` could then be counted after
``rst_n`` had cleared DROPPED (the run record Release 1.4). The RTL now holds
the flag in reset longer, and ``+test=reset_all`` reads DROPPED after short
``rst_n`` pulses that cut a beat; with the flag's reset removed it fails. In
W46 to W48 the draw took the flag's new reset condition, inverted, and the
bench caught it (``+test=reset_core``).
