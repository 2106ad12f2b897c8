Protocol model
==============

We checked the row lifecycle between the lanes, the hub and dispatch in
Murphi models before the RTL relies on it. The message, pipeline and crossbar
models are cycle models: every rule firing is one core cycle, every partition
port has its output and input register, and the hub adds one stage, as the
specification's Levels section states. Nondeterministic choices stand for what
the protocol must tolerate (load gaps, broadcast credit stalls, reciprocal
latency, merge stalls and the capture decision). The grant model, added for
the early broadcast request, is an event model. The verifier is Rumur, and
``make model`` runs every model and every fault variant. It is not part of
CI.

The message model
-----------------

``model/murphi/protocol.m`` covers the pivot check, the broadcast, the map,
the fetch through the hub, the owner's bank write and its arbiter, the hints
attached at load, the watch of broadcast headers and the block clear. Every
message that arrives in a state that does not expect it stops the run with an
error (a check answer with no check outstanding, a fetch word with no fetch, a
bank request while a fetch is served, a beat without a grant, a row load with
no free working-row buffer).

Sizes:

- two lanes, with row ``i`` owned by lane ``i mod 2``
- block A with rows 0 to 2, block B with rows 0 and 1, and a third block of
  one row for the runs with three blocks
- every broadcast is a header and two data beats, and both data beats are
  written to the owner's bank, so a fetch returns a header and two words
- the lower entries of each row are chosen at reset (row 1 may use row 0, row 2
  may use rows 0 and 1), which gives 16 start states

Register stages as modelled:

.. list-table::
   :header-rows: 1

   * - path
     - stages
   * - ``chk_req`` to the map read to ``chk_rsp`` at the lane
     - lane output, dispatch input (map read), dispatch output, lane input
   * - broadcast beat to every partition
     - lane output, hub register, partition input
   * - header in dispatch input to map bit visible
     - set in the next cycle, visible one cycle later
   * - ``fetch_req`` to the owner
     - lane output, hub register, owner input
   * - fetch word to the requester
     - owner output, hub register, requester input
   * - ``row_clear`` to the lanes
     - dispatch output, lane input

The pipeline model
------------------

``model/murphi/scheduler.m`` follows the scheduler of lane 0 cycle by cycle
while it factors one row with pivots 0 and 1. Row 0 is owned by lane 0 itself
and row 1 by lane 1, and either owner may broadcast at any time. The model
holds the scheduler's state for each pivot, the pivot buffer as a FIFO of
tagged words, the requester's credit count, the hub's credit forwarding, the
owner's credit count and arbiter, the map and the check path. A fetch of
lane 1 may win the owner once while lane 0's request waits in the hub and hold
it for any time, so that the hub drops lane 0's ``fetch_crd`` pulses as the
specification says.

