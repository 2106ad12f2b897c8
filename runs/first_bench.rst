First bench and the throughput bar
==================================

The first whole bench (run B1) passed all twelve runs against the reference
model. The workload run gave:

.. code-block:: text

   FIGURE updates_per_cycle 1.290
   FIGURE cycles 29191
   FIGURE fetch_latency_cycles 8

The goal is 2.0 updates per cycle with MERGE_WIDTH 2 (1.5 with 1). A profile
of the lanes showed two causes of about equal weight:

- The merge is idle about half the time. A lane has one fetch outstanding, so
  each fetched pivot costs the 8-cycle first-entry latency plus its words,
  about 15 cycles where about 10 are needed.
- The row-to-row chain costs about 48 cycles a row: the diagonal leaves only
  after every update of the row, the reciprocal takes 7 cycles in dispatch,
  the broadcast request waits for the reciprocal, and the broadcast moves one
  beat every 2 cycles because the working row has one read port.

A 15-word pivot buffer, an earlier next request and request thresholds gave
no gain. The fix under way sends the diagonal once its last update is
written, requests the broadcast bus ahead of the reciprocal, and lets a lane
hold a second fetch in the hub.

The fetch-latency run first hung: dispatch held each row's last beat until
its block's row count was known, to set a block-end flag, and the run sends
the next row only after the previous one has come out. The flag was dropped
from the interface (commit d01f720), and the run then passed with 8 cycles on
all 16 lane-to-bank pairs.
