Hobartin-ILU interface
======================

The engine factors one diagonal block of a sparse matrix at a time by
zero-fill incomplete LU (ILU(0)) in row order. Rows of the block arrive on the
input stream, the four lanes factor them, and each finished row leaves on the
output stream as its L and U entries. A register ring on its own clock gives
access to control, status and performance registers.

This document is the contract for verification. Everything that the ports and
registers show is stated here, with the outcome wherever two requests can meet
on one resource.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 54

   * - port
     - dir
     - clock
     - function
   * - ``s_axis_tdata[127:0]``
     - in
     - core_clk
     - row input, entry 0 in bits 63:0, entry 1 in bits 127:64
   * - ``s_axis_tkeep[15:0]``
     - in
     - core_clk
     - byte enables, each half all ones or all zeros
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - core_clk
     - AXI4-Stream handshake
   * - ``s_axis_tlast``
     - in
     - core_clk
     - last beat of a block
   * - ``m_axis_tdata[127:0]``
     - out
     - core_clk
     - factor output, entry 0 in bits 63:0, entry 1 in bits 127:64
   * - ``m_axis_tkeep[15:0]``
     - out
     - core_clk
     - ``16'h00ff`` on a beat with one entry, else ``16'hffff``
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - core_clk
     - AXI4-Stream handshake
   * - ``m_axis_tlast``
     - out
     - core_clk
     - last beat of a row
   * - ``m_axis_tuser[15:0]``
     - out
     - core_clk
     - row index and flags, constant over a row
   * - ``ref_clk``
     - in
     -
     - 100 MHz PLL reference
   * - ``rst_n``
     - in
     -
     - asynchronous reset of the core and reference domains, active low
   * - ``ring_clk``, ``ring_rst_n``
     - in
     -
     - 100 MHz ring clock and its asynchronous reset, active low
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - in
     - ring_clk
     - register ring input, one 16-bit word a cycle
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - ring_clk
     - register ring output
   * - ``scan_clk``
     - in
     -
     - 100 MHz test clock
   * - ``scan_mode``, ``scan_en``
     - in
     -
     - both 0 in functional mode, both 1 in shift
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan_clk
     - 16 scan chains
   * - ``core_clk_north``, ``core_clk_south``
     - out
     -
     - ``core_clk`` forwarded to the matrix loader and the triangular-solve
       engine, taken from the core tree

``core_clk`` is the PLL output. It is generated inside the block and is
asynchronous to ``ref_clk`` and ``ring_clk``. The stream ports are
synchronous to ``core_clk``, which leaves the block on ``core_clk_north``
(beside the input stream) and ``core_clk_south`` (beside the output stream),
so that the neighbours clock their side of each stream from it. The budgets
are given in the specification's timing section.

Entry format
------------

Every matrix entry, at the input and the output, is 64 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - value, IEEE 754 single precision
   * - 47:32
     - column, 0 to 1,023
   * - 48
     - end of row
   * - 63:49
     - zero at the input, zero at the output

Input stream
------------

A block is a sequence of rows, numbered from 0 in arrival order, and ends at
the beat with ``tlast``. Each row starts at entry 0 of a new beat and ends at
the entry whose end-of-row bit is 1. When a row ends at entry 0, entry 1 of
that beat is empty (``tkeep[15:8]`` is 0). An empty half is skipped wherever
it stands. A beat may hold no entry, and a row may start in entry 1 when entry
0 is empty. A valid row holds 1 to 128 entries, sorted by strictly increasing
column, all columns below 1,024, and its diagonal (column equal to its row
index). A block holds 1 to 1,024 rows.

``s_axis_tready`` is 0 from the first core clock edge at which the core
domain is in reset until the reset ends. A beat offered at that edge is
discarded, and the drop rule of the Resets section then applies as for any
beat of the block that the reset cut. Outside reset the
input can take one entry a cycle, and one more cycle for each row (the row
queue's rate), so ``s_axis_tready`` falls for about every other beat once the
queue has filled.

Blocks follow each other with no gap. Rows of the next block are accepted and
loaded while the current block finishes. No row of the next block is factored
before every row of the current one has left the lane that factored it.

Output stream
-------------

Each finished row leaves as one packet, with ``tlast`` on its last beat.
Rows leave in completion order, which is not the row order. A packet holds,
in this order:

1. the diagonal entry u(i,i),
2. the upper entries u(i,j), j > i, by increasing column,
3. the lower entries l(i,k), k < i, by increasing column.

Entries are packed two a beat. The last entry of the packet has its end-of-row
bit set, and when it falls in entry 0, entry 1 of the beat is zero and
``tkeep`` is ``16'h00ff``. The columns are those of the input row, so the
pattern is unchanged.

``m_axis_tuser`` is the same on every beat of a packet:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - row index i within its block
   * - 10
     - error: the row is marked, and its values are not a factorization
   * - 11
     - restart: the first row after a core reset
   * - 15:12
     - the row's own error code (Errors), 0 for a row that is marked only
       because a pivot row that it uses is marked

A block's rows are complete when as many rows as the block held (at most
1,024) have left. The engine marks no block end in ``m_axis_tuser``, because
the last row to leave can finish before the block's ``tlast`` arrives, and
holding it back would stall a loader that paces its input on the output.