Prefetch follows the Lane section: while pivot 0 is merged, pivot 1 is checked
and fetched, and a broadcast of a pivot that fits the free pivot-buffer words
is captured. With ``EARLY_CHECK`` (the default) the lane checks pivot 1 as
soon as pivot 0 has been checked, and without it only once pivot 0 is being
fetched or captured. The scheduler issues at the first cycle it may. The only
stalls are the ones the specification
states (one check and one fetch outstanding, credits, the owner's write first)
and a free merge stall.

Sizes: the pivot buffer holds 3 words, and each pivot row is a header and one
or two data words, chosen at reset. Pivot 0 may have finished before the row
was loaded, with a hint of 0 or 1.

The crossbar model
------------------

``model/murphi/crossbar.m`` checks the second outstanding fetch. It is a
cycle model of one requester (lane 0) with the scheduler's credit counters as
the Lane section and the Fetch section give them, the hub's waiting request,
its owner arbitration and its credit routing, and two owners with the bank
port's credit counter. The owners broadcast their rows on a bus, write their
banks as the beats leave, and hold a fetch of a row until its broadcast has
ended. Lane 0 takes each pivot by a fetch or, for a pivot broadcast during the
run, by a capture when the header passes and the rule allows it. A second
requester (lane 1) with one fetch of its own can compete for the owners, but
the run with it did not finish in 300 s, so ``make model`` leaves it out.

Every fetch request and every ``fetch_crd`` pulse carries a reference tag,
the fetch it belongs to, so that the model can tell where a credit ends up.

Sizes:

- three pivots, each a header and 0 to 2 words, which gives two outstanding
  fetches with the older one still arriving
- pivot 0 is finished at reset and owned by owner 0, and pivots 1 and 2 are
  each finished at reset or broadcast during the run, by either owner, which
  gives 432 start states
- the requester grants at most 3 words (``LIMIT``) in place of 15
- any owner may stall a data word in any cycle, for its own bank writes of a
  long broadcast

The grant model
---------------

``model/murphi/grant.m`` checks the early broadcast request for deadlock. It
is an event model, not a cycle model: each rule is one step of one row
(load, scheduling, a fetch, a capture, a header taken by the merge, the
diagonal sent, the reciprocal back, the last update written, the end of
factoring, a grant, a broadcast beat, a beat leaving ``m_axis``), and the
steps interleave freely. Two lanes factor rows 0 to 3, row ``i`` on lane
``i mod 2``, each with two working-row buffers. Row 1 uses row 0, and rows 2
and 3 may each use the two rows before them, chosen at reset, which gives 16
start states. The scheduler takes up a lane's next row once every pivot word of the
current row has arrived, so the model also covers scheduling ahead. The
granted lane keeps the bus until its reciprocal is back and every update is
written, and every beat needs a free word of dispatch's output buffer
(``OUTPUT`` words), which ``m_axis`` empties at any time.

Properties
----------

.. list-table::
   :header-rows: 1

   * - kind
     - check
   * - ownership
     - a row is loaded into, broadcast by and written into the bank of its
       owner only, one grant is open at a time, and an owner serves one fetch
   * - data
     - a fetch reads no directory entry or bank word that is not yet written
       or that belongs to another block, and a captured beat belongs to the
       block of the row that takes it
   * - order
     - fetch and broadcast words arrive in order, pivot words leave the
       pivot buffer in pivot order, the buffer never overflows, no row starts
       before the block ahead of it has ended, and ``row_clear`` finds no row
       of the ended block in a lane
   * - credits
     - every ``fetch_crd`` pulse is added to, or counted by, the fetch it was
       sent for, an owner sends a word only against a credit, and a lane gets
       the words of its two fetches one fetch after the other (crossbar model)
   * - deadlock
     - no lane watches for a header that has already passed, and no state is
       left in which every choice keeps the state unchanged (the end state
       toggles a flag so that it is not taken for one)

The watch property is what makes "every wait ends" decidable as a safety
check. A reference flag per row records that its header has reached the
lanes, and a lane waiting on the broadcast of a row whose flag is set can never
leave that wait. Cover properties show that the last block ends, and in the
pipeline model that the row ends after a dropped fetch credit.

The deadlock check finds states from which nothing can move. It does not show
that every path ends under a fair choice of stalls. We tried Rumur's liveness
property (the end is reachable from every state) on the message model and
stopped it after 10 minutes with about 250,000 states still open, so it is not
part of the runs.

Results
-------

All runs use one thread. Times are wall-clock seconds on a machine shared with
other jobs, so they are only a guide.

.. list-table::
   :header-rows: 1

   * - run
     - constants
     - expected
     - result
     - states
     - time (s)
   * - ``protocol``
     - none
     - pass
     - no error
     - 357,049
     - 92
   * - ``protocol_map_late``
     - ``FAULT = 1``
     - fail
     - no lane watches for a header that has passed
     - 41,923
     - 9
   * - ``protocol_no_watch``
     - ``FAULT = 2``
     - fail
     - no lane watches for a header that has passed
     - 8,529
     - 1
   * - ``protocol_overtake``
     - ``FAULT = 3``
     - fail
     - fetch read a bank entry not yet written
     - 52,766
     - 11
   * - ``protocol_stale_hint``
     - ``FAULT = 4``
     - fail
     - fetch read a directory entry of another block
     - 253,508
     - 61
   * - ``protocol_three_blocks``
     - ``BLOCKS = 3``
     - fail
     - row factored before the block ahead of it ended
     - 105,541
     - 20
   * - ``protocol_one_ahead``
     - ``BLOCKS = 3``, ``ONE_AHEAD = true``
     - pass
     - no error
     - 442,686
     - 96
   * - ``scheduler``
     - none
     - pass
     - no error
     - 12,690
     - 1
   * - ``scheduler_capture_early``
     - ``CAPTURE_AFTER = false``
     - fail
     - pivot words merged out of order
     - 1,835
     - 0
   * - ``scheduler_check_in_order``
     - ``EARLY_CHECK = false``, ``CAPTURE_AFTER = false``
     - pass
     - no error
     - 12,340
     - 1
   * - ``scheduler_watch_late``
     - ``WATCH_DELAY = 1``
     - fail
     - no pivot watches for a header that has passed
     - 3,608
     - 0
   * - ``crossbar``
     - none
     - pass
     - no error
     - 1,175,995
     - 194
   * - ``crossbar_older_owner``
     - ``HUB_RULE = 1``
     - fail
     - credit counted by another fetch
     - 537,047
     - 74
   * - ``crossbar_no_wait``
     - ``HUB_RULE = 2``
     - fail
     - two fetch words for one lane
     - 567,520
     - 79
   * - ``crossbar_early_second``
     - ``EARLY_SECOND = true``
     - fail
     - deadlock
     - 1,190,435
     - 192
   * - ``crossbar_capture_draining``
     - ``CAPTURE_DRAINING = true``
     - fail
     - pivot words merged out of order
     - 366,160
     - 48
   * - ``grant``
     - none
     - pass
     - no error
     - 1,248,056
     - 26
   * - ``grant_at_start``
     - ``REQUEST_AT_START = true``
     - fail
     - deadlock
     - 326,052
     - 6

The whole target took 24 minutes. A failing variant passes ``make model``
only when the verifier stops with the expected message. A variant constant
that the model does not contain, a translation or compile error, a missing
state count or a run past 300 s fails the target.

Findings
--------

Block parity wraps after two blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is a fault of the protocol as the specification states it. A lane tells
blocks apart by the one-bit ``row_block``, and nothing stops dispatch from
loading a row two blocks ahead of the map. Such a row has the parity of the
block that the map holds, so the lane factors it at once.

Counterexample (``protocol_three_blocks``, 20 cycles, no lower entries): lane 0
factors and broadcasts A0 and A2 while lane 1 still waits for the reciprocal of
A1. Lane 0 gets both credits back, and dispatch loads B0 (parity 1) and then
the one-row block C's row 0 (parity 0) into it. Lane 0 holds B0 but starts C0
in the next cycle, before A has ended. C0's broadcast would then reach
dispatch while the map holds A and be counted as a row of A.

The run ``protocol_one_ahead`` adds one rule, and the model then passes with
three blocks: dispatch starts no row of a block two ahead of the one the map
holds. A wider block tag on ``row_block`` would also serve. The specification's
Row load section needs one of the two.

Testbench case: three blocks back to back, the second and third of one row
each, with a long row of the first block on a lane other than lane 0. Row 0 of
the third block must leave after every row of the second.

Capture of the next pivot needs a rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Lane section lets the lane capture a broadcast of the next pivot that fits
the free pivot-buffer words. The pivot buffer is a FIFO, so a capture is only
safe when every earlier pivot is wholly in the buffer.

Counterexample (``scheduler_capture_early``, 8 cycles, with ``EARLY_CHECK``):
pivot 0 is checked, the answer is 0 and the lane watches for it. The lane then
checks pivot 1, whose header arrives first and fits, so pivot 1's header
enters the FIFO ahead of every word of pivot 0, and the merge takes it first.

With checks in the order the Lane section gives (pivot 1 only once pivot 0 is
being fetched or captured), the model passes even without the rule
(``scheduler_check_in_order``). That rests on a credit policy the
specification does not state: our requester gives every free word to the
current fetch, so no broadcast of the next pivot fits while that fetch runs.
We did not run a requester that keeps words back, where a capture could
overtake the rest of the current fetch. We model the rule that the lane
captures a pivot only once every earlier pivot is wholly in the pivot buffer,
and otherwise lets the broadcast pass and fetches the row. The Lane section
should state that rule.

Testbench case: a row whose second pivot row is broadcast while the first
pivot row's broadcast is still pending, and one where the second pivot row is
broadcast while the first is being fetched against a stalled merge.

Dropped fetch credits
~~~~~~~~~~~~~~~~~~~~~

The hub drops ``fetch_crd`` pulses that reach it before it has forwarded the
request. The requester counts those words as promised until
``fetch_rsp_last`` and then releases them, so the fetch runs on its initial
credit and the pulses sent after forwarding. The pipeline model reaches the end
of the row after a dropped credit (a cover property), and no deadlock was
found. We did not run a requester that keeps unused credits past the last
word, which the specification leaves open.

Check and watch meet with no cycle to spare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane drives ``chk_req_valid`` in cycle t, and dispatch reads the map in
t + 1. A header that is in every input register in cycle h sets its bit in
h + 1, which is read from h + 2, so the read sees every header with
h <= t - 1. The lane's watch covers h >= t. The two cover every header
exactly, and a watch that starts one cycle late hangs the lane
(``scheduler_watch_late``). The same holds for a header that arrives in the
cycle of a 0 answer, which must win over the answer. Both points are
requirements on the RTL, and the protocol itself is sound here.

Two outstanding fetches
~~~~~~~~~~~~~~~~~~~~~~~

The crossbar model passes with the hub and requester as built. Each of the
rules that the Fetch section gives for a second fetch is needed, and a
run without it fails:

- ``crossbar_older_owner`` routes pulses as the hub did before the change,
  to whichever owner serves the lane. Pivot 0 (one word) is covered, and
  pivot 1, kept by the same owner, is requested while that owner stalls the
  last word of pivot 0. The next pulse, sent for pivot 1, reaches owner 0
  while it still serves pivot 0 and is counted by the older fetch (15
  cycles). Pivot 1 then lacks that credit for good.
- ``crossbar_no_wait`` lets the hub forward the newer request while the
  older fetch is still at its owner. With pivot 0 at owner 0 stalled and
  pivot 1 at owner 1, both owners answer lane 0 in the same cycle (15
  cycles).
- ``crossbar_early_second`` takes the older fetch as covered as soon as its
  header is in. The scheduler moves on, sends no further pulse for it, and
  the fetch stops one word short, so the row never ends (22 cycles, with
  pivot 2 of two words on an initial credit of two).
- ``crossbar_capture_draining`` drops the capture rule's condition that no
  fetch is arriving. The header of pivot 1 is captured while the last word
  of pivot 0 is still on its way, and the merge takes it ahead of that word
  (12 cycles).

Note that the hub adds a pulse to a request that waits, or is at its input,
in the same cycle in which it forwards that request. The owner drops a pulse
that arrives with a request, so a pulse for the newer fetch must never reach
the owner in that cycle. The hub as built never sends one, and the passing run
shows that no credit is lost there.

Early broadcast request
~~~~~~~~~~~~~~~~~~~~~~~

The grant model passes with ``fin_req`` raised when the diagonal is sent. A
granted lane then waits only for its reciprocal and for pivot words whose
header it has taken, and those come from the crossbar or from a broadcast
that was granted earlier. The run ``grant_at_start`` raises ``fin_req`` when
the row starts factoring and deadlocks: lane 1 starts row 1 and is granted,
while row 1 needs the broadcast of row 0, which lane 0 can never send (21
steps).

We did not find a case in which the early diagonal misses an update of the
diagonal slot. The merge sends the diagonal only once it has taken every
pivot header and its pointer has passed the diagonal's slot, or the last
pivot has ended, and once no update of the slot is queued or in the
multiply-subtract. No model holds the merge, so this rests on reading the RTL.
A testbench case should end the last pivot row exactly at the diagonal's
column with the match queue full.

Faults from the design review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each fault was put into the message model by a constant, and the model
catches each one.

.. list-table::
   :header-rows: 1

   * - fault
     - counterexample
     - testbench case
   * - map set on the last beat (R1)
     - lane 0 checks row 0 while its other buffer broadcasts it, the header
       passes in the cycle before the check is driven, and the answer is 0,
       so lane 0 waits for a header that has gone (15 cycles)
     - a check issued at every beat offset of a long broadcast
   * - no watch while a check is outstanding (R1)
     - the header of row 0 reaches lane 0 in the cycle its 0 answer arrives
       and is not compared, so lane 0 waits forever (11 cycles)
     - a check whose answer and the checked row's header reach the lane in
       the same cycle
   * - fetch overtakes the bank write (R4)
     - lane 0 sees the header of its own row 0, fetches it, and reads its bank
       while the two data beats wait for broadcast credits (16 cycles)
     - a fetch from a bank while its owner's broadcast of that row is
       stalled by a full output buffer
   * - hint of 1 across the block clear (R6)
     - B1 is loaded while the map still holds A, takes A0's map bit as a
       hint, and after the clear fetches row 0 while B0 waits for its
       reciprocal, reading A0's directory entry (33 cycles)
     - two blocks back to back, the second's row 1 using its row 0, with the
       reciprocal of row 0 delayed

Decisions
---------

- The map bit is taken to be visible two cycles after the header is in
  dispatch's input register, the later of the two readings of "sets a map bit
  in the cycle after". The earlier reading only adds margin.
- A header in the same cycle as a check answer counts as seen.
- A lane that sees the header of the pivot it checks may fetch before the
  answer arrives, and drops the answer when it comes.
- Hints compare the row's block with the map's block in full, not by parity.
- The owner's arbiter holds a fetch of a row whose directory entry is written
  and whose broadcast has not ended. A row still waiting for its reciprocal
  has no entry yet, so a fetch of it is not held, which is how the stale-hint
  fault shows.
- The requester sends a fetch with all its free words as initial credit, sends
  one ``fetch_crd`` a cycle while it has free words, and releases its unused
  credits when ``fetch_rsp_last`` arrives.
- In the crossbar model the owner sends its header in the cycle after the
  request reaches it, and one word a cycle after that while it has credits.
  The SRAM read latency is left out.
- In the grant model a capture may start at any time while the pivot's
  broadcast runs, not only in the cycle of its header, and the diagonal may
  be sent as soon as every header is taken. Both allow more than the RTL
  does.

Left out
--------

- Entries and values. A row is a header and two data words, and the bank is
  indexed by row, so packing, the carry register and the write pointer reset
  are not modelled. A stale read shows as a word tagged with another block.
- The ``fin_req`` and ``fin_gnt`` handshake and the ``fin_crd`` path are one
  cycle each way in the message model, and the dispatch output buffer is a
  free credit stall. The directory and bank read latency at the owner is
  taken as zero.
- Fetch credits and the pivot buffer are in the pipeline model only. The
  other requester there is a free delay at the hub, with no credits or words
  of its own.
- The merge, the match FIFO and the multiply-subtract are a free stall on
  the pivot buffer's output. Prefetch is in the pipeline model only, for a
  row with two pivots.
- Credit return through ``row_done`` has one register instead of two.
- Four lanes, rows of more than two data words and blocks of more than three
  rows. The faults above need no more than these sizes.
- In the crossbar model, a competing requester. Its run (one fetch of
  lane 1, pivot rows of at most one word) was stopped at 300 s, so owner
  contention is only the free stall of each owner.
- In the grant model, the pivot-buffer size, credits and the check path.
  A fetch takes one step once the pivot's broadcast has ended.
- The block clear with scheduling ahead. The scheduler takes up only rows of
  the lane's own parity, and no model has both.
