Hobartin-ILU specification
==========================

The engine factors one diagonal block of a sparse matrix at a time by
zero-fill incomplete LU in row order, as the sparse LU study in "Power Flow
Computation Using Field Programmable Gate Arrays" (sections 3 and 4) lays out
for row-oriented hardware. Rows enter from the matrix loader on the north
edge, are factored by four lanes, and leave as L and U rows on the south edge.
The ports, formats, registers and reset behaviour seen from outside are in
the interface document. This document covers how the engine is built: its
levels, the protocols between them, the timing that the throughput rests on,
the clocks, the floorplan and the power grid.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
   * - top
     - ``ilu_top``
     - 1
     - pivot hub (crossbar and broadcast), register ring and core
       registers, PLL ``core_pll``, clock muxes, reset synchronizers
   * - lane
     - ``ilu_lane``
     - ``u_lane0`` to ``u_lane3``
     - two working-row buffers, scheduler, pivot buffer, merge,
       multiply-subtract, factored-row bank and its arbiter, row directory
   * - dispatch
     - ``ilu_dispatch``
     - ``u_dispatch``
     - row input and checks, row queue, finished-row map, reciprocal unit,
       factor output

Row i is factored by lane i mod 4, and its diagonal and upper entries are kept
in that lane's bank, with a directory entry at local index i / 4.

Every partition output is driven by a register, and every partition input goes
first to a register, except ``rst_n``, the scan ports and ``cfg_`` ports. A
partition port that leaves a register therefore reaches the register behind
the receiving port in the next cycle, and the hub adds one register stage to
every path through it. Cycle numbers below count these stages. A partition
leaves reset on the second clock edge after its ``rst_n`` rises, and its
inputs carry no transfer before the edge after that.

Partition protocols
-------------------