A row that failed an input check (see Errors) leaves with its entries as
received, in input order, at most 128 of them, with the last one marked end
of row.

Arithmetic
----------

Every operation rounds to nearest, ties to even. A subnormal operand is read
as a zero of the same sign, and a result that rounds to a subnormal in FP32
is flushed to a zero of the same sign (2^-126 (1 - 2^-24) rounds to 2^-126
and is kept). Every NaN result is the quiet NaN ``32'h7fc00000``. Overflow
gives an infinity of the right sign. There is no fused operation: each product is
rounded before the subtraction.

For row i, with r(k) = 1 / u(k,k) rounded, the engine computes in increasing
k over the row's entries with k < i:

.. code-block:: text

   l(i,k) = a(i,k) * r(k)
   a(i,j) = a(i,j) - (l(i,k) * u(k,j))    for every j > k in both row i and row k

Each a(i,j) therefore sees its updates in increasing k, and the result does
not depend on the engine's timing. u(i,j) for j >= i is the final a(i,j). An
update is one such subtraction; the performance counter counts updates, not
the products l(i,k).

The reciprocal of a diagonal that is zero, subnormal, infinite or NaN is not
computed. The row is marked as a bad diagonal, its r is taken as
``32'h7fc00000``, and every row that uses it as a pivot is marked.

Errors
------

Dispatch checks every row as it arrives. A failed check marks the row, and
the block's sticky error (register STATUS) records the code and index of the
first failed row since the status was cleared.

.. list-table::
   :header-rows: 1

   * - code
     - check
     - outcome
   * - 1
     - columns not strictly increasing
     - row marked, not factored, output as received
   * - 2
     - column of 1,024 or more (bits 47:42 not zero)
     - row marked, not factored, output as received
   * - 3
     - more than 128 entries
     - entries past the 128th dropped, row marked, not factored
   * - 4
     - no diagonal entry
     - row marked, not factored, output as received
   * - 5
     - more than 1,024 rows before ``tlast``
     - rows past the 1,024th dropped, with no output
   * - 6
     - stripe overflow (below)
     - row factored and output, marked, not kept as a pivot
   * - 7
     - bad diagonal (Arithmetic)
     - row factored and output, marked
   * - 8
     - ``tlast`` on an entry without end of row
     - row ends there, marked, not factored. ``tlast`` on a beat with no entry
       ends the block there, and a row still open gets code 8.

A row is also marked when any pivot row that it uses is marked (codes 1 to 8
on that row, or inherited). A marked pivot that was not factored or not kept
(codes 1 to 4, 6 and 8) contributes no updates: the dependent row still
computes l(i,k) with r(k) = ``32'h7fc00000``. The first code found wins when a
row fails several checks, in the order of the table, except that a row past
the 1,024th always reports code 5. Checks 1 and 2 cover every entry of a row,
those past the 128th included. No error stops a block
before its ``tlast``, and every row up to the 1,024th leaves the output.

Stripes and range
-----------------

Row i is factored by lane i mod 4 and kept as a pivot in that lane's bank.
Each bank holds 1,024 entries. A row takes one entry for its diagonal and one
for each upper entry. Dispatch counts each stripe's entries as rows arrive,
and a row that would take the count past 1,024 is flagged (code 6). The
engine's range is therefore 1,024 upper entries (diagonals included) for each
of the four stripes, which holds any block of up to 4,096 upper entries whose
stripes are balanced. Rows that fail checks 1 to 6 or 8 take no bank entries.

Register ring
-------------

The ring carries packets of three 16-bit words, one word a ``ring_clk`` cycle
with ``ring_in_valid`` high. The engine answers each request with one packet
on ``ring_out``.

.. list-table::
   :header-rows: 1

   * - word
     - request
     - response
   * - 0
     - bit 15 write, bits 14:8 zero, bits 7:0 address
     - bits 15:14 status, bits 13:8 zero, bits 7:0 address
   * - 1
     - write data 31:16
     - read data 31:16 (write: the data written)
   * - 2
     - write data 15:0
     - read data 15:0 (write: the data written)

Status: 0 done, 1 no register at that address, 2 aborted by a reset, 3
refused because another request was pending. A request is pending from its
last word until the first word of its response. Responses leave in request
order. A request that arrives while another is pending gets status 3, after
the pending response, and is not carried out. A request whose last word comes
in the cycle of the pending response's first word is carried out. A gap of
``ring_in_valid`` low inside a packet is allowed. A ring-domain register, and
an address with no register, answers within 8 ``ring_clk`` cycles. The PLL
register, like a core register, answers within 40. A status-2 response
carries read data 0 for a read and the data written for a write.

Registers (32 bits; RW read and write, RO read only, W1C write one to clear).
A write to a read-only register changes nothing and answers status 0. Bits
without a field read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 10 56

   * - addr
     - name
     - domain
     - access
     - fields
   * - 0x00
     - ID
     - ring
     - RO
     - ``32'h494c5530``
   * - 0x01
     - CONTROL
     - ring
     - RW
     - bit 0 core reset: the core domain is held in reset while it is 1.
       Reset value 0, by ``ring_rst_n``.
   * - 0x02
     - PLL
     - reference
     - RW
     - bit 8 enable, bits 5:0 divider. ``rst_n`` sets enable 1, divider 8.
       A ring reset leaves them unchanged.
   * - 0x03
     - LOCK
     - ring
     - RO
     - bit 0 PLL lock, bit 1 core domain out of reset
   * - 0x04
     - STATUS
     - core
     - RO, W1C
     - bit 31 sticky error, bits 19:16 first error code, bits 9:0 its row
       index (modulo 1,024 for code 5). Writing bit 31 as 1 clears the three
       fields.
   * - 0x05
     - CYCLES
     - core
     - RO
     - core cycles from the first input beat after a counter clear to the
       last output beat so far, counting both
   * - 0x06
     - UPDATES
     - core
     - RO
     - updates made since the counter clear
   * - 0x07
     - ROWS
     - core
     - RO
     - rows output since the counter clear
   * - 0x08
     - DROPPED
     - core
     - RO
     - input beats dropped after core resets alone (CONTROL bit or loss of
       lock) since the counter clear
   * - 0x09
     - PERF
     - core
     - W1C
     - writing bit 0 as 1 clears CYCLES, UPDATES, ROWS, DROPPED and FETCH
   * - 0x10 + 4 l + b
     - FETCH
     - core
     - RO
     - bits 7:0: the longest first-entry latency, in core cycles, of a
       pivot fetch from lane l to bank b since the counter clear (0 before
       the first)

A request to a core register made while the core domain is in reset, or
pending when it enters reset, is answered with status 2 and is not carried
out. The ring sees the core reset through a synchronizer, so a response that
begins within three ``ring_clk`` cycles after the core reset is asserted,
counted from the first ``ring_clk`` edge after the assertion, may still have
status 0; the access was then carried out before the reset. An access to the
PLL register while ``rst_n`` holds the reference domain is answered with
status 2 and is not carried out. CYCLES, UPDATES, ROWS and DROPPED saturate at
``32'hffffffff``.

Fetch latency is counted from the cycle in which the request leaves the
requesting lane to the cycle in which the first entry of the pivot row is
compared in that lane's merge. With no other fetch and no bank write at the
owning lane it is at most 9 cycles.

Resets
------

``rst_n`` resets the core and reference domains, and ``ring_rst_n`` the ring
domain. Each is asserted asynchronously and released through a synchronizer
in each domain. The core domain is also held in reset by the CONTROL core
reset bit and by loss of PLL lock.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n``
     - every register of the core and reference domains takes its reset
       value, PLL enable 1 and divider 8. The loader must restart at the first
       row of a block.
   * - core reset alone (CONTROL bit or lock loss)
     - ``s_axis_tready`` and ``m_axis_tvalid`` are 0 from the first core clock
       edge in reset until it ends; a beat that either side takes at that edge
       counts as transferred (an output row that ends there counts in ROWS).
       Rows in the engine are lost. If the reset came in the middle of an input block,
       every input beat up to and including the next ``tlast`` is accepted and
       dropped, and counted in DROPPED. The first row output after the reset has
       the restart flag. STATUS and the performance counters keep their
       values; ring requests pending on core registers get status 2.
   * - ``ring_rst_n`` alone
     - the ring returns to idle, and a partly received request is discarded.
       CONTROL returns to 0, which releases a core reset that it held. A PLL
       write already on its way to the reference domain completes, and no
       response is sent for it. The PLL register is unchanged otherwise.

In the first core cycle after its reset ends, the engine may raise
``s_axis_tready``. In the first ``ring_clk`` cycle after ``ring_rst_n`` ends,
a request word is accepted.

Scan
----

In shift mode (``scan_mode`` and ``scan_en`` 1) every register shifts from
``scan_in[c]`` to ``scan_out[c]`` on ``scan_clk``. Chains 0 to 2 lie in lane
0, 3 to 5 in lane 1, 6 to 8 in lane 2, 9 to 11 in lane 3, 12 and 13 in
dispatch, and 14 and 15 in the top. Leaving test mode takes ``rst_n`` and
``ring_rst_n``.