Row load (dispatch to lane)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Dispatch sends a row as its entries in input order, one a cycle with
``row_valid`` (gaps allowed), and then one trailer word with ``row_valid`` and
``row_trailer`` high. ``row_first`` marks the first entry. ``row_index`` and
``row_block`` (the block's parity) hold for every word of the row.
``row_block`` is 0 for the first block after reset. Rows to one lane are never
interleaved.

``row_hint`` comes with each entry. It is 1 only when the entry's column is
below the row index, the row belongs to the block that the map holds, and the
map bit of that column was set when the entry left the queue. A hint of 1 is
final. A hint of 0 means only that the row was not known to be finished.

The trailer word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - error code (0 for a good row, else the interface document's code)
   * - 15:8
     - upper entries (column above the row index)
   * - 23:16
     - entries sent, 1 to 128
   * - 30:24
     - slot of the diagonal, valid for codes 0 and 6

Dispatch starts with two credits for each lane, spends one when it starts a
row for that lane, and gets one back with each ``row_done`` pulse, which the
lane sends when a working-row buffer becomes free (its row's last broadcast
beat has been sent).

``row_clear`` is a pulse to all lanes when the block that the map holds has
ended, that is when the last broadcast beat of its last row has reached
dispatch. Each lane then toggles the block parity that it factors and resets
its bank write pointer. A lane factors no row whose ``row_block`` differs from
its own parity, and holds such a row loaded until the clear. Because the parity
has one bit, dispatch starts no row of a block two blocks behind the one that
the map holds, and waits for the clear instead.

Pivot check
~~~~~~~~~~~

A lane sends ``chk_req_valid`` for one cycle with the row k that it needs. It
has at most one check outstanding. Dispatch reads the map bit of k in the
cycle in which the request is in its input register, and returns it on
``chk_rsp_done`` with ``chk_rsp_valid`` in the next cycle.

Dispatch sets a map bit in the cycle after the header of that row's broadcast
is in its input register. The hub's broadcast register drives dispatch and the
four lanes alike, so a header is in every partition's input register in the
same cycle. From the cycle in which a lane drives ``chk_req_valid``, it
compares every broadcast header with k. A header of k seen before the answer
means that k is finished, whatever the answer says. The Murphi model of this
protocol checks that every wait ends.

Fetch (requester, hub, owner)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requester sends ``fetch_req_valid`` for one cycle with the row k (bank
k mod 4) and its initial credit, in words (1 to 15). It has at most two fetches
outstanding, each from its request until its word with ``fetch_rsp_last``. It
sends the second request only after the header of the first has arrived and
every word that follows that header is covered by a credit already sent.

The hub registers the request and passes it to the owner's ``bank_req_*``
once the owner has no fetch in progress, or in the cycle in which the last
word of the owner's fetch is in the hub's input. A request also waits while an
earlier fetch of the same requester is at an owner, up to the cycle in which
that fetch's last word is in the hub's input, so the responses to one
requester never interleave. Requests waiting for one owner are served in
round-robin order of the requesting lanes. An owner serves one fetch at a
time.

The owner answers with a header word (``first``), and then the upper entries
of k (columns above k, diagonal excluded), packed two a word, with ``keep``
showing the valid entries. Only the last word may hold one entry
(``keep = 2'b01``). A row with no upper entries, or one not kept in the bank,
gives the header alone, with ``first`` and ``last``. The header holds:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - r(k)
   * - 41:32
     - row index k
   * - 49:42
     - entries in the row
   * - 57:50
     - upper entries that follow
   * - 58
     - row marked
   * - 59
     - row kept in its bank
   * - 63:60
     - the row's own error code (0 when it is marked only through a pivot) in a
       broadcast header, zero in a fetch header
   * - 127:64
     - zero

The owner sends a word only against a credit. Each ``fetch_crd`` pulse from
the requester gives its newest fetch one more credit. While that request waits
in the hub, or is at the hub's input, the hub adds the pulse to the request's
credit, because a pulse dropped there would leave the requester counting a
word that never comes. This holds even while the requester's older fetch is
still at its owner. Otherwise, from the cycle in which the hub forwards the
request until the last word of the response has passed the hub, it passes the
pulse to the owner as ``bank_crd``, and it drops a pulse that comes later. An
owner with no fetch in progress ignores ``bank_crd``.

The requester never grants more credits than it has free pivot-buffer words.
When a header arrives, it counts every credit beyond the words that follow the
header as free again, because the owner ends the fetch at its last word and
never uses them. A pulse may still leave in the cycle after the header
arrives. From then on it sends a pulse only for a word still due, so a fetch
with all its words covered needs no further pulse.

Two outstanding fetches stay free of deadlock and keep the credits exact for
these reasons:

- The older fetch has a credit for every remaining word when the newer request
  leaves, so it ends whatever happens to the newer one.
- Every pulse after the newer request belongs to it. The hub adds the pulse to
  the waiting request, or passes it to the newer fetch's owner, and never to
  the older fetch's owner.
- The newer request reaches its owner only when the older fetch's last word is
  in the hub, so no word of the newer fetch can pass it.
- A broadcast is captured only while no fetch is arriving, so the pivot buffer
  keeps every row's words together and in slot order.

The owner's arbiter gives its own bank writes priority over a fetch. A fetch
of a row whose bank write has not finished waits until it has.

Broadcast
~~~~~~~~~

A lane raises ``fin_req`` for a factored row as soon as it has sent the row's
diagonal for its reciprocal, and for a row that was not factored as soon as
the lane reaches it. It sends the header when the reciprocal has
returned and every update of the row is written, and the grant stays open
until then. This cannot deadlock, because the diagonal is sent only after
every pivot header of the row has been taken. The rest of the last pivot then
comes through the crossbar, or from a broadcast that holds the grant already
and ends before this lane is granted. A fetch reaches only rows whose
broadcast has begun, and their bank writes end with that broadcast.

The hub grants one lane at a time, in round-robin order, with a ``fin_gnt``
pulse, and ignores ``fin_req`` until that lane's ``fin_last`` has reached it.
A lane lowers ``fin_req`` when it sees ``fin_gnt`` and raises it again only
after it has sent ``fin_last``.

The hub counts the free words of dispatch's output buffer (8 after reset; one
more for each ``bcast_crd`` pulse). While a grant is open and the count is not
zero, it sends the granted lane one ``fin_crd`` a cycle and lowers the count.
The lane sends one beat for each credit. Credits that the lane has not used
when its ``fin_last`` reaches the hub are returned to the count. The hub
registers each beat once and drives ``bcast_*`` of all lanes and dispatch
from that register.

A broadcast is a header word (the same layout as a fetch header) followed by
the row's entries in output order: diagonal, upper entries, lower entries,
packed two a beat, with only the last entry marked end of row. A row that was
not factored (codes 1 to 4 and 8) is sent in input order. The owner writes the
diagonal and upper entries of a kept row into its bank as their beats leave.

Dispatch's output buffer holds 8 beats. It frees a word, with one
``bcast_crd`` pulse, when a data beat leaves on ``m_axis`` or a header beat is
taken. Dispatch sets the map bit from the header and forms ``m_axis_tuser``
from it.

Reciprocal
~~~~~~~~~~

A lane sends ``diag_valid`` for one cycle with its row index and the final
diagonal a(i,i), at most one outstanding. It sends it as soon as the
diagonal's last update is written, while the row's other updates go on. That
update is known to be the last once the merge has taken the last pivot header
and passed the diagonal's column, and no update of the diagonal is left in the
match queue or the multiply-subtract. Dispatch returns r on the shared
``recip_value`` and ``recip_bad`` buses with the lane's ``recip_valid`` bit. A
bad diagonal gives ``recip_bad`` and r = ``32'h7fc00000``, and dispatch
reports error code 7 for the row.

Status
~~~~~~

``stat_update`` is 1 in each cycle in which a lane's multiply-subtract writes
an update into its working row. ``stat_fetch_valid`` is 1 in the cycle of the
first compare of a fetched row, with the bank and the latency counted from the
cycle in which ``fetch_req_valid`` left the lane (saturating at 255). The top
keeps the counters and the FETCH table that the ring reads.

Lane
----

The lane holds two working-row buffers (``fakeregfile_128x64``), each with
one read port and one write port. One buffer loads while the other is
factored and then broadcast. An entry is loaded with its hint in bit 49,
which is zero in the row format, and the multiply-subtract writes back only
the value bits (31:0) through the write mask, so an update never erases a
hint or a column.

The scheduler walks the working row's lower entries in order. It reads each
entry's column and hint from the row's buffer two slots ahead, through the
buffer's read port, where it goes before the merge. For each pivot k
it takes a hint of 1 as final, otherwise it checks k and watches the
broadcast, and it fetches k once k is finished, unless it has captured k's
broadcast. While pivot k is merged, the next pivot is checked and fetched
(prefetch), and a broadcast of the next pivot that fits the free pivot-buffer
words is captured. The next fetch is sent as soon as the current fetch's
header has arrived and its remaining words are covered by credits. When every
pivot of the row is in the pivot buffer, the scheduler goes on to the row in
the other buffer, so the first pivots of that row wait in the pivot buffer
while the current row ends. The pivot buffer is a FIFO in pivot order, so a
broadcast is captured only when every earlier pivot of the row is wholly in
the buffer; the protocol model shows words merged out of order without this
rule. The pivot buffer is a flip-flop FIFO of 16 words ahead of the merge. The
scheduler grants credits for at most 15 of them, so that a fetch's credit fits
its 4-bit fields.

The merge streams the factoring row from its buffer, one entry a cycle, into
a queue of 2 x MERGE_WIDTH + 3 entries, and compares MERGE_WIDTH pivot
entries a cycle against the first 2 x MERGE_WIDTH of them, advancing in the
same cycle. Reads are issued from the registered queue count. A pivot's
stream starts at the pivot's own slot, whose entry gives a(i,k) to the scale,
and the 2 x MERGE_WIDTH + 1 entries after it are kept aside. When the pivot's
last word has been merged, the kept entries become the queue, so the next
pivot starts without waiting for the port. Matches go into a four-entry FIFO
in front of the multiply-subtract, each with its a(i,j), and the merge stalls
when the FIFO is full.

Every register that carries an a(i,j) toward the subtractor (the queue, the
kept entries, the match FIFO, the issue register and the first two multiplier
stages) takes the result of its slot from the result stage in the cycle that
it is written. A read that lands takes it from the result stage or from the
write-back register, because the register file returns the old word when a
slot is read and written in the same cycle.

The multiply-subtract first forms l(i,k) = a(i,k) r(k) into slot k, then
a(i,j) - l(i,k) u(k,j) for each match. It is pipelined and writes the working
row in place. It stalls a scale until no update of the scale's slot is short
of the result stage, since l(i,k) needs the final a(i,k), and the first
update after a scale until l(i,k) is in the multiplier register.

The row sends its diagonal for the reciprocal as soon as the diagonal's last
update is written, and asks for the broadcast grant at the same time. Once r
has returned and every update is written, it writes its directory entry and
broadcasts.

Dispatch
--------

Row input takes 128-bit beats, frames rows, checks them, counts stripe entries
and writes entries into the row queue. The queue holds 512 entries in two
single-port ``fakeram_256x64`` (even and odd entries), is bypassed when empty,
and moves one entry a cycle in and out. The finished-row map is 1,024
flip-flops. The reciprocal unit is pipelined and serves the four lanes in
turn. Factor output takes broadcast beats through the 8-beat buffer to
``m_axis``.

Top
---

The hub sits beside dispatch in the middle of the block, with the crossbar
registers for requests and responses, and the broadcast arbiter and register.
The register ring runs on ``ring_clk`` and reaches core registers and the
reference-domain PLL controls through handshake synchronizers. A request that
a reset of the receiving side cuts is acknowledged as aborted. The ring sees
every core reset, however short, through two flip-flops that take it at
their reset inputs and hold it until the second ring edge after it ends, and
after a core reset the core registers take a request only once the ring has
seen that reset end. ``cfg_in_block`` is a top register
that only ``rst_n`` resets.

Planned size
------------

The requirements (Function) plan the block at about 114,000 standard cells as
placed, from estimates made before any design: lane 21,000, dispatch 19,000
and top 11,000. Release 1.1 placed 192,560 cells by the same count, most of
the excess in the lane's flip-flop copy of each working row's columns. Release
1.2 read the columns from the register files and placed 130,570, with its
top's cures of nets that neighbours throw turned off. Release 1.3 builds every
level under the layout tool's model of a sign-off with coupling, with those
cures on (the floorplan notes, Routing), and places 151,981. Release 1.4
changes dispatch's and the top's reset handling and places 152,624. That
cost is the planned size's correction: the lane's target of 24,000 placed
stays its aim and is missed by 1,382, and the block's target moves from
140,000 to 152,624 as placed by release 1.4. No function was cut to pay for
it. Release 1.5 changes only the layouts' rail stacks and the PLL's supply
wiring (the run record Release 1.5) and places 152,216: lane 25,386,
dispatch 22,226 and top 28,446, counted the same way in its release run W52
to W54. The tables below are release 1.4's.

Unless the text names another run, every figure in this section was counted
by ``make cell-counts`` (``scripts/cell_counts.py``) on the synthesized and
final netlists and the stage DEFs of the release run W46 to W48 (the run
record Release 1.4), whose lane is run K13's (the run record Release 1.3).
Counts leave out taps, fillers and decaps, as the design figures do, and the
placed counts equal the design figures of the same run.
The checks notes (Cell counts) describe how cells are given to units and how
the cells that layout added are told apart. A unit's placed count is the
number of its synthesized cells still in the final netlist. The release 1.2
column is release 1.2's release run W37 to W39 (commit 208dc23).

.. list-table::
   :header-rows: 1

   * - level
     - first estimate
     - synthesized
     - placed
     - instances
     - placed, all instances
     - release 1.2, all instances
   * - ``ilu_lane``
     - 21,000
     - 18,277
     - 25,382
     - 4
     - 101,528
     - 91,152
   * - ``ilu_dispatch``
     - 19,000
     - 17,732
     - 22,183
     - 1
     - 22,183
     - 21,183
   * - ``ilu_top``
     - 11,000
     - 9,032
     - 28,913
     - 1
     - 28,913
     - 18,235
   * - block
     - 114,000
     - 99,872
     - 
     - 
     - 152,624
     - 130,570

Lane
~~~~

.. list-table::
   :header-rows: 1

   * - unit or kind
     - synthesized
     - placed
     - release 1.2, placed
   * - ``u_merge``
     - 3,669
     - 3,637
     - 
   * - ``u_mulsub``
     - 3,421
     - 3,360
     - 
   * - ``u_pivots``
     - 3,292
     - 3,274
     - 
   * - ``u_finish``
     - 2,441
     - 2,436
     - 
   * - ``u_bank``
     - 1,365
     - 1,319
     - 
   * - shared logic
     - 1,363
     - 1,336
     - 
   * - ``ilu_lane`` itself
     - 984
     - 981
     - 
   * - ``u_sched``
     - 938
     - 936
     - 
   * - ``u_rows``
     - 646
     - 646
     - 
   * - port logic
     - 155
     - 152
     - 
   * - ``u_reset``
     - 3
     - 3
     - 
   * - hold buffers (added)
     - 
     - 3,583
     - 1,951
   * - timing repeaters (added)
     - 
     - 1,417
     - 1,045
   * - limit repeaters (added)
     - 
     - 839
     - 278
   * - port buffers (added)
     - 
     - 669
     - 670
   * - restructured logic (added)
     - 
     - 280
     - 32
   * - scan-enable and scan-mode tree (added)
     - 
     - 201
     - 315
   * - clock tree (added)
     - 
     - 181
     - 189
   * - tie cells (added)
     - 
     - 129
     - 129
   * - scan chain outputs (added)
     - 
     - 3
     - 3
   * - total
     - 18,277
     - 25,382
     - 22,788

The lane's RTL is release 1.2's and synthesizes 18,277 cells, within the
trial gate of 19,000. Layout adds 7,302 and removes 197, against
4,612 and 101 in release 1.2. Under the model the hold buffers rose by 1,632,
because the model hastens early edges, although the hold margin fell from 15
to 5 ps; the limit repeaters rose by 561 and the timing repeaters by 372,
since the repairs under the model also sharpen slow late edges and cut very
long nets. The Release 1.2 run record gives each structure tried.

Dispatch
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit or kind
     - synthesized
     - placed
     - release 1.2, placed
   * - ``u_map``
     - 5,444
     - 5,442
     - 
   * - ``u_recip``
     - 3,847
     - 3,764
     - 
   * - ``u_output``
     - 3,798
     - 3,793
     - 
   * - ``u_sender``
     - 1,761
     - 1,756
     - 
   * - ``u_input``
     - 1,461
     - 1,430
     - 
   * - ``u_queue``
     - 1,060
     - 1,059
     - 
   * - shared logic
     - 170
     - 169
     - 
   * - port logic
     - 149
     - 133
     - 
   * - ``ilu_dispatch`` itself
     - 39
     - 39
     - 
   * - ``u_reset_sync``
     - 3
     - 3
     - 
   * - hold buffers (added)
     - 
     - 1,877
     - 1,052
   * - timing repeaters (added)
     - 
     - 763
     - 800
   * - limit repeaters (added)
     - 
     - 497
     - 195
   * - port buffers (added)
     - 
     - 950
     - 948
   * - restructured logic (added)
     - 
     - 198
     - 333
   * - scan-enable and scan-mode tree (added)
     - 
     - 184
     - 283
   * - clock tree (added)
     - 
     - 112
     - 110
   * - tie cells (added)
     - 
     - 12
     - 12
   * - scan chain outputs (added)
     - 
     - 2
     - 2
   * - total
     - 17,732
     - 22,183
     - 21,183

Dispatch's RTL is release 1.1's but for its input status pulses. It
synthesizes 1,268 cells under its estimate, and layout takes it 3,183 over.
Against release 1.2 its hold buffers rose by 825 and its limit repeaters by
302, for the same causes as the lane's. The hold buffers rose further, from
1,600 in run K11 of release 1.3 to 1,877, because the flow repairs hold on
the stream inputs (``s_axis_*`` and ``m_axis_tready``) against inputs that
arrive 30 ps before their budget, for the flat run under the coupling model.

Top
~~~

.. list-table::
   :header-rows: 1

   * - unit or kind
     - synthesized
     - placed
     - release 1.2, placed
   * - ``u_hub``
     - 3,977
     - 3,908
     - 
   * - ``u_ring``
     - 3,163
     - 3,163
     - 
   * - ``u_core_regs``
     - 1,597
     - 1,569
     - 
   * - port logic
     - 174
     - 172
     - 
   * - ``u_pll_regs``
     - 55
     - 55
     - 
   * - shared logic
     - 42
     - 42
     - 
   * - ``ilu_top`` itself
     - 5
     - 5
     - 
   * - ``u_ring_reset_sync``
     - 3
     - 3
     - 
   * - ``u_core_reset_sync``
     - 3
     - 3
     - 
   * - ``u_core_regs_reset_sync``
     - 3
     - 3
     - 
   * - ``u_ring_pll_reset_sync``
     - 3
     - 3
     - 
   * - ``u_ref_reset_sync``
     - 3
     - 3
     - 
   * - ``u_ref_clock_mux``
     - 2
     - 2
     - 
   * - ``u_ring_clock_mux``
     - 2
     - 2
     - 
   * - hold buffers (added)
     - 
     - 5,628
     - 2,794
   * - timing repeaters (added)
     - 
     - 4,843
     - 4,741
   * - limit repeaters (added)
     - 
     - 8,436
     - 844
   * - port buffers (added)
     - 
     - 357
     - 360
   * - restructured logic (added)
     - 
     - 114
     - 242
   * - scan-enable and scan-mode tree (added)
     - 
     - 366
     - 182
   * - clock tree (added)
     - 
     - 145
     - 184
   * - test-mode clock delay (added)
     - 
     - 10
     - 0
   * - tie cells (added)
     - 
     - 77
     - 72
   * - scan chain outputs (added)
     - 
     - 4
     - 4
   * - total
     - 9,032
     - 28,913
     - 18,235

The top's own logic comes in 1,968 cells under the estimate. Layout adds
19,980 cells and removes 99, mostly on the long buses between the hub
columns and the lanes: 8,396 of the limit and timing repeaters lie on chains
between the hub and the partitions' pins (the crossbar and the broadcast),
against 3,554 in release 1.2. The cause is the noise cures. Against release
1.2 the limit repeaters rose from 844 to 8,436 and the hold buffers from 2,794
to 5,628. The repair counts that explain this are run K11's of release 1.3
and were not recounted since. In the global-route stage's repair of run K11 the
layout tool found 6,417 nets into or over the partitions that need sharper
edges and inserted 6,406 buffers in 6,064 of them, and 3,095 more in the
placement repair. In run K11 about 1,355 of the top's hold buffers were for
the ring registers' extra 20 ps of hold margin (4,896 against 3,541 in run
K5, the floorplan notes, Routing). A double spacing rule on M6 and M7 for the
long nets made the repairs' first pass add more, not fewer (run K6), and the
layers over the partitions are fixed, so the buffers stand. The ten test-mode
clock delay buffers are the floorplan notes' (Clocks) fix for the shift and
capture hold between the ring and the core registers. The placement regions
that hold the hub in its columns and the west-end logic beside the PLL add to
the repeaters, since no other cell may stand in a region's boxes.

Throughput
----------

The sustained workload is a block from a 27-point stencil on a 6 x 6 x 8 grid
in natural order (288 rows, 19.6 entries and 65.4 updates a row on average,
at most 760 upper entries a stripe), with blocks back to back. Updates per
cycle count the updates over the core cycles from the first input beat to the
last output beat. The bar is 1.5 updates a cycle with MERGE_WIDTH 1 and 2.0
with MERGE_WIDTH 2, so a row may take 43.6 or 32.7 cycles on average.

Fetch pipeline
~~~~~~~~~~~~~~

An uncontended fetch, counted from the cycle in which the request leaves the
requesting lane:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - request in the requester's output register
   * - 1
     - request in the hub
   * - 2
     - request in the owner's input register, directory read starts
   * - 3
     - directory entry read, start word decoded, bank read starts
   * - 4
     - header (r(k)) in the owner's output register
   * - 5
     - first entry word in the owner's output register, header in the hub
   * - 6
     - header in the requester's input register, first word in the hub
   * - 7
     - first word in the requester's input register and pivot buffer
   * - 8
     - first compare in the merge

The fetch-latency run measures 8 cycles for every lane and bank. A lane may
hold a second fetch in the hub once the first one's header has arrived, so
its words follow the first fetch's last word with no new latency.

Row-to-row recurrence
~~~~~~~~~~~~~~~~~~~~~

Row i needs row i - 1 as its last pivot. Counting from the cycle in which the
last update of a(i-1,i-1) is written in lane (i - 1) mod 4:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - a(i-1,i-1) written; the broadcast grant is asked for now
   * - 1
     - diagonal in the lane's output register
   * - 2
     - diagonal in dispatch's input register
   * - 9
     - r(i-1) in dispatch's output register (7-cycle reciprocal)
   * - 10
     - r(i-1) in the lane, which already holds the grant
   * - 11
     - header in the lane's output register
   * - 12
     - header in the hub's broadcast register
   * - 13
     - header in every lane; lane i mod 4 starts the scale l(i,i-1)
   * - 15
     - first entry beat (u(i-1,i-1), u(i-1,i)) in the lanes
   * - 17
     - l(i,i-1) in the multiplier register, u(i-1,i) matched
   * - 18
     - update of a(i,i) issued
   * - 23
     - a(i,i) written, and the recurrence repeats for row i + 1

The chain therefore allows about 23 cycles a row, when every update of row
i - 1 is written by cycle 10 and lane i mod 4 is waiting on row i - 1 with
every earlier pivot in its buffer. The fetches of a row's other twelve pivots
(8 cycles each, overlapped two at a time) and its 65 updates, one a cycle in
each lane, must fit in the four rows' time that each lane has. The workload
run measures 23,763 cycles for its 576 rows with MERGE_WIDTH 1 (1.585 updates
a cycle, 41.3 cycles a row) and 23,359 with MERGE_WIDTH 2 (1.612), because
about a quarter of the rows miss capturing row i - 1's broadcast while an
earlier fetch is still arriving, owners are contended (9.3 cycles of fetch
latency on average), and a broadcast moves one beat every two cycles. The
stream from the register file makes the interior rows (13 pivots) slower
than the four rows' time of about 174 cycles at the bar, 228.6 cycles from
factoring start to end against release 1.1's faster window over the column
copies (1.622 updates a cycle), and the rows with fewer pivots make up for
them. The read port is busy in 77% of an interior row's cycles and 67% over
all rows (``make port-figures``), so it is not the limit. The chain of the
table above is unchanged: in most rows of the workload the diagonal's last
update is written 11 cycles after row i - 1's header reaches the lane, as in
release 1.1.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - mode
   * - ``core_clk``
     - PLL output at the top, port ``clk`` of each partition
     - 1.25 ns
     - func
   * - ``ref_clk``
     - port ``ref_clk``
     - 10 ns
     - func
   * - ``ring_clk``
     - port ``ring_clk``
     - 10 ns
     - func
   * - ``scan_clk``
     - port ``scan_clk``; port ``clk`` of each partition in shift
     - 10 ns
     - shift

In shift the PLL is bypassed, so ``scan_clk`` drives the core tree, and the
clock muxes put the ring and reference domains on ``scan_clk``. Control registers
outside the reset synchronizers have a synchronous reset, because no scan
flip-flop of the library has an asynchronous one, and pure data registers have
none.
